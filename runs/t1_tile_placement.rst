T1: first placement of the tile
===============================

The tile was synthesized at 888.9 ps at SS with registers kept and clock gates
instantiated, and taken through floorplan, scan swap, timing-driven global
placement with the chains stitched, repair and detailed placement.

Synthesis gave 20,271 cells (5,416 flops, 158 clock gates, 3,307 buffers and
inverters), against a planned 24,000, with SLVT at 7.5% of cells. The core was
sized from it at 54% starting utilization: (3,287 um2 of cells + 395 um2 for
the scan swap + 1,264 um2 of macros) / 0.54 = 9,159 um2, on a core 116.10 um
high (the tile rows of the top), so 78.89 um wide. The die is
79.974 x 117.18 um.

After detailed placement one endpoint failed:

.. code-block:: text

   worst slack max -15.7
   tns max -15.7
   u_pipe0.s2_keep$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  836.98  852.65  -15.67 (VIOLATED)
   u_pipe1.s3_index[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  829.74  829.44    0.30 (MET)

The failing path runs from ``u_pipe0.s1_doppler_low[7]`` through the Doppler
sum, the bin range test and the bank choice, 22 cells and 692 ps of logic in
one stage. It is within the placement target of -44 ps, but it leaves no room
for the clock tree and routing, so the stage is split in the RTL, with the
facet pipeline's next longest stages (product sum and floor compare, and the
sequencer's facet register into stage 1).

No congestion was seen: global placement ended at an overflow of 0.099 and the
routing estimate put its top 1% at 0.89 of capacity. The floorplan check
passed every item (utilization 55.2% after global placement, SLVT 3.9%,
macros and pins on their edges, four chains of 1,354 flops, chain 3 changing
from the ring tree to the core tree once through its lockup latch).

Checked and not checked: equivalence of the stitched netlist after global
placement with the RTL passed. Clock tree, routing and sign-off were not run.
