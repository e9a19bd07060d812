Runs K1 to K9: release 2.1's layouts
=====================================

Release 2.1 changes the RTL at both levels. The tile's ring node refuses
reads of the weight table while the tile is busy, and the top gates
``desc_ready`` and ``map_valid`` with the internal core reset. Both levels
were therefore laid out again by the flow from synthesis. Each tile run took
about 3 minutes to GDS and each top run about 12, and each was judged by
sign-off's slack, clock and electrical checks (``signoff run ... --only
slack,clocks,electrical``). Figures are sign-off's, in ps.

Tile
----

K1 ran the flow of release 2.0 unchanged on the new RTL. Setup and hold
came out as release 2.0's (+39.7 and +10.4 ps), but the tree builder made
another tree of 381 clock cells, where release 2.0's had 633. Its registers
spread over 23.5 ps at SS, and the leaves of ``u_seq.beat_data`` (the
broadcast's port registers) stood 11.2 ps early. The spread lies between
leaves, not within them: no leaf's registers spread by more than 4.1 ps,
and the median leaf by 0.3 ps. The builder reported that it spent its skew
limit of 30 ps on timing (``The tree is balanced: 46 ps are kept back ...
which takes up the limit of 30 ps``), so K2 lowered the limit to 15 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold (FF)
     - Skew
     - Port skew
     - Clock cells
   * - K1
     - release 2.0's flow
     - +39.7
     - +10.4
     - 23.5
     - 11.2
     - 381
   * - K2
     - skew limit 15 ps
     - +30.9
     - +11.3
     - 20.5
     - 9.5
     - 458
   * - K3
     - skew limit 10 ps
     - +30.9
     - +11.3
     - 20.5
     - 9.5
     - 458
   * - K4
     - limit 15 ps, clusters of at most 12 sinks
     - +52.1
     - +11.1
     - 16.3
     - 6.1 (shift)
     - 932
   * - K5
     - limit 15 ps, clusters of 16 within 20 um
     - +38.3
     - +11.2
     - 18.2
     - 11.0
     - 700
   * - K6
     - limit 15 ps, clusters of at most 8 sinks
     - +55.8
     - +11.1
     - 21.6
     - 9.6
     - 1,046
   * - K7
     - as K4, with a buffer in front of a port leaf that no size slows
     - +37.0
     - +11.1
     - 15.9
     - 4.7
     - 933

K3 built the same tree as K2: below about 15 ps the builder does not go. The
cluster size is not monotonic (K4 16.3 ps, K5 18.2 ps, K6 21.6 ps), so K4's
clusters are kept for the tree they gave, not as a rule. K4 left one port
register over 6 ps: ``u_merge.read_pointer[1][0]``, whose leaf stood 6.9 ps
early after the tree and 9.3 ps early on the global routes. A probe on K4's
global routes swapped that leaf's driver through the sizes the trim tries:
the ``BUFx4_ASAP7_75t_R`` in place was already the slowest (``BUFx2`` -9.8,
``BUFx3`` -17.4, ``BUFx4_L`` -20.5 ps against -9.3), so the leaf was early
because of its parent. The port trim now puts a buffer of the size and
threshold that brings such a leaf nearest the mean in front of its driver,
and sizes it again on the global routes. In K7 one leaf took one
(``BUFx6f_ASAP7_75t_SL``), and the port skew came to 4.7 ps.

The clock cells rose from release 2.0's 633 to 933, which the power figure
of the release carries. Clock cells are counted by the flow's cell-mix
report (``flow/reports/cell_mix.tcl``), which now counts the buffers in
front of leaves as clock cells too.

Top
---

K1's top, on K1's tile, closed setup (+25.8 ps) and hold (+12.1 ps) with a
clock skew of 23.1 ps and a port skew of 6.5 ps. On K7's tile (run K8) the
top's tree changed: setup +22.3, hold +11.8 ps, port skew 14.8 ps, but its
registers spread over 33.4 ps against the 33 ps that the top's tree may
have. The gated branches of the crossbar stood 8 ps later than the ungated
ones on average, and on the global routes the trim of every leaf left 158
leaves changed and several ungated leaves 13 to 16 ps early whose drivers no
size slowed (``clknet_leaf_78_clk`` 16.1 ps early, ``BUFx4_ASAP7_75t_R``
kept). K9 gives the top's leaf trim the same buffer in front of such
leaves. Thirty leaves took one, each brought within 1.3 ps of the mean on
the global routes (``clknet_leaf_115_clk`` from 15.5 to 0.7 ps), and the
spread there fell from 26.5 to 18.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile
     - Setup
     - Hold (FF)
     - Skew
     - Port skew
     - Clock cells
   * - K1
     - K1's
     - +25.8
     - +12.1
     - 23.1
     - 6.5
     - 460
   * - K8
     - K7's
     - +22.3
     - +11.8
     - 33.4
     - 14.8
     - 521
   * - K9
     - K7's, buffers in front of early leaves
     - +20.5
     - +12.2
     - 28.0
     - 11.3
     - 573

Flat timing on K7's and K9's sign-off extractions (``make flat-timing``
with ``SIGNOFF_TILE`` and ``SIGNOFF_TOP`` set to those runs' folders)
passed in both modes::

    slack: setup 24.8 ps (TNS 0.0), hold 27.0 ps (TNS 0.0)      FLAT TIMING PASS func SS
    slack: setup 164.3 ps (TNS 0.0), hold 11.2 ps (TNS 0.0)     FLAT TIMING PASS func FF
    slack: setup 4805.1 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)    FLAT TIMING PASS shift SS
    slack: setup 4883.8 ps (TNS 0.0), hold 11.1 ps (TNS 0.0)    FLAT TIMING PASS shift FF

The tiles' mean ``clk`` arrival stood -2.0 to -2.3 ps from the top's at SS.
The top's setup slack is 4.4 ps below release 2.0's (+24.9 ps) on the new
placement, which the two gates at the descriptor and map ports and the tile's
new views changed. K9's layouts are release 2.1's: the layout digest
``eco/release_2_1.digest`` was recorded from them.

Not checked in these runs
-------------------------

The K runs read timing and clocks alone. Power, drop, DRC, LVS, the function
checks and the own checks other than flat timing ran first in the record run
REC9.
