F1: first bench, coverage and mutant runs
=========================================

The full-size RTL passed every run of the top-level bench under the sign-off
command (lock, design and bench at both levels), in 17.5 s of simulation for
eleven runs. The sustained workload printed:

.. code-block:: text

   FIGURE sustained_rate_pct 85.0

at 41.1% survivors (from the reference model), over five back-to-back periods
of 60 descriptors of 32 x 32 facets. The latency bench measured 6 cycles for
all 16 tile and bank pairs, and the credit case sent 1,024 contributions from
one tile to one bank with no bubble.

Coverage passed (lines and branches of the RTL at 90% or more). The mutant
check failed its first bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 232 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

Five of the thirty general mutants and five of the twenty control mutants
survived. They showed checks that the bench did not make: ring read-back of
the weight table, ``desc_ready`` in the two cycles after reset, the top
STATUS busy bit while only the crossbar holds work, the PRNG restarting from
the reset seed after a core reset without a seed write, and refusal of a
write by node 0 while its holding register is busy. Tests for them were added
to the bench (see the next function record).
