Runs H1 to H9: hold buffers, power and clock trees at their causes
==================================================================

Release 1.0 carried 1,537 hold buffers in each tile and 3,088 in the top,
9,236 in all, and drew 166.2 mW at TT on the sustained workload (run A1).
These runs took each class of hold buffer and the memories' clock power to
its cause. Every change was judged after the clock tree's hold repair,
where the buffers are counted, and the last ones through sign-off. The
testbench, the latency bench and the test programs are the locked ones of
release 1.0 throughout, so every power figure comes from the same workload
and activity.

What was run
------------
H1 to H6 were flow runs, tile and top to the routed layout, on the working
states that became commits 78b42c5 to 0bb002c; their figures are the
flow's own (hold repair counts, slack at the flow's end). H7 and H9 are
sign-off runs on commits, each level with ``--record``:

- H7: commit 0bb002c in a fresh build, ``make signoff
  SIGNOFF_FLAGS=--record`` (both levels), then the own checks with the fixes
  of commit bdd9d83, ``make hold-report power-report``.
- H8: the top of H7 with the map SRAMs' clock gates halfway along their
  wire (part of commit d0638c0), flow only.
- H9: commit d0638c0, the top laid out again on the tile of H7 (which it
  does not change) and ``make signoff-top SIGNOFF_FLAGS=--record``.
- H10 and H11: as H9, with the routed hold margin at 10 ps, then with the
  tile clock balance shift at 4 ps (commit c8a0b59), each followed by the
  own checks and ``make hold-report power-report``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers, tile
     - Hold buffers, top
     - Reading
   * - A1
     - release 1.0 as built (REL1)
     - 1,537
     - 3,088
     - breakdown in run A1
   * - H1
     - chains put in order by clock-tree leaf after the tree; shift mode
       cuts hold to functional ``D`` pins; repair margins 4 / 2 ps
     - 903
     - not run
     - links crossing a leaf: tile 4,410 to 331, top 2,927 to 299
   * - H2
     - the kit's HB hold cells allowed
     - 800
     - 1,344
     - fewer, slower cells on the same paths
   * - H3
     - memory clock gates (RTL); repair before routing only below -5 ps;
       a repair on extracted wires after routing
     - 457 added by the routed repair alone
     - not read
     - the routed repair by default padded paths that already met
   * - H3c
     - routed repair pads only the paths under its margin
     - 286
     - not read
     -
   * - H4
     - map SRAMs' clock enable without ``map_ready``; top SRAM gates moved
       up the tree by estimated arrival
     - sign-off: setup +41.3, hold +7.8 ps (margin 9 ps, under the 8.1 ps
       floor)
     - flow setup +5.4 ps
     - the estimate read the map SRAMs' long clock wire 100 ps slower than
       extraction, so they were clocked 85 ps early
   * - H5
     - tile routed hold margin 11 ps
     - flow setup fell from 41.9 to 29.9 ps
     -
     - the routed repair spent setup on hold
   * - H6
     - tile routed setup margin 38 ps; top SRAM gates one buffer above the
       leaf; top setup margins 30 / 55 ps
     - 364 (280 + 84); flow setup 41.9, hold 11.1 ps
     - 668 (596 + 65 + 7); flow setup 59.9, hold 7.1 ps
     -
   * - H7
     - commit 0bb002c, sign-off
     - 364
     - 668
     - both SIGNOFF PASS; top setup +63.0 ps, under the 70.3 ps floor
   * - H8
     - map SRAM gate halfway along its wire, buffer at the pin
     - (H7)
     - 330 (236 + 68 + 26); flow setup 56.2, hold 7.2 ps
     - worst paths now the descriptor and map ports, RVT cells at 56 ps
   * - H9
     - commit d0638c0: H8, tile clock balance shifted by 20 ps, top setup
       margins 55 / 80 ps
     - (H7)
     - 433 (265 + 118 + 48 + 2); flow setup 83.1, hold 7.5 ps
     - SIGNOFF PASS; setup +86.0 ps, hold +4.3 ps, under the 5.9 ps floor
       (chain links between gated crossbar branches, 3.2 ps under the
       routed repair's figure)
   * - H10
     - commit d0638c0 with the top's routed hold margin at 10 ps
     - (H7)
     - 461 (265 + 118 + 78); flow setup 83.2, hold 10.2 ps
     - SIGNOFF PASS; setup +88.9, hold +7.1 ps; flat timing failed: the
       tiles landed 1.5 to 8.4 ps after the top's mean and ``bcast_data``
       missed its hold budget by up to 6.8 ps (4 ports)
   * - H11
     - commit c8a0b59: H10 with the balance shift at 4 ps
     - (H7)
     - 469 (266 + 114 + 89); flow setup 80.7, hold 10.1 ps
     - SIGNOFF PASS; setup +76.0, hold +7.4 ps; every own check passes;
       the tiles' registers 7.4 to 19.5 ps early; least budget margins
       30.8 ps late, 0.4 ps early

Why the top missed its setup floor in H7
----------------------------------------
H7's worst top paths ran from ``map_ready`` (input delay 355 ps, minimum
0) to ``u_map.reading`` and to the chip enable of map SRAM 0, both at
+63.0 ps. Three hold buffers (96 ps at SS) sat on the shared part of those
paths, put there by the repair after the tree for the SRAM's chip enable,
which missed hold by 87 ps. Extracted, that SRAM was clocked 34 ps before
the registers' mean at SS and 75 ps after it at FF: its gate and buffer
stood at the leaf's driver and drove some 100 um of wire, whose delay does
not scale from SS to FF as the tree's cells do. With the gate halfway and
the buffer at the pin (H8) the miss before repair fell to 55 ps and the
top's buffers to 330. The paths left near the floor were port paths in
RVT cells at 56 ps, which the setup margins of 30 and 55 ps did not reach;
H9 raised the margins.

Hold buffers by class
---------------------
Counted by ``make hold-report`` on the sign-off runs' extracted
parasitics, a buffer counted as demanded where the slack without it is
under the last repair's margin (tile 11 ps, top 7 ps; release 1.0 8 and
5 ps).

Tile, run H7 (364 buffers on 339 pins; release 1.0: 1,537):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (A1)
     - H7
     - Cause and what was done
   * - scan chain links
     - 657 (174 demanded by no check)
     - 56
     - chains put in order by leaf after the tree; the rest cross leaves
       (331 links) and are real in both modes
   * - ring_clk to clk, functional ``D`` pins, shift only
     - 277
     - 0
     - a functional ``D`` pin does not sample while ``scan_en`` is 1: the
       shift constraints cut that hold check (proof in the plan)
   * - input ports to registers
     - 298
     - 124
     - ``bcast_data`` (sequencer 64) and ``bank_data`` (bank 54): the
       tile's hold budgets from the top's side; demanded in both modes
   * - memory inputs
     - 255 (63 demanded by no check)
     - 101 (11 demanded by no check)
     - the views' 50 ps of hold at FF; slope tables 53, bank register
       files 35
   * - register to register, ``D``
     - 25
     - 52
     - pipelines 37 and sequencer 14, at FF only; short paths that the
       repair after routing pads to its 11 ps margin
   * - output ports
     - 23
     - 31 (1 demanded by no check)
     - the 40 ps of hold that the tile's outputs promise
   * - the rest
     - 2
     - 0
     -

Top, release 1.0 (3,088 buffers), run H7 (668) and run H11 (469 on 454 pins):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 (A1)
     - H7
     - H11
     - Cause and what was done
   * - scan chain links
     - 1,329 (640 demanded by no check)
     - 62 (3)
     - 141 (1)
     - chains put in order by leaf after the tree; what remains joins
       registers behind different crossbar queue gates (queues 112,
       crossbar 18), which the routed repair's margin of 10 ps pads
   * - ring_clk to clk, functional ``D`` pins, shift only
     - 419
     - 0
     - 0
     - the shift constraints cut hold to functional ``D`` pins (proof in
       the plan)
   * - memory inputs
     - 807 (300 demanded by no check)
     - 420 (226)
     - 239 (2)
     - the views' 50 ps of hold at FF: descriptor SRAM write data 224;
       the map SRAMs' inputs, once their clock wire was split (H8), 13
   * - input ports to registers
     - 337
     - 186
     - 90 (1)
     - the specification's minimum delay of 0 on ``desc_*`` (66),
       ``ring_in_*`` (19) and ``map_ready`` (5)
   * - tile outputs to crossbar registers
     - 168, demanded by no check
     - 0
     - 0
     - added before routing against the 40 ps that the tile's outputs
       promise; the repairs before routing no longer pad paths that miss
       by less than 5 ps on estimated wires
   * - register to register
     - 28
     - 0
     - 0
     -

Power at TT on the workload, by group
-------------------------------------
From ``make power-report`` (the sign-off power check's TT figures with the
sign-off bench's activity on the sustained workload). The memories'
allowance is what the locked limits add for each memory and does not move.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Tile, 1.0
     - Tile, H7
     - Top's own, 1.0
     - Top's own, H11
     - Block, 1.0
     - Block, H11
   * - clock tree
     - 1.90
     - 1.86
     - 1.73
     - 1.73
     - 9.33
     - 9.17
   * - registers
     - 2.85
     - 2.77
     - 2.88
     - 2.99
     - 14.28
     - 14.07
   * - combinational logic
     - 1.98
     - 1.98
     - 0.67
     - 0.83
     - 8.59
     - 8.75
   * - hold buffers
     - 0.09
     - 0.02
     - 0.13
     - 0.02
     - 0.49
     - 0.10
   * - memories, by their views
     - 18.75
     - 8.28
     - 9.47
     - 0.70
     - 84.47
     - 33.82
   * - memories, allowance of the limits
     - 9.00
     - 9.00
     - 13.00
     - 13.00
     - 49.00
     - 49.00
   * - total
     - 34.58
     - 23.91
     - 27.88
     - 19.27
     - 166.19
     - 114.93

The memories' clock gates (commit a1e1084) give 50.6 mW of the 51.3 mW
saved: a memory's view charges 1.345 pJ at every clock edge, and the
enables are high in 1.1% (descriptor SRAM) to 69% (slope tables) of
cycles (run A1). Register power moved little, and no clock gate was added
in front of registers.

Cells, area and clock trees
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.0
     - Tile, H7
     - Top, 1.0
     - Top, H11
   * - placed cells
     - 24,187
     - 23,063
     - 15,300
     - 12,933
   * - hold buffers
     - 1,537
     - 364
     - 3,088
     - 469
   * - cell area (um2)
     - 4,061.7
     - 3,965.3
     - 2,584.0
     - 2,388.1
   * - wire length (um)
     - 177,209
     - 140,700
     - 201,991
     - 187,018
   * - clock insertion delay at SS (ps)
     - 275
     - 276
     - 538
     - 477
   * - clock tree power at TT (mW)
     - 1.90
     - 1.86
     - 1.73
     - 1.73
   * - setup / hold slack (ps)
     - +38.6 / +8.1
     - +41.3 / +9.1
     - +70.3 / +5.9
     - +76.0 / +7.4
   * - static IR drop
     - 0.71%
     - 0.42%
     - 1.54%
     - 1.06%

The block's hold buffers fell from 9,236 to 4 x 364 + 469 = 1,925, and
its placed cells from 112,048 to 105,185.

Tile clock balance
------------------
Flat timing's offsets of the tiles' mean register arrival from the top's
at SS (negative: the tiles are early):

.. list-table::
   :header-rows: 1

   * - Run
     - Shift asked (ps)
     - Offsets (ps)
     - Least budget margin, late / early (ps)
   * - REL1 (1.0)
     - none
     - -10.9 to -4.7
     - 30 / 9
   * - H7
     - none
     - -24.1 to -15.2
     - 33.3 / 12.3
   * - H10
     - 20
     - +1.5 to +8.4
     - 26.8 / -6.8 (four ports over)
   * - H11
     - 4
     - -19.5 to -7.4
     - 30.8 / 0.4

Extraction makes the top's registers later against the tiles' clock pins
than the placement estimate at the tree does, by 19 to 21 ps in H7 and by
12 to 15 ps in H10, and the chain of buffers on each tile's pin comes in
steps of 3 to 9 ps, so the same shift lands the four tiles up to 12 ps
apart. Centred (H10), the tiles broke ``bcast_data``'s hold budget of
15 ps, which was derived with the tiles early. The early margin that is
left in H11 is not the balance's: the broadcast registers that launch
``bcast_data`` are clocked 234 ps at FF in H11 against 250 ps in H7, with
the tiles' mean at 262 ps in both.

Own checks changed
------------------
- Flat timing (commit bdd9d83). Its reader of the tile's constraints
  failed on the query in the new shift exception ("unparsed command"), and
  in shift mode at FF it then found 784 functional tile ports with no hold
  path, since the exception cuts them. It now passes over cell, pin and
  register queries and counts functional ports apart in shift mode; scan
  ports must still be timed there. Seen to fail on a bad input: with the
  top's shift constraints also cutting hold to every ``SI`` pin, the shift
  FF session failed with 16 tile ports without a timed path (the scan
  ports).
- Floorplan checks (commit bdd9d83). The chain follower stopped at the HB
  hold cells, and once it passed them it took a functional output reached
  through buffers before the scan output (top chain 2 ended on
  ``map_data[120]``). It now passes HB cells and takes a scan input, then
  a scan output, first. This change was not seen to fail on a bad input;
  the chain checks' earlier failures (release 1.0) were on other inputs.

What stays open
---------------

- The tile clock balance is not within a few picoseconds of the top's mean:
  the tiles land 7.4 to 19.5 ps early (1.0: 4.7 to 10.9). Centring them
  needs the tile's hold budgets derived again from a centred top, a new
  tile layout against them, and a balance that resolves the four tiles
  apart.
- The least early budget margin in flat timing is 0.4 ps (``bcast_data``
  of tiles 0 and 3), against 9 ps in release 1.0: every port is within its
  budget, but that margin got worse. The top's repair bounds only the late
  side of the tile inputs; an early-side bound on the top's part of each
  tile input would pad it to its budget.
- Flat hold at SS is +2.3 ps (H7: +15.2 ps), on one chain link into a
  crossbar queue register (``u_xbar.g_source[1].g_bank[3]``, slot 0); the
  next endpoint has +18.7 ps. Hold at FF, the hold corner, is +7.4 ps in
  both modes.
- The top's chain links between gated crossbar branches take 141 buffers;
  a chain order that also kept each clock gate's registers together would
  save most of them.
- All memory figures rest on the SRAMs' typical-only views and are
  estimates.
