Integration notes
=================

The simulator ASIC carries two diffuse-scatter generators, one per simulated
antenna. Each is one hardened block, ``dsg_top``, a square of 254.07 um with
the four scatter tiles (``dsg_tile``) inside it. These notes give the chip
integrator what is needed to place, power, clock, drive and test the block.
Ports, registers and behaviour are in the interface specification, and sizes
and budgets are derived in the plan.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases into
``build/handoff/``, after ``make signoff`` has run on the same layouts. The
folder is emptied first, and any view that fails to build fails the target.
``MANIFEST`` lists each file with its size, the commit it was built from and
its source. A commit marked ``-modified`` had local changes.

Release 2.1, the 1.25 GHz grade with the mended descriptor, map and ring
rules, is a new full set of masks, and both levels are built from
``rtl/``, the saturation flag included. ``MANIFEST`` names the release of
the base layers. The routed databases ``dsg_tile.odb`` and ``dsg_top.odb``
are the start of any later change in metal alone, and all their spare cells
are free. Release 1.3 had made the flag in metal alone on release 1.2's
tile. Its change list and RTL patch are files of commit 4769b89
(``eco/saturated_flag.eco`` and ``eco/saturated_flag.patch``), and the
record "Release 1.3" lists the spares that it used. The hand-off no longer
carries a change list or a list of used spares.

.. list-table::
   :header-rows: 1

   * - File (``dsg_top`` and ``dsg_tile`` each)
     - Contents
     - Rests on
   * - ``.odb``, ``.def``
     - routed database, and the same layout as DEF
     - the router's own format for ``.odb``, so other tools read the DEF
   * - ``.gds``
     - layout; the top's has the four tiles merged in
     - the SRAMs are empty cells under their macro names, so their layouts
       must be merged by the chip
   * - ``.lef``
     - abstract: pins, supply straps and obstructions
     - the routed database
   * - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the functional mode at SS, TT and FF
     - the flow's extraction and the functional constraints without their
       driving cells, each corner in a session of its own; the SRAMs' typical
       views, so every arc through an SRAM is an estimate
   * - ``.v``
     - routed netlist; the top's instantiates the tile four times
     - the routed database
   * - ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics
     - the sign-off extraction; ASAP7 has one set of RC rules, so the three
       files carry the same values
   * - ``.func.sdc``, ``.shift.sdc``
     - constraints of both modes, with the port budgets
     - the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which
       sets the reference pin of every budget
   * - ``.pins.csv``
     - pin order
     - the routed database
   * - ``.spares.csv``
     - every spare cell with its cluster, kind, cell and lower left corner,
       and a ``used_by`` column, empty for a free spare
     - the routed database

The timing models carry the block's 5% derates and the 10% SRAM derate, so a
chip that derates the block again counts them twice. Power (122.7 mW at TT on
the sustained workload at 1.25 GHz, run REL10) and the IR-drop figures also
rest on the SRAMs' typical views and are estimates.

Floorplan and pins
------------------

The block reserves its 36 x 36 um northeast corner for the chip PLL. No cell,
signal wire or grid shape of the block lies below M8 there, and the chip may
place the PLL inside it. The block's M8 and M9 straps pass over the corner.
Signals route up to M7.

The ports stand on fixed edges, 0.192 um apart:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``desc_*``
   * - east
     - M4
     - ``map_*``
   * - south
     - M5
     - ``ring_*``, ``scan_*``
   * - north, beside the keep-out
     - M5
     - ``clk``, ``rst_n``

``dsg_top.pins.csv`` and ``dsg_tile.pins.csv`` give the pin order of each
level: every signal pin with its edge, its index along that edge, direction,
layer and the position of its centre. Positions run from the southwest corner
of the die, x along the north and south edges and y along the east and west
edges. Within an edge the pins are listed by rising position. The supply
straps are not listed. From the top's file:

.. code-block:: text

   edge,index,pin,direction,layer,position_um
   north,1,rst_n,input,M5,216.060
   north,2,clk,input,M5,216.252
   east,1,map_ready,input,M4,96.012
   east,2,map_valid,output,M4,96.204
   east,3,map_last,output,M4,96.396
   south,1,ring_clk,input,M5,121.164
   south,2,ring_rst_n,input,M5,121.356

The top has 260 signal pins (2 north, 131 east, 61 south, 66 west) and the
tile 211 (177 north, 34 east). The tile's file is in the tile's own frame. In
the top it is placed as ``u_tile0`` southwest (R0), ``u_tile1`` southeast
(MY), ``u_tile2`` northeast (R180) and ``u_tile3`` northwest (MX). Each copy
then has its spoke, status and clock pins at the crossing of the channels and
its broadcast and drain pins on the horizontal channel.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, fed at its M9 straps. The
straps run north to south over the whole core, 1.6 um wide at a pitch of
10.8 um per rail: ``VDD`` from x = 8.88 um and ``VSS`` from x = 5.68 um, as
the LEF gives them. The chip's grid should meet every strap.

The static drop limit of 3% per rail is shared between the levels, because
their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured (run REL10)
     - Fed at
   * - ``dsg_top``
     - 2.0%
     - 0.79% (``VDD``), 0.77% (``VSS``)
     - its M9 straps
   * - ``dsg_tile``
     - 1.0%
     - 0.41% (``VDD``), 0.36% (``VSS``)
     - its M6 straps, which the top's M7 straps meet

Both figures take the M9 straps as ideal sources, so the drop in the chip's
grid down to those straps is not part of the block's 3% and must be held by
the chip's own budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``clk``
     - 800 ps (1.25 GHz); the block also meets 888.9 ps (1.125 GHz)
     - functional
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - functional
   * - ``clk`` and ``ring_clk`` from one tester clock
     - 10 ns (100 MHz)
     - scan shift

Uncertainty is 27 ps for setup and 8 ps for hold in every mode. The block's
trees are balanced inside it, and the chip sees each clock port as one sink.
Each tile has a tree of its own from its ``clk`` and ``ring_clk`` pins, and
its timing views come with its mean insertion delay per clock and corner
(``dsg_tile_CORNER.latency`` beside the Liberty files). After the top's tree
is built, a chain of buffers on each tile's ``clk`` pin brings the middle of
the tile's registers to the mean of the top's registers at SS, and a delay at
the root of the top's ``ring_clk`` tree brings each tile's ``ring_clk`` pin
level with its ``clk`` pin, which is how the tile's own shift constraints
see its two clocks. After routing, each tile's delay buffers get the
thresholds that bring its registers nearest the top's mean on extracted
wires, and in flat timing the tiles' registers stand -2.3 to -2.0 ps from
the top's mean at SS and +8.0 to +8.2 ps at FF. The insertion delays of
release 2.1 (run REL10, the middle between early and late arrival, in ps, as
the hand-off's ``.latency`` files give them):

.. list-table::
   :header-rows: 1

   * - Level and clock
     - SS
     - TT
     - FF
   * - ``dsg_top``, ``clk`` (the chip's port to the top's registers)
     - 474.4
     - 338.9
     - 260.5
   * - ``dsg_top``, ``ring_clk``
     - 320.1
     - 232.4
     - 181.5
   * - ``dsg_tile``, ``clk`` (tile pin to the tile's registers)
     - 302.9
     - 216.8
     - 167.4
   * - ``dsg_tile``, ``ring_clk``
     - 145.2
     - 106.7
     - 84.6

The tile budgets were derived again with the tiles balanced so.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
   * - ``rst_n``
     - asynchronous, synchronized inside
     - 24 ns low, with both clocks running
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``, from the ring master
     - 2 ``ring_clk`` cycles low
   * - both together
     - as above
     - the longer of the two

The block's core reset follows ``rst_n`` by four ``clk`` edges. After it, the
block clears its banks for 512 cycles before it broadcasts the first
descriptor. ``desc_ready`` is low during the core reset and for two cycles
after it, and then descriptors may be sent while the banks are cleared. A
core reset clears every tile's saturation flag, and the ring reset alone
leaves the flags as they are (see Saturation flag below).

Port budgets of the block
-------------------------

Every budget counts from the mean clock arrival at the block's registers.
The delay given is the chip's share outside the block, and the block keeps
the rest of the period. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside, max / min (ps)
     - Inside the block (ps)
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - func
     - ``clk``
     - 400 / 0
     - 400
   * - ``map_valid``, ``map_data``, ``map_last``, ``map_ready``
     - func
     - ``clk``
     - 355 / 0
     - 445
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``
     - 2,000 / 0
     - 2,000
   * - ``scan_in``, ``scan_out`` (held still)
     - func
     - ``clk``, and ``ring_clk`` for chains 3, 7, 11, 15 and 19
     - 400 / 0, not timed inside the block
     - 400
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - tester clock
     - 2,000 / 0
     - 8,000
   * - every other signal port, held by the tester
     - shift
     - tester clock
     - 2,000 / 0
     - 8,000

``rst_n`` has no budget. Its wire inside the block is bounded to one period
of the mode (800 ps, or 10 ns in shift), and it has no hold check.
``scan_en`` is held low in the functional mode.

Port budgets of the tile
------------------------

The tile budgets are needed only to reuse the tile or to time it alone.
Each counts from the mean clock arrival at the tile's registers, which the
top balances against its own registers. For the 1.25 GHz grade they are
derived from flat timing of release 1.4's routed block, as the worst of the
four tiles plus 70 ps, rounded up to 10 ps, which leaves the tile more of
the 800 ps period (plan, section The 1.25 GHz grade). The top's repair holds the top's part of every tile input to
its budget less 60 ps, and ``make flat-timing`` checks all four tiles on both
sides. Hold budgets take the earliest arrival at FF less 10 ps, and outputs
promise 40 ps of hold outside. Release 1.2 derived the hold budgets again
with the tiles balanced, which lowered those of ``bcast_data``, ``bank_data``
and ``scan_in``, and release 2.0 lowered those of ``bcast_data``,
``drain_start``, ``contrib_credit`` and ``bank_valid``. In the functional mode the scan flops' ``SI`` pins and the
scan outputs are not timed, since ``SI`` does not sample while ``scan_en``
is low and the tester strobes ``scan_out`` only in shift, so a tile's scan
ports have no timed path there; the tile's timing views keep those paths
for the top. All
figures are in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max / min
     - Output max / min
   * - ``rst_n``
     - 280 / 15
     -
   * - ``drain_start``; ``drain_valid``; ``drain_data``
     - 270 / 0
     - 230 / -40; 310 / -40
   * - ``bcast_valid``; ``bcast_data``; ``bcast_ready``
     - 340 / 15; 440 / -5
     - 300 / -40
   * - ``contrib_credit``; ``contrib_valid``; ``contrib_data``
     - 300 / -5
     - 240 / -40; 430 / -40
   * - ``bank_valid``; ``bank_data``
     - 270 / 0; 310 / -5
     -
   * - ``tile_id``; ``tile_done``
     - 40 / 5 (tied, no path)
     - 160 / -40
   * - ``ring_in_*``, ``ring_out_*``
     - 1,000 / 30
     - 1,000 / -20
   * - ``scan_*``, func (chain 3's input on ``ring_clk``)
     - 600 / -10 (no timed path, see below)
     - 570 / -40 (no timed path)
   * - ``scan_*``, shift
     - 2,500 / -10
     - 2,500 / -40
   * - the other ports in shift
     - the figures of func above, which the shift constraints set again
     - the figures of func above

Scan
----

The block has 20 chains, which shift on one tester clock at 100 MHz on both
clock ports with ``scan_en`` high. ``scan_en`` also opens every clock gate.
Chains 0 to 3 run through the top's own flops, and chains 4t+4 to 4t+7
through tile t. Chain 3 of the top and the last chain of each tile start on
the ring clock tree and change to the core clock tree once, through a lockup
latch. ASAP7's scan flop has only an inverting output, so a chain with an odd
number of flops inverts. The tester must use the lengths and parities that
``make scan-shift`` traces from the routed netlists. The top's own chains
are these:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latch
     - Output
   * - 0, 1, 2
     - 1,016
     - none
     - not inverted
   * - 3
     - 1,015
     - one
     - inverted

Each tile's four chains hold its 5,417 scan flops, so the block has 25,731.
In each tile, chains 4t+4 to 4t+6 have 1,355 flops and invert, and chain
4t+7 has 1,352 flops behind its lockup latch and does not invert (``make
scan-shift`` on the routed netlists of releases 1.4 and 2.0).
The saturation flag's register (``u_regs.saturated``) is one of them and is
scanned like every other register. From release 1.4 the order of the flops
along each chain is set after the clock tree, clock gate by clock gate and
then leaf by leaf below each gate, so it differs from every earlier
release's. A pattern set must map its bits from the released netlist's
chains, not from an earlier release's.

Every memory is clocked through a clock gate of its own, opened only in the
cycles that access it, and ``scan_en`` opens those gates as it opens every
other. In shift the memories therefore see every tester edge with whatever
enables and addresses the shifting flops give, and their contents are not
kept across a scan load; a memory's read data holds between accesses in
functional mode.

Capture is clocked one tree at a time. With ``scan_en`` low, a capture pulse
reaches either ``clk`` or ``ring_clk``, never both, so the chip's test clock
control must be able to hold one clock port low while it pulses the other,
although one tester clock drives both in shift. The first capture pulse
comes at least one tester period (10 ns) after the last shift edge. A
pattern that captures on both trees pulses ``clk`` first and ``ring_clk``
at least 10 ns later, and the next shift starts at least 10 ns after the
last capture pulse. A path between the two trees is then launched by one
pulse and captured by a later pulse of the other tree, so it needs only
its setup time, which the functional constraints bound. A procedure that
pulses both trees at one edge is not supported: the paths between the ring
core port and the core, and the top ring node's holding registers, are not
held for it.

Spare cells
-----------

Each level carries 24 clusters of spare cells for changes made in metal
alone: in each, two scan flops (SDFHx1), two NAND2, two NOR2, an AND2, an
OR2, an AOI21, an OAI21, an AO22 (used as a multiplexer), an XOR2, an
XNOR2, two inverters and a buffer, all tied low by the cluster's TIELOx1
with their outputs open. Spare flops are on no clock tree and in no scan
chain. The hand-off lists every spare with its place
(``dsg_tile.spares.csv``, ``dsg_top.spares.csv``), and the routed databases
``dsg_tile.odb`` and ``dsg_top.odb`` are the start of any later metal-only
change. A change that uses spares in the tile changes all four placements
of it, since they share one layout.

Release 1.3 had used 11 of the tile's spares for the saturation flag. The
flag is now part of the RTL, and releases 1.4 and 2.0 place the spares
again on their new base layers with the same mix and placement rules.

Ring master
-----------

The ring is an 8-bit bus with a valid bit on ``ring_clk`` and no ready. It
passes the top's node (node 0) and then tiles 0 to 3 (nodes 1 to 4), and a
byte leaves ``ring_out`` six ``ring_clk`` cycles after it enters. Both blocks
of the chip answer to nodes 0 to 4, so each needs a ring of its own from the
master. The master must keep these rules:

* Every frame is seven bytes with ``ring_in_valid`` high, and frames are
  separated by at least one idle cycle.
* A new frame goes out with accept bits 4:0 clear. A refused write is
  resent with byte 6 as it came back, until the accept bit of every
  addressed node is set, so that no node takes one write twice. Frames sent
  back to back, eight cycles apart, always find a node's holding register
  free.
* A tile refuses writes of its configuration, weight table and slope tables
  while it is busy, and reads of its weight table and slope tables. These are
  written and read with
  the engine idle: the descriptor link is held, the top's STATUS bit 0 and
  then every tile's read as zero, and the link is released only once every
  addressed accept bit is set. A write that meets descriptors anyway lands in
  each tile at the first pass that finds it idle (interface specification,
  section Configuration ring).
* A register is read with two frames: one to its address, then any read to
  the same node, which returns the data. Data in a frame whose accept bit is
  clear means nothing. An all-tiles read is taken by no node.
* A write to a tile's STATUS (address 0x007) is not guarded, so a tile
  takes it while it is busy. Data bit 3 at 1 clears the tile's saturation
  flag, and the other bits are ignored.
* A frame may start in the first ``ring_clk`` cycle after ``ring_rst_n``
  rises. No node accepts anything while either of its resets is asserted.

Saturation flag
---------------

Bit 3 of each tile's STATUS (tile address 0x007), ``saturated``, is set
when an add of the tile's bank clamps a bin at 2^32 - 1, and stays set until
a core reset or a ring write to 0x007 with data bit 3 at 1 (interface
specification, section Tile registers). Tile t holds bank t, so its flag
covers the bins that bank t owns, whichever tile evaluated the facets. The
top has no flag of its own, so software reads the four tiles.

To get one flag per map, software clears the flags before a period and
reads them after the period's drain, with the descriptor link held between
the two:

1. With the engine idle and the descriptor link held, write 0x00000008 to
   address 0x007 of all tiles (node 7), and resend the write until accept
   bits 1 to 4 are set.
2. Send the period's descriptors, the last one with ``period_end`` set, and
   then hold the link again.
3. Wait until MAPS has counted the period's map, or until the map's last
   beat has been taken. The period's drain is then complete.
4. Read STATUS of nodes 1 to 4, each with two frames. Bit 3 set in tile t
   means that at least one add of the period into a bin of bank t clamped.
5. Go on from step 1 for the next period. The read and the clear then both
   fall between two periods, when no add is in flight, so no clamp can be
   lost between them.

The map shows which bins stand at 2^32 - 1, but not whether power was lost
there, because a bin can reach exactly 2^32 - 1 without a clamp. The flag
tells that. For example, if a map holds bins at 0xFFFFFFFF and tile 2's flag
reads 0, those of them that bank 2 owns hold their exact sums. The flag
cannot tell which bin clamped, how many adds clamped or how much power was
lost.

A read between maps covers the adds since the tile last performed a clear.
The next period's descriptors are never broadcast before the drain of the
period before has ended (interface specification, section Period end, drain
and the map), so a read taken after the drain and before the next period
starts covers exactly one period. Without the held link, the queued
descriptors of the next period are broadcast as soon as the drain ends,
while the map is still streaming out. A read after the map has been
received can then include clamps of the next period, and a clear sent at
that point erases them. A clear sent while descriptors are in flight is
taken, since STATUS is not guarded, but it acts in the core at a cycle that
the ring does not fix, so the clamps of that period before it are lost. A
clamp in the cycle of the clear wins, and the flag stays set.

A core reset clears every flag. The ring reset alone leaves the flags, but
a clear that a node has taken and that is still crossing into the core when
either reset asserts is dropped, although its accept bit came back set.
After a ring reset the clear is therefore sent again.
