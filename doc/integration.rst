Integration notes
=================

The simulator ASIC carries two diffuse-scatter generators, one per simulated
antenna. Each is delivered as one hardened block, ``dsg_top``, with the four
scatter tiles inside it. This note covers what the chip needs to place,
power, clock and drive the block. Ports, registers and behaviour are in the
interface specification; sizes and budgets are derived in the plan.

Hand-off
--------

``make handoff`` builds every view from the repository, into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``dsg_top.gds``
     - tiles and macro abstracts merged in
   * - LEF abstract
     - ``dsg_top.lef``
     - pins and obstructions as the layout tool's abstract writes them
   * - Liberty
     - ``dsg_top_ss.lib``, ``dsg_top_ff.lib``
     - each written in a session of its own corner; the top has no typical view yet
   * - Netlist
     - ``dsg_top.v``, ``dsg_tile.v``
     - the routed netlists of both levels
   * - Parasitics
     - ``dsg_top.spef``, ``dsg_tile.spef``
     - the flow's extraction; the tile's is read once for each of its four instances
   * - Constraints
     - ``dsg_top.func.sdc``, ``dsg_top.shift.sdc``
     - the block's own budgets; see below
   * - Tile views, budgets and pin order
     - ``dsg_tile.lef``, ``dsg_tile_{ss,tt,ff}.lib``, ``dsg_tile.func.sdc``, ``dsg_tile_pins.txt``
     - for flat timing and for a reuse of the tile

The macro views come from the ASAP7 platform and have typical timing only;
sign-off derates them by 10%, and every figure that rests on them is an
estimate.

Floorplan and keep-out
----------------------

The block is a square of 254 um. It reserves the 36 x 36 um northeast corner
for the chip PLL: no cell, signal wire or grid shape of the block lies below
M8 there, and the chip may route or place the PLL inside it. The ports lie on
fixed edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``desc_valid``, ``desc_data``, ``desc_ready``
   * - east
     - ``map_valid``, ``map_data``, ``map_last``, ``map_ready``
   * - south
     - ``ring_*``, ``scan_*``
   * - north, beside the keep-out
     - ``clk``, ``rst_n``

The block routes signals up to M7. M8 and M9 carry its supply grid, and the
chip's grid should meet its M9 straps. The static drop inside the block is
held to 2.0% in the top and 1.0% in each tile, fed at the M9 straps, so the
chip must keep its own drop down to the block's straps within what is left
of its budget.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``ring_clk`` at 250 MHz, asynchronous to each
other. In scan shift one tester clock of 10 ns drives both. The block's clock
tree is balanced internally; the chip sees each clock port as one sink.

``rst_n`` may assert and release at any time (it is synchronized inside) and
must stay low at least 24 ns with both clocks running. ``ring_rst_n`` is
synchronous to ``ring_clk`` and comes from the ring master; it must stay low
for at least two ``ring_clk`` cycles. After a core reset the block clears its
banks for 512 cycles before it broadcasts the first descriptor; descriptors
may be sent meanwhile.

Interfaces
----------

The budgets below are the block's side of each interface, counted from the
mean clock arrival at the block's port registers. The chip must meet the
remainder.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Left for the chip
   * - ``desc_*``
     - 488.9 ps (input delay 400 ps)
     - 400 ps, the sequencer being across the die
   * - ``map_*``
     - 533.9 ps (output delay 355 ps)
     - 355 ps
   * - ``ring_*``
     - 2.0 ns
     - 2.0 ns each way
   * - ``scan_*``, shift
     - 8.0 ns
     - 2.0 ns each way

The ring master must follow the frame rules of the interface specification:
seven-byte frames with at least one idle cycle between them, and a resend of
every write until the accept bit of each addressed node is set. Both blocks
of the chip answer to nodes 0 to 4, so each needs a ring of its own from the
master.

Scan
----

The block has 20 chains: 0 to 3 through the top's own flops and 4t+4 to 4t+7
through tile t. ``scan_en`` also enables every clock gate. Chain 3 of the top
and chain 3 of each tile start on the ring clock tree and change to the core
clock tree once, through a lockup latch. ASAP7's scan flop has only an
inverting output, so each chain inverts at every stage; the tester must use
each chain's length and parity, which ``make scan-shift`` prints.
