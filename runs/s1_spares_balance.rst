Runs S1 to S6 and REC1 to REC4: spare cells, tile clock skew, balance and budgets
=================================================================================

These runs took release 1.1 (commit f027152) to the layouts of release 1.2.
They ran in separate checkouts with their own build folders, on a machine
with 15 cores, at six layout threads for the tile and four for the top.
Timing figures are sign-off's unless marked as the flow's.

S1: spare cells in the tile
---------------------------

The tile got 24 spare clusters after global placement (408 cells,
52.1 um2). Sign-off passed (28 checks) with setup +48.6 ps and hold
+4.1 ps at FF. A trial before it, on a copy of the release 1.1 tile with the
clusters placed by hand, had shown that the spare flops' clock pins must be
tied like every other input: left open, they were reported as 48 undriven
pins. No allowance was needed for the spares.

The hold figure was below release 1.1's floor of 9.1 ps, on the path from
``scan_in[2]`` to ``u_bank.sum_row[3]/SI`` in the functional mode::

    hold/func/FF 0.004125 ns (at least 0), scan_in[2] to u_bank.sum_row[3]$_DFF_P_/SI

The same scan input held the tile's worst setup slack in release 1.1
(+41.3 ps). The routed repair reported it unable to reach its 11 ps margin
there, since padding the path would have cost the functional setup that its
600 ps budget leaves. ``SI`` does not sample while ``scan_en`` is 0, so the
functional constraints now cut both checks at every ``SI`` pin, except the
one behind each lockup latch, whose crossing keeps its bound (proof in the
plan). A first form of the cut, from each clock to its own registers' ``SI``
pins, made every sign-off timing session of the tile run for over 20
minutes; a plain pin list takes the usual time.

S2: memory clock gates
----------------------

In release 1.1 each memory clock gate hung directly on a net of the register
tree, and its wire loaded that net, so that the registers below it arrived
up to 27 ps after the tile's mean (``u_bank.input_power``). A feed buffer of
its own, beside the tapped net's driver, took the tile's clock skew from
34.4 to 15.1 ps and its port skew from 27.3 to 6.9 ps.

Balanced at SS, the feed's wire clocked a bank register file late at FF, and
one repair at global routing then padded its inputs and the chains nearby
with 123 hold buffers. Balanced at FF, and 20 ps ahead of its registers,
which the memories' input setup slack of 125 ps or more at SS allows, the
memory inputs took 157 buffers fewer after the tree (runs S5 and REC).

S3 and S4: tile clock trim and balanced budgets
-----------------------------------------------

The top's routed repair now starts by setting each tile's clock delay
buffers to the thresholds that bring the tile's registers nearest to the
top's mean at SS, on extracted wires. With the tree's old request of 4 ps
more than the estimate (S3), the tiles stood 20 ps early before the trim and
7 to 8 ps early after it, with every buffer at its slowest threshold. With
20 ps more (S4) the trim had both directions left:

.. list-table::
   :header-rows: 1

   * - Tile
     - Before the trim (flow, SS)
     - After (flow, SS)
     - Flat timing, SS
     - Flat timing, FF
   * - ``u_tile0``
     - -1.9
     - -0.2
     - -1.0
     - +12.0
   * - ``u_tile1``
     - -2.5
     - -0.2
     - -1.5
     - +10.1
   * - ``u_tile2``
     - +0.9
     - +0.9
     - +1.8
     - +11.2
   * - ``u_tile3``
     - +2.5
     - +0.2
     - +1.1
     - +11.3

Flat timing of S4 passed in both modes, and its port budget margins gave the
re-derived budgets (plan, section Clocks and constraints): ``bank_data``
had 4.9 ps early, ``bcast_data`` 7.8 ps, and ``scan_out`` 29.5 ps late.
Flat setup was +45.1 ps, inside the tile (``u_pipe1.s1_delay_x[21]``),
under release 1.1's flat floor of 48.2 ps: with the scan inputs cut, the
tile's worst path is its own, and flat timing reads it 2 ps worse than the
tile alone. The tile's routed setup margin rose from 38 to 50 ps.

Hold buffers in S4 by class (``make hold-report``), against release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - Tile S4
     - Tile 1.1
     - Top S4
     - Top 1.1
   * - memory inputs
     - 160
     - 101
     - 243
     - 239
   * - input ports to registers
     - 123
     - 124
     - 136
     - 90
   * - chain links
     - 104
     - 56
     - 168
     - 141
   * - register to register, output ports
     - 17
     - 83
     - 10
     - 0
   * - total
     - 405
     - 364
     - 557
     - 469

The top's descriptor SRAM took 236 buffers on its inputs, which had 326 ps
of setup slack at SS, so its gate is now fed one tree level higher, which
clocks it earlier than its registers.

S5: scan enable slew
--------------------

S4's tile failed sign-off's slew limit on the ``scan_en`` tree (0.325 ns
against 0.32 ns at SS, six pins), which no repair saw, since both modes hold
``scan_en`` by case analysis. The tile's repair modes now leave it free in
the functional mode, as the top's already did. S5 passed the electrical
check with setup +43.8 ps and hold +10.4 ps.

Checks of the checks
--------------------

``make check-damage`` ran the floorplan checks of both levels on the layouts
of S4 with the spares moved to the core's corner (every reach line failed:
184.4 um in the tile, 368.6 um at the top) and with one scan link cut behind
a hold cell (tile: ``FAIL chain 2 runs to  through 803 flops``; top:
``FAIL chain 0 runs to  through 0 flops``). The chain follower through hold
cells was thus seen to fail on a bad input. ``make eco-trial`` on the S4
tile: trial A passed the frozen check (4 of 4 items, 0 cells moved, 8 nets
rerouted) and trial B failed it on base_layers alone, naming the moved cell
and the fill cell under its new place.

REC1 to REC4: record runs
-------------------------

Each record run was ``make signoff SIGNOFF_FLAGS=--record`` on a commit in
a checkout of its own. REC1 to REC3 were stopped once a check showed the
next fix; REC4 wrote ``runs/signoff.csv``.

- REC1 (tile only): SIGNOFF PASS, setup +56.7 ps, hold +10.2 ps, clock skew
  15.1 ps, port skew 5.1 ps, 254 hold buffers, but the static drop on VSS
  rose from 0.38% to 0.62%, at two memory clock feed buffers that stood
  beside a leaf buffer at a row end by a register file. The feeds now stand
  halfway to their gates.
- REC2 (tile only): ``scan_out[3]`` missed its routed hold margin (6.9 ps
  in the flow), since padding it would have cost the setup that its
  functional budget leaves. The functional constraints now cut the scan
  outputs too (plan, Hold repair).
- REC3: tile SIGNOFF PASS (setup +58.6 ps, hold +9.9 ps, skew 17.0 ps, port
  skew 6.5 ps, 279 hold buffers) with the tree at 555 buffers and 320 ps,
  and a drop of 0.53% at one of its buffers. The top failed sign-off's port
  buffer check: repair had taken out the buffer of ``scan_in[3]``, whose
  path the functional mode no longer times. S6, the same tile with the
  spares placed after the tree, built a tree of 329 buffers.
- REC4, with the tile's spares after the tree and the top's scan port
  buffers kept from repair: SIGNOFF PASS at both levels (below).

REC4 against release 1.1 (REL2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile REC4
     - Tile 1.1
     - Top REC4
     - Top 1.1
   * - setup / hold (ps)
     - +56.6 / +10.5
     - +41.3 / +9.1
     - +80.6 / +4.0
     - +76.0 / +7.4
   * - clock latency / skew / port skew (ps)
     - 267 / 19.7 / 9.7
     - 276 / 34.4 / 27.3
     - 450 / 47.3 / 29.4
     - 477 / 33 / 20
   * - hold buffers
     - 252
     - 364
     - 546
     - 469
   * - cell area (um2), power (mW)
     - 4,048.6, 24.06
     - 3,965.3, 23.91
     - 2,417.8, 115.37 (block)
     - 2,388.2, 114.93
   * - static drop VDD / VSS
     - 0.38% / 0.39%
     - 0.42% / 0.38%
     - 1.07% / 0.95%
     - 1.06% / 0.95%

Hold buffers of REC4 by class (``make hold-report``): tile 103 on input
ports (``bcast_data`` 64, ``bank_data`` 34), 80 on chain links, 60 on
memory inputs (12 demanded by no check), 9 on outputs; top 222 on memory
inputs (descriptor SRAM write data 191), 174 on chain links (crossbar
queues 149), 144 on input ports (``desc_*`` 130), 5 register to register.
Against run S4 the descriptor SRAM's earlier clock took 45 buffers off its
inputs; the top's chain links and descriptor inputs took 6 and 12 more.

Flat timing of REC4: setup +56.4 ps (func SS), hold +4.3 ps (func FF) and
+4.1 ps (shift FF); every tile port within its budget, least margin 95.3 ps
late (``tile_done`` of tile 2) and 15.7 ps early (``ring_in_rst_n`` of
tile 0). The tiles' registers stood -2.6 to +0.2 ps from the top's mean at
SS and -0.4 to +2.5 ps at FF.

Open after REC4, each after one attempt:

- The top's hold slack (+4.0 ps, shift FF, crossbar queue chain links; the
  flow's last repair read +10.1 ps) and flat hold (+4.1 ps) are under
  release 1.1's +7.4 ps. The cause of the larger gap between the flow and
  sign-off was not traced.
- The top's 546 hold buffers exceed the target of 520.
- The top's drop on VDD is 1.07% against 1.06%, at a tile's pins.
- The tile's port skew (9.7 ps, ``u_bank.busy_flag`` early) is above
  release 1.0's 6 ps; REC3, with the spares placed before the tree, had
  6.5 ps.
- The tile's cell area rose by 83 um2, 31 um2 more than the spares, and the
  block's power by 0.44 mW; the routed setup margin of 50 ps took the tile's
  SLVT share from 7.3% to 14.0%.
