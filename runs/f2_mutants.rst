F2: tests for the surviving mutants
===================================

Run F1 left five general and five control mutants alive. The bench gained
checks written from the interface specification, not from the RTL:

* ``desc_ready`` low on each of the first six ``clk`` edges after ``rst_n``
  rises (four edges of internal reset and the two cycles after it);
* a zero result for the first read a node takes after either reset;
* ring read-back of all 64 weight entries of every tile;
* top STATUS busy while the crossbar works off a backlog of 4,096 facets into
  one bin, with the queue empty and no period end waiting;
* a core reset followed by a period without seed writes, whose map matches
  the model with the PRNGs restarted from SEED0 = 1 and SEED1 = 2.

.. code-block:: text

   before   25 of 30 caught, 15 of 20 control
   after    29 of 30 caught, 16 of 20 control   (bars: 26 and 14)

Simulation of all eleven runs went from 13.2 s to 14.9 s.

Survivors left, each with the reason no port-level test reaches it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - tile 3's registered tile number, bit 0 stuck at 1
     - tile 3's number is 3, so the bit differs only before the first clock edge, long before reset ends
   * - ``read_now`` also set on writes in the tile register block
     - a slope write is acknowledged one cycle later, hidden by the ring synchronizer, and a weight write borrows a read port only while the tile is idle
   * - a merge queue slot's clock gate not forced open in reset
     - the slot's data has no reset; counts and pointers are reset, so a slot is always written before it is read
   * - read-hold capture enabled on every acknowledge
     - the register block changes its read data only when it serves an access, so the captured value is the same
   * - node 0 taking a write while its acknowledge is still high
     - at the specified clocks the next frame's accept byte comes at least 8 ``ring_clk`` cycles later, and the handshake ends within 7; only a ring clock faster than ``clk`` would show it
