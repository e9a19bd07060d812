Runs N1 to N4: release 1.4's base layers
========================================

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
