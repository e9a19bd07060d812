F4: tests for the mutant survivors of release 2.0
=================================================

Release 2.0's mutant draw left one control survivor in the tile and five
survivors in the top, even with every extra bench (run CI13, ``make ci`` at
4475a86). These tests and proofs were added after the release. They change
no RTL, no layout and nothing that the release bars count, which take the
locked bench alone (tile 29 of 30 and 19 of 20, top 29 of 30 and 16 of 20).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Now
   * - tile 107, ``u_merge.send`` stuck at 0 in the round-robin update
     - the merge always searches from bank 0; no map changes, since the adds commute
     - killed by the tile bench ``tb/dsg_merge_order_tb.sv`` (extra bench of the tile), which fails with "bank 1 held a survivor and a credit through 4 sends to other banks"
   * - top 110, ``request_seen`` inverted in the core port's ``start``
     - the access starts again on every cycle while the ring request stays high
     - killed by the program ``seedstart`` (extra bench of both levels): "map 0 bin 482: got 1500, expected 3000", 48 errors
   * - top 26, ``u_tile3.tile_number[0]`` stuck at 1
     - none after the first edge, since tile 3's number is tied to 3
     - survives; proved by the equivalence tool on tile 3's sequencer in one direction only (every power-up of the mutant acts as one of the RTL); the converse gave no answer
   * - top 93, slot gate of ``g_bank[2].g_slot[15]`` not opened during reset
     - the slot keeps its value through a reset, and no slot is read before its first write after one
     - survives; the equivalence tool gave no answer (435 s and 198 s), and the model checker proves it by induction over two copies of the merge from registers at zero
   * - top 90, ``read_now`` also on writes
     - a slope table write is acknowledged a core cycle later; at the specified clocks the ring sees no change, at a 9.7 ns core clock more line-rate writes are refused and sent again
     - survives; no behaviour that the interface specification defines changes
   * - top 94, ``read_hold`` loaded in every cycle after a read
     - only when a core reset cuts a read's handshake: the data bytes of a frame whose accept bit is clear carry 0
     - survives; that data has no meaning in the interface specification

``make mutant-proofs`` (``tests/mutants/prove.sh``, also in ``make
signoff``'s own checks) runs both proofs, each beside a control mutant that
must fail: tile_number[1] stuck at 0 is found different by the equivalence
tool, and slot 15 without its second write port fails the model checker at
step 8. On main at fec577e it ended ``MUTANT PROOFS PASS`` in 2 min 26 s.
The differences of mutants 90 and 94 were found by comparing the ring output
of the RTL and of each mutant in simulation, with a copy of the bench that
logs the ring, which is not kept.

The new checks were each seen to fail: the merge order bench on the mutant
and on two other broken merges (one that ignores credits, "contribution for
bank 0 sent without a credit", and one that ignores the credit returned the
cycle before), and ``seedstart`` on mutant 110 at 800 and 799 ps and with a
second seed. Both pass on the RTL.

CI at fec577e (run CI14, ``.ci/run`` in a fresh clone with an empty build
folder and home) passed in 11 min 32 s. Its mutant checks read:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
     - Time
   * - tile, CI13
     - 30 of 30
     - 19 of 20
     - 107
     - 423 s
   * - tile, CI14
     - 30 of 30
     - 20 of 20
     - none
     - 489 s
   * - top, CI13
     - 29 of 30
     - 16 of 20
     - 26, 90, 93, 94, 110
     - 562 s
   * - top, CI14
     - 29 of 30
     - 17 of 20
     - 26, 90, 93, 94
     - 547 s

Weak points: the merge order bench checks one tile and one pattern (eight
survivors queued for each bank, then released together); the general bound
is checked in every tile only by the assertion runs, which sign-off does not
count. ``seedstart`` tests the repeated start only; a request still high
when a reset ends cannot occur with resets of the specified length, so that
case of the core port stays untested. The proof of mutant 93 starts from
registers at zero, not from any state.
