T2: the tile through routing to sign-off
========================================

The tile was taken from placement through clock tree, routing, GDS and its
views, and the sign-off command was run whole five times. The figures below
are from the last run, on the RTL of commit a626a06.

Clock tree. The macros' clock pins are taken off ``clk`` before the tree and
hung on it after. Hung straight on the nearest leaf, one leaf buffer sized for
flops drove 50 fF of macro pins, with 186 ps of slew and the macros clocked
115 ps after the registers. Each macro now gets its own buffer beside the
nearest leaf buffer, which brought the macros' latency to 336 ps against
298 to 311 ps for the registers, and the hold buffers from 1,383 to 876.

Routing. The first global route failed pin access on 360 macro pins, because
the macros' M4 pin stubs sat between M4 tracks at the rows chosen; the macro
placement now moves each macro by at most 0.06 um so that its pins land on
tracks. One detailed route left three markers at a register file pin 24 nm
from the macro's own supply rail, and the flow went on to extraction and
stopped there; the router is now run again from its wires with another seed
when a marker is left (cleared in about a second), and the flow stops if any
is still there.

Sign-off faults found and fixed on the way:

.. list-table::
   :header-rows: 1

   * - Run
     - Report line
     - Cause and fix
   * - 1
     - ``hold/shift/SS -61 ps`` on 47 ring-to-core endpoints
     - in shift one tester clock drives both trees, but the flow repaired hold in func only, where those paths are hold false paths; repair now times both modes
   * - 1
     - ``equiv``: ``u_seq.facet_column0[0]`` differs; ``structure``: two drivers on ``scan_out[0]``
     - the tie-low net kept the port's name after stitching; the stitch renames it
   * - 1, 2
     - ``electrical``: ``scan_in[3]`` has no port buffer
     - chains are stitched after the port buffers, and repair removed one; scan port buffers are kept
   * - 1 to 4
     - ``gatesim``: a ring frame of N bytes came back at 9 to 25 ns
     - the bench did not excuse the ring's power-up state until the first ring reset had passed every node; fixed in the bench

Before and after, at SS in func mode (sign-off figures, ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold (worst corner)
     - IR drop
     - Verdict
   * - 1
     - +12.9 (flow)
     - -61 (shift)
     - not reached
     - FAIL, six checks
   * - 2
     - +22.7
     - +7.2
     - not reached
     - FAIL, three checks
   * - 5
     - +32.9
     - +7.5 (FF)
     - 0.88% (limit 1.0%)
     - OPEN, record only

Run 5 in full: setup +32.9 ps at SS, +258.5 at TT, +352.3 at FF; hold +16.7,
+12.8 and +7.5 ps, the same in shift. Clock latency 279.7 ps at SS, skew
20.7 ps, port skew 6.5 ps, clock slew 31.8 ps. DRC 0 (36 of 96 windows
checked; 14,784 markers in rules that stock blocks also break are not
judged), router 0, LVS pass, antenna not applicable (the kit has no rules).
Power 34.0 mW at TT on the workload, 27.7 mW of it the macros, and the IR
drop rest on the macros' typical-only views, so both are estimates. 20,654
cells after synthesis, 4,020 um2 of cell area, 58.2% utilization.

Not checked here: the tile's timing in place at the top, which flat timing
covers; and the views carry the 5% derates, so view-based timing at the top
counts them once more.
