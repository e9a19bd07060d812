Runs M1, M2 and REC5: the saturation flag in metal alone
========================================================

Release 1.3 adds the tile's STATUS bit 3 (``saturated``) on the spare cells
of release 1.2's routed tile. These runs rebuilt release 1.2's layouts from
``rtl/``, made the change on the rebuilt tile, timed it, signed off both
levels with it, and recorded the figures. All ran in one checkout on this
machine (15 cores), build folder under ``/var/cache``.

M1: rebuild, change and timing on the flow's extraction
-------------------------------------------------------

Rebuild. At commit 95ca6bd (documents after release 1.2), ``make final-tile
views-tile final-top`` from an empty build took 7 min 59 s. Every database
of both levels came out byte-identical to those of release 1.2's release
build (run REL3), the tile's timing views too, while the tile's GDS checksum
differed (``7d6b5887`` against ``c32d8484``), as the GDS writer stamps the
time. The layout digest (``make base-digest``) then read both levels equal
to REL3's record in all six sections, and ``make base-digest-damage`` moved
``_22657_`` by one site and failed on the cells section alone::

    base digest: dsg_tile cells     DIFFERS  recorded c1ab2cdb0abdcbab 52953 lines, built 66583a2e0ae01fcd 52953 lines
    BASE DIGEST DAMAGE PASS: the moved cell _22657_ fails section cells alone

Nets. Synthesis had left no net for ``is_status``, ``write_now`` or the
adders' carries by name. A short script simulated the cones of the routed
netlist's nets against each term of the change (2,048 random cycles, the
carries' operands weighted towards overflow) and gave the nets that the
change list names; it is kept as ``flow/eco/find_nets.py``. The low half's
carry appears on ``_06411_``, ``net1201`` and ``net1451`` (and inverted on
``_06410_`` and ``net1202``), the high half's on ``net1225`` (inverted on
``_06391_``, ``_06392_`` and ``_06520_``). ``make eco-nets`` checks all 11
nets of the list and fails when the list names ``net1202`` as the low carry.

Tap. ``make eco-tap-trials`` made the change with five pairs of carry nets,
each on its own copy, extracted each and timed the bank loop at SS:

.. list-table::
   :header-rows: 1

   * - First gate
     - Loop
     - Through the low carry
     - Through the high carry
   * - before the change
     - 124.6
     - 146.5 (``net1451``)
     - 129.3 (``net1225``)
   * - NOR ``net1451``, ``net1225``
     - 124.6
     - 144.8
     - 127.4
   * - NOR ``net1201``, ``net1225``
     - 123.6
     - 136.1
     - 126.6
   * - NOR ``_06411_``, ``net1225``
     - 123.9
     - 133.2
     - 126.5
   * - AND ``net1202``, ``_06520_``
     - 123.9
     - 139.3
     - 124.7
   * - AND ``_06410_``, ``_06391_``
     - 118.5
     - 132.6
     - 118.5

The first pair keeps the loop where it was and was taken.

Mapping. The first mapping put the flag's flop in cluster 16, 40 um from its
nets, since the flop's nets were all new and it was mapped last, and a
multiplexer whose two inputs share the reset net counted that net twice. The
stage now maps a cell with ``near=`` first and counts each net once per
cell; the flop went to ``spare_0_flop0`` beside the tap. The reset is taken
from ``net1293``, whose nearest load is 6 um from cluster 0, where
``net1294`` had been 23 um away.

The change (``make eco-tile``), with the flow's final report, GDS and the
changed tile's views, took 49 s::

    eco: flag (flop) on spare_0_flop0, 0.5 um from its nets
    eco: flag/CLK on clock leaf clknet_leaf_69_clk, 5.5 um away
    eco: u_regs.reg_rdata[3]$_SDFFE_PP0P_/D moved from _07755_ to eco_rdata3_next
    eco: 11 spares used, 1 pins moved, 0 cells moved, 26 nets rerouted

``make eco-timing`` on the flow's extraction: the loop's worst setup slack
124.6 ps before and after; hold at FF through the new nets at least 42.7 ps
(into ``reg_rdata[3]``) and 49.1 ps into the flag's flop, so no spare buffer
pads hold; setup into ``reg_rdata[3]`` 90.9 ps with the added AO22.

Checks on the changed tile. The floorplan checks first failed on the free
reach of NOR2 (36.7 um) and AO22 (35.3 um): cluster 0 gave both of its NOR2
and its AO22. The reach of the free spares is now reported on the changed
tile and the 30 um target is held on the base tile, whose spares are placed
alike. The damaged-layout test gained a free spare inverter driving a
register input on the changed tile, which fails the free spares' tie and
load test. The ECO trial still passes: A now reroutes 10 nets (9 before,
with the mapper's change), and B fails on the moved cell alone.

The equivalence tool's own proof of the changed routed netlist against the
changed RTL ended without a verdict twice, after 12 min each, having found
no relation between the registers, with the hints of either synthesis.
Sign-off's equiv check proves the same netlist (run M2), so that target was
dropped.

M2: first sign-off of the changed tile and the top
--------------------------------------------------

Both sign-off runs were started at once, the top's on the changed tile's
views. The tile passed 29 checks, ``frozen`` among them (4 of 4, no cell
added, removed, resized or moved, 26 nets rerouted), and failed only
``record``::

    fail excepted_endpoints: 11003, recorded as 11002 (within 0.02)

The flag's flop is one more endpoint whose scan input the functional
constraints cut. Setup +56.6 ps, hold +10.5 ps, cell area 4,048.6 um2 and
24.06 mW, all as in REL3. On sign-off's own extraction, the loop's worst
setup slack is 130.5 ps as in REL3, the paths through ``net1451`` and
``net1225`` went from 153.0 to 151.5 ps and from 135.2 to 133.2 ps, and the
path into ``reg_rdata[3]`` has 99.4 ps.

The top's ``frozen`` stopped: sign-off's reader takes no database of the
layout tool's newer schema (revision 0.139 against 0.129). The start is now
the top's rebuilt routed database written as DEF
(``build/dsg_top/frozen_start.def``), and a frozen-only run passed 18 of 18
(ports, netlist, clock tree, logic, placement, base layers, pins, pin order,
outline, layers M1 to M9; nothing changed). The top also failed ``levels``
(no run of the tile had judged its GDS yet) and ``record`` (power 19.1 mW
against 115.37 mW): the tile's run was still going, so the top had neither
its verdict nor its power. ``make signoff`` runs the levels one after the
other. Setup +80.7 ps and hold +4.0 ps, as in REL3.

The saturation program passed on M2's changed tile netlist inside the top,
and all 17 mutants of the new logic were caught (``make saturated-tests``,
4 min 11 s).

REC5: record run
----------------

At commit 089412e, ``make signoff SIGNOFF_FLAGS=--record`` on the build of
M1 and M2 (only the sign-off runs and the own checks ran again) took
29 min 22 s and exited 0::

    SIGNOFF PASS dsg_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsg_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    BASE DIGEST PASS: both levels equal release 1.2's record in every section compared
    ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell _22657_
    MUTANTS PASS

Flat timing passed in all four sessions (setup +56.4 ps func SS, hold +4.1
ps shift FF, no tile port over its budget), and so did the scan flush of
both levels, the four-state run, the latency bench, the assertion runs, the
saturation tests on the changed routed tile, the floorplan checks of both
levels and their damaged-layout test, and the base digest of the changed
tile in all sections but wires. It renewed ``runs/signoff.csv``; the
figures that moved against REC4:

.. list-table::
   :header-rows: 1

   * - Figure
     - REC4 (release 1.2)
     - REC5
   * - tile ``excepted_endpoints``
     - 11,002
     - 11,003 (the flag flop's scan input)
   * - tile ``timed_endpoints``
     - 17,219
     - 17,221
   * - tile ``wire_length_um``
     - 143,197
     - 143,491
   * - tile ``synth_cells`` (the reference synthesis)
     - 20,971
     - 20,888
   * - tile ``power_mw``
     - 24.057
     - 24.060
   * - top ``power_mw``
     - 115.371
     - 115.382
   * - top ``setup_slack_ns``
     - 0.080616
     - 0.080666

``synth_cells`` now counts the synthesis of the changed RTL, which serves
only as equivalence's reference; the routed tile is still built from
release 1.2's 20,971 cells. Tile setup +56.6 ps, hold +10.5 ps, top hold
+4.0 ps and cell areas are those of release 1.2.
