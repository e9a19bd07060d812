P1: first placement of the top
==============================

The top was synthesized with the tiles as black boxes and placed on its
floorplan: a 254.07 um square, the tiles in a 2 x 2 array with channels of
11.96 um, the descriptor queue in the west band, the two map SRAMs on the
east edge under the 36 x 36 um PLL keep-out. The tile views came from a
scratch abstract of the placed tile of run T1, before its clock tree, so the
figures are estimates until the routed tile's views exist.

The top's own logic is 9,873 cells after synthesis (4,031 flops, 64 clock
gates, SLVT 1.2%). After placement it met timing at SS with a worst slack of
+30.5 ps, on paths from ``map_ready`` through the map unit into the period
controller's row counter.

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 30.53

An earlier placement on a slightly different netlist missed by -73.6 ps on
three period controller state paths (TNS -189.5 ps). The round trip between
the period controller and the broadcast unit, placed in the west band, crossed
about 310 um in one cycle, and about 560 ps of those paths was wire and
buffers. The margin is thin, so three RTL changes follow: the broadcast unit
registers what it returns to the period controller, ``map_ready``'s effect is
registered before it reaches the period controller, and the crossbar decodes
the owning bank before its input register.

Global placement ended at an overflow of 0.100. The routing estimate found no
crowded edge in the crossing; 12 edges over the whole die were over their
adjusted capacity by one or two tracks. The floorplan and scan check passed:
square outline, tile orientations, channels, keep-out free of cells and of
grid shapes below M8, routing blockages on M1 to M7 over it, pins on their
edges, and four chains of 1,007 or 1,008 flops, chain 3 changing trees once.
