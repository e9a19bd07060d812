Design review
=============

The architecture was reviewed against the requirements before any design work
by readers who had no part in writing it, in passes on normal operation, on
limits, errors and mode changes, and on budgets, and later in a second pass on
the plan alone. A third pass took the bank mapping, the row split, the
per-node accept bits and the start hold as they stood after the second pass
(rows C1 to C3 and M1 to M2). A fourth pass took the change of release 1.3,
the tile's saturation flag made in metal alone, against the requirements,
the plan, the interface specification, the integration notes, the tile's
RTL, the ECO stage and the locked bench (rows E1 to E5 and M3). A fifth
pass took the 1.25 GHz grade of release 2.0 against the same documents and
the plan's section on the grade (rows F1 to F3). Each row
gives a failing case that the review showed, the fix now in the design, and
the test or run that covers it. A row whose cover is
marked "open" has no passing test yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With rows interleaved over the tiles and the bank taken from the
       Doppler low bits, a descriptor whose Doppler bin rises 0.25 per row
       sends all eight facets in flight to one bank, so the rate falls to
       31% of peak.
     - serious
     - The bank comes from delay and Doppler bits together, the merge keeps a
       queue per destination bank and sends any survivor with a credit, and
       the tiles work on different rows and columns at any time (see S1 and
       S4 for the final mapping and order).
     - bench run ``test=workload`` (rows, columns, diagonals)
   * - R2
     - Bins 0x050 and 0x05A share macro 0, row 5. A contribution to the
       second, two cycles behind one to the first, reads row 5 at the edge at
       which it is written, and reads undefined data.
     - serious
     - Forwarding on macro and row, the whole 64-bit row carried and written
       unmasked; the drain reads each row once and writes zero one edge
       after the read.
     - bench run ``test=bank``
   * - R3
     - After a gap the tiles look idle and the crossbar empty for a few
       cycles after a period-end descriptor is broadcast, so a drain started
       on "idle" would miss the tiles' remaining facets.
     - serious
     - Sticky ``tile_done`` per tile, carried on the spoke's stages and
       cleared by ``drain_start``; the drain starts 9 cycles after all four
       are high and the crossbar is empty.
     - bench run ``test=period``
   * - R4
     - With a toggle handshake, a ring reset alone turns the request from 1
       to 0 and the core sees a new write of reset data; a core reset alone
       clears the acknowledge and the last write is replayed.
     - serious
     - A four-phase handshake; each reset is synchronized into the other
       domain and clears both ends; a write not yet performed is dropped
       whole.
     - bench run ``test=resets``
   * - R5
     - Two writes to one tile three bytes apart while the engine is busy:
       the first is held and the second lost, with nothing to tell the ring
       master.
     - serious
     - An accept bit per node in every write frame; the master resends
       refused writes; guarded registers take writes only while the tile is
       idle; frames of seven bytes are longer than the handshake round trip.
     - bench run ``test=ring``
   * - R6
     - A ring reset released through a two-flop synchronizer cuts the first
       bytes of a frame that starts right after release.
     - serious
     - ``ring_rst_n`` is synchronous to ``ring_clk`` and travels beside the
       data; a node decodes only from a first byte after an idle cycle.
     - bench run ``test=ring``
   * - R7
     - A grid on M8 and M9 alone, parallel to the rails and the tiles' M6
       pins, meets them only where straps happen to overlap.
     - serious
     - Vertical M7 straps in the top outside the keep-out, with M5 and M6
       straps and via stacks down to the top's rails.
     - sign-off grid and IR drop of the top (1.51% of its 2.0% share) and the keep-out check, run P2
   * - R8
     - A credit loop of 6 cycles with 4-entry queues gives 0.67 per pair, and
       no credit on bypass stalls a tile after four contributions.
     - serious
     - Credit on every take by the output register, bypass included; no
       register on the contribution spoke or the credit return.
     - latency bench (credit case)
   * - R9
     - A gated register whose enable is low during a synchronous reset keeps
       its power-up state.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - gate simulation of the tile's netlists from three random starts and all ones (sign-off, run T2), and the four-state run (``make four-state``)
   * - R10
     - Chains 4t to 4t+3 gave tile 0 the top's own chains.
     - minor
     - Tile t takes chains 4t+4 to 4t+7.
     - the scan flush of every chain (``make scan-shift``), passed on the placed netlists of both levels
   * - R11
     - East-west buses on M5 to M7 had only M6 running east-west.
     - minor
     - East-west buses on M4 and M6, north-south on M5 and M7.
     - global route of the top: 57 edges over the derated capacity, 5 of them at the crossing, all with free tracks, and a clean detailed route, run P2
   * - R12
     - A rate window from the first descriptor to the first map beat takes
       in the clear after reset.
     - minor
     - The rate is measured over back-to-back periods after the clear.
     - bench run ``test=workload``
   * - S1
     - With bank = delay bits 1:0 XOR Doppler bits 1:0, a diagonal run with
       equal delay and Doppler bins maps every facet to bank 0, and delay =
       Doppler + 1 uses only banks 1 and 3; the rate falls to 31% of peak.
     - serious
     - Bank = (Doppler bits 1:0 + delay bits 2:1) mod 4, so any eight
       consecutive bins along an axis or a diagonal fall twice into each
       bank; the drain order and lane permutation follow. Replaced by the
       rotation of C1.
     - bench run ``test=workload`` (diagonal periods)
   * - S2
     - One accept bit for an all-tiles write: tile 0 refuses while its busy
       flag is still set, tiles 1 to 3 take the write and set the bit, and
       the master never resends to tile 0.
     - serious
     - One accept bit per node, set only by that node; the master resends
       until every addressed node's bit is set.
     - bench run ``test=ring``
   * - S3
     - A write taken while the tile looks idle lands in the core after the
       tile has started reading its slope table, which has one port.
     - serious
     - A tile that goes from idle to busy holds its first facet for 24
       cycles, which covers the busy flag's synchronizer and one crossing.
     - bench run ``test=ring``
   * - S4
     - With contiguous row blocks, survivors clustered round the specular
       point load the middle tiles' ports to 166 cycles per 128, and the
       rate falls to about 72% with the drain.
     - serious
     - Tile t takes rows y with y mod 4 = t, and starts each row at a
       staggered column pair.
     - bench run ``test=workload`` (clustered periods)
   * - C1
     - GRID 64 x 64, dl0 = 64 bins, dlx = -0.5 bin and dpx = +0.25 bin per
       facet: with bank = (Doppler bits 1:0 + delay bits 2:1) mod 4 a row
       puts 48 facets into bank 3 and none into banks 1 and 2, so the rate
       falls to 42% of peak (62% with dlx = +0.5). Every sum of two bit
       fields has such a line, and the workload held only axes and
       diagonals.
     - serious
     - Bank = (Doppler bits 1:0 + g(k)) mod 4 with g(k) = (3 k[0] + 2 k[1] +
       2 k[2] + k[5]) mod 4, the weighted sum whose worst 32-facet window
       keeps the highest rate (58.8%) over 4,704 slope pairs, found by
       enumeration (plan, section Bank mapping); no weighted sum gives four
       banks to every 8 consecutive bins.
     - bench run ``test=direction`` (2:1 case 88.2%, worst direction 54.1%),
       ``test=workload`` with 2:1 and curved periods (81.3%), run F3
   * - C2
     - Tile 0 refuses an all-tiles SEED0 write that tiles 1 to 3 take; a
       descriptor advances their PRNG states, and the resent write is taken
       by tiles 1 to 3 again, which reloads SEED0 and repeats the slope
       draws.
     - serious
     - A node passes on unchanged a write whose own accept bit is set; the
       master resends with byte 6 as it came back, configures only with the
       engine idle and the descriptor link held, and the outcome of a
       guarded write that meets descriptors is stated (interface
       specification, section Configuration ring).
     - bench run ``test=ring`` (fails on the old node: 21 bins of the next
       map differ), run F3
   * - C3
     - The tile budgets count from the tile's mean clock arrival and leave
       out that the tile's registers sat 35 ps ahead of the top's at SS and
       the OCV on the latency the two trees do not share, so a spoke input
       needs at least 213 ps against 160, and the top pads the spokes for
       hold.
     - serious
     - The top balances each tile's clock pins against its own registers,
       in both clocks; the budgets are derived from the routed top with the
       clock term explicit, and hold budgets at FF join the comparison
       (plan, section Clocks and constraints). No hold buffer remains on a
       spoke.
     - ``make flat-timing``, both sides and modes, runs B1, R1 and R2
   * - M1
     - The start pair (5t) mod npairs repeats when npairs is 5, 10 or 15,
       so the tiles do not always work on different columns.
     - minor
     - The specification says when the start pairs differ; the map is not
       affected.
     - documents only; no rate loss was found
   * - M2
     - The start-hold table counted 4 core edges where the RTL has 7.
     - minor
     - The table counts 7 edges, 18.2 ns of the 24 cycles.
     - documents only
   * - E1
     - STATUS bit 3 needs an input of the existing read multiplexer moved
       onto the new term, and the ECO stage knew only spares' pins put onto
       nets (refusing a named net that has a driver) and cell moves. A new
       net that no cell reads leaves bit 3 at 0, so the new program fails on
       the routed netlist and equivalence fails at ``reg_rdata[3]``.
     - serious
     - A ``pin`` line in the change list moves an input of a placed cell
       onto a net that an output of the list drives, and reroutes both
       nets. The change uses it once, for the ``D`` pin of
       ``reg_rdata[3]``.
     - the change itself under the tile's frozen check (no cell added,
       removed, resized or moved), the saturated program on the changed
       routed netlist, and equiv, in release run REL5
   * - E2
     - The routed tile holds 23,379 cells against 20,971 from synthesis
       (spares, hold buffers, clock tree, repair sizes and scan swaps), and
       synthesis numbers its gates afresh, so a difference of the released
       netlist against a synthesis of the changed RTL runs to thousands of
       cells.
     - serious
     - The change list is written from the RTL difference in the routed
       tile's nets, each found by simulating its cone against the RTL's
       term. The synthesis of the changed RTL is only the reference of
       equiv.
     - equiv of the changed routed tile against the synthesis of the
       changed RTL, rtl against the RTL, and the frozen check, in release
       run REL5
   * - E3
     - The GDS writer stamps the time into its library and structure
       records, so two builds of one layout differ in bytes, and a GDS
       checksum cannot show that the base was rebuilt unchanged.
     - moderate
     - A digest of placement and geometry without time stamps, recorded
       from release 1.2's release build (run REL3), is compared by the
       clean build (plan, section Saturation flag, made in metal alone).
     - ``make base-digest`` (both levels equal in every section, the
       changed tile in all but wires) and ``make base-digest-damage``
       (one cell moved by one site fails on cells alone), in release run
       REL5
   * - E4
     - The spare checks hold every spare tied low and unloaded, which the
       used flop and gates are not, and the reach still counts them as
       free, so the floorplan checks fail on the changed tile.
     - moderate
     - The checks read the used spares from the change's record and leave
       them out of the tie and load test and of the reach. On the changed
       tile the free spares' reach is reported, and the 30 um target is
       held on the base tile.
     - floorplan checks of the changed routed tile, and their
       damaged-layout tests (a free spare's output joined to a register
       input on the changed tile, spares moved to a corner on the base
       tile), in release run REL5
   * - E5
     - Taken into a chain, the flag's flop (SDFHx1, with QN only) makes a
       tile chain of 1,354 flops 1,355 long and inverts its output, and
       four top chains with it. It also needs a scan input moved in metal
       and hold cells between leaves that the clusters do not carry.
     - moderate
     - In release 1.3 the flag's flop stayed out of the chains, as one
       functional register without scan, with the coverage loss stated.
       From release 1.4, a new set of base layers, the flag is in the RTL
       and its flop is stitched like every other; the new chain lengths
       and parities are given for the tester (integration notes, section
       Scan).
     - the scan flush of both levels (``make scan-shift``): chain lengths
       unchanged in release run REL5; release 1.4's chains of 1,355 and
       1,352 flops in release run REL7
   * - M3
     - A spare buffer at the carry tap would not isolate the bank loop,
       since a spare cannot move to the tap.
     - minor
     - The tap is chosen by timing the loop with each candidate's tap wire
       on its own extraction, and the loop's setup slack is reported before
       and after the change.
     - ``make eco-tap-trials`` and ``make eco-timing``, run M1 (the loop at
       124.6 ps before and after on the flow's extraction)
   * - F1
     - The merge counted the facets whose bank is still unknown stage by
       stage by name (issue, stage 0 and stage 1 for the room test, stages
       0 to 2 for ``tile_done``), and the pipeline's ``active`` listed its
       stages by name. A register added ahead of stage 2 and left out of
       those lists lets ``tile_done`` rise while a facet is in the new
       stage. In the one-facet period of the period program it rises at
       t+4 instead of t+10, the drain starts before the contribution is
       written, the bin reads 0 and its power lands in the next map, and
       the room test can overflow a merge queue. A stage ahead of the merge
       also needs two more queue entries per bank (16 is seven stages of
       two pipelines plus two) or costs rate.
     - serious
     - The pipeline gives its stage valid bits as vectors, ``active`` is
       their OR, the merge's counts are sums over those vectors, and the
       queue depth follows the stage count. The grade adds no stage.
     - the period program; the program ``samebin`` (two facets of a 2 x 1
       grid into one bin of macro row 0, one descriptor a period), an extra
       bench at both levels; the assertion runs' check that ``tile_done``
       rises only with both pipelines of its tile empty
       (``tb/run_assertions.sh``). Both fail on an RTL whose ``in_flight`` leaves out
       stage 1.
   * - F2
     - The tile's starting utilization was 54.8% against the floorplan's
       54 +/- 3% window in a fixed outline, about 200 um2 (550 scan flops)
       of room for every added register and for the upsizing of an 800 ps
       synthesis. Copying the issue registers and adding stage-1 and
       stage-5 stages would take 240 to 350 um2.
     - serious
     - An area budget in the plan (section The 1.25 GHz grade), fanout cut
       by repair buffers and not by copied registers, and no stage added.
     - the floorplan check in CI on the first synthesis of any changed RTL
       (56.6% at 800 ps), and cell area beside release 1.4's
   * - F3
     - At exactly 800 ps the 4 ns ring period is five core periods, so a
       bench run meets the ring clock at one phase only.
     - moderate
     - The locked runs run a second time with the bench's period argument
       at 0.799 ns, where the phase steps 5 ps per ring cycle, with the
       period in each run's first line.
     - an extra bench of both levels' sign-off configurations on the RTL,
       and ``make phase-runs`` on the routed tile inside the RTL top and
       on the routed block

The fourth pass also checked these points and found them sound:

- Only the addressed half of a row can carry, and the add's valid keeps the
  drain and the clear after reset out of the flag.
- A clamp and a clear in one cycle leave the flag set.
- A ring reset alone drops a clear that is still crossing and leaves the
  flag.
- A core reset clears the flag, and no unknown value reaches bit 3.
- No locked program reads or writes tile address 0x007 beyond bit 0.
- Two or three clusters hold enough spares for the change.
