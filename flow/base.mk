# Rebuilt layouts against the digest of the last release of the base layers

.PHONY: base-digest base-digest-record base-digest-damage

BASE_RELEASE := 2.1
BASE_DIGEST_RECORD := eco/release_$(subst .,_,$(BASE_RELEASE)).digest
BASE_DIGEST_DIR ?= $(BUILD)/base-digest
BASE_DIGEST_SCRIPT := flow/common/layout_digest.tcl
BASE_DIGEST_DAMAGE := flow/damage/moved_cell.tcl

BASE_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
BASE_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb

# Sections compared at each level. A tile changed in metal alone has new
# wires on the same base layers, so it is compared with
# BASE_DIGEST_TILE_SECTIONS='$(BASE_LAYER_SECTIONS)'.
DIGEST_SECTIONS := cells pins outline wires power blockages
BASE_LAYER_SECTIONS := cells pins outline power blockages
BASE_DIGEST_TILE_SECTIONS ?= $(DIGEST_SECTIONS)
BASE_DIGEST_TOP_SECTIONS ?= $(DIGEST_SECTIONS)
base_digest_sections_dsg_tile = $(BASE_DIGEST_TILE_SECTIONS)
base_digest_sections_dsg_top = $(BASE_DIGEST_TOP_SECTIONS)

# Digest of one database: $(call layout_digest,ODB,DIGEST_FILE,DAMAGE_SCRIPT)
# The sections' sorted texts are left beside DIGEST_FILE.
layout_digest = mkdir -p $(dir $(2)) && rm -f $(2) && \
	ODB_FILE=$(1) DIGEST_FILE=$(2) DIGEST_DAMAGE=$(3) $(call check_layout,$(BASE_DIGEST_SCRIPT),$(basename $(2)).log) \
	|| { tail -5 $(basename $(2)).log; echo "BASE DIGEST FAIL: no digest of $(1)"; exit 1; }

# Comparison of one level with the record: $(call digest_compare,LEVEL,DIGEST_FILE)
# One line a section, then a last line with the level's verdict. A section
# missing on either side is a difference. Exits 1 on any difference.
define digest_compare
awk -v level=$(1) -v sections="$(base_digest_sections_$(1))" -v all="$(DIGEST_SECTIONS)" ' \
	FILENAME == ARGV[1] { if ($$0 !~ /^#/ && NF == 4 && $$1 == level) { recorded[$$2] = $$3; recorded_lines[$$2] = $$4 } next } \
	NF == 3 { built[$$1] = $$2; built_lines[$$1] = $$3 } \
	END { \
		split(sections, chosen); for (i in chosen) compared[chosen[i]] = 1; \
		count = split(all, names); differs = ""; same = 0; \
		for (i = 1; i <= count; i++) { \
			name = names[i]; \
			if (!(name in compared)) { printf "base digest: %-8s %-9s not compared\n", level, name; continue } \
			if (!(name in recorded) || !(name in built)) { \
				printf "base digest: %-8s %-9s DIFFERS  missing in the %s\n", level, name, (name in recorded) ? "built digest" : "record"; \
				differs = differs " " name; continue } \
			if (recorded[name] == built[name] && recorded_lines[name] == built_lines[name]) { \
				printf "base digest: %-8s %-9s same     %s %d lines\n", level, name, substr(built[name], 1, 16), built_lines[name]; same++ } \
			else { \
				printf "base digest: %-8s %-9s DIFFERS  recorded %s %d lines, built %s %d lines\n", level, name, \
					substr(recorded[name], 1, 16), recorded_lines[name], substr(built[name], 1, 16), built_lines[name]; \
				differs = differs " " name } } \
		for (name in compared) if (index(" " all " ", " " name " ") == 0) { \
			printf "base digest: %-8s %-9s DIFFERS  not a section of the digest\n", level, name; differs = differs " " name } \
		if (differs != "") { print "base digest: " level " differs in" differs; exit 1 } \
		if (same == 0) { print "base digest: " level " has no section compared"; exit 1 } \
		print "base digest: " level " equals the record in " same " sections" }' \
	$(BASE_DIGEST_RECORD) $(2)
endef

FORCE:

$(BASE_DIGEST_DIR)/dsg_tile.digest: $(BASE_TILE_ODB) FORCE
	$(call layout_digest,$(BASE_TILE_ODB),$@,)

$(BASE_DIGEST_DIR)/dsg_top.digest: $(BASE_TOP_ODB) FORCE
	$(call layout_digest,$(BASE_TOP_ODB),$@,)

# A GDS file carries the time at which it was written, so two builds of the
# same layout differ in its bytes. The digest holds placement and geometry
# alone. Both levels are compared before the verdict, so that one difference
# hides no other, and every call runs afresh.
base-digest: $(BASE_DIGEST_DIR)/dsg_tile.digest $(BASE_DIGEST_DIR)/dsg_top.digest
	@$(call digest_compare,dsg_tile,$(BASE_DIGEST_DIR)/dsg_tile.digest) > $(BASE_DIGEST_DIR)/dsg_tile.compare; \
		echo $$? > $(BASE_DIGEST_DIR)/dsg_tile.status; cat $(BASE_DIGEST_DIR)/dsg_tile.compare
	@$(call digest_compare,dsg_top,$(BASE_DIGEST_DIR)/dsg_top.digest) > $(BASE_DIGEST_DIR)/dsg_top.compare; \
		echo $$? > $(BASE_DIGEST_DIR)/dsg_top.status; cat $(BASE_DIGEST_DIR)/dsg_top.compare
	@verdict=""; \
	for level in dsg_tile dsg_top; do \
		[ "$$(cat $(BASE_DIGEST_DIR)/$$level.status)" = 0 ] && continue; \
		line=$$(sed -n 's/^base digest: \(.* differs in .*\|.* has no section compared\)$$/\1/p' $(BASE_DIGEST_DIR)/$$level.compare); \
		verdict="$$verdict$${verdict:+; }$${line:-$$level not compared with the record}"; \
	done; \
	if [ -n "$$verdict" ]; then echo "BASE DIGEST FAIL: $$verdict"; exit 1; fi; \
	echo "BASE DIGEST PASS: both levels equal release $(BASE_RELEASE)'s record in every section compared"

# The record is rewritten only on purpose, from databases named on the
# command line: RECORD_TILE_ODB and RECORD_TOP_ODB.
RECORD_SOURCE ?= the databases named on the command line

base-digest-record:
	@[ -n "$(RECORD_TILE_ODB)" ] && [ -n "$(RECORD_TOP_ODB)" ] || \
		{ echo "BASE DIGEST RECORD FAIL: give RECORD_TILE_ODB and RECORD_TOP_ODB"; exit 1; }
	$(call layout_digest,$(RECORD_TILE_ODB),$(BASE_DIGEST_DIR)/record/dsg_tile.digest,)
	$(call layout_digest,$(RECORD_TOP_ODB),$(BASE_DIGEST_DIR)/record/dsg_top.digest,)
	@for level in dsg_tile dsg_top; do \
		[ "$$(cut -d' ' -f1 $(BASE_DIGEST_DIR)/record/$$level.digest | xargs)" = "$(DIGEST_SECTIONS)" ] || \
			{ echo "BASE DIGEST RECORD FAIL: $$level digest lacks a section"; exit 1; }; done
	@{ echo "# Layout digest of release $(BASE_RELEASE)'s tile and top, one line a level and section:"; \
	   echo "# level, section, SHA-256 of the section's sorted text, and its line count."; \
	   echo "# Generated by flow/common/layout_digest.tcl through make base-digest-record"; \
	   echo "# from $(RECORD_SOURCE). Not edited by hand."; \
	   for level in dsg_tile dsg_top; do sed "s/^/$$level /" $(BASE_DIGEST_DIR)/record/$$level.digest; done; \
	 } > $(BASE_DIGEST_RECORD)
	cat $(BASE_DIGEST_RECORD)

# Seen to fail: the tile with one cell moved by one site in memory must
# differ from the record in the cells section alone, and the difference must
# be that cell.
base-digest-damage: $(BASE_DIGEST_DIR)/dsg_tile.digest $(BASE_TILE_ODB)
	$(call layout_digest,$(BASE_TILE_ODB),$(BASE_DIGEST_DIR)/damage/dsg_tile.digest,$(BASE_DIGEST_DAMAGE))
	@damage=$(BASE_DIGEST_DIR)/damage; \
	grep "^damage:" $$damage/dsg_tile.log; \
	moved=$$(sed -n 's/^damage: cell \([^ ]*\) .*/\1/p' $$damage/dsg_tile.log); \
	if [ -z "$$moved" ]; then echo "BASE DIGEST DAMAGE FAIL: $(BASE_DIGEST_DAMAGE) moved no cell"; exit 1; fi; \
	if $(call digest_compare,dsg_tile,$$damage/dsg_tile.digest) > $$damage/dsg_tile.compare; then \
		cat $$damage/dsg_tile.compare; echo "BASE DIGEST DAMAGE FAIL: the moved cell $$moved is not seen"; exit 1; fi; \
	cat $$damage/dsg_tile.compare; \
	if ! grep -qx "base digest: dsg_tile differs in cells" $$damage/dsg_tile.compare; then \
		echo "BASE DIGEST DAMAGE FAIL: the tile differs in more than the cells section"; exit 1; fi; \
	diff $(BASE_DIGEST_DIR)/dsg_tile.cells.txt $$damage/dsg_tile.cells.txt | grep "^[<>]" > $$damage/cells.diff; \
	sed 's/^</undamaged:/; s/^>/damaged:  /' $$damage/cells.diff; \
	if [ "$$(wc -l < $$damage/cells.diff)" != 2 ] || [ "$$(cut -d' ' -f2 $$damage/cells.diff | sort -u)" != "$$moved" ]; then \
		echo "BASE DIGEST DAMAGE FAIL: the cells that differ are not the moved cell $$moved alone"; exit 1; fi; \
	echo "BASE DIGEST DAMAGE PASS: the moved cell $$moved fails section cells alone"
