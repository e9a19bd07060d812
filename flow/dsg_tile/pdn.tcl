# Tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the tile's supply pins, fed by the top wherever they cross
# its M7 straps. M5 every 4.32 um (eight rail pairs) takes the supply down to
# the M1 and M2 rails. At 6.48 um the drop under a dense block of adders
# rose to 0.45% in one layout, where release 1.2's had 0.39%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.62
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# A register file draws 2.5 mW and a slope table 2.0 mW through the M4 rails
# inside it, all within 8.36 um of width. Each macro therefore gets its own M5
# straps every 2.16 um, which take its M4 rails up to the M6 straps that
# cross it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram7_256x32 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
