F3: bank map, resent writes and mutant survivors
================================================

Review cases C1 and C2 (design review table) each got directed runs in the
bench, written from the interface specification, and the surviving mutants of
run F2 got better tests. We ran the new bench on the RTL before each fix and
again after it. "Before" is the RTL at d564285, the last commit before either
fix; C2 was fixed at 222bc8f and C1 at bf7b0d4. Every run used the bench of
this record.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``test=direction`` (new)
     - the 2:1 case of C1 (GRID 64 x 64, dl0 = 64 bins, dlx = -0.5 and dpx = +0.25 bin per facet, 39.2% survivors) and the worst window that ``model/bank_map.py`` finds for the chosen g (40.5% survivors), each timed over one period of 65,536 facets after a one-descriptor period, with the maps checked against the model and the rates printed as ``FIGURE rate_2to1_pct`` and ``FIGURE rate_worst_direction_pct``
   * - ``test=workload``
     - six more periods of 60 descriptors: steps of half and a quarter bin per facet, delay-major and Doppler-major, along both axes, two of them curved (dlq = +/-160, dpq = -/+48); 40.5% survivors over the window; every period's rate is printed beside the sustained figure
   * - ``test=ring``
     - the C2 case: tile 0 busy, all-tiles GRID and SEED0 writes that tiles 1 to 3 take on the first pass (accept bits ``11100`` checked), a descriptor broadcast while the master resends, then a period whose map must show tiles 1 to 3 carrying on from their PRNG states
   * - ``test=ring``
     - two writes to one register of node 0 and of tile 1, the second sent 0 to 30 ring cycles after the first, with clk slowed to 9.7 ns so that the handshake lasts several frames; each register is read back
   * - ``test=smoke``
     - writes to eight unused addresses that differ from a register in one high address bit, at node 0 and all tiles, then the registers and the unused addresses read back
   * - every run
     - the master resends a refused write with byte 6 as it came back, as the specification now asks, and fails any frame whose accept bits come back cleared

The worst window for g(k) = (3 k[0] + 2 k[1] + 2 k[2] + k[5]) mod 4 runs at
delay +2/3 and Doppler -1/4 bin per facet from delay 4, Doppler 10, and puts
17 of its 32 facets into bank 3. The directed run makes the grid 32 columns
wide, so that every row is exactly that window. A step of 2/3 bin has no exact
code, so each field is rounded up, and the generator checks that the bins of
a row match the window.

Bank map (C1)
-------------

.. code-block:: text

   before  rate rate_2to1_pct: maps 0 to 1, 65536 facets in 20159 cycles, 40.6% of peak
   after   rate rate_2to1_pct: maps 0 to 1, 65536 facets in 9293 cycles, 88.2% of peak
   after   FIGURE sustained_rate_pct 81.3

.. list-table::
   :header-rows: 1

   * - Period of the workload (steps in bins per facet)
     - Before (% of peak)
     - After
   * - columns, clustered
     - 75.5
     - 75.3
   * - diagonal
     - 93.1
     - 92.3
   * - rows, clustered
     - 88.7
     - 83.1
   * - columns
     - 78.9
     - 80.4
   * - diagonal, clustered
     - 91.8
     - 89.5
   * - rows, delay -1/2, Doppler +1/4
     - 42.0
     - 86.3
   * - columns, delay +1/2, Doppler +1/4, clustered
     - 69.9
     - 70.4
   * - rows, delay +1/4, Doppler -1/2
     - 92.8
     - 84.0
   * - columns, delay -1/4, Doppler +1/2
     - 80.7
     - 73.6
   * - rows, delay -1/2, Doppler +1/4, curved, clustered
     - 41.7
     - 83.3
   * - columns, delay +1/2, Doppler -1/4, curved
     - 40.9
     - 81.4
   * - sustained (all eleven periods)
     - 65.3
     - 81.3
   * - 2:1 case of C1
     - 40.6
     - 88.2
   * - worst window of the new g
     - 73.9
     - 54.1

The first period of the workload is not timed, since the window starts at the
end of its map. On the old mapping the three periods whose half-bin delay
step and quarter-bin Doppler step have opposite signs fell to about 41%, the
one with equal signs to 70%, and the sustained rate to 65.3%, below the 80%
that the specification asks. With the new g those three run at 81 to 86%,
the equal-sign one stays at 70%, and the sustained rate is 81.3%. Other
periods lose up to 9 points, the clustered rows and the Doppler-major steps
most. The old rule gave every eight bins along an axis or a diagonal two of
each bank, and the search found no g of its family that gives four banks to
every eight consecutive bins.

The worst window of the new g runs at 54.1% in the bench, against the search's
estimate of 58.8%, which counts only the bank limit and not the drain of the
timed period. No bar applies to a single direction, but a workload that
dwelt on this line would miss the sustained target.

Resent all-tiles write (C2)
---------------------------

On the RTL before the fix, the ring run failed on the map of the period that
follows the resent writes, in 21 bins and nowhere else. Tiles 1 to 3 had taken
a resend after the broadcast descriptor and reloaded SEED0, as the review case
says:

.. code-block:: text

   ERROR at 65541.080 ns: map 4 bin 1441: got 22803257, expected 22086549
   ERROR at 65544.636 ns: map 4 bin 1457: got 10567961, expected 10431869
   BENCH FAIL: 21 errors in test ring

The first accept bits came back as ``11100`` in both runs, and no resend came
back with a bit cleared. With the fix (222bc8f) the ring run passes, and it
still passes at bf7b0d4.

Mutants
-------

Both columns are the same draw on the RTL at bf7b0d4, the first with the
bench as it stood at d564285 and the second with the bench of this record. The
draw has moved with the two fixes, so it differs from run F2's in a few
mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - top, all
     - 29 of 30
     - 29 of 30
   * - top, control
     - 15 of 20 (1 proved equivalent)
     - 16 of 20 (1 proved equivalent)
   * - tile, all
     - 28 of 30
     - 29 of 30
   * - tile, control
     - 18 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)

The slow-clock writes catch node 0 taking a write while its acknowledge is
still high (top) and the same fault in a tile's node (tile). The C2 case also
catches a tile register block that keeps writing after its request has gone
(tile), because the last write to tiles 1 to 3 before the descriptor is now
SEED0. The unused addresses answer a survivor of the tile's earlier draw, a
high address bit lost at byte 0: the draw after C1 no longer holds it, and a
copy of the RTL with it made by hand fails the smoke run.

Survivors left:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
     - Better test
   * - top: tile 3's registered tile number, bit 0 stuck at 1
     - tile 3's number is 3, so the flop differs only before its first clock edge, long before reset ends; no simulation can tell it from the design
     - none
   * - top: ``read_now`` also set on writes in tile 2's register block
     - a slope write is acknowledged one cycle later, which the ring synchronizer hides, and a weight write borrows a read port only while the tile is idle
     - assertion: the read strobe only on a read, and a write acknowledged in the next cycle
   * - top: a merge queue slot's clock gate (tile 1, bank 2, slot 15) not forced open in reset
     - the slot's data has no reset, but a slot is always written before it is read
     - assertion: every slot's gate enabled while the reset is asserted
   * - top: tile 2's core port copying read data on every cycle of a read
     - the register block changes its read data only when it answers an access, so the ring samples the same value
     - assertion: the held read data changes only at a read acknowledge
   * - top: tile 2's merge leaving bank 3 out of ``holding``
     - ``tile_done`` can rise while a survivor for bank 3 is still in the pipeline or queue, but the drain starts only once the crossbar is empty and after the 9-cycle flush, which covered tile 2's last contributions at every period end of the bench
     - assertion: ``tile_done`` rises only with no survivor queued or reserved
   * - tile: pipeline 0's slope SRAM enable stuck at 1
     - it adds reads whose data no output uses
     - none
   * - tile: the merge's round-robin pointer never advancing
     - the order over banks is free in the specification, and a fixed order still sends one contribution per cycle whenever any bank holds a credit
     - assertion: a bank that can send is passed over by at most three grants

The assertions are in ``tb/dsg_checks.sv``, bound into the RTL modules. The
sign-off bench cannot take them, because its design check rejects a bench that
binds into the design (``bench/inside``), and the mutant runs simulate a
flattened netlist in which the bound modules no longer exist. They run in
``tb/run_assertions.sh``, which builds the bench with them and runs the smoke,
ring, reset and workload programs; that passes on the RTL at bf7b0d4. Each
assertion was seen to fail on a copy of the RTL with its mutant made by hand:

.. code-block:: text

   merge queue 2 slot 15: clock gate closed in reset
   register write not acknowledged in the next cycle
   weight table read strobe without a read request
   core port read data changed without a read acknowledge
   tile_done rose while a survivor was still queued
   merge queue 2 passed over by 4 grants in a row
   ring node request rose while the acknowledge was still high

They are written to start only after the first reset, so that they also hold
from a random start. In gate-level runs of our own, on both levels' netlists
as synthesized after the C1 fix, they held in the smoke and reset programs
from a random start and from all ones, and in the ring program from a random
start, wherever RTL stands beside a netlist: in the tiles beside the top's
netlist, and in node 0 beside the tile's. Inside a netlist the modules are
flattened into cells, so nothing can be bound there.

Run time
--------

The twelve runs took 22.6 to 24.4 s of simulation under the sign-off command
on a loaded machine, in three runs (run F2: 14.9 s for eleven). The ring run
went from 112 to 129 us of simulated time, the workload from 67 to 119 us, and
the new direction run takes 43 us. ``tb/run_assertions.sh`` takes about 25 s
with its build.

Not checked
-----------

The gate-level runs of the sign-off command, coverage and the four-state run
were not repeated for this record.
