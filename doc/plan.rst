Diffuse-scatter generator: plan
===============================

The diffuse-scatter generator (DSG) is the engine of a GNSS reflectometry and
altimeter test simulator that turns specular-point descriptors into a
delay-Doppler map. The simulator ASIC carries two of them, one per simulated
antenna. Each descriptor describes the sea surface round one specular point as
polynomials in facet position. Four identical scatter tiles evaluate the
facets of each descriptor, eight facets per cycle in all, and every facet
whose power clears a programmable floor becomes a 35-bit contribution to one
of 2,048 map bins. A 4 x 4 crossbar in the top steers each contribution to the
tile whose bank owns the bin, where it is added by read-modify-write. At the
end of a period the banks drain into a map buffer, which streams the map out.

The block is built in ASAP7 in two levels: the tile
(``dsg_tile``), hardened once and placed four times, and the top
(``dsg_top``). Ports, registers, the arithmetic and every outcome that
verification needs are in the interface specification; this document gives
the structure, the pipeline, the budgets and the floorplan, and derives the
main sizes. The specification's core clock is 1.125 GHz (888.9 ps). From
release 2.0 the block is built and signed off as a 1.25 GHz grade, with
``clk`` closed at 800 ps at both levels (section The 1.25 GHz grade), so it
meets 888.9 ps with 88.9 ps to spare.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - descriptor input (``u_desc_in``)
     - packs four 64-bit beats into a 256-bit descriptor
   * - top
     - descriptor queue (``u_queue``)
     - 64-entry FIFO in a 64 x 256 SRAM
   * - top
     - broadcast (``u_bcast``)
     - sends each descriptor to all four tiles on one bus
   * - top
     - crossbar (``u_xbar``)
     - 16 virtual output queues of 4 entries, one round-robin arbiter per bank, credits
   * - top
     - period controller (``u_period``)
     - ``tile_done`` collection, 9-cycle flush, drain, clear after reset
   * - top
     - map buffer and link (``u_map``)
     - two 256 x 128 SRAMs, 128-bit valid/ready stream
   * - top
     - ring node 0 and registers (``u_ring``, ``u_regs``)
     - ID, STATUS, MAPS, SCRATCH
   * - tile
     - sequencer (``u_seq``)
     - two descriptor buffers, facet order, busy and the start hold
   * - tile
     - facet pipelines (``u_pipe0``, ``u_pipe1``)
     - bins, slope draw, weight, power, floor test
   * - tile
     - weight table (``u_weights``)
     - 64 x 8 registers, one read port per pipeline
   * - tile
     - merge (``u_merge``)
     - a queue per destination bank, credit counters, ``tile_done``
   * - tile
     - bank (``u_bank``)
     - read-modify-write on two 128 x 64 register files, forwarding, drain
   * - tile
     - ring node and registers (``u_ring``, ``u_regs``)
     - configuration of the tile, slope table access

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Words x bits
     - Size (um)
     - Count
   * - descriptor queue
     - fakeram7_64x256
     - 64 x 256
     - 33.25 x 46.80
     - 1 (top)
   * - map buffer
     - fakeram_256x128
     - 256 x 128
     - 16.72 x 84.00
     - 2 (top)
   * - slope table
     - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42.00
     - 1 per pipeline
   * - bank
     - fakeregfile_128x64
     - 128 x 64
     - 8.36 x 33.60
     - 2 per tile

That is 3 + 4 x 4 = 19 macros. Every macro sits behind a wrapper
(``dsg_sram_*``, ``dsg_regfile_128x64``). The kit's Verilog models of the
64 x 256 and 128 x 64 parts are missing or have other ports, so we keep our
own behavioural models under ``sim/macros``. The kit gives typical timing
views only, so sign-off derates the macros by 10% and every figure that rests
on them is an estimate. The clock-to-output of 218 ps and the setup of 50 ps
set the bank loop.

Contribution path and latency
-----------------------------

A contribution is ``{bin[10:0], power[23:0]}``. Its owning bank is
``(bin[1:0] + g(bin[10:2])) mod 4`` (see Bank mapping below). Tile t owns
bank t. Latency is counted in ``clk`` edges, from the edge that loads the
source tile's contribution register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - E0
     - contribution output register
     - source tile
   * - E1
     - crossbar input register
     - top
   * - E2
     - crossbar output register (an empty queue is bypassed), credit register
     - top
   * - E3
     - bank input register
     - owning tile
   * - E4
     - macro read, row address captured
     - owning tile
   * - E5
     - read data register, forwarding applied
     - owning tile
   * - E6
     - row with the new sum captured by the macro write port
     - owning tile

The uncontended latency is 6 cycles for every tile and bank pair, against the
specification's limit of 9. The spare three cycles are kept for repeater
registers on the bank spoke, which lies outside the credit loop; any such
register goes on all four bank spokes alike, so every pair keeps one latency.

Forwarding. The macro collides on a row, and a row holds two bins, so
forwarding works on whole rows. A read at E4 can meet two earlier writes of
the same row: the one captured at the same edge (the contribution two ahead)
and the one captured at the next edge (the contribution just ahead). The bank
compares macro and row of the read with both, takes the whole 64-bit row from
the younger match, and writes the row unmasked at E6. For example bins 0x050
and 0x05A share macro 0, row 5, halves 0 and 1; two contributions to them two
cycles apart read row 5 at the edge at which the first writes it, and the
second takes the row from the forwarding register instead of the macro.

Credits. The credit loop is send at E0, crossbar input at E1, output and credit
registers at E2, tile credit register at E3 and the next send at E4: four
cycles. With four credits per tile and bank pair, one tile can keep one bank
busy every cycle, and a queue of four entries never overflows, since a tile
sends only with a credit. A credit is returned whenever the output register
takes a contribution, also by bypass, so no contribution leaves a credit
behind. No register may be added to the contribution spoke or the credit
return: each would lengthen the loop by a cycle and cut one pair's rate to
4/5.

Merge order. The merge picks among the banks that hold a survivor and a
credit, searching from the bank after the one it sent last, so a waiting bank
is passed over by at most three sends, one to each other bank. The order
changes no map, because the adds commute, so the top's benches cannot see it.
The tile's sign-off configuration therefore runs a bench at the tile's own
ports (``tb/dsg_merge_order_tb.sv``) as an extra bench. It holds the credit
returns until every bank's queue holds eight survivors, then returns them one
per cycle and fails when the spoke idles while a bank holds a survivor and a
credit, sends without a credit, or passes a waiting bank over more than three
times. A merge whose pointer never moves sends bank 0's eight in a row and
fails there. The assertion runs check the same bound inside every tile's
merge.

Throughput
----------

Peak rate is four tiles times two pipelines, eight facets per cycle. The
specification asks for at least 80% of that averaged over the sustained
workload, in which about 40% of facets survive.

* Merge port. A tile offers 2 x 0.4 = 0.8 contributions per cycle to a port
  that sends one per cycle, so the port is 80% loaded.
* Banks. The four tiles offer 3.2 contributions per cycle to four banks that
  each add one per cycle, 80% load on average. The bank mapping below keeps
  every 32-facet run across the map at 58.8% of peak or better, and the
  tiles work on different rows and columns at any time (interface
  specification, section Facet order), so over the workload the offered load
  stays near the average.
* Crossbar. A single FIFO per input would block behind its head and saturate
  near 65% of the port rate under uniform traffic, below the 80% load. With a
  virtual output queue per bank the crossbar is limited only by the bank rate.
* Drain. A drain costs 512 cycles. With back-to-back periods of about 8,192
  cycles, the tiles must sustain about 0.8 x 8,192 / (8,192 - 512) = 85% of
  peak between drains.
* Start hold. A tile that goes from idle to busy waits 24 cycles before its
  first facet, once per period in the workload (0.3%).

The sustained workload is the testbench's workload program, on which the
rate in the README is measured. Every tile has a 32 x 32 grid and FLOOR
20,000, and each of twelve periods sends 60 descriptors, the last with
``period_end``. The gain of each period is chosen on its first three
descriptors so that about 40% of facets survive (40.5% over the measured
window). Six periods are glistening patterns, whose delay and Doppler vary
along rows, along columns or along the diagonal, three of them with their
survivors clustered. The other six step the delay and the Doppler by half and
a quarter bin per facet, along rows or columns, two of them curved and two
clustered. The rate counts the facets of periods 1 to 11, from the end of the
first map to the end of the last, against eight facets per cycle:

.. list-table::
   :header-rows: 1

   * - Period
     - Shape
     - Rate
   * - 1
     - glistening along columns, clustered
     - 75.3%
   * - 2
     - glistening along the diagonal
     - 92.3%
   * - 3
     - glistening along rows, clustered
     - 83.1%
   * - 4
     - glistening along columns
     - 80.4%
   * - 5
     - glistening along the diagonal, clustered
     - 89.5%
   * - 6
     - delay -1/2, Doppler +1/4 bin per facet along rows
     - 86.3%
   * - 7
     - delay +1/2, Doppler +1/4 bin per facet along columns, clustered
     - 70.4%
   * - 8
     - delay +1/4, Doppler -1/2 bin per facet along rows
     - 84.0%
   * - 9
     - delay -1/4, Doppler +1/2 bin per facet along columns
     - 73.6%
   * - 10
     - as period 6, curved, clustered
     - 83.3%
   * - 11
     - delay +1/2, Doppler -1/4 bin per facet along columns, curved
     - 81.4%
   * - 1 to 11
     - the sustained rate
     - 81.3%

The rates are those that the workload run printed at 800 ps in the release
run REL10 (its assertion runs). Periods 1, 7 and 9 run below 80%. A tile
sends one contribution a cycle while its two pipelines offer two facets a
cycle, so where the survivors of a row come together, the merge's queues
fill during the run of survivors and the pipelines wait. Any shape whose
survivors are contiguous within each row runs below 80% for that reason, for
example a 40% half-plane cut by a steep gain gradient. The testbench has no
program of that shape, so its rate is not measured here.

A single hot bin is a limit case that no mapping can spread: its bank adds one
contribution per cycle, so a descriptor whose survivors all fall into one bin
runs at 1 / (8 x 0.4) = 31% of peak at 40% survivors. The workload does not
count it; the bank collision run of the testbench exercises it.

Bank mapping
~~~~~~~~~~~~

The owning bank of a bin is ``(bin[1:0] + g(k)) mod 4`` with k = bin[10:2].
Adding the Doppler bits 1:0 keeps the four bins of a map beat in four banks, so
the drain only has to rotate lanes by g(k). The rotation g decides how the
bins along a line of facets share out over the banks. Our first rule,
g(k) = k[4:3] (Doppler bits 1:0 plus delay bits 2:1), spread the axes and the
diagonals evenly but starved two banks along a 2:1 line. With the delay
falling half a bin and the Doppler rising a quarter bin per facet, a 64-facet
row put 48 facets into bank 3 and none into banks 1 and 2, so bank 3 was
offered 2.4 contributions per cycle and the rate fell to 42% of peak. Every
sum of two fixed bit fields has such a line.

We chose g by enumeration. ``model/bank_map.py`` runs it in about half a
minute and prints every figure in this section. The family is the weighted
sums g(k) = (w0 k[0] + ... + w8 k[8]) mod 4, with each weight 0 to 3, which is
262,144 candidates, or 132,096 once a candidate and its mirror image along
the delay axis (which score the same) are counted once. Each candidate is
scored on every line of facets through the map whose delay and Doppler slopes
are m/q bins per facet with q up to 4 and m/q up to 8 in size, at every
phase. A window is 32 consecutive facets on the map: one row pass of the
32-column workload grid, 16 cycles, which is about what a tile's bank queues
can hold back. If the busiest bank takes a share s of the window's facets, the
window runs at min(1, 1 / (3.2 s)) of peak. A steeper line leaves the 16
Doppler bins within 32 facets and offers less, so 171 of the 4,704 slope
pairs have windows.

No candidate sends every 8 consecutive distinct bins to all four banks, so we
took the candidate whose worst window keeps the highest rate. Exactly one
does::

    g(k) = (3 k[0] + 2 k[1] + 2 k[2] + k[5]) mod 4

which is 3 Doppler bit 2 + 2 Doppler bit 3 + 2 delay bit 0 + delay bit 3. In
logic it is one XOR and two 2-bit additions, in each of the four carry
variants of facet pipeline stage 2, in the crossbar decode and in the drain
lane rotation.

.. list-table::
   :header-rows: 1

   * - Figure
     - k[4:3] (first rule)
     - Chosen g
   * - worst window
     - delay +1/2, Doppler -1/4 bin per facet: all 32 facets in one bank, 31.2%
     - delay +2/3, Doppler -1/4 bin per facet: 17 of 32 facets in one bank, 58.8%
   * - mean over the 171 slope pairs of each pair's worst window
     - 92.8%
     - 79.7%
   * - 64-facet row, dl0 64 bins, dlx -1/2, dpx +1/4 bin per facet
     - banks 16, 0, 0, 48: 41.7%
     - banks 18, 14, 18, 14: 100%
   * - the same with dlx +1/2
     - banks 32, 0, 32, 0: 62.5%
     - 16 facets in each bank: 100%

The price is a weaker spread on the easy lines. Eight consecutive delay bins
can now reach only two banks (sixteen reach each bank four times), and the
mean over slope pairs falls, but no line drops below 58.8% where the first
rule dropped to 31%.

Period end and drain
--------------------

A descriptor with ``period_end`` set is the last of its period, and nothing is
broadcast after it until the drain has finished. A tile raises ``tile_done``
once it has evaluated the period-end descriptor and presented its last
contribution, and holds it until ``drain_start``. The signal is registered on
the same stages as the contribution spoke, so it arrives behind the last
contribution. A level such as "tile idle" would not do: a tile that was idle
before the period-end descriptor still looks idle for a few cycles after the
broadcast.

The drain starts exactly 9 cycles after the first cycle in which all four
``tile_done`` are high and the crossbar is empty. Since ``tile_done`` is seen
at E1 and the last contribution is in the macro by E6, 9 cycles cover it with
three to spare. If the previous map is still streaming out, the drain waits
for its last beat.

During the drain all four banks read in lockstep, one bin per cycle, in local
index order k = 0 to 511. At step k, bank j holds bin
``4k + ((j - g(k)) mod 4)``, so the top places bank ``(l + g(k)) mod 4`` in
lane l of row k of the map buffer. Each bank reads a macro row once, keeps its
second half for its turn two steps later, and writes the zero row one edge
after the read, so no read meets a write of its own row. The banks start the
next period cleared. After a core reset the period controller runs the same
sequence without writing the map buffer, to clear the banks before the first
descriptor is broadcast.

The map leaves as 512 beats of 128 bits in bin order, with ``map_last`` on the
final beat. The map buffer's SRAMs are single-ported, and the drain and the
stream never overlap, because the drain waits for the stream.

Configuration ring
------------------

The ring is clocked by ``ring_clk`` and passes the top's node and then tiles 0
to 3. Every frame is seven bytes with a 12-bit register address and one
accept bit per node. A write crosses into the core domain through a
four-phase request and acknowledge handshake with two-flop synchronizers,
while the holding register stays stable in the ring domain. A four-phase
handshake is used, not a toggle, because a reset of one side then can never
look like a new request to the other side.

A tile refuses writes of its configuration, weight table and slope tables
while it is busy, and refuses reads of its weight table and slope tables,
whose lookup ports the pipelines share. A tile that goes
from idle to busy holds its first facet for 24 cycles:

.. list-table::
   :header-rows: 1

   * - Term
     - Worst case
   * - busy flag into the ring domain (two flops and the decode register)
     - 3 ``ring_clk`` edges, 12 ns
   * - a write taken at the last edge before that, into the core domain
     - 3 ``clk`` edges
   * - the node's access register, the register block's request latch, the
       write itself and the decoded slope shift
     - 4 ``clk`` edges
   * - total
     - 12 ns + 7 x 0.8 ns = 17.6 ns, 22 cycles; 24 are used

The program ``seedstart`` tests the crossing against a starting tile. It
sends SEED0 writes to tile 0 from 40 to 11 core cycles ahead of a descriptor
that starts the engine, so that some are taken in the last ring cycles
before tile 0 becomes busy. A write taken on its first attempt must be
performed once, within the start hold, and the descriptor then draws its
slopes from the new seed. A refused one is taken from a resend after the
descriptor, which draws from the old seed. If the core port started the
access again while the request stays high, the PRNG would be loaded again
after the first facets and the map would fit neither seed. Both levels'
sign-off configurations run the program as an extra bench.

Four more mutants of the ring and the tile survive the top's mutant check,
and we keep them as survivors with these reasons. Two change no output, and
``tests/mutants/prove.sh`` proves both (``make mutant-proofs``). Bit 0 of
tile 3's number register stuck at 1 is proved on tile 3's sequencer, since
the tied number has that bit at 1 from the first edge. The proof shows that
every power-up of the mutant acts as a power-up of the RTL. The converse,
which only matters for a power-up with the bit at 0, ended without an
answer. A slot of the merge's queue whose clock gate no longer opens during
reset is proved by induction over two copies of the merge from registers at
zero, because no slot is read before its first write after a reset. The
other two change the ring output, but in nothing that the interface
specification defines, so no test can fail on them. A slope table write
acknowledged one core cycle late by the register block still meets the same
ring edge at the specified clocks. With the core clock at 9.7 ns, tile 2
then refuses more of a run of slope table writes at line rate, which the
master sends again. A core port that loads its read data register in every
cycle after a read, not only when the read is acknowledged, takes the zero
of the register block's reset when a core reset cuts the handshake at the
right moment. The ring then carries that zero in the data bytes of a read
frame whose accept bit is clear. We found both differences by comparing the
ring output of the RTL and of each mutant in simulation.

Resets
------

``rst_n`` is asynchronous. It passes a two-flop synchronizer in the top, one
register stage in the top and one at the tile boundary, so every core register
of both levels leaves reset on the same edge. ``ring_rst_n`` is synchronous to
``ring_clk`` and travels along the ring beside the data, one register per
node. Each reset is synchronized into the other domain, and clears both ends
of every crossing. The minimum lengths in the interface specification follow
from the synchronizers:

* ``ring_rst_n`` must be seen by at least one ``ring_clk`` edge at every node,
  and the core side of each crossing sees it through two ``clk`` flops; two
  ``ring_clk`` cycles (8 ns, 9 core cycles) cover both.
* ``rst_n`` must be caught by the ring side's two-flop synchronizer on
  ``ring_clk`` (up to two edges, 8 ns) and must hold the core side of the
  crossing in reset until the ring side has dropped its request and the core
  side has seen that (one more ``ring_clk`` edge and three ``clk`` edges,
  about 7 ns). 24 ns covers this with margin.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``clk``
     - 800 ps (the 1.25 GHz grade; the specification gives 888.9 ps)
     - func
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - func
   * - both clock ports
     - 10 ns (scan shift)
     - shift

Uncertainty is 27 ps for setup and 8 ps for hold. Timing holds at SS (0.63 V,
100 C) with 5% on-chip variation, and hold also at FF. Constraints are in
``constraints/``, one file per level and mode. Every crossing between
``clk`` and ``ring_clk`` passes a two-flop synchronizer or is held stable by
the handshake, and is bounded by a maximum delay with its hold check removed;
no clock groups or blanket false paths are used.

Memory clocks. Every memory clock pin has a clock gate in the memory's
wrapper, opened by the access that the memory samples at that edge: the read
and write enables for the two clocks of a bank register file, and the chip
enable for each single-port SRAM. They are gated because the kit's memory
views charge 1.345 pJ at every clock edge whatever the enables. In release
1.0 that was 84.5 mW of the block's 166.2 mW at TT on the sustained workload
(run A1), while the enables are high in only 28 to 30% of cycles at the
register files, 69% at the slope tables, 4.6% at the map SRAMs and 1.1% at
the descriptor SRAM. A memory then sees no edge in a cycle without an
access, so its read data holds until the next access. As at every other
gate, ``scan_en`` is the test enable, so in shift each memory is clocked on
every tester cycle with whatever enables the shifting flops give, and its
contents are not kept. With the gates the memories' own figure fell to
33.8 mW and the block's to 114.9 mW (runs H7 and H11).

Capture. Shift pulses both trees from one tester clock, and capture pulses
one tree at a time (integration notes, section Scan): ``clk`` first, then
``ring_clk``, each pulse at least one tester period (10 ns) after the one
before and after the last shift edge, with ``scan_en`` low. The paths that
this makes real, and where each is held:

- Inside one tree, a path is launched by the last shift edge or a capture
  pulse and captured by the next pulse of that tree, 10 ns or more later.
  With ``scan_en`` low every clock gate and scan flop is as in functional
  mode, so the functional constraints hold these paths: setup at 800 ps
  (``clk``) and 4 ns (``ring_clk``), both under 10 ns, and hold, which does
  not depend on the period.
- Between the trees, a path is launched by one pulse and captured by a
  later pulse of the other tree, at least 10 ns apart. The other tree does
  not pulse within 10 ns of the launch, so no capture edge can take the new
  data early, and hold does not apply. Setup is held by the functional
  constraints, which bound every crossing to 800 ps of data delay, and
  the trees' insertion delays differ by under 0.5 ns.
- The last shift edge reaches both trees at once, but while ``scan_en`` is
  1 no ``D`` pin samples (the proof under Hold repair), so a path from
  that edge is captured only by a later capture pulse, as above.

No constraint is added for capture. A single pulse on both trees would need
hold on every path between them, which neither mode checks: the functional
constraints cut the crossings, and the shift constraints cut the ``D``
pins. Release 1.0 held those paths in shift with some 690 buffers.

Top port budgets, counted from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``desc_*``
     - 400 ps
     - 400 ps
   * - ``map_*``
     - 355 ps
     - 355 ps
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_*`` (shift)
     - 2.0 ns
     - 2.0 ns

Tile port budgets. Each tile port meets a register in the top, and its
budget is what the top's side of the path takes, counted from the mean clock
arrival at the tile's registers. After the top's tree is built, buffers on
each tile's ``clk`` pin bring that mean to the mean of the top's own
registers at SS. The tree sees the top's wires as the placement estimate
gives them, and extraction makes the top's registers later against the
tiles' pins, by 12 to 21 ps. The tree therefore asks for 20 ps more, and
after detailed routing each tile's delay buffers get new thresholds, on
extracted wires, that bring its registers nearest to the top's mean (the
trim). The buffers are LVT from the tree, so each can be made faster (SLVT)
or slower (RVT) without a change of footprint or wire; with two or three
buffers a tile the trim reaches about 10 ps either way. The tiles then land
within 3 ps of the top's mean at SS (runs S4 and REC4). At FF they stood 10
to 12 ps after it in run S4 and within 3 ps in REC4, where the tile's own
tree was shorter (267 ps against 320 ps at SS). In release 1.1 they stood 7
to 20 ps before the top's mean at SS. A delay at the
root of the ring clock then brings each
tile's ``ring_clk`` pin level with its ``clk`` pin, as the tile's own shift
constraints see them. Three terms remain on the top's side at SS: the top
register's clock against the tile's mean, which is 5% of OCV on the 465 ps
of latency that the two trees do not share, the register's own skew and
what is left of the balance (18 to 58 ps); the top's clock-to-output, logic,
wire and repeaters; and, for an output, the capturing register's setup. The
figures below are the worst of the four tiles in flat timing of two routed
tops on the same floorplan: run B1 (the top of run P2 with its tile clocks
balanced) and run R1 (the first full layout with the present bank mapping).
The top's part moved by up to 50 ps between them (``bcast_ready``), so each
budget adds 40 ps to the worse of the two and rounds up. Hold budgets (in
brackets) take the earlier of the two at FF less 10 ps for an input; an
output promises 40 ps of hold outside, which its output register gives
without padding. All figures are in ps, B1 / R1.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Top register
     - Clock term
     - Top's part
     - Flat
     - Budget
     - Hold at FF (budget)
   * - rst_n
     - period controller
     - 26 / 35
     - 303 / 329
     - 329 / 364
     - 410
     - 90 (15)
   * - drain_start
     - period controller
     - 28 / 56
     - 302 / 277
     - 330 / 333
     - 380
     - 34 (15)
   * - bcast_valid
     - broadcast, west band
     - 18 / 45
     - 383 / 377
     - 401 / 423
     - 470
     - 31 (15)
   * - bcast_data
     - broadcast, west band
     - 26 / 40
     - 463 / 465
     - 490 / 504
     - 550
     - 25 (15)
   * - contrib_credit
     - crossbar, credit pulse
     - 37 / 58
     - 273 / 260
     - 310 / 318
     - 360
     - 18 (5)
   * - bank_valid
     - crossbar, output
     - 39 / 51
     - 238 / 246
     - 277 / 298
     - 340
     - 37 (5)
   * - bank_data
     - crossbar, output
     - 40 / 53
     - 296 / 288
     - 336 / 340
     - 390
     - 17 (5)
   * - scan_in
     - top's scan pin, 400 ps outside
     - 451 / 473
     - 100 / 69
     - 551 / 543
     - 600
     - 8 (-5)
   * - ring_in_*
     - previous ring node
     - 18 to 25
     - 200 to 287
     - 309 / 287
     - 1000
     - 42 (30)

.. list-table::
   :header-rows: 1

   * - Outputs
     - Top register
     - Clock term
     - Top's part
     - Setup
     - Flat
     - Budget
     - Hold at FF (budget)
   * - bcast_ready
     - broadcast
     - 34 / 24
     - 208 / 258
     - 55 / 63
     - 271 / 318
     - 360
     - 13 (-40)
   * - drain_valid
     - map buffer
     - 31 / 27
     - 87 / 101
     - 45 / 47
     - 136 / 148
     - 230
     - 16 (-40)
   * - drain_data
     - map buffer
     - 36 / 25
     - 247 / 235
     - 72 / 60
     - 327 / 293
     - 370
     - 4 (-40)
   * - contrib_data
     - crossbar, bank decode and input register
     - 23 / 21
     - 350 / 326
     - 48 / 37
     - 394 / 392
     - 440
     - -6 (-40)
   * - contrib_valid
     - crossbar, input register
     - 23 / 20
     - 166 / 138
     - 48 / 65
     - 210 / 196
     - 260
     - 14 (-40)
   * - tile_done
     - period controller
     - 29 / 28
     - 72 / 56
     - 57 / 46
     - 131 / 102
     - 180
     - 3 (-40)
   * - scan_out
     - top's scan pin, 400 ps outside
     - 34 / 40
     - 109 / 125
     - 408 / 389
     - 524 / 527
     - 570
     - 30 (-40)
   * - ring_out_*
     - next ring node
     - 21 to 26
     - 265 to 406
     - 27 to 45
     - 425 / 440
     - 1000
     - 23 (-20)

Outputs count the setup uncertainty of 27 ps as the tile's own, so their
flat figure is the sum of the three terms less 27 ps. The first budgets came
from wire lengths alone. They missed the clock term, the crossbar's bank
decode between ``contrib_data`` and its input registers (some 280 ps of the
350), the repeaters of the broadcast to the east tiles and the 400 ps that
the top's scan pins are given outside. ``tile_id`` keeps its first budget,
since it is tied in the top and no path starts there, and the ring keeps a
quarter period each way, far above what it takes. Chain 3 of each tile
starts on the ring clock tree, so its ``scan_in`` counts from ``ring_clk``.
``make flat-timing`` holds the four tiles to these budgets, on both sides,
in both modes.

Release 1.2 re-derived the budgets with the tiles balanced, from flat
timing of run S4 at FF (early) and SS (late), both modes. An input's hold
budget is its earliest arrival less 10 ps, rounded down to 5 ps, where that
is lower than the budget before; a budget that the rule would raise stays,
since its margin is larger. All figures in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Worst in S4
     - Budget before
     - Margin before
     - Budget now
   * - ``bcast_data``
     - early
     - 22.8
     - 15
     - 7.8
     - 10
   * - ``bank_data``
     - early
     - 9.9
     - 5
     - 4.9
     - -5
   * - ``scan_in`` (shift)
     - early
     - 4.8
     - -5
     - 9.8
     - -10
   * - ``contrib_credit``
     - early
     - 15.2
     - 5
     - 10.2
     - 5
   * - ``bcast_valid``
     - early
     - 27.5
     - 15
     - 12.5
     - 15

Every other input's earliest arrival stood 20 ps or more above its budget.
The least late margin was 29.5 ps, on the functional path to ``scan_out``
of tile 3, which is no longer timed (the third proof under Hold repair);
every other late margin was 53 ps or more. The tile pads the lower hold
budgets itself, once for all four placements, where the top would pad each
tile's copy of the path.

Hold repair. Every hold check carries the specification's 8 ps of
uncertainty. The repairs after the tree and at global routing run on
estimated wires and pad only paths that miss by more than 5 ps, because in
release 1.0 a third of the hold buffers that they added were not needed on
the extracted layout (run A1). The last repair runs after detailed routing
on extracted wires and pads every path under its margin: 11 ps in the tile
and 10 ps at the top, on top of the 8 ps. Those margins are not for
extraction, which that repair already sees, but for the difference between
its figure and sign-off's and for the floor that release 1.0 set (8.1 ps
in the tile, 5.9 ps at the top). With a margin of 9 ps the tile signed off
at 7.8 ps, below its floor (run H4), and 11 ps gave 9.1 ps (run H7); at the
top, 7 ps gave 6.1 ps (run H7) and then 4.3 ps (run H9), and 10 ps gave
7.1 and 7.4 ps (runs H10 and H11). From release 1.4 the top adds a last
hold round on an extraction made as sign-off's (section Base layers of
release 1.4). Each repair may use the kit's HB hold cells, which give about
2.5 times a small buffer's delay for 1.4 times its area.

Each class of hold buffer that release 1.0 carried, with its cause (run A1;
the figures after the change are from runs H7 and H11):

- Shift mode. One tester clock drives ``clk`` and ``ring_clk``, so hold
  between the two trees is real on every path that shifts: each link from
  a scan flop's ``QN`` to the next ``SI``, the lockup latch where a chain
  passes from the ring tree to the core tree, and the scan ports. A
  functional ``D`` pin does not shift. The scan flop's next state is
  ``SE ? SI : D``, so while ``scan_en`` is 1 nothing that reaches ``D`` is
  sampled. Its timing view has hold checks on ``D`` for ``!SE`` only, which
  case analysis turns off, and one more with no condition, which the timer
  keeps. The shift constraints therefore cut hold from every register to
  every scan flop's ``D`` pin, and keep setup there as the bound. This is
  the proof that the exception needs. Ports keep their hold checks. The
  ring_clk to clk buffers on the ring core port's ``D`` pins (277 in the
  tile, 413 at the top) are gone.
- Functional mode. The same next state, ``SE ? SI : D``, shows that while
  ``scan_en`` is 0 nothing that reaches ``SI`` is sampled, and the timer
  keeps an unconditioned check there as well. The functional constraints
  therefore cut setup and hold at every scan flop's ``SI`` pin, for paths
  within one clock tree, so the crossing at each lockup latch keeps its
  bound. This is the second proof. Shift mode times every ``SI`` path.
  Before the cut, a tile scan input's path to its first flop was timed at
  speed against its functional budget of 600 ps, and it held both the
  tile's worst setup slack (41.3 ps in release 1.1) and, since repair could
  not pad it without losing that setup, its worst hold slack (4.7 ps in a
  trial layout). The tile's timing views are written without the cut,
  because the top times the tile's scan inputs through them in both modes.
- Scan outputs. The tester strobes ``scan_out`` only while it shifts, and
  after a capture pulse it reads the first bit before the first shift edge,
  one tester period after that pulse, which the shift mode times. So the
  functional checks on ``scan_out`` are false, and the functional
  constraints cut them (the third proof). Timed at speed against their
  budget of 570 ps, a tile's scan outputs had left 29.5 ps of flat margin,
  and in one tile run repair could not pad ``scan_out[3]``'s hold to its
  margin without losing that setup (6.9 ps, run REC2).
- Chain links. The chains are stitched by placement and then put in order
  again once the tree stands, leaf by leaf, so that only 331 of the tile's
  5,416 links and 299 of the top's 4,063 pass between two leaves (4,410 and
  2,927 before). The chains keep their flops, lengths, inversions and lockup
  latches, and a synchronizer's second stage stays behind its first. Chain
  links took 657 buffers in the tile and 1,329 at the top; 56 and 141
  remain, on links between leaves or between gated crossbar branches, which
  the top's routed hold margin of 10 ps pads. From release 1.4 the order
  also keeps each clock gate's registers together (section Base layers of
  release 1.4).
- Port minimum delays. The top's ``desc_*``, ``map_ready`` and
  ``ring_in_*`` inputs keep the specification's minimum delay of 0, which
  their input registers pad (66 buffers on the descriptor input
  registers, 19 on the ring's, 5 on the map's). The tile's inputs already take their minimum delays from the
  top's side (the hold budgets above), and pad ``bcast_data`` and
  ``bank_data`` (124 buffers); its outputs promise 40 ps (31 buffers). The
  top's 168 buffers behind the tiles' outputs, which no check demanded, are
  gone with the repair before routing that added them.
- Memories. The memories' views ask for about 50 ps of hold at FF at every
  input, and the memories are clocked with the registers around them, so
  those paths are padded. A map SRAM sits some 100 um from the nearest
  leaf, and a wire that long has a delay that does not scale from SS to FF
  as the tree's cells do. Driven from the leaf's driver, it clocked a map
  SRAM 34 ps before the registers' mean at SS and 75 ps after it at FF, so
  its inputs from ``map_ready`` needed padding that cost setup at SS. The
  SRAM's gate now stands halfway along the wire and its buffer at the pin
  (run H8). In the tile each memory's gate stands beside its pin and is fed
  by a buffer of its own from the tree, at the net that clocks the memory
  20 ps before the registers around it at FF. Hung directly on a net of the
  tree, as in release 1.1, the gate's wire loaded that net and made the
  registers below it up to 27 ps late, which raised the tile's clock skew
  from 19 to 34 ps and its port skew from 6 to 27 ps. The 20 ps lead is
  paid from the memories' input setup slack (125 ps or more at SS) and
  takes that much padding off every input (run S5). At the top the
  descriptor SRAM's gate is fed one tree level higher than the map SRAMs'
  for the same reason (326 ps of setup slack, run S4); the map SRAMs' chip
  enables hold the top's worst setup path and stay level. From release 1.4
  each of the top's SRAM gates is fed by a buffer of its own, as in the
  tile (section Base layers of release 1.4).
- Clock trees. The tree builder spends its skew limit on timing, and
  routing adds about 5 ps, so the tile's tree is built with a limit of
  15 ps and sink clusters of at most 12 sinks. The port trim then brings
  the leaves of port registers toward the mean, and where the parent makes
  a leaf early, so that no size of its own driver slows it, a sized buffer
  goes in front of the driver. The top's trim of every leaf on the global
  routes does the same. The tile's tree has 312 ps of insertion delay at
  SS, with 15.9 ps of skew and 4.7 ps at the port registers, and the top's
  own tree 488 ps, with 28.0 ps and 11.3 ps, the tiles' balancing buffers
  included (run REL10; record "Runs K1 to K9: release 2.1's layouts"). The
  tiles' balance is set from extraction as Tile port budgets above says.

Floorplan
---------

The outline is square. The tiles form a 2 x 2 array in the middle with
channels of 12 um, and a band of about 40 um on each side holds the top's
macros. The west band holds the descriptor queue at mid-height with the
descriptor pins beside it. The east band holds the two map SRAMs stacked along
the east edge with the map pins between them, and the PLL keep-out of
36 x 36 um at the northeast corner above them, so the keep-out falls inside
the band. The ring and scan pins are on the south edge; ``clk`` and ``rst_n``
enter on the north edge next to the keep-out.

Tiles are placed as ``u_tile0`` southwest (R0), ``u_tile1`` southeast (MY),
``u_tile2`` northeast (R180) and ``u_tile3`` northwest (MX), so that one tile
layout puts every spoke, status and clock pin at the crossing and the
broadcast and drain pins on the horizontal channel. The crossbar sits at the
crossing. Within a tile the two bank macros sit at the northeast corner next
to the spokes, with their pins facing the bank logic, and each slope SRAM sits
beside its pipeline.

Channel tracks. ASAP7's horizontal layers are M2, M4, M6 and M8, so the
east-west buses use M4 (48 nm pitch, 250 tracks in 12 um) and M6 (64 nm, 187
tracks), and north-south traffic uses M5 and M7. Through the crossing the
broadcast to the east tiles (65 wires) and the west tiles' drains (2 x 33)
need 131 tracks, a third of M4 and M6 before the crossbar's own wiring.

Layers and power. Tiles route on M2 to M6 and have their supply pins on M6
straps. The top routes signals up to M7 and carries its main grid on M8 and
M9. M8 runs parallel to the tiles' M6 pins and to the cell rails, so the top
also has vertical M7 power straps outside the keep-out, which cross the tiles'
M6 pins and the M8 straps and reach the top's own rows through M5 and M6
straps and via stacks. Inside the keep-out there is no cell, signal wire or
grid shape below M8. The static IR-drop limit of 3% per rail is shared: 1.0%
inside a tile, fed at its M6 pins, and 2.0% in the top, fed at its M9 straps,
because the drops of the two levels add. SLVT cells are at most 28% of each
level's cells.

Sizes
~~~~~

The specification estimates 24,000 cells and 4 macros per tile and 12,000
cells and 3 macros in the top, about 108,000 cells in all. The first
synthesis with two facet pipelines per tile gave 20,271 cells per tile and
9,873 in the top's own logic, 91,000 in all (run T1 and P1). One pipeline
per tile would give about half the tile and miss the rate, so ``PIPES``
stays at 2, the nearer of the two to the estimate; nothing is added to reach
it. After the timing changes of commit a626a06 the tile had 20,654 cells, and
with the bank mapping of review case C1 it has 20,913 (release 1.0).

Tile. The tile's starting utilization is its synthesized cell area with the
scan flops, plus its macros, over its core:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after synthesis
     - 3,287
   * - scan swap (5,416 flops, 0.073 um2 each)
     - 395
   * - two 128 x 64 register files and two 256 x 32 SRAMs
     - 1,264
   * - total, over 0.54
     - 9,159

The core keeps the 116.10 um height of the tile rows (430 rows of 0.27 um),
so it is 78.89 um wide, and the die adds 0.54 um at each side:
79.97 x 117.18 um.

Outline. Across, the west band (40 um), two tiles (80.68 um each with their
placement pitch), one channel (12 um) and the east band (40 um) make
253.4 um; up, two tiles and a channel make 246.4 um. The outline is the
square that holds both, 941 rows of 0.27 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 254.07 x 254.07 um, 64,552 um2
   * - tile
     - 79.97 x 117.18 um, four of them
   * - channels between the tiles
     - 11.96 um, both ways
   * - west band
     - 41.1 um to the first tile column, descriptor queue at mid-height
   * - east band
     - 41.1 um, the two map SRAMs against the east edge
   * - PLL keep-out
     - 36 x 36 um at the northeast corner

The die area of 64,552 um2 is the outline goal from the RTL freeze on.

Spare cells
-----------

Each level carries spare cells, so that a late change of function costs
metal masks only and the base layers stay as frozen. The changes expected
are small and local: a sticky status bit read over the ring (a flop, its
set and clear gates and a read multiplexer), a changed compare (an
exclusive-or for each bit and a short tree of two-input gates) or a changed
reset value (a gate on each bit of a field). Such a change takes a few
registers and some tens of gates in one region of a level.

A cluster holds the cells that those changes use, inputs tied low by its
own tie cell and outputs unloaded:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - flop
     - SDFHx1 (the scan flop of the rest of the design)
     - 2
   * - nand, nor
     - NAND2x1, NOR2x1
     - 2 each
   * - and, or
     - AND2x2, OR2x2
     - 1 each
   * - aoi, oai
     - AOI21x1, OAI21x1
     - 1 each
   * - mux
     - AO22x1 with an inverter for the select (the kit has no MUX2 cell)
     - 1
   * - xor, xnor
     - XOR2x1, XNOR2x1
     - 1 each
   * - inv, buf
     - INVx1, BUFx2
     - 2, 1
   * - tie
     - TIELOx1
     - 1

A cluster is 17 cells and 2.17 um2. Both levels carry 24 clusters, 408
cells and 52.1 um2: 1.3% of the tile's cell area and 2.2% of the top's. A
change in one region can draw on the two or three clusters nearest to it,
which give 4 to 6 flops and 28 to 42 gates.

The clusters are placed by query, in the tile once its clock tree is
built and at the top after global placement. With the tile's clusters
placed after global placement, the tree builder made 555 buffers and 406
leaves where it had made 340 and 291, and the insertion delay rose from 276
to 320 ps (runs S1 and REC3); placed after the tree, the clusters leave it
at 329 buffers (run S6). The cause was not traced further: the clusters
stand among the registers, where the leaf buffers go. The first stands
at the middle of the registers of each region that a change is likely to
touch, and each further one at the register that is farthest from every
cluster so far, so that the rest spread over the level's logic. The regions
are the bank, the sequencer, both facet pipelines, the merge and the ring
core port in the tile, and the crossbar, the descriptor input, the map
output and the ring node at the top. Detailed placement then legalises the
clusters with everything else, inside the outlines. The reach is the
distance along x plus y from any register of the level to the nearest spare
of each kind, and it must stay within 30 um in the tile and 35 um at the
top (run REC4 measured 27.3 um and 22.1 um; placed after global
placement, before the tile's tree, the tile's clusters had reached 22 um).
The floorplan checks measure it on the routed layouts, with the mix of
every cluster, the tied inputs, the unloaded outputs and the supply pins.

Spare flops are on no clock tree and in no scan chain. A flop on the tree
would cost little clock power, but it would be a sink that the tree has to
balance, and a chain through it would change the tester's chain lengths.
A change that uses one connects its clock pin to the nearest leaf net of
the tree in metal, which adds one sink of under 1 fF to that leaf. Its
register is then outside the chains unless the change also rewires a link.

A change of function goes through the ECO stage, ``flow/eco/eco.tcl``, on
the routed database of the level it changes. Its change list names each
added cell by kind and its pins by net (a ``cell`` line). A ``pin`` line
moves an input of a placed cell onto a net that an output of the list
drives, which is how a change reaches existing logic such as a read
multiplexer. The stage maps each cell onto the free spare of its kind with
the least distance to the nets it joins. A cell that ends in ``near=NET`` is
mapped first, onto the free spare nearest that net's pins. The stage then
reconnects the cells and the moved pins, puts a spare flop's clock on the
nearest ungated leaf, routes only the nets whose pins changed, and writes
the spares it used to ``spares_used.txt`` for the floorplan checks. No
cell is added or moved. A change is signed off with the same limits as its
level and a ``[frozen]`` table that keeps the base layers, pins, pin order
and outline of the layout it started from. ``make eco-trial`` runs the
stage on a sticky copy of ``tile_done`` (a flop and three gates), which
must pass that frozen check, and on the same change with one cell moved,
which must fail it. The trial is not a change of the
design. Release 1.3 made one change this way (section Saturation flag,
made in metal alone).

Free spares need no entry in sign-off. Their outputs drive no net, so the
structure and equivalence checks pass with them, and the locked limits do
not name them. The spares that a change uses become logic of the changed
level and are compared with the changed RTL like every other cell.

A change in metal alone starts from the base layouts rebuilt from ``rtl/``,
and the rebuild is proved with a digest of placement and geometry
(``flow/common/layout_digest.tcl``) in six sections: cells, pins, outline,
wires, power and blockages. A checksum of the GDS file would not do,
because the GDS writer stamps the time into it, so two rebuilds of one
layout give byte-identical databases and GDS files with different
checksums. ``make base-digest`` compares both levels with the record of the
last release of the base layers, and ``make base-digest-damage`` moves one
cell by one site, which must fail the cells section alone.

Base layers of release 1.4
--------------------------

Release 1.4 is a new full set of masks for both levels. The saturation flag
is written in ``rtl/`` (``dsg_bank.v`` and ``dsg_tile_regs.v``), so its
register is synthesized, swapped for a scan flop and stitched into a chain
like every other register, and the tile has 5,417 scan flops in its four
chains. Both levels are laid out again. The spare clusters are placed again
on the new base layers with the mix and the placement rules above, and
every spare is free. The ECO stage, its trial (``make eco-trial``) and the
layout digest stay for later changes in metal alone. The digest's record
(``eco/release_1_4.digest``) was made from the build of release 1.4's
record runs, the release build from a clean checkout equalled it in every
section, and the record was then made again from the release build.

The layout flow differs from release 1.2's in these ways. Each one fixes a
cause found on release 1.2's layouts (record "Causes of release 1.2's floor
misses"):

- Repairs before routing. After the clock tree and at global routing, the
  setup repair runs only when some endpoint is under its setup margin, and
  the hold repair pads only the endpoints under its hold margin. The repair
  on extracted wires after detailed routing then takes the last
  picoseconds. It now goes on making rounds as long as a round gains, so
  it reaches its setup margin after it has padded hold. In release 1.2,
  once one endpoint missed by more than 5 ps, the hold repairs padded
  every endpoint under 0 ps, which left 39 surplus buffers from global
  routing at the top. The tile's setup repair at global routing resized
  3,268 cells with no endpoint under its margin, which doubled the tile's
  share of SLVT cells.
- Top hold on sign-off's extraction. After the routed repair, the top's
  flow writes a DEF of the routed top and extracts it as sign-off does
  (OpenROAD, the platform's rules and the kit's via resistances). A hold
  round reads that extraction in all four scenes (functional and shift
  modes, each at SS and FF), pads only the endpoints under the 10 ps
  margin, routes the touched nets again, and reports hold again on a new
  extraction of the same kind. The round pads the ring inputs
  (``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``) as if they came 5 ps
  sooner, in both modes, and puts the committed constraints back after it:
  flat timing counts their ``-min 0`` from the ring register nearest the
  mean over the tiles' ring registers as well as the top's, which stands 3
  to 6 ps earlier at FF, and read 6.7 ps where the top alone read 10.2 ps
  (run REC6). The flow's reports of the routed top's
  stages read that extraction too. The layout tool's own extraction read
  the top's long clock-tree nets faster than sign-off's, and its hold
  figure 6 ps better. The shift scenes now read the SPEF as soon as they
  are defined. Before, they saw no wires until the repair extracted again.
- Scan order. After the tree, each chain is ordered clock gate by clock
  gate, then leaf by leaf below each gate, and within a leaf from each flop
  to the nearest one left. Release 1.2 ordered leaf by leaf alone, and the
  links between registers behind different queue-slot gates of the
  crossbar carried 142 of the top's hold buffers.
- Port registers on the tree. At both levels, after the tree, each leaf
  buffer whose port registers stand more than 3 ps from the mean of all
  registers, on average, gets the size and threshold that bring them
  nearest to the mean. No register of that leaf may leave the tree's
  spread, and the leaf's transitions stay within 60 ps at SS. The flow
  then reports the spread and the port skew (the largest offset of a port
  register from the mean) after the tree. In release 1.2 the builder left
  the leaf of ``u_bank.busy_flag`` 9.7 ps early, which set the tile's port
  skew.
- Top SRAM clocks. Each SRAM clock gate at the top is driven by a feed
  buffer of its own, placed beside the driver of the tapped tree net. The
  tap level (counted up the tree from the parent of the nearest leaf), the
  feed's size and its threshold set the SRAM's clock arrival at FF. The
  descriptor SRAM is clocked 20 ps ahead of its registers, and the map
  SRAMs level with theirs. Only a feed whose slew at the gate stays within
  200 ps as placed is taken: a ``BUFx2`` 185 um from a map SRAM's gate
  read 326 ps routed at SS against the gate's 320 ps (run N5), and a
  ``BUFx4`` now feeds it, which clocks that SRAM 15 ps ahead of its
  registers. In release 1.2 each gate hung directly on the tree net.
  That net's small buffer, built for a single load, then drove some 60 um
  of wire, and the map output registers below it came 28 to 30 ps late,
  which set the top's clock skew (47.3 ps) and port skew (29.4 ps).
- Reports. The flow reports the threshold-voltage mix and the cell area by
  group after global routing and at the end (``5_1_grt_mix.txt`` and
  ``6_final_mix.txt``), so that a repair that changes more cells than it
  needs is seen at the stage that made it.

Saturation flag, made in metal alone
------------------------------------

Release 1.3 added the tile's STATUS bit 3 (``saturated``, interface
specification, section Tile registers) after release 1.2 had been signed
off, so it was made in metal alone on release 1.2's routed tile. ``rtl/``
stayed as in release 1.2 and rebuilt both base layouts, which the layout
digest found equal to release 1.2's release build. The RTL change was the
patch ``eco/saturated_flag.patch``, which make applied to a copy of
``rtl/``. The layout change was the change list ``eco/saturated_flag.eco``,
which the ECO stage made on one spare flop and ten spare gates of the tile,
with one input of the read multiplexer moved onto the new bit. The top's
layout stayed release 1.2's, and both levels were signed off with a
``[frozen]`` table that kept their base layers.

Release 1.3 is commit 4769b89. The patch, the change list with the terms of
the nets that it joins, and the digest of release 1.2's layouts
(``eco/release_1_2.digest``) are files of that commit. The records "Release
1.3" and "Runs M1, M2 and REC5" give the spares used, the choice of the
carry taps on the bank loop, the timing of the new paths and the sign-off.

From release 1.4 the flag is in ``rtl/`` and its register is scanned like
every other (section Base layers of release 1.4). Its tests stay as they
were: the program ``tests/cases/saturated.hex`` on the locked bench, which
the sign-off configurations of both levels run as an extra bench, a unit
bench of the register block for a clamp in the cycle of the clear, and the
mutants of the flag's logic (``make saturated-tests``).

The 1.25 GHz grade
------------------

From release 2.0 the block is one design, closed with ``clk`` at 800 ps at
both levels and in flat timing, in release 1.4's outline, macros, layers and
pin sides. A part that meets 800 ps meets the specification's 888.9 ps with
88.9 ps to spare, so release 2.0 replaces release 1.4, which stays buildable
from its commit. Everything else stands as the specification gives it: the
ring clock at 4 ns, asynchronous, scan shift at 10 ns, uncertainty of 27 ps
for setup and 8 ps for hold, 5% OCV, the I/O delays in picoseconds, the
9-cycle tile-to-bank bound and the rate. Each level's sign-off configuration
holds a goal of at most 0.800 ns on the period, so sign-off fails a build
whose constraints slip back to the specification's clock.

Release 1.4 read against 800 ps, before any repair aimed at it, had 147 of
the tile's 6,033 core setup endpoints under 88.9 ps of slack, worst
-25.6 ps, all in the facet pipelines and in the sequencer and merge
registers beside them. They formed a wall near +64 ps where the repair had
stopped at its margin. The top's worst paths kept 8 to 16 ps (``map_ready``
to the read row, the crossbar queues to their output register, the scan
inputs). The grade is reached by the flow alone. Synthesis and every repair
run at the new period, and no RTL stage is added. The changes are these:

- Repair margins. The setup margin of the routed repair, and the floor down
  to which the last hold round may spend setup slack, was 57 ps in the tile
  and 80 ps at the top at 888.9 ps. At 800 ps neither level reaches it, and
  the hold round then stopped at 9.2 ps on the tile's broadcast inputs
  (run G1). Both levels now use 20 ps before and after routing, and the
  top's hold margin is 11 ps.
- Tile port budgets, derived below.
- The tiles' clock balance (below).
- The tile's port registers are trimmed toward the mean at SS and at FF
  after the tree, within 2 ps, and again on the global routes. Trimmed at
  SS alone, one leaf stood within 4 ps at SS and TT and 6.5 ps late at FF
  (run G3), and routing moved another by 16 ps against the trim on the
  placement estimate (run G5).
- The top trims the tiles' clock buffers on an extraction made as
  sign-off's. On the layout tool's own extraction the trim put every tile
  within 1 ps of the top's mean, and flat timing read them 4.1 to 5.9 ps
  early (run G7).

Period split at the tile boundary. A path between a top register and a tile
register has three parts: the top's side, which the tile's port budget
holds, the tile's own side, which its constraints hold in the rest of the
period, and the uncertainty. The top's side is the top register's clock
against the tile's mean (5% of OCV on the latency that the two trees do not
share, the register's own skew and what remains of the balance), the top's
clock-to-output, logic, wire and repeaters, and for an output the capturing
register's setup. None of it depends on the period, so the 88.9 ps that the
grade takes all come off the tile's side if the budgets stay. Release 1.4's
budgets were derived from two early tops (runs B1 and R1) and lay 65 to
209 ps above the top's side in release 1.4's own flat timing (run REL7).
Each late budget is now that flat figure, worst of the four tiles at SS,
plus 70 ps, rounded up to 10 ps and never above release 1.4's budget. The
70 ps cover the top's change at 800 ps and keep the 30 ps of least margin
that flat timing is held to. Hold budgets take the earliest arrival at FF
less 10 ps, rounded down to 5 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Top's side in REL7 (ps)
     - Release 1.4 budget
     - Release 2.0 budget
   * - ``rst_n``
     - 209.4
     - 410
     - 280
   * - ``drain_start``
     - 196.1
     - 380
     - 270
   * - ``bcast_valid``
     - 261.1
     - 470
     - 340
   * - ``bcast_data``
     - 365.1
     - 550
     - 440
   * - ``contrib_credit``
     - 227.5
     - 360
     - 300
   * - ``bank_valid``
     - 190.8
     - 340
     - 270
   * - ``bank_data``
     - 232.1
     - 390
     - 310
   * - ``bcast_ready``
     - 229.5
     - 360
     - 300
   * - ``drain_valid``
     - 165.4
     - 230
     - 230
   * - ``drain_data``
     - 233.5
     - 370
     - 310
   * - ``contrib_valid``
     - 165.4
     - 260
     - 240
   * - ``contrib_data``
     - 350.8
     - 440
     - 430
   * - ``tile_done``
     - 85.2
     - 180
     - 160

``tile_id`` is tied to tie cells beside the tile's pins, so no edge starts a
path there and its budget is a nominal 40 ps. With 160 ps it kept 13 ps
under the one-period bound of the ring's address match at 800 ps (run G2).
The top's repair holds the late side of every tile input, but nothing at
the top holds the early side, which moved by up to 10 ps from one routed
top to the next. Four hold budgets were therefore lowered to the earliest
arrival at FF in the tops routed at 800 ps (runs G6 to G9), less 10 ps,
rounded down to 5 ps: ``bcast_data`` from 10 to -5 ps (9.6 ps in G6),
``drain_start`` from 15 to 0 ps (13.0 ps in G7), ``bank_valid`` from 5 to
0 ps (11.9 ps in G7) and ``contrib_credit`` from 5 to -5 ps (8.7 ps in
G9). The tile pads those inputs a little more, and has the setup slack for
it.
The ring and scan budgets stay, since they count against the 4 ns ring
period or against a scan input that is quiet in the functional mode.

Top port budgets. The specification's I/O delays stay in picoseconds
(descriptor 400 ps, map 355 ps, ring 2.0 ns), so the top's side of the
descriptor and map links keeps 400 and 445 ps of the 800 ps period, and
the ring keeps 2.0 ns of its 4 ns.

Clock balance of the tiles. Every spoke and ring path loses slack one for
one with the tiles' mean clock arrival against the top's. In release 1.4
flat timing put the tiles 5.6 to 15.7 ps after the top's mean at SS. Two
causes were found. The balance asked 20 ps more than the placement estimate
for the extraction shift, but the tiles came out 13.5 to 14.0 ps late before
the trim, which with every delay buffer at its fastest threshold left them
6 ps late. The balance now asks 6 ps. The other cause was the edge at the
tile's ``clk`` pin. The tile's view gives its insertion delay for a sharp
edge, and the two tiles whose chains ended in a ``BUFx2`` had 55 ps of slew
at the pin against 22 ps at the others (a probe of REL7's top), and stood
9.5 ps later in flat timing than the balance had them. A tile's ``clk`` pin
is now driven only by a ``BUFx6f`` or a ``BUFx12f``.

Ring and core crossings. Every crossing keeps a bound of one core period,
now 800 ps, with its hold check removed. The bound is for the skew between
the held data and the request, which the two-flop synchronizers then give
a whole cycle to settle.

Start hold. A tile that goes from idle to busy holds its first facet for 24
cycles. The busy flag reaches the ring domain after 3 ring edges (12 ns),
and a write taken at the last edge before that reaches the slope shift
after 7 core edges, 12 ns + 7 x 0.8 ns = 17.6 ns, which is 22 cycles at
800 ps. The 24 cycles stay.

Ring phase in the benches. At exactly 800 ps the 4 ns ring period is five
core periods, so a bench run meets the ring clock at one phase only. The
sign-off configurations of both levels therefore run the twelve locked
runs a second time as an extra bench with the bench's period argument at
0.799 ns, where the phase steps 5 ps per ring cycle. Each run prints its
period in its first line.

Area. The tile's outline is fixed, and its starting utilization (the
synthesized cells with the scan swap and the macros, over the core) must
stay inside the floorplan's 54 +/- 3% window. Release 1.4 started at 54.8%,
which left about 200 um2, some 550 scan flops, for added registers and for
the upsizing of a synthesis at 800 ps. Copying the issue registers and adding
registers in stages 1 and 5 would have taken 240 to 350 um2, so the grade
adds no register, and fanout is cut by the repair's buffers. Synthesis at
800 ps gives 4,674 um2 against 4,596 um2 at 888.9 ps (macros included), and
the tile starts at 56.8%, 0.2 points inside the window. A later register
must therefore come with an area saving of its own, and the floorplan check
in CI fails the first synthesis that leaves the window.

Merge counts. The merge counts the facets whose bank is still unknown over
the pipeline's vector of stage valid bits, ``tile_done`` waits for the OR of
all stage valid bits, and the queue depth is (stages from the issue
register to the merge + 1) x 2, 16 today. A stage added ahead of the merge
then joins the pipeline's stage lists and the tile's two stage counts, and
the counts and the depth follow. The program ``samebin`` and an assertion
in the assertion runs fail on a merge whose count leaves a stage out
(design review, row F1).
