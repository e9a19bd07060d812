Runs N1 to N7, REC6 and REC7: release 1.4's base layers
=======================================================

Release 1.4 lays both levels out again with the saturation flag in
``rtl/``. The flow changes come from the record "Causes of release 1.2's
floor misses", and the plan gives them (section Base layers of release 1.4).
Two full builds, N1 and N2, were signed off. Two more, N3 and N4, were
read at the flow's own reports and not signed off. All ran at 6 layout
threads for the tile and 4 for the top, each sign-off alone. No record run
and no release run of release 1.4 has been made yet.

Run N1 (commit ad3172c) had the first set of fixes: repairs before routing
that touch only what misses its margin, the routed repair making rounds for
any gain, the top's hold round on an extraction made as sign-off's, chains
ordered by clock gate, port leaves trimmed after the tree, and a feed buffer
of its own for each of the top's SRAM clock gates. Run N2 was a separate
worktree at the same commit with the second set, which commit 4de85a5 then
took in with two more changes that N2 did not have (the top's M7 straps and
the tile's routed setup margin).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3
     - N1
     - N2
   * - tile setup / hold (ps)
     - +56.6 / +10.5
     - +56.6 / +9.6
     - +55.3 / +11.1
   * - tile IR drop
     - 0.39%
     - 0.45%
     - 0.36%
   * - tile clock skew / port skew (ps)
     - 19.6 / 9.6
     - 12.3 / 4.5
     - 17.9 / 5.8
   * - tile cell area (um2), power (mW)
     - 4,048.7, 24.06
     - 4,012.8, 23.94
     - 4,006.5, 23.98
   * - top setup / hold (ps)
     - +80.7 / +4.0
     - +92.3 / +9.9
     - +84.3 / +9.4
   * - top IR drop
     - 1.07%
     - 1.066%
     - 1.067%
   * - top clock skew / port skew (ps)
     - 47.3 / 29.4
     - 38.3 / 13.3
     - 20.1 / 9.9
   * - block power (mW)
     - 115.38
     - 114.87
     - 114.96
   * - hold buffers, tile / top
     - 252 / 546
     - 193 / 277
     - not counted
   * - verdict
     - pass
     - tile fails record only; top fails levels only
     - tile fails record only; top fails electrical and levels

The record item fails until ``runs/signoff.csv`` is written again, and the
top's levels item fails while the tile's report does.

N1
--

The top's hold round did what it was meant to. It read +7.3 ps (func) and
+6.6 ps (shift) at FF on sign-off's extraction after the routed repair,
padded 23 ends and ended at +10.1 ps, and sign-off read +9.9 ps. The SRAM
feed buffers took the top's spread on the estimate after the tree from
56.3 ps (release 1.2) to 13.3 ps, and the descriptor SRAM, clocked 20 ps
ahead of its registers, took the memory-input hold buffers from 222 to 9.
Hold buffers by ``make hold-report``: tile 136 on input ports, 39 on chain
links, 11 on output ports and 7 register to register; top 147 on input
ports (136 of them ``desc_data``), 113 on chain links, 9 on memory inputs
and 8 register to register.

Four figures missed:

- Tile hold +9.6 ps against the floor of +10.5 ps. The tile had no hold
  round on sign-off's extraction, and its repair's own extraction read hold
  1.4 ps better than sign-off did.
- Tile IR 0.45% against 0.39%, at ``clkbuf_leaf_0__05767_`` (11.8, 84.0 um)
  under a dense block of full adders, between two M5 straps 6.48 um apart.
- Top clock skew 38.3 ps against 33 ps. The latest registers were the
  crossbar queue slot ``g_source[1].g_bank[3].g_slot[3]`` at +25 ps. The
  same slot read +4 ps on the estimate after the tree, +14 ps on the global
  routes and +25 ps on sign-off's extraction, so the tree's gated slot
  branches grow late as their wires become real.
- Top IR 1.066% against 1.06%, at ``u_tile1``, where a tile draws its
  current through the top's M7 straps.

N2
--

The tile got the hold round, M5 straps every 4.32 um, and the top got a
trim of its leaf drivers and slot gates on the global routes and again on
sign-off's extraction before its hold round. The hold round's padding was
bounded by the routed setup margin. Tile hold rose to +11.1 ps, tile IR fell
to 0.36% and the top's clock skew to 20.1 ps (the flow's own figure on
sign-off's extraction after the trim was 21.9 ps). Three things went wrong:

- Tile setup came out at +55.3 ps, under the floor of +56.6 ps, because the
  hold round may spend setup slack down to the routed margin of 50 ps.
  Commit 4de85a5 sets that margin to the floor, 57 ps.
- Top IR stayed at 1.067%. Commit 4de85a5 puts the top's M7 straps every
  7.2 um in place of 10.8 um. This was not run before the record run.
- The top failed ``electrical``: ``load_slew2031/A`` read 526 ps of slew at
  SS against 320 ps. It is a scan link into the descriptor queue (``u_queue.write_pointer[4]``) along the
  horizontal channel, 104 um between two buffers that the repair had put
  in after the tree on estimated wires. The flow's final report showed the
  same pin. The hold round now repairs slew and capacitance first, on the
  same extraction in run N3.

The static drop at the SRAM clock feeds (``flow/reports/feed_drop.py`` on
N1's sign-off) is 0.29 to 0.55% on VDD, under the top's worst of 1.066% at
a tile, so the feeds beside the tree's drivers do not set the drop.

N3 and N4
---------

N3 (commit 2e40a9d) had commit 4de85a5's changes, which added the top's M7 straps every
7.2 um, the tile's routed setup margin of 57 ps, and a repair of slew and
capacitance in the hold round on the parasitics read in. N4 (commit
82f5be8) repaired slew and capacitance on the global routes with 30% and
20% margins instead. Both also retrimmed the top's leaf drivers on sign-off's
extraction before the hold round, which routed 349 (N3) and 392 (N4) nets
again. On sign-off's extraction the top then read slews of up to 614 ps
(N3) and 602 ps (N4) at SS against 320 ps, on ``rebuffer523/A``,
``rebuffer2264/A``, a crossbar queue register's ``SI`` and the map SRAM
gate's clock pin among others, and worst setup slack fell to -96 ps (N3)
and -48 ps (N4). N1, which had neither the retrim nor the slew repair,
passed ``electrical``. The flow's final report of N3 gave the top 58.3 ps
of setup, behind a slew buffer of the repair that drove 50 fF from a
``BUFx2`` (``load_slew2859``).

Commit 1798f17 takes both steps out of the hold round again and keeps the
trim on the global routes. Its build was started and stopped unfinished
when the working session ran out, so nothing of it has been read. The
figures of the flow at that commit are not known: the tile's setup against
its floor with the 57 ps margin, the top's IR drop with the M7 straps, and
the top's clock skew with the trim on the global routes alone (N1, with no
trim, read 38.3 ps; N2, with both trims, 20.1 ps).

N5 and REC6
-----------

N5 is the build of commit 1798f17 and then a992ef0, at 6 layout threads for
the tile and 4 for the top. At 1798f17 the tile's flow read +58.4 ps of
setup and +11.3 ps of hold, and the top's flow +83.2 ps and +10.5 ps, with
one slew violator: ``u_map.u_map_sram0.u_gate.u_icg/CLK`` at 326 ps against
320 ps at SS. The feed buffer chosen for that map SRAM's gate was a
``BUFx2`` beside the tapped driver, 185 um from the gate (267 ps as
placed). Commit a992ef0 keeps the feed's slew at the gate within 200 ps as
placed; a ``BUFx4`` then feeds it (181 ps placed), the SRAM is clocked 15 ps
ahead of its leaf's registers instead of 2 ps, and no slew violator is
left. The tile's six feeds were unchanged, and so was the tile.

REC6 signed N5 off with ``make signoff SIGNOFF_FLAGS=--record`` (24 min 22 s
for both levels and the first own checks) after the layout digest had been
recorded from the same build. Both levels gave SIGNOFF PASS; the figures
are in the table of run REC7 below, whose tile is REC6's. The own checks
stopped at the damaged-layout test of the free spares, which looked for
the changed tile's wording of the check (``free spares tied low``); with
every spare free the check reads ``spares tied low`` and had failed on the
damage as it should. Commit b058786 accepts either wording, and the rest
of the own checks then passed: damage seen in all five cases, ECO trial
(A passes the frozen check, B fails it on the moved cell), bank loop
(+88.7 ps on the flow's extraction, +96.3 ps on sign-off's), base digest
and its moved-cell trial.

Flat timing passed its own bars, but its hold was +6.7 ps (func FF and
shift FF) against the target of +7.4 ps, at ``u_ring.byte_index[2]`` from
the port ``ring_in_valid``, where the top's sign-off read +10.2 ps on the
same path. Both levels count the ring inputs' ``-min 0`` from the
``ring_clk`` register nearest the mean arrival. Flat, that mean takes in
the tiles' ring registers, which stand 3 to 6 ps earlier at FF than the
top's own, so the reference register is earlier and the ports' data
arrive earlier against the capture clock.

N6 and N7
---------

Commit 59fa627 pads the ring inputs in the top's hold round as if they
came 5 ps sooner, in both modes, and puts the committed constraints back
after the round; their setup has over a nanosecond to spare. N6 was the
first build of that change: the repair padded the ring inputs (it found
``u_ring.byte_index[1]`` at +3.8 ps), but the round's own report still read
+9.3 ps before the round, because it took the first path group's worst
path (``clk``) and not the worst of all groups. The same commit takes the
least over every group. N7 rebuilt from the routing stage with both: the
tile's layout is unchanged (its digest sections are equal to REC6's), and
the top's routed database is the same as N6's (23 hold buffers in the
round, 46 nets routed again). The round now reads +3.8 ps before and
+10.2 ps after, and +10.2 ps on the committed constraints.

REC7 signed the top of N7 off with ``make signoff-top
SIGNOFF_FLAGS=--record`` (17 min 48 s) and then ran every own check
(``make own-checks``, 6 min 10 s after the flat timing and scan runs),
after the layout digest had been recorded again from N7's build; the
tile's sign-off and record stayed REC6's, its layout being unchanged. The
top gave SIGNOFF PASS and every own check passed. Flat hold rose to +11.4 ps
(func FF) and +10.2 ps (shift FF). ``runs/signoff.csv`` and
``eco/release_1_4.digest`` of commit c5c8164 come from REC6 (tile) and
REC7 (top).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Target
     - REC6 tile / REC7 top
   * - tile setup / hold (ps)
     - at least +56.6 / +10.5
     - +63.3 / +11.1
   * - tile IR drop (VDD / VSS)
     - release 1.3: 0.39%
     - 0.29% / 0.36%
   * - tile clock skew / port skew (ps)
     - at most 19 / 6
     - 17.9 / 5.8
   * - tile SLVT, cell area (um2)
     - at most 7.3%; at most 3,965 + 52.1 + the flag's cells
     - 5.8% (5.7% of 23,014 in the floorplan check), 4,005.8
   * - top setup / hold (ps)
     - at least +80.7 / +7.4
     - +97.2 / +10.2 (func FF +11.0, shift FF +10.2)
   * - flat hold (ps)
     - at least +7.4
     - +11.4 func FF, +10.2 shift FF (REC6: +6.7)
   * - flow's last hold against sign-off's (ps)
     - within 1
     - 10.2 against 10.2
   * - top IR drop (VDD / VSS)
     - at most 1.06%
     - 0.75% / 0.72%
   * - top clock skew / port skew (ps)
     - at most 33 / 20
     - 27.6 / 12.3
   * - hold buffers, tile / top (``make hold-report``)
     - at most 400 / 520
     - 231 / 245 (2 of the top's demanded by no check)
   * - block power (mW)
     - at most 114.93 plus the spares' and the flag's share
     - 114.81
   * - spares' reach, tile / top (um)
     - at most 30 / 35
     - 22.0 / 26.5

Power by group at TT (mW), from ``make power-report`` on REC6 and REC7, and
the same script on release 1.3's release build (REL5):

.. list-table::
   :header-rows: 1

   * - Group
     - Tile, 1.3
     - Tile, 1.4
     - Top's own, 1.3
     - Top's own, 1.4
   * - clock tree
     - 1.82
     - 1.93
     - 1.78
     - 1.65
   * - registers
     - 2.87
     - 2.80
     - 2.87
     - 2.86
   * - combinational logic
     - 2.07
     - 1.96
     - 0.77
     - 0.67
   * - hold buffers
     - 0.02
     - 0.01
     - 0.02
     - 0.01
   * - memories, by their views
     - 8.28
     - 8.29
     - 0.70
     - 0.70
   * - memories, allowance of the limits
     - 9.00
     - 9.00
     - 13.00
     - 13.00
   * - total (block: four tiles and the top's own)
     - 24.06
     - 23.98
     - 115.38
     - 114.81

The tile's clock tree draws 0.11 mW more, the top's 0.13 mW less; the
tile's logic draws 0.11 mW less, with SLVT down from 14.0% to 5.8%.

Static drop at the top's SRAM clock feeds on REC7's sign-off
(``flow/reports/feed_drop.py build/signoff/dsg_top/ir 0.7``): the feed
buffers read 0.31 to 0.47% on VDD and 0.32 to 0.55% on VSS, the gates and
SRAM clock buffers 0.02 to 0.12%, against the top's worst of 0.746% (VDD,
at ``clkbuf_7_3__f_clk``) and 0.718% (VSS, at ``u_tile2``). The feeds do not
set the top's drop.
