Release 1.2
===========

Release 1.2 is commit 4f74093. It was built once from a clean checkout with
an empty build folder, by ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` (run REL3), with the layout threads pinned as in
``tools/tools.mk``. The sign-off command ran with its release bars, under
which nothing may be open. The commits after it change documents only.
Releases 1.0 (commit d6948f9, run REL1) and 1.1 (commit 66104be, run REL2)
stay buildable from their commits.

Verdicts::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv`` as run
REC4 wrote it; REL3's figures equal REC4's.

Own checks, all passed::

    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains; dsg_top, 20 chains)
    four-state run: 22177 clk and 4934 ring_clk cycles checked; FOUR STATE PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload: BENCH PASS (assertion runs)
    floorplan checks of the routed tile and top: 0 checks failed
    damage seen: tile and top, spares_in_corner and chain_cut_behind_hold_cell
    ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell _22657_

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels to GDS, sign-off of both, own checks (``make signoff``)
     - 38 min 44 s, beside a CI run on the same machine
   * - hand-off views (``make handoff``)
     - 24 s

Figures, at SS in func unless named (ps, um2, mW), with release 1.1's
(REL2) after the slash where they moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - dsg_tile
     - dsg_top
   * - setup / hold (FF) slack
     - +56.6 / +10.5 (1.1: +41.3 / +9.1)
     - +80.6 / +4.0 (1.1: +76.0 / +7.4)
   * - setup at TT / FF
     - +179.3 / +215.5 (1.1: +111.5 / +150.5)
     - +188.4 / +244.5 (1.1: +184.7 / +245.4)
   * - clock latency / skew / port skew
     - 267 / 19.7 / 9.7 (1.1: 276 / 34 / 27)
     - 450 / 47.3 / 29.4 (1.1: 477 / 33 / 20)
   * - cells after synthesis / placed cells
     - 20,971 / 23,379 with 408 spares (1.1: 20,971 / 23,063)
     - 10,040 / 13,290 with 408 spares (1.1: 10,216 / 12,933)
   * - hold buffers
     - 252 (1.1: 364; target at most 400)
     - 546 (1.1: 469; target at most 520)
   * - spare cells: clusters, cells, area, reach
     - 24, 408, 52.1 um2, 27.3 um
     - 24, 408, 52.1 um2, 22.1 um
   * - cell area
     - 4,048.6 (1.1: 3,965.3)
     - 2,417.8 (1.1: 2,388.2)
   * - static IR drop VDD / VSS (share)
     - 0.38% / 0.39% (1.0%) (1.1: 0.42% / 0.38%)
     - 1.07% / 0.95% (2.0%) (1.1: 1.06% / 0.95%)
   * - power at TT on the workload (estimate)
     - 24.06 (1.1: 23.91)
     - 115.37, the tiles included (1.1: 114.93)
   * - SLVT share of the routed cells
     - 14.0% (1.1: 7.3%)
     - 2.8% (1.1: 5.8%)
   * - coverage lines / branches
     - 99.6% / 99.1%
     - 99.3% / 99.2%
   * - mutants all / control
     - 100% / 95.0% (1.1: 96.7% / 95.0%)
     - 96.7% / 80.0%
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - sustained rate, 2:1 run, worst direction
     - 81.3%, 88.2%, 54.1%
     - the same bench

Flat timing of the released layouts: func SS setup +56.4 ps (1.1: +48.2),
hold +4.3 ps at FF in func and +4.1 ps in shift (1.1: +7.4); every tile
port within its budget, least margin 95.3 ps late at SS (1.1: 30.8) and
15.7 ps early at FF (1.1: 0.4). The tiles' mean clock arrival stands -2.6
to +0.2 ps from the top's at SS and -0.4 to +2.5 ps at FF (1.1: -19.5 to
-7.4 ps at SS).

The ECO trial on the released tile (``make eco-trial``, in the own checks):
trial A, a sticky copy of ``tile_done`` on a spare flop and three spare
gates with the flop's clock on the nearest leaf, passed the frozen check
(base layers, pins, pin order and outline kept; 0 cells added, moved or
removed, 9 nets rerouted); trial B, the same change with one cell moved,
failed it on base_layers alone, which named the moved cell and the fill
cell under its new place. The floorplan checks failed, as they must,
on the released layouts with the spares moved to a corner and with a scan
link cut behind a hold cell (``make check-damage``).

CI (``.ci/run``, ``make ci``) passed in a fresh clone of commit 4f74093
with an empty build folder and an empty home folder, exit status 0, in
15 min 29 s beside this run.

Targets of the job against their figures:

- Spare cells: 24 clusters a level, 408 cells, 52.1 um2 (tile 1.3%, top
  2.2% of the cell area), every register within 27.3 um (tile) and
  22.1 um (top) of each kind. Met.
- Tile clock balance within 5 ps of the top's mean at SS: -2.6 to +0.2 ps.
  Met.
- Flat budget margins at least 9 ps early and 30 ps late, both modes:
  15.7 ps and 95.3 ps. Met.
- Tile clock skew and port skew back to release 1.0's 19 and 6 ps: 19.7
  and 9.7 ps. Not met; the memory clock gates now stand where the tree's
  balance holds (feed buffers, run S2), and the rest was not traced.
- Floors of release 1.1: met except the top's hold slack (+4.0 against
  +7.4 ps), the flat hold (+4.1 against +7.4 ps) and the top's drop on VDD
  (1.07% against 1.06%).
- Hold buffers at most 400 per tile and 520 at the top: 252 and 546. The
  top's is not met.
- Cell area, placed cells and power rising only by the spares' share:
  placed cells and the top's cell area met; the tile's cell area rose
  31 um2 beyond its spares, and the block's power 0.44 mW.

Each target not met had one attempt in this release. They were left open
in the record "Runs S1 to S6 and REC1 to REC4" with their figures, and
release 1.4 took them up (record "Runs N1 and N2: release 1.4's base
layers"). Unchecked: the SRAM views are typical only, so every figure that
involves a macro is an estimate; the sign-off command's DRC ran on a sample
of windows, as it does for every block.

Hand-off (``build/handoff``): 37 files with a manifest that
names commit 4f74093 for each and the routed databases as the start of
later metal-only changes: the routed databases, DEF and GDS of both levels,
LEF abstracts, Liberty at SS, TT and FF written one corner a session, the
insertion delay per clock and corner, the sign-off extraction of both
levels at every corner, SDC of both modes, the pin orders and the spare
cell lists. The pictures in ``doc/images`` were drawn again from this run's
layouts by ``make doc-images``.

The per-tile and per-bus parts of the flat paths, late at SS and early at
FF, are kept in ``runs/data/rel3_flat_parts_func-SS.csv`` and
``runs/data/rel3_flat_parts_func-FF.csv``, written by ``make flat-timing``
in this run.

Changes
-------

Changes since release 1.1 (record "Runs S1 to S6 and REC1 to REC4"):

- Spare cells for changes made in metal alone, placed by query, tied low,
  unloaded and listed in the hand-off (their figures above). The floorplan
  checks measure their reach. An ECO stage (``flow/eco/``) maps a change
  list onto them and routes the changed nets alone, and ``make eco-trial``
  tries it on the routed tile against the frozen check of a metal-only
  change.
- Capture pulses one clock tree at a time (integration notes, section
  Scan). The functional constraints no longer time the scan flops' ``SI``
  pins or the scan outputs, which only shift mode uses (proofs in the
  plan).
- Each tile memory clock gate is fed by a buffer of its own, halfway from
  the tree, 20 ps ahead of its registers at FF. The descriptor SRAM is
  clocked one tree level earlier than its registers.
- After routing, each tile's clock delay buffers get the thresholds that
  bring its registers to the top's mean at SS, on extracted wires.
- The tile hold budgets were derived again with the tiles balanced.
- The floorplan checks are run on damaged layouts, where they must fail
  (``make check-damage``).
