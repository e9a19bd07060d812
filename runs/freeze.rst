RTL freeze
==========

The RTL is frozen at commit a626a06, the last change to ``rtl/``. It carries
the timing changes that placement called for (run T1 and P1) and passes the
bench, coverage (lines 99.6%, branches 99.1%), mutants (29 of 30, 16 of 20 in
control logic), gate simulation and equivalence at both levels (runs T3 and
P2). From here on an RTL change needs a reason from a report, the review
table or a failing test, written in its commit and in a record here, and
coverage runs in CI. The outline that the tile's 54% starting utilization
gives is in the plan (section Sizes): a 254.07 um square, 64,552 um2.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Files
   * - A ring node passes on unchanged a write whose own accept bit is already set
     - review case C2 (design review table): a resent all-tiles SEED write was taken again by the tiles that had taken it, which reloaded their PRNG states; the ring run of the bench fails on the old RTL (run F3)
     - ``rtl/dsg_ring_node.v``
   * - The owning bank's rotation g(k) = (3 k[0] + 2 k[1] + 2 k[2] + k[5]) mod 4 in place of k[4:3], in the facet pipeline, the merge, the crossbar decode and the drain lane rotation
     - review case C1 (design review table): along a 2:1 line the old rule put every facet of a row into two banks (41.7% of peak on the case's 64 x 64 row, 40.6% in the bench's 2:1 run); the enumeration in ``model/bank_map.py`` chose g (plan, section Bank mapping)
     - ``rtl/dsg_facet_pipe.v``, ``rtl/dsg_merge.v``, ``rtl/dsg_xbar.v``, ``rtl/dsg_map_out.v``
