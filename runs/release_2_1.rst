Release 2.1
===========

Release 2.1 is commit 4adc549. It mends two faults at the block's ports and
the tile's shift constraints, in release 2.0's outline, macros, layers, pin
sides and clock of 800 ps, and replaces release 2.0 as the one design.
Release 2.0 stays buildable from commit 8d6a577. Release 2.1 was built once
from a clean checkout with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` (run REL10), with the
layout threads pinned as in ``tools/tools.mk``. The commits after it change
documents only.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Test
   * - A busy tile refuses ring reads of its weight table (0x100 to 0x13F)
       as it refuses those of its slope tables. A weight read borrows
       pipeline 0's lookup port, and one taken while the tile evaluated gave
       the facet in that lookup the entry at the read's address (1 to 5
       wrong bins a map). Refusing costs no register; a read port of its own
       would have cost a 64-way multiplexer of 8 bits in a tile whose
       starting utilization stood 0.2 points inside its window.
     - 095c590
     - program ``weightread`` (extra bench of both levels and the assertion
       runs) and the tile bench with one facet pipeline (``make
       port-tests``); both fail on release 2.0's RTL
   * - ``desc_ready`` and ``map_valid`` are gated by the internal core
       reset, so both are low from the cycle after the fourth edge. Their
       port registers clear one edge later, and a descriptor beat and a map
       beat were taken at that edge.
     - 85e0b72
     - ``tb/dsg_reset_ports_tb.sv`` (extra bench of the top and ``make
       port-tests``), which fails on release 2.0's RTL at the fifth edge
   * - The tile's shift constraints give the functional ports the budgets of
       the functional constraints, and the tile's sign-off configuration the
       hold budgets that the tile is closed to.
     - 164fa62, 6334a50
     - sign-off's sdc check (21 of 21 items)
   * - The tile's clock tree: skew limit 15 ps, sink clusters of at most 12,
       and a sized buffer in front of a port leaf that its parent makes
       early. The top's leaf trim puts such buffers in front of early leaves
       too.
     - 5e80135, 4cf6e13
     - runs K1 to K9 (record "Runs K1 to K9: release 2.1's layouts")

The three port tests were each run on release 2.0's RTL and seen to fail
there: ``weightread`` with reads taken (accept bits set) and wrong bins (for
example "map 0 bin 481: got 10596510, expected 7975665"), the tile bench
with contributions that were not due ("contribution bin 857 power 0x1f045c
was not expected"), and the reset bench with "edge 5 after rst_n fell:
desc_ready is 1, expected 0" and the same for ``map_valid``.

Verdicts::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against ``runs/signoff.csv`` as
record run REC9 wrote it from the layouts of runs K7 and K9.

Own checks, all passed::

    BASE DIGEST PASS: both levels equal release 2.1's record in every section compared
    BASE DIGEST DAMAGE PASS: the moved cell _23567_ fails section cells alone
    FLAT TIMING PASS func SS / func FF / shift SS / shift FF
    SCAN SHIFT PASS (dsg_tile, 4 chains: 3 x 1,355 and 1 x 1,352; dsg_top, 20 chains, 25,731 flops)
    four-state run: 23184 clk and 5158 ring_clk cycles checked; FOUR STATE PASS
    FIGURE worst_latency_cycles 6; BENCH PASS
    smoke, ring, reset, workload, period, samebin, weightread: BENCH PASS (assertion runs, 800 ps)
    reset ports bench: BENCH PASS; weight read bench: BENCH PASS (make port-tests)
    saturated program: BENCH PASS; unit bench: SATURATED UNIT PASS
    saturated program on the routed tile: BENCH PASS
    17 of 17 mutants caught; MUTANTS PASS
    PHASE RUNS PASS: 12 runs at 799 ps (routed tile in the RTL top; routed block)
    MUTANT PROOFS PASS
    floorplan checks of the tile and the top: 0 checks failed
    damage seen: tile and top spares_in_corner, tile free_spare_loaded,
        tile and top chain_cut_behind_hold_cell
    ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell _23568_
    bank loop: worst setup slack 77.9 ps (flow's extraction), 84.8 ps (sign-off's)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels from synthesis to GDS, sign-off of both levels and the own checks (``make signoff``)
     - 65 min 58 s, alone on the machine
   * - the hand-off views (``make handoff``)
     - 29 s; 36 files and the manifest

The layout digest ``eco/release_2_1.digest`` was recorded from the build of
run K9, whose layouts REC9 signed off. REL10's clean build equalled it in
all six sections at both levels.

Figures
-------

Sign-off's figures of REL10, with release 2.0's (REL8) beside them, in ps
where not marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - tile setup / hold
     - +37.0 / +11.1
     - +39.8 / +10.3
   * - top setup / hold
     - +20.5 / +12.2
     - +24.9 / +10.8
   * - flat timing setup (func SS) / hold (func FF, shift FF)
     - +24.8 / +11.2, +11.1
     - +23.0 / +11.2, +11.1
   * - tile port budgets in flat timing, least margin late / early
     - 69.9 (``bank_valid``) / 5.5 (``rst_n``, tile 2, func FF); 12.9 at every other port
     - 79.5 / 12.5
   * - tiles' mean ``clk`` arrival against the top's, flat, SS
     - -2.3 to -2.0
     - +1.3 to +2.3
   * - tile tree: mean arrival, skew, port skew
     - 312, 15.9, 4.7
     - 315, 15.6, 5.8
   * - top tree: skew, port skew
     - 28.0, 11.3
     - 23.1, 10.5
   * - hold buffers, tile / top
     - 303 / 340, all traced (``make hold-report`` on REC9)
     - 270 / 359
   * - SLVT share, tile / top
     - 8.4% / 6.2%
     - 9.4% / 6.5%
   * - cells after synthesis, tile / top
     - 21,980 / 10,109
     - 21,806 / 9,993
   * - tile starting utilization
     - 55.7%
     - 56.8%
   * - cell area, tile / top (um2)
     - 4,141.6 / 2,406.4
     - 4,125.6 / 2,406.2
   * - static drop, tile / top
     - 0.41% / 0.79%
     - 0.49% / 0.93%
   * - power at TT on the workload (mW)
     - 122.72 (tile 25.74)
     - 122.11 (tile 25.59)
   * - spares' reach, tile / top (um)
     - 27.1 / 32.5
     - 22.1 / 24.6
   * - bank loop, sign-off's extraction
     - +84.8
     - +65.4
   * - rate, latency
     - 81.3%, 6 cycles
     - the same
   * - coverage at the release bars, tile / top
     - 99.2% / 98.7%, 99.0% / 98.9%
     - the same
   * - mutants at the release bars, tile / top
     - 29 of 30 and 19 of 20, 29 of 30 and 16 of 20
     - the same

The figures that moved come from the new layouts, not from the RTL change,
which removes a mux term in each ring node and adds two AND gates at the
top's ports. The tile's clock tree has 933 cells against 633, which raises
its clock power from 2.24 to 2.42 mW and the block's power by 0.61 mW
(``make power-report`` on REC9: registers 3.09, combinational 2.23 mW a tile,
the same as release 2.0's). The top's setup slack (now on ``scan_in[14]`` to
tile 2's ``scan_in[2]`` in the functional mode), the spares' reach and the
early margin at tile 2's ``rst_n`` fell on the new placement. The
utilization and the drop fell too, and the bank loop gained 19 ps.

Open and weaknesses
-------------------

- In flat timing at FF, tile 2's ``rst_n`` keeps 5.5 ps over its 15 ps hold
  budget, under the 9 ps early margin of the targets. The tile's own hold
  slack on that path is 57 ps. Nothing at the top pads toward the tiles'
  hold budgets. Either lowering that budget to 10 ps by the plan's rule for
  the others, or padding at the top, needs another record run and release
  run, and this release did not include one.
- The port tests do not cover a table read taken just before the tile turns
  busy, slope table reads while busy, or a ring reset; the ``weightread``
  program's refused reads rely on the tiles staying busy about 1,050
  cycles.
- The locked bench's reset program passed on release 2.0's RTL, because it
  does not check the handshakes at the fifth edge after ``rst_n`` falls.
- The merge order bench drives its inputs at the clock edge from an initial
  block, which Verilator may apply at that same edge; its verdicts were not
  compared between the two simulators.
