Release 1.0
===========

Release 1.0 is commit d6948f9. It was built once from a clean
checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` (run REL1), with the
layout threads pinned as in ``tools/tools.mk``. The sign-off command ran
with its release bars, under which nothing may be open.

Verdicts::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks, all passed::

    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains; dsg_top, 20 chains, 25,727 flops)
    four-state run: 22177 clk and 4934 ring_clk cycles checked; BENCH PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload: BENCH PASS (assertion runs)
    floorplan checks of the routed tile and top: 0 checks failed

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels to GDS, sign-off of both, own checks (``make signoff``)
     - 25 min 20 s
   * - hand-off views (``make handoff``)
     - 17 s

Figures, at SS in func unless named (ps, um2, mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - dsg_tile
     - dsg_top
   * - setup / hold (FF) slack
     - +38.6 / +8.1
     - +70.3 / +5.9
   * - setup at TT / FF
     - +115.4 / +152.7
     - +183.5 / +245.0
   * - clock latency / skew / port skew
     - 275 / 19 / 6
     - 538 / 33 / 13
   * - cells after synthesis / placed cells
     - 20,913 / 24,187
     - 10,011 / 15,300
   * - cell area, utilization
     - 4,062, 58.7%
     - 2,584, 70.3%
   * - die area (goal)
     - 9,371 (9,372)
     - 64,552 (64,552)
   * - static IR drop (share)
     - 0.71% (1.0%)
     - 1.54% (2.0%)
   * - power at TT on the workload (estimate)
     - 34.6
     - 166.2, the tiles included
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

The flat timing of the released layouts: func SS setup +38.2 ps, hold
+5.9 ps at FF in both modes, every tile port within its budget (least
margin 30 ps late at SS and 9 ps early at FF). The tiles' mean
clock arrival stands -10.9 to -4.7 ps from the top's at SS.

The first attempt (REL0, commit 87a8481) stopped at the top's sign-off:
every timing, power and equivalence check reported ``there is no file
build/dsg_tile/views/dsg_tile_tt.lib``. In the working build that view was
left from earlier runs, and no stage of the top asked for it; the top's
sign-off now depends on every view of the tile (commit d6948f9). The tile
had passed in that attempt with figures identical to run R2.

CI (``.ci/run``, ``make ci``) passed in a fresh clone with an empty build
folder in 14 min 34 s, at commit a29df76, which differs from the release
only in the dependency above.

Unchecked or open: the SRAM views are typical only, so every figure that
involves a macro is an estimate; the top's mutant score in control logic is
80% (16 of 20), with the four survivors covered by the assertion runs or
given a reason in run F3; the sign-off command's DRC ran on a sample of
windows, as it does for every block. Nothing stands in the pending list.

Hand-off (``build/handoff``): 35 files with a manifest that names commit
d6948f9a1734 for each, among them the routed databases, DEF and GDS of both
levels (the top's GDS with the tiles merged), LEF abstracts, Liberty at SS,
TT and FF written one corner a session, the insertion delay per clock and
corner, the sign-off extraction of both levels at every corner, SDC of both
modes and the pin orders::

    edge,index,pin,direction,layer,position_um
    north,1,rst_n,input,M5,216.060
    north,2,clk,input,M5,216.252
    east,1,map_ready,input,M4,96.012

The per-tile and per-bus parts of the flat paths, late at SS and early at
FF, are kept in ``runs/data/rel1_flat_parts_func-SS.csv`` and
``runs/data/rel1_flat_parts_func-FF.csv``, beside those of run P2 before the
fix, both written by ``make flat-timing``.
