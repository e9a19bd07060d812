P2: the top through routing to sign-off
=======================================

The top was taken through clock tree, routing and a GDS merged with the
routed tile, on the tile's own views (run T2), and the sign-off command was
run whole five times. The figures are from the last run, on commit 79758f8.

Routing. With the real tile views the abstract blocks M1 to M6 over each
tile, so every east-west wire of the top has to pass the 12 um channels. The
first detailed route stopped at 3,694 violations at the crossing. The
layout tool's crosstalk repair had added 3,932 buffers there, which no limit
asks for; it was turned off, the wider clock rule was kept to the root nets,
the hold margin was cut from 15 to 5 ps and the placement density set to
0.70. A later placement overflowed global routing (7,772 tracks, 2% of the
die over 100%): a cut at x = 140 um in the channel was crossed by 579 nets,
122 of them crossbar nets and 117 repair buffers. Soft placement blockages on
the horizontal channel beyond the spokes send the crossbar's queues up and
down the vertical channel, and with a global-route derate of 0.10 the route
closed with 57 edges over the derated capacity, 5 of them at the crossing,
all with free tracks.

Sign-off faults found and fixed:

.. list-table::
   :header-rows: 1

   * - Run
     - Report line
     - Cause and fix
   * - 1
     - ``clocks slew/func/TT: 70.42 ps (at most 60)`` at the map SRAMs
     - the SRAM clock pins hung on leaves with up to 107 um of wire; each SRAM now has a buffer of its own
   * - 1
     - ``hold/shift/SS: -0.172 ns``, ring holding register to the core
     - shift mode was never repaired; repair now times both modes
   * - 2
     - ``ir drop/VDD: 2.104 % (at most 2)`` at ``u_tile1``
     - with the tiles' own power counted, M8 segments carried up to 3.3 mA; M8 and M9 straps at 10.8 um in place of 21.6 um
   * - 3
     - ``electrical slew/func/SS``: 45 pins over, ``scan_en`` branches up to 0.60 ns
     - case analysis hid ``scan_en`` from every repair; the flow frees it in its functional mode
   * - 4
     - ``levels``: the tile's run said FAIL
     - the tile's pending row had outlived its failure; the tile was run again and passed

Last run: setup +93.3 ps at SS, +213.1 at TT, +274.5 at FF in func; hold
+15.2, +12.1 and +7.5 ps, the same in shift. Clock skew 37 ps, latency
465 ps, port skew 15 ps. IR drop 1.51% on VDD and 1.35% on VSS against the
top's share of 2.0%. Power 164.0 mW at TT on the workload, 158.5 mW of it
the tiles and SRAMs; power and drop rest on the SRAMs' typical-only views and
are estimates. DRC 0 beyond the markers that stock blocks also show, router
0, LVS pass. 2,661 um2 of cells, 70.4% utilization, SLVT 2.0%. No cell,
signal wire or grid shape lies below M8 in the keep-out.

Flat timing across both levels (``make flat-timing``) meets slack: func SS
setup +29.8 ps, hold +2.0 ps at FF in both modes. Its comparison of the tile
port budgets fails: 432 of 832 tile ports are over their budgets at SS, the
worst ``contrib_data`` at up to 256 ps over its 100 ps, where hold buffers
lengthen the spoke paths. This stands in signoff/pending.

Tile clock balance. The tree lines up each tile's latest registers with the
top's mean arrival, so the middle of each tile's insertion lands 35 ps early
at SS and 7 ps early at FF. A buffer on each tile's clock pin centred it but
made flat shift hold at FF inside the tiles -7.7 ps, so it was taken out.
