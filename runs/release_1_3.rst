Release 1.3
===========

Release 1.3 is commit 4769b89. It adds the tile's STATUS bit 3
(``saturated``) in metal alone: the top's layout and the tile's base layers
are release 1.2's, rebuilt from ``rtl/``, and the tile's change is made on
its spare cells. It was built once from a clean checkout with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` (run REL5), with the layout threads pinned as in
``tools/tools.mk``. The sign-off command ran with its release bars, under
which nothing may be open. The commits after it change documents only.
Releases 1.0 to 1.2 stay buildable from their commits.

A first run with the release bars, REL4 at commit 99c8735, passed in the
same way (44 min 34 s, hand-off 28 s). Its tile mutants then showed 29 of
30, the survivor being ``u_regs.saturated`` stuck at 0, which the locked
programs cannot kill. Commit 4769b89 adds the new program to both sign-off
configurations as an extra bench, which kills it in CI, and REL5 was run
on that commit. The layouts and every figure of REL4 and REL5 are equal.

Verdicts::

    SIGNOFF PASS dsg_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv`` as run
REC5 wrote it, and ``frozen`` is applicable at both levels and passes.

Own checks, all passed::

    BASE DIGEST PASS: both levels equal release 1.2's record in every section compared
    BASE DIGEST PASS (changed tile, all sections but wires)
    BASE DIGEST DAMAGE PASS: the moved cell _22657_ fails section cells alone
    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains of 1,354; dsg_top, 20 chains)
    four-state run: 23184 clk and 5158 ring_clk cycles checked; FOUR STATE PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload: BENCH PASS (assertion runs)
    saturated program: BENCH PASS; unit bench: SATURATED UNIT PASS
    saturated program on the changed routed tile: BENCH PASS
    17 of 17 mutants caught; MUTANTS PASS
    floorplan checks of the base tile, the changed tile and the top: 0 checks failed
    damage seen: base spares_in_corner, tile free_spare_loaded, top spares_in_corner,
        tile and top chain_cut_behind_hold_cell
    ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell _22657_
    eco-timing: loop 124.6 ps before and after (flow's extraction), 130.5 ps (sign-off's)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 1.2's layouts rebuilt, the change, sign-off of both levels, own checks (``make signoff``)
     - 46 min 31 s, beside a CI run on the same machine
   * - hand-off views (``make handoff``)
     - 27 s, 39 files

The change, as the ECO stage made it on the rebuilt routed tile:

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares used (cluster)
     - Cells of the change list
   * - flop
     - ``spare_0_flop0`` (0)
     - ``flag``, clock on ``clknet_leaf_69_clk``
   * - nor
     - ``spare_0_nor0``, ``spare_0_nor1`` (0), ``spare_2_nor1`` (2), ``spare_5_nor0``, ``spare_5_nor1`` (5)
     - ``clamp``, ``no_carry``, ``kept``, ``write_bit3``, ``clear``
   * - mux (AO22)
     - ``spare_0_mux0`` (0), ``spare_5_mux0`` (5)
     - ``next``, ``read_bit3``
   * - and
     - ``spare_5_and0`` (5)
     - ``status_hit``
   * - nand
     - ``spare_5_nand1`` (5)
     - ``clear_n``
   * - inv
     - ``spare_2_inv0`` (2)
     - ``flag_out``

One pin moved (``u_regs.reg_rdata[3]$_SDFFE_PP0P_/D`` from ``_07755_`` to
``eco_rdata3_next``), 26 nets rerouted, no cell added, removed, resized or
moved (the tile's ``frozen``: base layers, pins, pin order and outline
unchanged). The top's ``frozen`` kept its ports, netlist, clock tree,
logic, placement, base layers, pins, pin order, outline and layers M1 to
M9 (18 of 18). The base digest found both rebuilt levels equal to release
1.2's record in all six sections and the changed tile equal in all but its
wires, and the moved-cell trial failed on the cells section alone.

Figures, at SS in func unless named (ps, um2, mW), with release 1.2's (REL3)
after the slash where they moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - dsg_tile
     - dsg_top
   * - setup / hold (FF) slack
     - +56.6 / +10.5
     - +80.7 / +4.0 (1.2: +80.6 / +4.0)
   * - bank loop, worst setup slack on sign-off's extraction
     - +130.5 (1.2: +130.5); through the carry taps +151.5 and +133.2 (1.2: +153.0 and +135.2)
     -
   * - new paths on the flow's extraction
     - setup at least +90.9 (into ``reg_rdata[3]``), hold at FF at least +42.7
     -
   * - clock latency / skew / port skew
     - 267 / 19.6 / 9.6 (1.2: 267 / 19.7 / 9.7)
     - 450 / 47.3 / 29.4
   * - cells after synthesis / placed cells
     - 20,971 (base) / 23,379 with 408 spares, 11 used; the changed RTL synthesizes to 20,888 (equivalence's reference)
     - 10,040 / 13,290 with 408 spares
   * - hold buffers
     - 252 (the change added none)
     - 546
   * - cell area
     - 4,048.6
     - 2,417.8
   * - wire length (um)
     - 143,491 (1.2: 143,197)
     - 188,516
   * - static IR drop VDD / VSS (share)
     - 0.38% / 0.39% (1.0%)
     - 1.07% / 0.95% (2.0%)
   * - power at TT on the workload (estimate)
     - 24.06
     - 115.38, the tiles included (1.2: 115.37)
   * - SLVT share of the routed cells
     - 14.0%
     - 2.8%
   * - coverage lines / branches
     - 99.6% / 99.1%
     - 99.3% / 99.2%
   * - mutants, all / control, locked bench alone
     - 29 of 30 / 19 of 20 (1.2: 30 of 30 / 19 of 20)
     - 29 of 30 / 16 of 20
   * - flat timing
     - setup +56.4 (func SS), hold +4.1 (shift FF); least budget margin 95.3 late, 15.7 early
     -
   * - sustained rate, latency
     - 81.3%, 6 cycles
     -

The tile's port skew and clock skew read 0.1 ps less than in release 1.2:
the flag's flop is one more sink on ``clknet_leaf_69_clk``. Everything else
that moved is the change's own wires and the top's slack on the changed
tile's views. Open points and their causes are in the record "Causes of
release 1.2's floor misses". Release 1.3 left these open: top hold +4.0 ps
and flat hold +4.1 ps, 546 hold buffers in the top, top IR 1.07%, tile port
skew 9.6 ps and clock skew 19.6 ps, tile SLVT 14.0% with 31 um2 of cell area
beyond the spares, top clock skew 47.3 ps and port skew 29.4 ps, the
unscanned flag register, the free NOR2 and AO22 spares' reach of 36.7 and
35.3 um, no verdict from the equivalence tool's own proof of the changed
routed tile, tile mutants 29 of 30 at the release bars, and CI over its
20-minute aim.

Not run: the equivalence tool's own proof of the changed routed tile
(dropped after two runs without a verdict, see "Runs M1, M2 and REC5").
CI: ``.ci/run`` in a fresh clone of 4769b89 with an empty build folder and
home, exit 0 in 23 min 45 s beside the release run (21 min 52 s at REL4's
commit). The flag's tests and mutants added about 5 minutes.

Changes
-------

Changes since release 1.2, as they stood at commit 4769b89 (record "Runs M1,
M2 and REC5"):

- STATUS bit 3 (``saturated``) of each tile is set by a clamping add of the
  tile's bank and cleared by a core reset or by a write of 1 to that bit
  (interface specification, section Tile registers; integration notes,
  section Saturation flag).
- The flag was made in metal alone. ``rtl/`` stayed as in release 1.2 and
  rebuilt both base layouts. The RTL change was the patch
  ``eco/saturated_flag.patch``, which make applied to a copy in
  ``build/eco/rtl``, and the layout change was the change list
  ``eco/saturated_flag.eco`` on one spare flop and ten spare gates (the
  table above).
- A digest of placement and geometry, recorded from release 1.2's release
  build in ``eco/release_1_2.digest``, proved the rebuild of both levels.
- The ECO stage gained a line that moves an input pin and a ``near=``
  choice of spare. ``make eco-nets`` checked that each net of the change
  list carries its term, ``make eco-tap-trials`` timed the candidate carry
  taps, and ``make eco-timing`` timed the bank loop and the new paths.
- Both levels' sign-off configurations gained a ``[frozen]`` table, and the
  tile's equivalence compared the routed tile with a synthesis of the
  changed RTL.
- CI also made the change on the routed tile and ran the check of its nets
  and the floorplan checks on it.
- Tests: the flag's own program (``tests/cases/saturated.hex``) on the
  locked bench, run on the RTL and on the changed routed tile inside the
  top, a unit bench for a clamp in the cycle of the clear, 17 mutants of
  the new logic, and STATUS reads in the four-state run.
- The causes of release 1.2's floor misses were found on its layouts
  (record "Causes of release 1.2's floor misses").
