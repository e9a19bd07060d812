Run A1: hold buffers and power of release 1.0, by cause
=======================================================

What was run
------------
``make hold-report power-report`` (``flow/reports.mk``) on the build of run
REL1, the release 1.0 run from a clean checkout of commit d6948f9, with the
constraints of that commit (unchanged since). Nothing was rebuilt.

- ``hold-report`` opens each level's final database with the sign-off run's
  extracted parasitics, once for each mode (func, shift) and hold corner
  (FF, SS), and traces every hold buffer (an instance named ``hold*``)
  forward through hold buffers to the first other pin. For that pin it
  reads the worst hold path, takes the buffers' delay out of its slack, and
  counts the buffer as demanded by each mode and corner where the slack
  left is under the flow's repair margin (tile 8 ps, top 5 ps). A buffer
  that reaches several pins counts a share at each.
- ``power-report`` splits the sign-off power check's figures (TT, the
  sustained workload's activity from the sign-off bench) into the check's
  own groups, with hold buffers taken out of the combinational group and
  the memories split into what their views give and the allowance that the
  limits add for each one.

Hold buffers by cause
---------------------
Tile (1,537 buffers, 24,187 placed cells; totals by cause from the report,
the places from its rounded class rows):

.. list-table::
   :header-rows: 1

   * - Buffers
     - Cause
     - Where (largest classes)
   * - 483
     - scan chain links (SI, clk to clk), demanded at FF in both modes
     - merge queue 231, sequencer 103, pipes 89, registers 21, bank 11
   * - 174
     - scan chain links that no check demands at sign-off
     - merge queue 79, sequencer 55, pipes 26, bank and registers 9
   * - 298
     - input ports to registers, demanded in both modes at FF and SS
     - sequencer 161 (``bcast_data``), bank 134 (``bank_data``), merge 3
   * - 277
     - ring_clk to clk, D pins of the ring core port's registers, demanded
       only in shift
     - core port 266, its synchronizers 11
   * - 192
     - memory inputs (write data, address), demanded at FF
     - slope tables 117, bank register files 69
   * - 63
     - memory inputs that no check demands at sign-off
     - bank register files 49, slope tables 13
   * - 50
     - the rest: output ports 23, register to register 25, input ports 2
     -

Top (3,088 buffers, 15,300 placed cells):

.. list-table::
   :header-rows: 1

   * - Buffers
     - Cause
     - Where (largest classes)
   * - 689
     - scan chain links, demanded at FF in both modes
     - crossbar queues 506, crossbar 155, map 10, the rest 18
   * - 640
     - scan chain links that no check demands at sign-off
     - crossbar queues 514, crossbar 95, map 11, the rest 19
   * - 507
     - memory inputs, demanded at FF
     - descriptor SRAM 451, map SRAMs 56
   * - 300
     - memory inputs that no check demands at sign-off
     - map SRAMs 276, descriptor SRAM 23
   * - 413
     - ring_clk to clk, D pins of the ring core port's registers, demanded
       only in shift
     - core port 397, its synchronizers 16
   * - 332
     - input ports to registers, demanded in both modes at FF and SS
     - descriptor input registers 307, ring input registers 22, map 3
   * - 168
     - tile outputs to crossbar registers, which no check demands at
       sign-off
     - crossbar input registers 154, period controller 8, map 6
   * - 39
     - the rest: register to register 28, input ports 5, ring_clk to clk 6,
       demanded by no check
     -

Readings:

- Shift mode demands every ring_clk to clk buffer (690 at the two levels
  together). These end on functional D pins, which a scan flop does not
  sample while ``scan_en`` is 1. The scan flop's timing view keeps an
  unconditional hold check on D beside the two checks conditioned on
  ``!SE``, and the timer keeps such a default check unless a conditioned
  one is true, so case analysis on ``scan_en`` leaves it in place.
- Chain links are a third of each level's buffers, and half of them are
  demanded by no check on the extracted layout: the repair after the clock
  tree, on estimated wires, added them.
- The top's 168 buffers behind the tiles' outputs follow from the flow's
  bound on the top's part of tile outputs, which counts on only the 40 ps
  of hold that the tile's budget promises. Sign-off times the tile by its
  view, which gives more, and demands none of them.
- The descriptor input registers' 306 buffers follow from the
  specification's input budget of 0 ps minimum delay on ``desc_*``.
- The memories' inputs need their views' hold times (about 50 ps at FF).

Power at TT on the workload, by group
-------------------------------------
.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Tile
     - Top's own
     - Block
   * - clock tree
     - 1.90
     - 1.73
     - 9.33
   * - registers
     - 2.85
     - 2.88
     - 14.28
   * - combinational logic
     - 1.98
     - 0.67
     - 8.59
   * - hold buffers
     - 0.09
     - 0.13
     - 0.49
   * - memories, by their views
     - 18.75
     - 9.47
     - 84.47
   * - memories, allowance of the limits
     - 9.00
     - 13.00
     - 49.00
   * - total
     - 34.58
     - 27.88
     - 166.19

Readings:

- Memories are 80% of the block's power. Each memory clock pin's view
  charges 1.345 pJ on each edge whatever the enables, 3.03 mW at 1.125 GHz:
  six pins in a tile (two register files with a read and a write clock, two
  slope tables) give 18.2 of its 18.75 mW, and the top's three SRAMs 9.1 of
  9.47 mW. On the workload the enables are high for only part of the
  cycles: register file reads and writes 28 to 30%, slope tables 69%, map
  SRAMs 4.6%, the descriptor SRAM 1.1%. A memory clock that runs only in
  cycles with an access would save about 50 mW by these views. The views
  are the kit's placeholder memories, so this figure is an estimate; a
  compiled memory has a lower figure when it is not enabled, and the real
  saving would be smaller.
- Hold buffers draw 0.49 mW, 0.3% of the block: halving them is an area
  and routing matter, not a power one.
- The clock trees draw 9.3 mW and the registers 14.3 mW.

Area and clocks of release 1.0
-------------------------------
.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Cell area (um2)
     - Clock insertion at SS (ps)
     - Clock tree power (mW)
   * - dsg_tile
     - 24,187
     - 4,061.7
     - 275
     - 1.90
   * - dsg_top
     - 15,300
     - 2,584.0
     - 538
     - 1.73
