Release 1.4
===========

Release 1.4 is commit f7a1814. It is a new full set of masks for both
levels: the tile's STATUS bit 3 (``saturated``), made in metal alone in
release 1.3, is now written in ``rtl/`` and its register is scanned like
every other, and release 1.2's floor misses are fixed where the record
"Causes of release 1.2's floor misses" traced them. It was built once from
a clean checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` (run REL7), with the
layout threads pinned as in ``tools/tools.mk``. The sign-off command ran
with its release bars, under which nothing may be open. The commits after
it change documents only.

A first run with the release bars, REL6 at commit c5c8164 (the record
commit), gave SIGNOFF PASS for the tile (29 passed) but SIGNOFF FAIL for
the top: 17 of its checks stopped because the tile's typical timing view
was missing. The top's layout needs only the slow and fast views, and
since the changed tile's views left the build, nothing on a clean checkout
made the typical one; the builds of the record runs had it from earlier
runs. Commit f7a1814 makes the top's sign-off build the tile's views at
every corner first, and REL7 was run on it. The layouts are the same. Releases 1.0 to 1.3 stay buildable from their
commits.

Verdicts::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv`` as
record runs REC6 (tile) and REC7 (top) wrote it. ``frozen`` is not
applicable: a new set of base layers keeps nothing of the last one.

Own checks, all passed::

    BASE DIGEST PASS: both levels equal release 1.4's record in every section compared
    BASE DIGEST DAMAGE PASS: the moved cell _22599_ fails section cells alone
    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains: 3 x 1,355 and 1 x 1,352; dsg_top, 20 chains, 25,731 flops)
    four-state run: 23184 clk and 5158 ring_clk cycles checked; FOUR STATE PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload: BENCH PASS (assertion runs)
    saturated program: BENCH PASS; unit bench: SATURATED UNIT PASS
    saturated program on the routed tile: BENCH PASS
    17 of 17 mutants caught; MUTANTS PASS
    floorplan checks of the tile and the top: 0 checks failed
    damage seen: tile and top spares_in_corner, tile free_spare_loaded,
        tile and top chain_cut_behind_hold_cell
    ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell _22599_
    bank loop: worst setup slack 88.7 ps (flow's extraction), 96.3 ps (sign-off's)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels from synthesis to GDS, sign-off of both levels, own checks (``make signoff``), then the hand-off views (``make handoff``, 36 files and the manifest)
     - 46 min 41 s for both commands, beside a CI run on the same machine for its first 21 minutes

The layout digest of ``eco/release_1_4.digest`` was recorded from the
build of the record runs (commit 59fa627, whose layout inputs equal the
release commit's) and committed with the record before the release run.
The release build from the clean checkout equals it in all six sections at
both levels. The record was then made again from the release build, with
the same checksums in every section, and committed after the release
(commit 0bcbb17); only its header, which names the source, changed. From
now on ``make signoff`` checks every rebuild against it, and its moved-cell
trial fails the cells section alone.

Figures, at SS in func unless named (ps, um2, mW), with release 1.3's
(REL5) after the slash:

.. list-table::
   :header-rows: 1

   * - Figure
     - dsg_tile
     - dsg_top
   * - setup / hold (FF) slack
     - +63.3 / +11.1 (1.3: +56.6 / +10.5)
     - +97.2 / +10.2 (1.3: +80.7 / +4.0)
   * - bank loop, worst setup slack on sign-off's extraction
     - +96.3 (1.3: +130.5)
     -
   * - clock mean arrival / skew / port skew
     - 263 / 17.9 / 5.8 (1.3: 267 / 19.6 / 9.6)
     - 426 / 27.6 / 12.3 (1.3: 450 / 47.3 / 29.4)
   * - cells after synthesis / placed cells
     - 20,888 / 23,014 with 408 spares, all free (1.3: 20,971 / 23,379)
     - 10,032 (1.3: 10,040)
   * - hold buffers (``make hold-report``)
     - 231 (1.3: 252): 126 input port, 43 memory input, 37 chain link, 17 output port, 8 register to register
     - 245 (1.3: 546): 139 input port, 104 chain link, 2 demanded by no check
   * - cell area
     - 4,005.8 (1.3: 4,048.6)
     - 2,369.0 (1.3: 2,417.8)
   * - wire length (um)
     - 144,594 (1.3: 143,491)
     - 186,902 (1.3: 188,516)
   * - static IR drop VDD / VSS (limit)
     - 0.29% / 0.36% (1.0%) (1.3: 0.38% / 0.39%)
     - 0.75% / 0.72% (2.0%) (1.3: 1.07% / 0.95%)
   * - power at TT on the workload (estimate)
     - 23.98 (1.3: 24.06)
     - 114.81, the tiles included (1.3: 115.38)
   * - SLVT share of the routed cells
     - 5.8% (1.3: 14.0%)
     - 2.4% (1.3: 2.8%)
   * - spares' reach, farthest register from a spare of each kind (um)
     - 22.0 (limit 30; 1.3: 36.7 for the used NOR2)
     - 26.5 (limit 35)
   * - scan chains
     - 3 x 1,355 flops (inverting), 1 x 1,352 behind a lockup latch (not inverting); 5,417 flops
     - 20 chains, 25,731 flops; the top's own 3 x 1,016 and 1 x 1,015
   * - coverage lines / branches, locked bench alone
     - 99.1% / 98.7% (1.3: 99.6% / 99.1%; 99.6% / 99.1% with the flag's program)
     - 99.0% / 98.9% (1.3: 99.3% / 99.2%; 99.3% / 99.2% with the flag's program)
   * - mutants, all / control, locked bench alone
     - 29 of 30 / 19 of 20 (as 1.3)
     - 29 of 30 / 16 of 20 (as 1.3)
   * - flat timing
     - setup +63.1 (func SS), hold +11.4 (func FF) and +10.2 (shift FF) (1.3: +56.4, +4.1); least budget margin 64.6 late, 13.8 early (1.3: 95.3, 15.7)
     -
   * - sustained rate, latency
     - 81.3%, 6 cycles
     -

Release 1.3's floor misses, each against its target of release 1.4:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4
     - Fix and record
   * - top hold at least +7.4 ps at FF in both modes, flat hold at least +7.4 ps, flow's last within 1 ps of sign-off's
     - +11.0 (func) and +10.2 (shift); flat +11.4 and +10.2; flow 10.2 against sign-off 10.2. Met.
     - hold round on an extraction made as sign-off's, all four scenes (N1); ring inputs padded for flat timing's reference (REC6, REC7)
   * - top hold buffers at most 520, tile at most 400, each traced to its class
     - 245 and 231, 0 without a hold path. Met.
     - pre-route repairs pad only what misses its margin; chains by clock gate and leaf (N1)
   * - tile port skew at most 6 ps, clock skew at most 19 ps
     - 5.8 and 17.9. Met.
     - port leaves trimmed after the tree (N1)
   * - tile SLVT at most 7.3%; cell area at most 3,965 + 52.1 um2 + the flag's cells
     - 5.8%; 4,005.8 um2 against 4,017.1 before the flag's cells. Met.
     - setup repair gated on worst slack; mix reported after global routing and at the end (N1)
   * - top clock skew at most 33 ps, port skew at most 20 ps; feeds' effect on the drop reported
     - 27.6 and 12.3; feeds 0.31 to 0.55% against the worst 0.75%. Met.
     - a feed of its own beside the tapped driver for each SRAM gate, within 200 ps of slew (N1, N5); leaf drivers trimmed on the global routes (N2)
   * - top IR at most 1.06%
     - 0.75%. Met.
     - top M7 straps every 7.2 um (N5)
   * - power at most 114.93 mW plus the spares' and the flag's share, by group beside 1.3's
     - 114.81 mW. Met.
     - record "Runs N1 to N7, REC6 and REC7", table of power by group

CI: ``.ci/run`` in a fresh clone of f7a1814 with an empty build folder and
home, exit 0 in 21 min 8 s beside the release run (20 min 25 s at REL6's
commit, also beside it), over its 20-minute aim. A second run in a fresh clone of f7a1814, alone on the machine once the release run had ended, passed in 15 min 1 s.

Open points and weaknesses are listed in the README (Status).

Changes
-------

Changes since release 1.3, as they stood at commit f7a1814 (records "Runs
N1 to N7, REC6 and REC7: release 1.4's base layers" and the plan, section
Base layers of release 1.4):

- The saturation flag is in ``rtl/`` (``dsg_bank.v``, ``dsg_tile_regs.v``),
  its reset written as the other registers'. The patch, the change list,
  the changed tile's variant and views, the net and tap checks and both
  ``[frozen]`` tables left the build; they stay in release 1.3's commit.
- The flag's register is scanned: the tile's chains are 1,355, 1,355,
  1,355 and 1,352 flops long, and the coverage loss is gone.
- Both levels laid out again, the spares placed again on the new base, all
  free.
- Repairs before routing change only what misses its margin; the routed
  repair makes rounds for any gain.
- A last hold round at both levels on an OpenROAD extraction made as
  sign-off's, all four scenes, bounded by the routed setup margin; the
  top's pads the ring inputs 5 ps for flat timing's reference; its report
  takes the worst of every path group.
- Chains ordered by clock gate, then leaf; port leaves trimmed after the
  tree at both levels; the top's leaf drivers and slot gates trimmed on the
  global routes.
- Top SRAM clock gates fed by a buffer of their own beside the tapped
  driver, tap level and size setting the arrival, within 200 ps of slew.
- Tile M5 straps every 4.32 um, top M7 straps every 7.2 um; tile routed
  setup margin 57 ps.
- Reports: threshold mix and area by group after global routing and at the
  end, drop at the SRAM feeds (``flow/reports/feed_drop.py``).
- Benches on the project's simulator; Verilator only for line coverage
  (``tools/README.rst``).
- The damaged-layout test of the free spares accepts the check's wording
  with and without a change.
- The top's sign-off builds the tile's views at every corner first.
- The layout digest of release 1.4 (``eco/release_1_4.digest``).
