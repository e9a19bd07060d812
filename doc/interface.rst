Diffuse-scatter generator: interface
====================================

The diffuse-scatter generator (DSG) takes specular-point descriptors on a
64-bit valid/ready link, evaluates every facet of a configurable grid for each
descriptor, and adds the power of each surviving facet into one of 2,048
delay-Doppler bins. At the end of a period the map is drained and streamed out
on a 128-bit valid/ready link. Configuration arrives on an 8-bit register ring.

This document gives what is seen at the ports and in the registers, and the
arithmetic that fixes every bin value. The reference model (``model/``) follows
it bit for bit. Sizes, timing and the floorplan are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - core clock, 1.25 GHz (800 ps) in the grade of release 2.0, which
       also meets the specification's 1.125 GHz (888.9 ps)
   * - ``ring_clk``
     - ring clock, 250 MHz (4.0 ns), asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - ring reset, active low, synchronous to ``ring_clk``

In shift mode (``scan_en`` high) one tester clock of 10 ns drives both clock
ports.

Top-level ports (``dsg_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``desc_valid``
     - in
     - 1
     - clk
     - descriptor beat valid
   * - ``desc_data``
     - in
     - 64
     - clk
     - descriptor beat
   * - ``desc_ready``
     - out
     - 1
     - clk
     - descriptor beat taken when valid and ready are both high
   * - ``map_valid``
     - out
     - 1
     - clk
     - map beat valid
   * - ``map_data``
     - out
     - 128
     - clk
     - four bins, bin 4k + l in bits [32l+31:32l]
   * - ``map_last``
     - out
     - 1
     - clk
     - high on beat 511 of a map
   * - ``map_ready``
     - in
     - 1
     - clk
     - map beat taken when valid and ready are both high
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring byte valid, six ``ring_clk`` cycles after the input
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - shift
     - chain inputs; chains 0 to 3 are the top's, 4t+4 to 4t+7 run through tile t
   * - ``scan_out``
     - out
     - 20
     - shift
     - chain outputs, tied low in the RTL until the chains are stitched

Descriptor link
~~~~~~~~~~~~~~~

A descriptor is four beats, beat 0 first. Beats of one descriptor may be
separated by idle cycles. The internal core reset follows ``rst_n`` by four
``clk`` edges, both when it asserts and when it ends. ``desc_ready`` is low
while the internal core reset is asserted, for two cycles after it ends, and
when the descriptor queue (64 descriptors) has no room for a new descriptor;
room is reserved when beat 0 is taken, so a full queue stops the link only
between descriptors. The broadcast holds one further descriptor, so while it
is blocked the link takes 65, and the top's STATUS counts the 64 in the
queue. ``desc_ready`` never depends on ``desc_valid`` in the same
cycle.

Map link
~~~~~~~~

A map is 512 beats in bin order. ``map_valid`` and ``map_data`` hold until the
beat is taken. There is no gap requirement; a map may be held off for any time
by ``map_ready``, and the next drain then waits (see Period end).

Descriptor format
-----------------

All coefficients are signed 16-bit two's-complement numbers.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Unit
   * - 0
     - 15:0
     - ``dl0`` delay constant
     - 2^-8 bin
   * - 0
     - 31:16
     - ``dlx`` delay x slope
     - 2^-10 bin per facet
   * - 0
     - 47:32
     - ``dly`` delay y slope
     - 2^-10 bin per facet
   * - 0
     - 63:48
     - ``dlq`` delay curvature
     - 2^-16 bin per facet squared
   * - 1
     - 15:0 to 63:48
     - ``dp0``, ``dpx``, ``dpy``, ``dpq`` Doppler, as delay
     - as delay
   * - 2
     - 15:0
     - ``rx0`` required x slope constant
     - 2^-12
   * - 2
     - 31:16
     - ``rxx`` required x slope against x
     - 2^-18 per facet
   * - 2
     - 47:32
     - ``ry0`` required y slope constant
     - 2^-12
   * - 2
     - 63:48
     - ``ryy`` required y slope against y
     - 2^-18 per facet
   * - 3
     - 15:0
     - ``g0`` gain constant
     - 1
   * - 3
     - 31:16
     - ``gx`` gain x slope
     - 2^-4 per facet
   * - 3
     - 47:32
     - ``gy`` gain y slope
     - 2^-4 per facet
   * - 3
     - 48
     - ``period_end``: the last descriptor of its period
     -
   * - 3
     - 63:49
     - reserved, ignored
     -

Facet arithmetic
----------------

A facet is the grid point (x, y) with column x in 0 to cols-1 and row y in 0
to rows-1, where cols and rows come from the GRID register. All arithmetic is
exact integer arithmetic on the signed fields; ``>>>`` is an arithmetic
(flooring) right shift, and no intermediate value overflows 32 signed bits.

Bins::

    q          = x*x + y*y
    delay      = (dl0 << 8) + ((dlx*x + dly*y) << 6) + dlq*q
    delay_bin  = (delay - (delay_origin << 8)) >>> (16 + delay_shift)
    doppler    = (dp0 << 8) + ((dpx*x + dpy*y) << 6) + dpq*q
    doppler_bin = (doppler - (doppler_origin << 8)) >>> (16 + doppler_shift)

A facet with ``delay_bin`` outside 0 to 127 or ``doppler_bin`` outside 0 to 15
is dropped.

Slope draw. Each facet pipeline p of a tile has a 32-bit xorshift state
``s``. For every facet that the pipeline is given, dropped or not, the state
advances once and the new state's low byte addresses the pipeline's slope
table::

    s = s ^ (s << 13);  s = s ^ (s >> 17);  s = s ^ (s << 5)   (32 bits)
    {slope_y, slope_x} = SLOPE[p][s[7:0]]                      (signed, 2^-12)

Weight::

    diff_x  = (slope_x << 6) - ((rx0 << 6) + rxx*x)          (unit 2^-18)
    diff_y  = (slope_y << 6) - ((ry0 << 6) + ryy*y)
    qx      = min(7, |diff_x| >> slope_shift)
    qy      = min(7, |diff_y| >> slope_shift)
    weight  = WEIGHT[{qy, qx}]                                (8 bits)

Power::

    gain_raw = (g0 << 4) + gx*x + gy*y
    gain     = min(65535, max(0, gain_raw >>> 4))
    power    = gain * weight                                   (24 bits)

A facet whose power is below FLOOR is dropped. A facet that survives becomes
the contribution ``{bin[10:0], power[23:0]}`` with
``bin = {delay_bin[6:0], doppler_bin[3:0]}``.

Bins, banks and rows
--------------------

The map holds 2,048 unsigned 32-bit bins over four banks. Tile t holds bank t.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - local index k
     - ``bin[10:2]`` (9 bits)
   * - rotation g(k)
     - ``(3 k[0] + 2 k[1] + 2 k[2] + k[5]) mod 4``, that is 3 Doppler bit 2 + 2 Doppler bit 3 + 2 delay bit 0 + delay bit 3
   * - owning bank
     - ``(bin[1:0] + g(k)) mod 4``
   * - macro
     - ``k[0]``
   * - row
     - ``k[8:2]``
   * - half of the 64-bit row
     - ``k[1]`` (half 0 is bits 31:0)

Given the bank and k, ``bin[1:0]`` is ``(bank - g(k)) mod 4``, so the mapping
is one to one and the four bins of a map beat lie in four different banks. For
example, bin 231 (delay 14, Doppler 7) has k = 57, g(k) = (3 + 1) mod 4 = 0 and
owning bank 3. The plan derives g in its section Bank mapping.

A bin adds each contribution and saturates at 2^32 - 1. Since every power is
non-negative, the final value does not depend on the order in which
contributions arrive, which is why the order of crossbar arbitration, of the
merge and of the tiles is free and not visible in the map.

Facet order
-----------

The evaluation order fixes the slope draws, so it is part of the interface.

Tile t evaluates the rows y with ``y mod 4 = t``, in increasing order. Within a
row it takes column pairs; pair i holds columns 2i (pipeline 0) and 2i+1
(pipeline 1), and a row has ``npairs = ceil(cols / 2)`` pairs. Tile t starts
every row at pair ``p0 = (5t) mod npairs`` and goes on in increasing order,
wrapping round to pair 0, until every pair of the row is done. Column 2i+1
does not exist when cols is odd and i = npairs-1; pipeline 1 is then given no
facet and its state does not advance. With ``PIPES = 1`` one pipeline takes
both columns of a pair, column 2i first, and has the one state and slope table
of pipeline 0.

Rows are interleaved so that survivors clustered round the specular point
spread evenly over the tiles. The start pair is staggered so that the tiles
work on different columns, and therefore on different bins and banks, at the
same time. The four start pairs differ for every npairs of 4 or more except 5,
10 and 15. At those sizes some tiles start on the same pair (all four when
npairs is 5), which changes how the load spreads over the banks but never the
map.

A PRNG state is loaded from its SEED register at core reset and whenever that
register is written, and carries on from descriptor to descriptor and period
to period otherwise.

Period end, drain and the map
-----------------------------

Contributions of one period add into the banks. A descriptor with
``period_end`` set is the last of its period: no later descriptor is broadcast
until the period's map has been drained from the banks into the map buffer.

The drain starts when every contribution of the period has been added, and
when the previous map has left on the map link. It reads bins in the order
k = 0 to 511, bank j giving bin ``4k + ((j - g(k)) mod 4)`` at step k, and
leaves every bank at zero. The map beat k carries bins 4k to 4k+3. A map is
streamed once its drain is complete.

After a core reset all banks are cleared the same way, without a map, before
the first descriptor is broadcast. Descriptors are queued meanwhile.

Latency of a contribution, counted in ``clk`` edges from the edge that loads
the source tile's contribution register to the edge at which the owning bank's
macro captures the new sum, is 6 without contention and at most 9 by the
specification.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two contributions to one bin, or to the two bins of one macro row, in any cycles
     - both are added; the row is read after the earlier write has taken effect (forwarding)
   * - several tiles send to one bank in one cycle
     - the crossbar takes one per bank per cycle in round-robin order over the tiles; the others wait in their queues; the map is the same for any order
   * - a tile's survivors for several banks
     - sent one per cycle, in round-robin order over the banks that hold a credit; order free
   * - descriptor queue full
     - ``desc_ready`` low; no beat is lost
   * - descriptor queue empty
     - the tiles idle; the drain of a period whose end has been seen is not delayed by it
   * - drain against accumulation
     - cannot meet: the drain starts only after the period's last contribution is added, and nothing of the next period is broadcast before the drain ends
   * - drain against a map still streaming out
     - the drain waits for the last beat of the previous map
   * - ring write against a busy engine
     - refused (accept bit clear) for core registers, the weight table and slope tables of a tile that is busy; see below
   * - ring read against a busy engine
     - refused for the weight table and slope tables of a tile that is busy; other registers are read
   * - ring write against a busy holding register
     - refused; the master sends it again
   * - ring write and a facet evaluation
     - a write taken while the tile is idle lands before that tile evaluates another facet
   * - guarded all-tiles write while descriptors are in flight
     - each tile takes it once, at the first pass that finds it idle; tiles may meanwhile evaluate descriptors under different values (see Configuration ring)
   * - a bank's add clamps a bin in the cycle in which the tile performs a STATUS write with bit 3 at 1
     - the flag stays set (see Saturation flag under Tile registers)
   * - STATUS write with bit 3 at 1 while the tile is busy
     - taken, since STATUS is not guarded (see Saturation flag under Tile registers)

Configuration ring
------------------

The ring is an 8-bit bus with a valid bit on ``ring_clk`` and no ready. Five
nodes sit on it in this order: the top's node (node 0), then tiles 0 to 3
(nodes 1 to 4). Each node adds one register stage. The top adds a further
register before ``ring_out``, so a byte leaves six cycles after it enters.

Frames
~~~~~~

Every frame is seven bytes with ``ring_in_valid`` high, and frames are
separated by at least one idle cycle. A node decodes a frame only from the
first valid byte after an idle cycle. A frame cut short (valid low before its
seventh byte) has no effect at any node. Bytes beyond the seventh, up to the
next idle cycle, are passed on and ignored.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - 0 write, 1 read
   * - 0
     - 6:4
     - node: 0 top, 1 to 4 tiles 0 to 3, 7 all tiles (writes only); 5 and 6 address no node
   * - 0
     - 3:0
     - register address bits 11:8
   * - 1
     - 7:0
     - register address bits 7:0
   * - 2 to 5
     - 7:0
     - data, least significant byte first
   * - 6
     - 4:0
     - accept bits, bit n set only by node n
   * - 6
     - 7:5
     - reserved, passed on

Writes. A node takes a write addressed to it (or to all tiles, for a tile) and
sets its own accept bit in byte 6, unless one of these holds, in which case it
passes the frame on unchanged:

- its own accept bit is already set in byte 6 (the write was taken on an
  earlier pass);
- the node's holding register still holds an earlier access that has not
  completed in the core domain (at the specified clocks the handshake ends
  within 7 ``ring_clk`` cycles, so frames sent back to back, eight cycles
  apart, always find it free);
- either reset of the node is asserted, as seen in the ring domain;
- the target is a tile's core register, weight table or slope table
  (addresses 0x000 to 0x006 and 0x100 to 0x3FF) and the tile is busy, as seen
  in the ring domain.

The master sends a new frame with accept bits 4:0 clear. It resends a
refused write with byte 6 as it came back, until the accept bit of every
addressed node is set. A resend is therefore tried only by the nodes whose
bits are still clear, and no node takes one write twice. This matters because
not every write is idempotent: a second SEED write would reload a PRNG state
that has moved on since the first.

Guarded writes and descriptors. The guarded registers of a tile (addresses
0x000 to 0x006 and 0x100 to 0x3FF) must be written with the engine idle. The
system holds the descriptor link between descriptors (no beat offered on
``desc_valid``), the master reads bit 0 of the top's STATUS as zero and then
bit 0 of every tile's STATUS as zero, and the link is released only after
every addressed accept bit is set. Every tile then evaluates the next
descriptor under the new values, and the map follows from the registers as
this document gives it.

If a guarded all-tiles write meets descriptors anyway, a tile that is busy
refuses it and keeps its old value, and a tile that is idle takes it and uses
the new value from its next facet on. A write taken just before the tile
becomes busy, as seen in the ring domain, lands within the start hold (see
Busy), and no later one is taken while it is busy, so every descriptor that a
tile evaluates within one busy stretch uses the values that the tile holds at
the first facet of that stretch. Until the last tile has taken the write, the
tiles can therefore evaluate the same descriptor under different values. For
example, with tile 0 busy and tiles 1 to 3 idle, an all-tiles SEED0 write
returns with accept bits ``11100``. The next descriptor draws slopes from the
new seed in tiles 1 to 3, and in tile 0 from its old state unless a resend
found tile 0 idle before that descriptor reached it. A resend is taken
by tile 0 alone, at the first pass that finds it idle, and leaves tiles 1 to 3
as they are. The map of such a period depends on when each tile took the
write, which the reference model does not know.

Reads. A read frame to node n carries, in bytes 2 to 5, the data of the
previous read that node n took, and starts a read of its own address. The
node decides at byte 2: if its previous read has completed, its core is not
in reset and the read is not refused as guarded, it replaces bytes 2 to 5 with
that data. At byte 6 it checks the same again and that its holding register
is free, and only then sets its accept bit and starts the new read; a reset
between byte 2 and byte 6 cancels it, and a read whose data bytes were not replaced at byte 2 is never taken. So a register is read by two frames: one
to its address, then any read to the same node. Data in a frame whose accept
bit is clear means nothing. A read sent right after a write to the same node
is taken at line rate, but a second read to the same node at line rate
usually finds the first still crossing and is refused. An all-tiles read is
taken by no node. A read of the weight table or a slope table (addresses
0x100 to 0x3FF) is refused, like a write, while the tile is busy, because the
pipelines' lookups use the same ports. After either reset the read result is
zero.

Busy. A tile is busy from the cycle in which the first beat of a descriptor
reaches it until it has evaluated every facet of its descriptors and sent
every survivor. When a tile that was idle becomes busy, it evaluates no facet
for 24 ``clk`` cycles (21.3 ns). That covers the busy flag's synchronizer in
the ring domain (at most three ``ring_clk`` edges, 12 ns) and the path of a
write that was taken just before, which is at most 7 ``clk`` edges (6.2 ns):
three into the core domain, then one each for the node's access register, the
register block's request latch, the write itself and the decoded slope shift.
The sum is 18.2 ns, so every write that a node takes as idle lands before the
tile evaluates a facet. A table read taken just before holds its lookup port
only in the cycle that ends at the sixth edge, so it too is done before the
first facet's lookup.

Register space. In every node, bits that a register does not define read 0.
Other addresses read as 0 and ignore writes.

Tile registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - GRID
     - [5:0] cols-1, [13:8] rows-1
     - 0
     - grid of up to 64 x 64 facets
   * - 0x001
     - DELAY_BIN
     - [15:0] ``delay_origin`` (signed, 2^-8 bin), [18:16] ``delay_shift``
     - 0
     - delay bin origin and scale
   * - 0x002
     - DOPPLER_BIN
     - [15:0] ``doppler_origin``, [18:16] ``doppler_shift``
     - 0
     - Doppler bin origin and scale
   * - 0x003
     - FLOOR
     - [23:0]
     - 0
     - power floor; a facet below it is dropped
   * - 0x004
     - SLOPE_SHIFT
     - [4:0]
     - 0
     - ``slope_shift`` of the weight index
   * - 0x005
     - SEED0
     - [31:0]
     - 0x00000001
     - PRNG seed of pipeline 0; a write also loads the state
   * - 0x006
     - SEED1
     - [31:0]
     - 0x00000002
     - PRNG seed of pipeline 1
   * - 0x007
     - STATUS
     - [0] busy, [1] ``tile_done``, [2] bank clear or drain running,
       [3] ``saturated``
     - bit 3: 0
     - bits 2:0 read only, bit 3 set by a clamp in the tile's bank and
       cleared by a write with data bit 3 at 1 (write one to clear), the
       other bits of a write ignored
   * - 0x100 to 0x13F
     - WEIGHT
     - [7:0]
     - 0
     - weight table entry ``address - 0x100``, indexed by ``{qy, qx}``
   * - 0x200 to 0x2FF
     - SLOPE0
     - [15:0] ``slope_x``, [31:16] ``slope_y``
     - none
     - slope table of pipeline 0, entry ``address - 0x200``
   * - 0x300 to 0x3FF
     - SLOPE1
     - as SLOPE0
     - none
     - slope table of pipeline 1

With ``PIPES = 1``, SEED1 and SLOPE1 read as 0 and ignore writes. The slope tables are not cleared by any
reset.

Saturation flag. STATUS bit 3 (``saturated``) is set at the edge at which
the tile's own bank writes back a row in which an add clamped a bin at
2^32 - 1, in either half of the row. A bin that reaches exactly 2^32 - 1
does not clamp and does not set it, and neither do the drain and the clear
after reset, which add nothing. The flag then holds until a core reset or
until the tile performs a write to 0x007 with data bit 3 at 1. A write with
bit 3 at 0 leaves it. In one core cycle:

.. list-table::
   :header-rows: 1

   * - Clamp
     - Clear (STATUS write, bit 3 at 1)
     - Flag at the next edge
   * - no
     - no
     - unchanged
   * - yes
     - no
     - set
   * - no
     - yes
     - clear
   * - yes
     - yes
     - set

The core reset clears the flag whatever else happens in the cycle, and the
flag reads 0 from the first cycle after it. The ring reset alone leaves it.

STATUS is not a guarded address, so a tile takes a write to it while it is
busy. The write acts in the core cycle in which the tile performs it, which
the ring does not fix against the adds. A flag set before that cycle is
cleared, and a clamp after it sets the flag again. An all-tiles write with
bit 3 at 1 clears the flag in every tile that takes it, and a tile whose
accept bit came back clear keeps its flag until a resend is taken. With
``PIPES = 1`` the flag works the same. The top's registers and ports do not
change. The integration notes (section Saturation flag) give a sequence
that reads the flag for each map.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Description
   * - 0x000
     - ID
     - [31:0] 0x05C47001
     - read only
   * - 0x001
     - STATUS
     - [0] engine busy, [1] clear after reset running, [2] a drained map waiting or streaming (from the end of its drain to its last beat), [14:8] descriptors queued
     - read only; engine busy covers the queue, the broadcast, the crossbar, a period end waiting for its drain, and the drain or clear, but not a tile still evaluating an earlier descriptor, which shows in that tile's STATUS
   * - 0x002
     - MAPS
     - [15:0]
     - maps drained since core reset, read only
   * - 0x003
     - SCRATCH
     - [31:0], reset 0 (core reset)
     - read and write, for ring tests; no other effect

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n`` alone
     - 24 ns low, with both clocks running
     - every core register, the configuration registers and PRNG states (to their reset values), the saturation flags, the queue, crossbar, merges and banks' pipelines; both ends of every ring crossing; then clears all banks (512 cycles)
     - the ring's data path and frames in flight; slope table contents
   * - ``ring_rst_n`` alone
     - 2 ``ring_clk`` cycles low
     - every ring register, holding register and read result; both ends of every crossing
     - all core state, configuration and saturation flags included
   * - both
     - the longer of the two
     - all of the above
     -

Each reset is synchronized into the other domain, and either clears both
ends of every crossing. A reset empties a node's holding register (the
access is forgotten; its data bits are not cleared). A write that a node has
taken but that has not yet been performed in the core when either reset
asserts is dropped whole, so a STATUS clear that is still crossing when the
ring reset asserts leaves the flag as it was. A write that the core has
performed stays, unless the core reset clears it. No write is performed
twice or in part. No port takes a transfer while the logic behind it is in
reset: ``desc_ready`` and ``map_valid`` are low, and ring nodes refuse every
access (accept bits clear).

``ring_rst_n`` travels along the ring beside the data, one register per node,
and a node leaves reset together with the first byte after release, so a frame
may start in the first ``ring_clk`` cycle after ``ring_rst_n`` rises. While a
node is in ring reset it passes no valid byte.

Tile ports (``dsg_tile``)
-------------------------

A tile is hardened once and placed four times. It sees the same clocks and
resets as the top, with its core reset already synchronized
(``rst_n`` here is synchronous to ``clk``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, from one register in the top
   * - ``tile_id``
     - in
     - 2
     - tile number, tied in the top
   * - ``bcast_valid``, ``bcast_data``
     - in
     - 1, 64
     - broadcast descriptor beats
   * - ``bcast_ready``
     - out
     - 1
     - the tile has a free descriptor buffer
   * - ``contrib_valid``, ``contrib_data``
     - out
     - 1, 35
     - contribution ``{bin, power}``
   * - ``contrib_credit``
     - in
     - 4
     - one pulse per contribution of this tile that the crossbar passes to bank b
   * - ``bank_valid``, ``bank_data``
     - in
     - 1, 35
     - contribution for this tile's bank
   * - ``drain_start``
     - in
     - 1
     - pulse: start a drain, or the clear after reset
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 32
     - drained bin values, one per cycle, k = 0 to 511
   * - ``tile_done``
     - out
     - 1
     - the period-end descriptor is finished and its last contribution sent
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_rst_n``
     - in
     - 1, 8, 1
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_rst_n``
     - out
     - 1, 8, 1
     - ring to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; outputs tied low in the RTL

Broadcast. A descriptor is sent as four beats with ``bcast_valid`` high in four
consecutive cycles. The top starts a descriptor only in a cycle in which every
tile's ``bcast_ready`` is high and no descriptor started in the five cycles
before. A tile that shows ``bcast_ready`` takes all four beats, and lowers
``bcast_ready`` within two cycles after beat 0 arrives if it then has no free
buffer, so the top sees the change before its next start.

Contributions and credits. A tile keeps one credit counter for each bank,
starting at 4, and sends a contribution for bank b only while its counter for
b is above zero. The crossbar pulses ``contrib_credit[b]`` of that tile for one
cycle each time its output register for bank b takes one of the tile's
contributions, from the queue or by bypass.

``tile_done`` rises in the same cycle as the tile's last contribution of the
period would be presented, or later, and travels on the spoke's stages. It
stays high until ``drain_start``.

Drain. ``drain_start`` is a one-cycle pulse. The tile's ``drain_valid`` is high
for 512 consecutive cycles starting a fixed number of cycles after it, carrying
the bank's local index k = 0 to 511 in order. Each bin reads zero afterwards.
A clear after reset is the same sequence; the top does not store it.
``drain_start`` comes at least three cycles after the period's last
``bank_valid``, so that the drain holds the last add. The top leaves more.
