Runs G1 to G10 and REC8: the 1.25 GHz grade
=============================================

Release 1.4 read against 800 ps had 147 of the tile's 6,033 core setup
endpoints under 88.9 ps of slack, worst -25.6 ps, and the top's worst paths
kept 8 to 16 ps. These runs took both levels to 800 ps by the flow alone.
No RTL stage was added. The RTL changed once, for review row F1 (the
merge's counts follow the pipeline's stage vectors), with no change of
function. Each run built the tile from synthesis to GDS in about 2 minutes
and the top in 8 to 12 minutes, and was judged by sign-off's timing and
clock checks (``signoff run ... --only timing,clocks``) and by flat timing
on those runs' extractions. Figures are sign-off's, in ps.

Tile
----

G1 (commit a366e58) changed only the clock: synthesis, repairs and
constraints at 800 ps with release 1.4's margins and budgets. Setup came
out at +19.3 ps on ``tile_id`` to the ring's address match, and hold at
+9.0 ps on ``bcast_data`` to ``u_seq.beat_data``, whose setup slack was
30.9 ps. The routed repair's setup margin of 57 ps, which the last hold
round may not spend below, stopped that round (the log: "At some ends more
of -hold_margin would cost the setup margin. There the rounds keep 7.439").
The tile's port budgets, derived from two early tops, lay 65 to 209 ps
above the top's side in release 1.4's flat timing, so G2 took them from
that flat timing plus 70 ps and lowered the routed setup margin to 20 ps.
Hold reached +11.1 ps, and setup fell to +12.9 ps on ``tile_id``, whose
160 ps budget and 287 ps of reference latency left 317 ps of SLVT logic too
little room. The tile number is tied in the top, and G3 gave it a nominal
40 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold (FF)
     - Skew
     - Port skew
   * - G1
     - 800 ps, release 1.4's margins and budgets
     - +19.3
     - +9.0
     - 18.8
     - 6.9
   * - G2
     - budgets from release 1.4's flat timing, routed margin 20 ps
     - +12.9
     - +11.1
     - 16.7
     - 6.3
   * - G3
     - ``tile_id`` at 40 ps, port trim within 2 ps
     - +42.2
     - +10.6
     - 17.2
     - 6.5 (FF)
   * - G4
     - port trim at SS and at FF
     - +41.9
     - +11.1
     - 17.2
     - 6.8 (SS)
   * - G7
     - ``bcast_data`` hold budget -5 ps
     - +41.7
     - +10.4
     - 17.7
     - 6.5
   * - G8
     - ``drain_start``, ``bank_valid`` hold budgets 0 ps
     - +42.0
     - +10.5
     - 17.5
     - 6.4
   * - G9
     - port trim again on the global routes
     - +42.3
     - +11.1
     - 17.5
     - 6.3
   * - G10
     - RTL of row F1, ``contrib_credit`` hold budget -5 ps
     - +39.8
     - +10.3
     - 15.6
     - 5.8

The port skew was the last tile figure to close. After the tree the trim
had the port registers within 2 to 6 ps of the mean on the placement
estimate, and routing moved single leaves by up to 16 ps: in G5 three
leaves that the trim had made faster for 8 ps of lateness stood 9 ps early
on the extraction. G5 and G6 trimmed again after detailed routing, G5 by
threshold alone (the slowest leaf, already RVT, could not move) and G6 with
sizes and the nets routed again (SS 2.8 ps, but TT 5.8 and FF 7.4 ps, since
the new wires differed). Both were taken out. G9 trims on the global routes
instead, which brought SS from 6.4 to 5.0 ps. G10's synthesis from the RTL
of row F1 gave the tree builder another placement, and it built 612 clock
buffers where the other runs had 340 to 372. Its skew (15.6 ps) and port
skew (5.8 ps) are the best of the runs, for 28 um2 more clock cells.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold (FF)
     - Skew / port skew
     - Tiles against the top's mean, flat, SS
     - Least budget margin, late / early
   * - G6
     - +28.1
     - +11.0
     - 18.5 / 7.2
     - +2.8 to +3.4
     - 80.0 / -0.4 (``bcast_data``)
   * - G7
     - +25.3
     - +9.6
     - 28.6 / 17.3
     - -5.9 to -4.1
     - not kept / -2.0 (``drain_start``)
   * - G8
     - +28.1
     - +11.6
     - 21.4 / 8.4
     - -2.2 to -1.8
     - 52.3 / 12.7
   * - G9
     - +26.1
     - +12.1
     - 22.7 / 9.7
     - -0.3 to +0.1
     - 73.3 / 3.7 (``contrib_credit``)
   * - G10
     - +24.9
     - +10.8
     - 23.1 / 10.5
     - +1.3 to +2.3
     - 79.5 / 13.2

G6 lowered the top's setup margins to 20 ps (55 and 80 ps at 888.9 ps) and
its hold margin to 11 ps, and changed the tiles' clock balance. In release
1.4 flat timing put tiles 1 and 3 at +15.6 ps and tiles 0 and 2 at +6 ps
from the top's mean. A probe of REL7's top found 55 ps of slew at the
``clk`` pins of tiles 1 and 3, whose delay chains ended in a ``BUFx2``,
against 22 ps at the others; the tile's view gives its insertion delay for a
sharp edge. Tile clk pins now take only ``BUFx6f`` or ``BUFx12f``, and the
balance asks 6 ps for extraction in place of 20, since the tiles stood
13.5 to 14.0 ps late before the trim in release 1.4. G6's tiles stood within
3.4 ps. In G7 the trim, on the layout tool's extraction, put the tiles
within 1 ps, and flat timing read them 4.1 to 5.9 ps early; from G8 the trim
reads an extraction made as sign-off's, and flat timing agreed with it
within 2.6 ps. G7's hold round ended at 10.4 ps on the descriptor SRAM's
inputs against its 11 ps margin, and sign-off read 9.6 ps, so the margin is
12 ps from G8 on.

The top's repair holds the late side of each tile input to the tile's
budget, but nothing at the top holds the early side, which moved by up to
10 ps between the routed tops. The hold budgets that these tops broke or
came within 9 ps of were lowered to the earliest arrival less 10 ps,
rounded down to 5 ps (plan, section The 1.25 GHz grade).

Flat timing of G10, both modes (``make flat-timing`` on G10's extractions)::

    slack: setup 23.0 ps (TNS 0.0), hold 29.7 ps (TNS 0.0)      FLAT TIMING PASS func SS
    slack: setup 171.6 ps (TNS 0.0), hold 11.2 ps (TNS 0.0)     FLAT TIMING PASS func FF
    slack: setup 4799.6 ps (TNS 0.0), hold 18.1 ps (TNS 0.0)    FLAT TIMING PASS shift SS
    slack: setup 4884.4 ps (TNS 0.0), hold 11.1 ps (TNS 0.0)    FLAT TIMING PASS shift FF

Phase runs
----------

``make phase-runs`` runs the twelve locked runs with clk at 799 ps on
netlists. On G7's routed block all twelve passed in 2 minutes. On a copy of
the routed tile with one ``XOR2x2`` made an ``XNOR2x2`` every run failed
with map errors (for example "map 0 bin 338: got 4524229, expected
4878547" in ``test=smoke``), so the check is seen to fail.

Not checked in these runs
-------------------------

The G runs read timing and clocks alone. Power, drop, DRC, LVS, the
function checks and the own checks other than flat timing ran first in the
record run REC8 below.

Record run REC8
---------------

REC8 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit 2b3ddab on G10's
layouts, which the stamps kept, after ``make base-digest-record`` had
written ``eco/release_2_0.digest`` from them. Both levels gave SIGNOFF PASS
(tile 28 passed, top 29 passed, the record check not applicable while it
writes ``runs/signoff.csv``), and every check of our own passed, the base
digest and the phase runs included, in 49 min 50 s beside a CI run. ``make
hold-report`` on its build traced all 270 of the tile's and 359 of the
top's hold buffers to a check that demands them. The release run REL8
repeated every figure (record "Release 2.0").
CI at the same commit (run CI9, ``.ci/run`` in a fresh clone with an empty
build folder and home) passed in 36 min 4 s beside REC8; the top's
mutants alone took 857 s there.
