Release 1.1
===========

Release 1.1 is commit 66104be. It was built once from a clean checkout with
an empty build folder, by ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` (run REL2), with the layout threads pinned as in
``tools/tools.mk``. The sign-off command ran with its release bars, under
which nothing may be open. The commits after it change documents only.
Release 1.0 (commit d6948f9, run REL1) stays buildable from its commit.

Verdicts::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv`` as
runs H7 (tile) and H11 (top) wrote it; REL2's figures equal theirs.

Own checks, all passed::

    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains; dsg_top, 20 chains)
    four-state run: 22177 clk and 4934 ring_clk cycles checked; FOUR STATE PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload: BENCH PASS (assertion runs)
    floorplan checks of the routed tile and top: 0 checks failed

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels to GDS, sign-off of both, own checks (``make signoff``)
     - 53 min 11 s, beside a CI run on the same machine
   * - hand-off views (``make handoff``)
     - 29 s

Figures, at SS in func unless named (ps, um2, mW), with release 1.0's
(REL1) after the slash where they moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - dsg_tile
     - dsg_top
   * - setup / hold (FF) slack
     - +41.3 / +9.1 (1.0: +38.6 / +8.1)
     - +76.0 / +7.4 (1.0: +70.3 / +5.9)
   * - setup at TT / FF
     - +111.5 / +150.5 (1.0: +115.4 / +152.7)
     - +184.7 / +245.4 (1.0: +183.5 / +245.0)
   * - clock latency / skew / port skew
     - 276 / 34 / 27 (1.0: 275 / 19 / 6)
     - 477 / 33 / 20 (1.0: 538 / 33 / 13)
   * - cells after synthesis / placed cells
     - 20,971 / 23,063 (1.0: 20,913 / 24,187)
     - 10,216 / 12,933 (1.0: 10,011 / 15,300)
   * - hold buffers
     - 364 (1.0: 1,537)
     - 469 (1.0: 3,088)
   * - cell area, utilization
     - 3,965, 57.6% (1.0: 4,062, 58.7%)
     - 2,388, 70.0% (1.0: 2,584, 70.3%)
   * - die area (goal)
     - 9,371 (9,372)
     - 64,552 (64,552)
   * - static IR drop (share)
     - 0.42% (1.0%) (1.0: 0.71%)
     - 1.06% (2.0%) (1.0: 1.54%)
   * - power at TT on the workload (estimate)
     - 23.9 (1.0: 34.6)
     - 114.9, the tiles included (1.0: 166.2)
   * - coverage lines / branches
     - 99.6% / 99.1%
     - 99.3% / 99.2%
   * - mutants all / control
     - 96.7% / 95.0%
     - 96.7% / 80.0%
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - sustained rate, 2:1 run, worst direction
     - 81.3%, 88.2%, 54.1%
     - the same bench

The tile's clock skew and port skew rose (19 to 34 ps and 6 to 27 ps):
the memories' clock gates hang beside their pins on the register tree.
Both stay within the sign-off command's limits, which passed.

The flat timing of the released layouts: func SS setup +48.2 ps (1.0:
+38.2), hold +7.4 ps at FF in both modes (1.0: +5.9), and +2.3 ps at SS on
one crossbar chain link; every tile port within its budget, least margin
30.8 ps late at SS (1.0: 30) and 0.4 ps early at FF (1.0: 9), on
``bcast_data`` of tiles 0 and 3. The tiles' mean clock arrival stands
-19.5 to -7.4 ps from the top's at SS (1.0: -10.9 to -4.7).

Target figures of the job (record "Runs H1 to H9"): hold buffers per
level 364 against at most 768 (tile) and 469 against at most 1,544 (top);
power 114.9 mW against at most 157.9 mW; cell area and placed cells above.

CI (``.ci/run``, ``make ci``) passed in a fresh clone of commit 66104be
with an empty build folder and an empty home folder, exit status 0, in
27 min 27 s beside this run.

Unchecked or open: the SRAM views are typical only, so every figure that
involves a macro is an estimate; the top's mutant score in control logic is
80% (16 of 20), the same survivors as release 1.0; the sign-off command's
DRC ran on a sample of windows, as it does for every block; the tile clock
balance and the early budget margin above are worse than release 1.0's and
stay open with their causes in the record. Nothing stands in the pending
list.

Hand-off (``build/handoff``): 35 files with a manifest that names commit
66104be98577 for each, as in release 1.0: the routed databases, DEF and
GDS of both levels (the top's GDS with the tiles merged), LEF abstracts,
Liberty at SS, TT and FF written one corner a session, the insertion delay
per clock and corner, the sign-off extraction of both levels at every
corner, SDC of both modes and the pin orders. The pictures in
``doc/images`` were drawn again from this run's layouts by ``make
doc-images``.

The per-tile and per-bus parts of the flat paths, late at SS and early at
FF, are kept in ``runs/data/rel2_flat_parts_func-SS.csv`` and
``runs/data/rel2_flat_parts_func-FF.csv``, written by ``make flat-timing``
in this run.

Changes
-------

Changes since release 1.0 (runs A1 and H1 to H11, records "Run A1" and
"Runs H1 to H9"):

- Memory clocks run only in the cycles that access them, through a clock
  gate in each memory's wrapper opened by its enables. This is a change of
  the RTL, after which the locked bench and the bound assertions passed and
  equivalence, coverage and mutants were run again.
- Shift mode no longer holds the functional ``D`` pins of scan flops, which
  do not sample while ``scan_en`` is 1 (proof in the plan).
- Scan chains are put in order by clock-tree leaf after the tree.
- Hold repair pads no miss under 5 ps on estimated wires before routing,
  uses the kit's HB hold cells, and ends with a repair on extracted wires
  after routing that pads only the paths under its margin.
- The memory clock gates stand on the register tree, and the map SRAMs'
  long clock wire is split by their gate and buffer.
- The tile clock balance takes the shift that extraction gives, and the
  setup margins of the top's repair keep release 1.0's setup slack.
