R1 to R4: both levels with the new bank mapping and the derived budgets
========================================================================

Both levels were laid out again from synthesis with the RTL changes of
review cases C1 and C2, the tile clock balance and the derived tile budgets,
and each run was taken through the sign-off command and flat timing. The
flow runs in about four minutes for both levels; a whole sign-off run takes
9 minutes for the tile and 13 for the top.

R1 (commit 3796bba). The tile's first detailed route ended with 6 markers,
then 3, at the bank register files' west pins::

    violation type: Short
        srcs: net:_05585_ net:VDD
        bbox = (53.8320, 88.8480) - (53.8680, 88.8720) on Layer M4

The macros' M4 rails start 24 nm east of their pins and their M4 obstruction
only 0.1 um in, and the router dropped vias from M5 into that gap. Routing
again with three seeds, and rerouting only the marked nets, moved the markers
from net to net. An M5 obstruction 0.3 um wide over each register file's pin
edge made the first detailed route clean. The tile then passed every check
but the record (its figures had moved: setup +28.6 ps, hold +7.5 ps), and the
top every check but levels, which read the tile's verdict (setup +88.1 ps,
hold +9.5 ps). Flat timing met slack but left 5 ports over the budgets of
20 ps margin (run B1 record), which led to the 40 ps margin.

R2 (commit 2a28bd3 without the top's input bounds of commit 991dcdf). Tile: SIGNOFF PASS,
setup +38.6 ps, hold +8.1 ps, the tile closing against the larger budgets
with more setup margin than in run T3 (+32.9 ps). Top: SIGNOFF PASS, setup
+83.2 ps, hold +4.0 ps. Flat timing left ``drain_start`` of ``u_tile0`` and
``u_tile3`` over (404 and 406 ps against 380): the top's part had grown from
277 to 362 ps. The top's repair sees a tile only through its timing view,
which asks far less of the top's side than the budget, so nothing held the
top's part of a tile path from one routed top to the next.

R3 (commit 2a28bd3). The top's repair now bounds the top's part of every tile
input by the budget less 60 ps. Flat timing then passed every input, but the
crossbar's decode behind ``contrib_data`` grew to 418 to 454 ps, 27 to 67 ps
over its budget of 440, on all four tiles. Top: SIGNOFF PASS, setup
+64.2 ps, hold +6.8 ps.

R4 (commit 31adb0e). Every tile output is bounded too, through its pin,
from the view's clock-to-output arc. Flat timing passes all four sessions.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
     - R3
     - R4
   * - tile ports over budget, late / early (func)
     - 5 / 0
     - 2 / 0
     - 15 / 0
     - 0 / 0
   * - least margin to a budget, late / early (ps)
     - -28 / n/a
     - -26 / n/a
     - -67 / n/a
     - +30 / +9
   * - flat setup at SS, func (ps)
     - +28.4
     - +38.2
     - +38.2
     - +38.2
   * - flat hold at FF, both modes (ps)
     - +7.5
     - +4.1
     - +6.7
     - +5.9
   * - tile clock offset at SS (ps)
     - -14.2 to -8.6
     - -13.9 to -7.6
     - -10.7 to -4.5
     - -10.9 to -4.7

Flat setup is the tile's own worst path and does not move with the top.
Flat hold is limited by scan hops in the top, where the top's hold repair
keeps 5 ps in hand, and by the tile's own worst hold (+7.5 to +8.1 ps, a
merge slot's scan input). The clock balance is set from the estimates at
the tree, and after extraction the tiles come 5 to 11 ps early at SS; the
budgets' clock term carries that. All figures rest on the SRAMs'
typical-only views and are estimates.
