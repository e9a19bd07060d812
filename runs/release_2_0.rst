Release 2.0
===========

Release 2.0 is commit 8d6a577, the 1.25 GHz grade of the block. The core
clock ``clk`` closes at 800 ps at both levels and in flat timing, in release
1.4's outline, macros, layers and pin sides, so the part also meets the
specification's 888.9 ps with 88.9 ps to spare. It replaces release 1.4 as
the one design; release 1.4 stays buildable from commit f7a1814. Release 2.0
was built once from a clean checkout with an empty build folder, by ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` (run REL8), with
the layout threads pinned as in ``tools/tools.mk``. The sign-off command ran
with its release bars, under which nothing may be open, and each level's
configuration holds a goal of at most 0.800 ns on the period. The commits
after it change CI's job layout (b204b35, e90825e) and documents only.

Verdicts::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv`` as
record run REC8 wrote it from the same layouts.

Own checks, all passed::

    BASE DIGEST PASS: both levels equal release 2.0's record in every section compared
    BASE DIGEST DAMAGE PASS: the moved cell _23442_ fails section cells alone
    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains: 3 x 1,355 and 1 x 1,352; dsg_top, 20 chains, 25,731 flops)
    four-state run: 23184 clk and 5158 ring_clk cycles checked; FOUR STATE PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload, period, samebin: BENCH PASS (assertion runs, 800 ps)
    saturated program: BENCH PASS; unit bench: SATURATED UNIT PASS
    saturated program on the routed tile: BENCH PASS
    17 of 17 mutants caught; MUTANTS PASS
    PHASE RUNS PASS: 12 runs at 799 ps (routed tile in the RTL top; routed block)
    floorplan checks of the tile and the top: 0 checks failed
    damage seen: tile and top spares_in_corner, tile free_spare_loaded,
        tile and top chain_cut_behind_hold_cell
    ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell _23442_
    bank loop: worst setup slack 61.3 ps (flow's extraction), 65.4 ps (sign-off's)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels from synthesis to GDS, sign-off of both levels, own checks (``make signoff``), then the hand-off views (``make handoff``)
     - 48 min 56 s for both commands, beside the last 10 minutes of record run REC8's own checks on the same machine; the hand-off has 36 files and the manifest

The layout digest ``eco/release_2_0.digest`` was recorded from the build of
run G10, whose layouts REC8 signed off. REL8's clean build equalled it in
all six sections at both levels.

Repeat on a new machine (run REL9)
----------------------------------

The build machine was replaced after REL8. REL9 ran the same two commands,
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, in a
clean clone of commit 4475a86 (what the release builds is unchanged from
8d6a577; the commits between change CI's job layout and documents) with an
empty build folder and the lock beside it, in 42 min 16 s. Both levels gave
the verdicts above, every own check passed, and the base digest found both
levels equal to ``eco/release_2_0.digest`` in all six sections, so the new
machine rebuilt the same layouts. Sign-off's figures (setup, hold, clock
and port skew, power, drop, cells, cell area, coverage, mutants, rate), the
bank loop (61.3 / 65.4 ps), flat timing's slacks (setup 23.0 ps, hold
11.2 ps func and 11.1 ps shift), the latency (6 cycles) and the spares'
reach (22.1 / 24.6 um) came out as in REL8. The hold buffer trace, the
power by group, the SLVT share and flat timing's budget margins and clock
arrivals were not read again. The hand-off has 36 files and the manifest. CI on the same machine (run CI13, ``.ci/run`` in a fresh clone
of 4475a86 with an empty build folder, an empty home and no environment
but ``PATH``) passed in 11 min 54 s alone.

Changes
-------

Constraints and goals:

- ``clk`` at 800 ps in both levels' functional constraints and in the
  designs' clock periods, with every one-period crossing bound and the
  top's reset bound at 800 ps; a goal of at most 0.800 ns on the period in
  both sign-off configurations.
- Tile port budgets derived again from release 1.4's flat timing (plan,
  section The 1.25 GHz grade): each late budget is the top's side of the
  worst tile at SS plus 70 ps, rounded up to 10 ps; ``tile_id``, tied in the
  top, 40 ps; the hold budgets of ``bcast_data``, ``drain_start``,
  ``bank_valid`` and ``contrib_credit`` lowered to the earliest arrival of
  the routed tops less 10 ps.

Layout flow:

- Setup margins of 20 ps before and after routing at both levels, top hold
  margin 12 ps.
- Tile: port registers' leaves trimmed at SS and at FF within 2 ps after
  the tree and again on the global routes.
- Top: tile clk pins driven only by ``BUFx6f`` or ``BUFx12f``, the clock
  balance asking 6 ps for extraction, and the tile clock trim on an
  extraction made as sign-off's.

RTL (review row F1, no change of function): the facet pipeline gives its
stage valid bits as vectors, ``active`` is their OR, the merge counts the
facets of unknown bank over those vectors, and the merge queue depth
follows the stage count (16 today). The tile and the merge alone were
proved equal to release 1.4's RTL with Yosys's equivalence passes
(registers paired by name, clock gates and macros cut out), and both RTLs
were proved equal to one synthesized netlist by the equivalence tool.

Tests:

- Program ``samebin`` (generated by ``model/gen_cases.py``): both facets of
  a 2 x 1 grid into one bin of macro row 0, every bank, one descriptor a
  period. It runs as an extra bench at both levels and in the assertion
  runs, and fails on an RTL whose ``in_flight`` leaves out stage 1 (64 bin
  errors).
- An assertion that ``tile_done`` rises only with both facet pipelines of
  its tile empty, in the assertion runs, which now run at 800 ps and take
  the ``period`` and ``samebin`` programs too.
- The twelve locked runs again at 799 ps, as an extra bench of both levels
  on the RTL and as ``make phase-runs`` on the routed tile inside the RTL
  top and on the routed block.

Targets at 800 ps
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 2.0 (REL8)
     - Release 1.4 (REL7, at 888.9 ps)
   * - setup at SS, tile / top / flat
     - at least 0
     - +39.8 / +24.9 / +23.0 ps
     - +63.3 / +97.2 / +63.1 ps
   * - hold at FF, tile / top / flat (func, shift)
     - at least +10.0 ps
     - +10.3 / +10.8 / +11.2, +11.1 ps
     - +11.1 / +10.2 / +10.2 ps
   * - bank loop, sign-off's extraction
     - at least 0
     - +65.4 ps (flow's extraction +61.3 ps)
     - +96.3 ps (+7.4 ps read at 800 ps)
   * - tile ports in flat timing, least margin late / early
     - within budget; at least 30 / 9 ps
     - 79.5 ps (``tile_done``) / 12.5 ps (``scan_in``, shift; 13.2 ps in func, ``ring_in_data``)
     - 64.6 / 13.8 ps
   * - tiles' mean clock arrival in flat timing, SS
     - within 5 ps of the top's
     - +1.3 to +2.3 ps
     - +5.6 to +15.7 ps
   * - tile clock skew / port skew
     - at most 19 / 6 ps
     - 15.6 / 5.8 ps
     - 17.9 / 5.8 ps
   * - top clock skew / port skew
     - at most 33 / 20 ps
     - 23.1 / 10.5 ps
     - 27.6 / 12.3 ps
   * - hold buffers, tile / top (``make hold-report``)
     - at most 400 / 520, each traced
     - 270 / 359, each demanded by a check (none by none)
     - 231 / 245
   * - SLVT share of the routed cells, tile / top
     - at most 28%
     - 9.4% / 6.5%
     - 5.8% / 2.4%
   * - tile starting utilization
     - 54 +/- 3%
     - 56.8%
     - 54.8%
   * - cells, tile / top's own after synthesis
     - at most 48,000 / 24,000
     - 21,806 / 9,993
     - 20,888 / 10,032
   * - power at TT on the workload
     - none set
     - 122.11 mW at 1.25 GHz (tile 25.59 mW)
     - 114.81 mW at 1.125 GHz (tile 23.98 mW)
   * - static drop, tile / top
     - at most 1.0% / 2.0%
     - 0.49% / 0.93% (estimate with the macro powers scaled to 1.25 GHz: 0.51% / 0.98%)
     - 0.36% / 0.75%
   * - rate, latency
     - at least 80%, at most 9 cycles
     - 81.3%, 6 cycles
     - the same
   * - coverage at the release bars, tile / top
     - as in release 1.4 or better
     - 99.2% / 98.7%, 99.0% / 98.9%
     - 99.1% / 98.7%, 99.0% / 98.9%
   * - mutants at the release bars, tile / top
     - as in release 1.4 or better
     - 29 of 30 and 19 of 20; 29 of 30 and 16 of 20
     - the same
   * - spares' reach, tile / top
     - at most 30 / 35 um, every spare free
     - 22.1 / 24.6 um, all free
     - 22.0 / 26.5 um

The paths that take SLVT cells are the facet pipelines' first stages (the
sequencer's facet registers to ``s1_delay_*`` and ``s1_doppler_*``, and
``s2_required_*`` to ``s3_index``, whose worst is the tile's +39.8 ps), and
at the top ``map_ready`` to the map output register (+24.9 ps) and the
descriptor inputs.

Power by group at TT (mW), from ``make power-report`` on REC8 (the same
layouts as REL8) and release 1.4's record:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile, 1.4
     - Tile, 2.0
     - Top's own, 1.4
     - Top's own, 2.0
   * - clock tree
     - 1.93
     - 2.24
     - 1.65
     - 2.01
   * - registers
     - 2.80
     - 3.10
     - 2.86
     - 3.24
   * - combinational logic
     - 1.96
     - 2.23
     - 0.67
     - 0.77
   * - hold buffers
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - memories, by their views
     - 8.29
     - 9.00
     - 0.70
     - 0.73
   * - memories, allowance of the limits
     - 9.00
     - 9.00
     - 13.00
     - 13.00

The block rose 6.4% for an 11% faster clock, because the memories'
allowances (49 of the 122 mW) are fixed in milliwatts. The registers and
the memories' own views rose about as the clock did. The clock trees rose
16% in the tile and 22% at the top, more than the clock: the tile's tree
has 633 cells against 371 (the tree builder's clustering on the placement
of the F1 RTL's netlist) and the top's 608 against 484. The combinational
logic rose 14% and 15%, from the faster cells and larger sizes of the
800 ps repair. The drop estimate at 1.25 GHz scales the macro allowances by
1.111 and the drop with the total current; it is not a sign-off figure.

Open and weaknesses
-------------------

Every target of the grade was met in REL8. These points stay open or are
weak:

- CI at the release commit (``.ci/run`` in a fresh clone, empty build
  folder and home) passed in 20 min 36 s alone (run CI10), over the
  20-minute aim: the twelve locked runs at 799 ps run at both levels, and
  the two levels' function checks took 13.5 minutes one after the other.
  Commit b204b35 runs them beside each other and beside the layout part;
  under it the flow's own make stopped at the tile floorplan (run CI11),
  and e90825e runs the layout part with one job. CI at e90825e passed in
  11 min 6 s alone (run CI12). These commits change CI alone, not what
  the release builds.
- The tile's port skew (5.8 ps against 6 ps) came under its bound only in
  the last layout: runs G1 to G9 read 6.3 to 6.9 ps, since routing moves
  single leaves of port registers by a few picoseconds against every trim
  made before it. A new layout can miss it again.
- Hold at FF is +10.3 ps in the tile and +10.8 ps at the top, within 1 ps
  of the +10 ps target.
- The tile's starting utilization is 56.8%, 0.2 points inside the
  floorplan's window; a later register needs an area saving of its own.
- Nothing at the top repairs toward the tiles' hold budgets. The top's side
  of the early paths moved by up to 10 ps between routed tops, and four
  hold budgets were lowered for it.
- The tile's tree has 633 clock cells against 340 to 372 in the other runs
  at 800 ps; its clock power is 16% above release 1.4's.
- The merge's stage counts in ``rtl/dsg_tile.v`` must be edited together
  with the pipeline's stage lists, and a mismatch shows only as a width
  warning in the simulators. The assertion of row F1 binds to the
  pipeline's stage registers by name.
- An early ``tile_done`` of up to 6 cycles reaches no map (the drain waits
  9 cycles and the crossbar), so only the assertion runs see it; a merge
  that ignores one bank's reservations passes every program.
- The runs at 799 ps add no coverage or mutant kill beyond the runs at
  800 ps, nothing checks that a run meets every ring phase, and sign-off
  runs extra benches only for coverage and mutants, so on netlists they
  run only as ``make phase-runs``.
- The top's hold round still pads the ring inputs by the 5 ps measured on
  release 1.4's layouts, and the map SRAM ``u_map.u_map_sram0`` is clocked
  ahead of its registers.
- The equivalence tool's own proof of the one equivalent flag mutant gives
  no verdict; the model checker proves it.
- At the release bars the tile's mutants read 29 of 30 and the top's
  control mutants 16 of 20, as in release 1.4, with one top survivor
  changed by the new draw.

``signoff/pending`` is empty, and no locked limit was found to misstate the
requirements. The lock holds the specification's 888.9 ps, which the grade
meets; the 800 ps grade is held by the project's own goal.
