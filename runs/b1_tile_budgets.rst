B1 and R1: tile port budgets in flat timing
===========================================

Run P2 signed off both levels, but flat timing found 432 of 832 tile ports
over the tile's own budgets. Flat timing now reports, for each tile and bus
by its worst bit, the parts of the path (launch clock, the top's logic and
wire, the top's hold buffers, the tile's part, the capture clock and its
check), and compares the hold budgets at FF as well. Run B1 is the routed
top of run P2 on the tile of run T3, taken again from the clock tree with
the tiles' clocks balanced (commit 66a1ec3). Run R1 is the first full layout
of both levels with the bank mapping of review case C1, the ring fix of C2
and the first derived budgets (commit 3796bba).

Diagnosis on P2 (worst tile per bus, SS, ps):

.. list-table::
   :header-rows: 1

   * - Bus
     - Budget
     - Flat
     - Cause
   * - ``contrib_data``
     - 100
     - 356
     - the crossbar decodes the owning bank ahead of its input registers (AND2, full adder, AND4: 280 ps); no hold buffer is on the path
   * - ``contrib_credit``, ``bank_*``
     - 160
     - 322 to 377
     - the tile's registers 38 ps early against the top's, 5% OCV on the unshared latency, the crossbar's clock-to-output and wire
   * - ``bcast_*`` to the east tiles
     - 300
     - 419 to 515
     - repeaters across 200 um from the west band, and the clock terms above
   * - ``scan_in``, ``scan_out`` (func)
     - 300, 230
     - 543, 563
     - the top gives its own scan pins 400 ps outside, which the tile's budgets left out
   * - ``scan_in`` hold (FF)
     - 30
     - 15
     - the top's chain 3 launches on ``ring_clk``, which the tile timed on ``clk``

Hold buffers were not the cause: after balancing no spoke path carries one.
The only top hold buffers on tile paths sit on the east tiles' drain outputs
(57 and 71 ps at ``u_tile1`` and ``u_tile2``), where the map buffer's input
registers are clocked after the tiles; those paths stay within budget.

Fixes. The top balances each tile's ``clk`` pin against its own registers
after the tree, and delays the ring clock's root so that each ``ring_clk``
pin stays level with its ``clk`` pin, which keeps the tile's own shift hold.
The budgets were derived again from B1 and R1 (plan, section Clocks and
constraints): the worse of the two flat figures plus 40 ps, since the top's
part moved by up to 50 ps between two routed tops on the same floorplan.
Hold budgets take the earlier arrival at FF less 10 ps, and outputs promise
40 ps of hold outside. Chain 3's ``scan_in`` counts from ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - B1
     - R1
   * - tile clock offset at SS, ``clk`` (tile mean less top mean)
     - -38.6 to -38.1
     - -5.1 to -4.1
     - -14.2 to -8.6
   * - tile clock offset at SS, ``ring_clk``
     - -5.1 to -4.8
     - +1.8 to +2.4
     - +0.4 to +1.3
   * - ports over budget, func SS / FF (first budgets)
     - 428 / 13
     - 421 / 42
     - n/a
   * - ports over budget, func SS / FF (derived budgets, +20 ps)
     - n/a
     - 0 / 0
     - 5 / 0
   * - flat setup at SS, func
     - +29.8
     - +29.8
     - +28.4
   * - flat hold at FF, both modes
     - +2.0
     - +5.4
     - +7.5

With the budgets of 20 ps margin, R1 left ``rst_n`` of all four tiles over
(351 to 364 against 350) and ``bcast_ready`` of ``u_tile2`` (318 against
290): the top's reset tree and the broadcast's ready path came out 26 and
50 ps longer than in B1, and the tiles' clocks 9 to 14 ps early after
extraction, where the balance at the tree had estimated 1 to 6. That led to
the 40 ps margin.

Flat hold is limited by scan hops. In B1 the worst is a crossbar queue flop's
scan input (+5.4 ps), where the top's hold repair keeps 5 ps in hand, and
next a merge slot's scan input in ``u_tile0`` (+7.5 ps), the tile's own
worst hold.

The comparison was seen to fail on bad inputs: with every tile budget halved
func SS reads 673 ports over; with the spoke section deleted, 158 budgets
are missing; an unknown option or a port false-pathed in the top fails the
check. B1 and R1 figures rest on the SRAMs' typical-only views and are
estimates.
