Causes of release 1.2's floor misses
====================================

Release 1.2 signed off at both levels but missed some of the project's own
floors. Release 1.3 keeps its base layers, so we looked for the causes on the
released layouts by reading them, and laid out nothing. The layouts, the
sign-off outputs and the flow's logs are those of the release build (run
REL3, commit 4f74093). For comparison we also read the build of run REC3,
which is still on the machine (its tile sign-off matches the figures in
"Runs S1 to S6 and REC1 to REC4"), and the sign-off timing kept from run
S4's top. No build of release 1.1 exists, so every 1.1 figure below comes
from the records "Release 1.1" and "Runs H1 to H9".

Every session was run in the release checkout through the flow's ``run``
target, or in OpenROAD for sign-off's way, at four threads or fewer. The
flow's run target left logs named ``causes_*`` in the release build's
log folders, and nothing else in that build changed. The scripts that we
kept are in ``flow/reports/``, and each section names the ones it used.
They take their inputs from the environment and run in the flow's session
of a level, for example::

    make --eval 'causes: ; $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/reports/hold_endpoints.tcl RUN_LOG_NAME_STEM=hold_endpoints' causes \
        SPEF_FILE=$PWD/build/signoff/dsg_top/parasitics/FF.spef ENDS_FILE=$PWD/ends.tsv MODE=shift OUT_FILE=$PWD/shift.tsv

Top hold slack: the flow's extraction reads the tree faster
-------------------------------------------------------------

Sign-off read the top's hold slack at FF as +4.0 ps in shift and +4.3 ps in
functional mode, where the flow's last repair had read +10.1 ps and its
final report +10.2 ps. Both worst paths start at crossbar queue registers
behind a slot gate and end at ``u_xbar.output_data``::

    hold/shift/FF 0.004028 ns (at least 0),
      u_xbar.g_source[0].g_bank[1].u_queue.g_slot[0].entry[25]$_DFF_P_/QN to u_xbar.output_data[35]$_DFF_P_/SI
    hold/func/FF 0.004256 ns (at least 0),
      u_xbar.g_source[1].g_bank[2].u_queue.g_slot[3].entry[31]$_DFF_P_/QN to u_xbar.output_data[101]$_DFF_P_/D

and in the flow's final report, fast corner::

    u_xbar.output_data[111]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  268.45  278.63   10.18 (MET)

We took the 40 worst hold endpoints of each mode from sign-off's FF session
and timed them first as sign-off does (one corner, OpenROAD, sign-off's
SPEF) and then in the flow's own session, changing one thing at a time
(``flow/reports/hold_endpoints.tcl`` for the flow's session). Sign-off's way
gave sign-off's figures exactly. The flow's session gave them too as soon as
it read sign-off's SPEF, within 0.05 ps on the worst paths and within 0.8 ps
on all 40 (the largest on the descriptor SRAM's inputs):

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - func FF, ``output_data[101]``
     - shift FF, ``output_data[35]``
   * - sign-off, as reported
     - sign-off's
     - +4.26
     - +4.03
   * - sign-off's way, one corner
     - sign-off's
     - +4.26
     - +4.03
   * - sign-off's way, the kit's sequential views
     - sign-off's
     - +4.26
     - no clock (see below)
   * - sign-off's way
     - OpenROAD's extraction without via resistance
     - +6.24
     - +6.66
   * - sign-off's way
     - the flow's (``6_final.spef``)
     - +10.26
     - +10.22
   * - the flow's session, both corners and modes
     - sign-off's, each corner
     - +4.26
     - +4.05
   * - the flow's session, SPEF read once
     - sign-off's
     - +4.26
     - not read (see below)
   * - the flow's session, both corners and modes
     - the flow's
     - +10.32
     - +10.25

The cause is the parasitics. Sign-off extracts with OpenROAD, the platform's
rules and a resistance on every via layer (17.2 ohm a cut on V1 to V3, 11.8
on V4 and V5, 8.2 on V6 and V7). The flow extracts with the layout tool's
own engine and the same rules file, and its database carries the same via
resistances. Without them OpenROAD's extraction reads +6.2 and +6.7 ps, so
the vias are worth about 2 ps on these paths, and the other 4 ps lie in how
the two engines extract the same wires. The corner, the derates (the same
SDC lines in both), the tile's fast view and the way the SPEF is read do not
move the figure. The flow's session loads the tile's fast view beside the
slow one, and the 30 worst paths through tile pins agreed with sign-off
within 0.16 ps on sign-off's SPEF, so the fast view holds its own
clock-to-output there (225 ps at FF against 429 ps at SS on
``contrib_valid``). Reading the SPEF once or once for each corner gave the
same figures.

Along the worst path sign-off's extraction is slower everywhere. On the
common trunk down to ``clkbuf_3_0__f_clk`` the common-path credit takes the
difference out, so what counts are the branches below it. Sign-off's
capture branch is 6.9 ps slower there, and its launch branch, which leaves
the trunk through the slot gate, 1.8 ps slower:

.. list-table::
   :header-rows: 1

   * - Point of ``output_data[35]/SI`` at FF (ps)
     - Sign-off's SPEF
     - The flow's SPEF
   * - launch clock at the queue register (early)
     - 230.6
     - 225.2
   * - capture clock at ``output_data[35]`` (late)
     - 281.0
     - 270.2
   * - data at ``SI``
     - 284.3
     - 280.2
   * - required
     - 280.3
     - 270.0
   * - slack
     - +4.03
     - +10.21

On the tree's nets the driver-to-sink resistance of the two SPEF files
agrees within 1%. The capacitance does not sit in the same places. Sign-off's
extraction has 5% less in all (34.9 against 37.0 pF) but puts more of it at
the far end of the long nets, so their wire delay is higher
(``clknet_0_clk`` 18.7 against 16.4 ps, ``clknet_3_0__f_clk`` 20.9 against
18.2 ps, ``clknet_4_2__f_clk`` 5.5 against 3.3 ps, by Elmore on the SPEF
files alone). None of the layout tool's extraction settings that we tried
(coupling threshold, resistance merge limit, the LEF's resistances, coupling
reach, context depth, exact pricing of every net) moved the worst path by
more than 0.2 ps.

The gap depends on the path. On the 40 worst endpoints the flow read
functional hold 2.2 ps and shift hold 1.7 ps better than sign-off on
average, 6.0 to 6.2 ps on the worst ones, whose capture branches run nine
buffers deep, and on the broadcast inputs of the tiles it read about 5 ps
worse. In release 1.1 the same comparison gave 2.7 ps (10.1 against 7.4 ps,
run H11). A larger routed margin would therefore pad many paths that already
meet on sign-off's extraction.

Fix. The routed hold repair and the flow's last hold figure must read
sign-off's extraction. After detailed routing the flow should write the DEF,
extract it with OpenROAD as sign-off does, read that SPEF for every scene,
repair hold to the 10 ps margin on it, route the touched nets again and
report on the same SPEF. At FF in REL3, 17 endpoints stand under 10 ps on
sign-off's extraction (12 in shift and 6 in functional mode, one of them in
both, and 16 in the crossbar), so we expect about 17 more buffers.
Confidence is high for the cause. The fix was not tried.

Two things turned up on the way. The routed repair script reads the SPEF
before ``modes.tcl`` defines the shift scenes, so those scenes see no wires
until the repair extracts again. In the test they read +20.9 ps on
``output_data[35]`` and -37 ps on ``u_tile2/scan_in[0]``. No REL3 figure
rests on them, but any report between the two steps would be wrong, and
the SPEF should be read again for the shift scenes. OpenROAD's timer with
the kit's own sequential views gives no clock to the registers behind a
clock gate in shift mode, where ``scan_en`` is held at 1. Sign-off times
them with its own copy of those views, and the flow's timer times them with
the kit's, so this is not a cause here.

Top hold buffers: the repairs before routing pad past their margin
---------------------------------------------------------------------

The top carries 546 hold buffers against the target of 520. We ran
``make hold-report``'s scripts on the REL3 databases with sign-off's
parasitics, and the counts equal those of run REC4. Against release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 (run H11)
     - REL3
   * - memory inputs
     - 239 (descriptor SRAM 224)
     - 222 (descriptor SRAM 193, 191 of them on write data, map SRAMs 29)
   * - input ports to registers
     - 90 (``desc_*`` 66)
     - 144 (``desc_data`` 130, ``desc_valid`` 1)
   * - chain links
     - 141 (crossbar queues 112)
     - 174 (crossbar queues 149)
   * - register to register
     - 0
     - 5
   * - total
     - 469
     - 546

The descriptor inputs and the crossbar's chain links grew. The descriptor
SRAM's inputs took 31 fewer, as its earlier clock was meant to give.

``flow/reports/stage_hold_buffers.tcl`` lists the hold buffers of each saved
stage, so each buffer is known by the repair that added it: 308 after the
tree, 109 at global routing and 129 after detailed routing.
``flow/reports/hold_stage_delays.tcl`` times the worst path to each padded
pin in each mode and corner with each hold buffer's delay on it, and
``flow/reports/hold_surplus.py`` counts the buffers that sign-off's
extraction does not need, that is, those that can go while every mode and
corner keeps 10 ps:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Surplus
     - Added after the tree (surplus)
     - At global routing (surplus)
     - After detailed routing (surplus)
   * - descriptor SRAM inputs
     - 193
     - 1
     - 178 (1)
     - 11 (0)
     - 4 (0)
   * - crossbar queue chain links
     - 149
     - 0
     - 13 (0)
     - 33 (0)
     - 103 (0)
   * - ``desc_data`` inputs
     - 130
     - 25
     - 94 (3)
     - 36 (22)
     - 0 (0)
   * - map SRAM inputs
     - 31
     - 20
     - 9 (5)
     - 21 (15)
     - 1 (0)
   * - other chain links
     - 25
     - 1
     - 12 (0)
     - 4 (1)
     - 9 (0)
   * - the rest
     - 18
     - 1
     - 2 (0)
     - 4 (1)
     - 12 (0)
   * - total
     - 546
     - 48
     - 308 (9)
     - 109 (39)
     - 129 (0)

So 48 buffers are surplus, and 39 of them came from the repair at global
routing. The flow asks the repairs before routing for a hold margin of
-5 ps, so that they leave paths that miss by less than 5 ps on estimated
wires to the repair on extracted wires. The layout tool's repairs did not
work that way in REL3. Once any endpoint missed by more than 5 ps, they
padded every path under 0 ps. At global routing the repair started with one
endpoint beyond -5 ps (worst -7.6 ps), added 109 buffers and ended with
every path at +1.1 ps or more on its estimate. After the tree it started at
-45.0 ps on ``u_desc_in.beat_data[56]``, with 85 endpoints beyond -5 ps,
and added 308.

The ``desc_data`` inputs show it best. Without their buffers these paths
stand at -26 to -38 ps at FF on extraction (-33.6 ps on the median pin),
because the input delay counts from the clock of a reference register and no
common clock path is credited, so the 5% derates apply to the whole latency
(237 ps early at the reference register against 275 ps late at
``u_desc_in.beat_data[0]``, of which only 2 ps is skew). After the tree the
estimate read them about 8 ps worse than extraction does (-45.0 against
-37.3 ps on ``beat_data[56]``), and 27 of the 64 pins got two or three
cells. At global routing 36 pins got one more ``BUFx2``. With all of them
the 64 pins stand at +16.4 to +28.9 ps, and 22 of the ``BUFx2`` can go. In
release 1.1 the same inputs took about one buffer a pin, but without 1.1's
layout we cannot tell whether their need was smaller or only the repairs'
choice of cells differed.

The crossbar's chain links have no surplus. The scan links into crossbar
registers carry 165 buffers (149 of them into queue registers). 142 sit on
the 325 links that join registers behind two different queue-slot gates,
and 23 on the 49 links between a gated and an ungated register. The 2,298
links inside one gate's registers or among ungated ones have none. The
capture clock of a padded link is only 1.5 ps after its launch clock on the
median link at FF, so what they pad is the hold check itself, 8 ps of
uncertainty and the library's hold against a direct QN to SI link. 103 of
the 149 came from the routed repair, and on sign-off's extraction these
links are still short of the margin, as the first section shows. Release
1.1 left this open with 112 buffers, and the chain order still puts
registers of different gates next to each other.

Fix. The repairs before routing must pad only the endpoints that miss by
more than their margin, which the tool layer has to pass to the layout
tool, or leave hold to the repair on extracted wires. The chain order after
the tree should keep each gate's registers together as well as each leaf's.
Without the 48 surplus buffers and with the 17 that the first section's fix
would add, the count would be about 515, an estimate on REL3's layout with
the drivers' loads left as they are. Confidence is high for the counts and
for the repairs' behaviour, and low for why the descriptor inputs doubled
against 1.1.

Tile port skew: the tree as the builder left it
-----------------------------------------------

The tile's port skew is 9.7 ps against 6 ps. It is ``u_bank.busy_flag``,
9.7 ps before the tile's mean arrival at SS::

    port_skew/func/SS/clk 0.0096645 ns (at most 0.044445),
      u_bank.busy_flag$_SDFF_PP0_/CLK at 0.2569, mean 0.2666; 0 of 188 port registers over

The flop sits on ``clknet_leaf_46_clk`` with eleven sequencer registers, all
of them 9.7 to 9.9 ps early, the earliest of the tile.
``flow/reports/register_arrivals.tcl`` and ``flow/reports/clock_spread.py``
read every register's arrival:

.. list-table::
   :header-rows: 1

   * - Run, parasitics
     - Spread (ps)
     - Earliest, latest (ps)
     - ``busy_flag`` (ps)
   * - REL3, placement estimate after the tree
     - 18.8
     - -9.1, +9.7
     - -8.1
   * - REL3, sign-off
     - 19.8
     - -9.9, +9.9
     - -9.7
   * - REC3, placement estimate after the tree
     - 19.8
     - -8.3, +11.5
     - +3.6
   * - REC3, sign-off
     - 16.5
     - -6.0, +10.4
     - +1.4

So the register stood early as soon as the tree was built, and routing and
extraction added 1.6 ps. The spares placed after the tree did not move it,
since no register moved more than 1.5 um from its place before the tree,
and ``busy_flag`` not at all. The early registers are ungated ones below
``clkbuf_leaf_32_clk``, six buffers from the clock port, and the latest are
registers of the weight table, six buffers and a clock gate from it. The
builder balances gated against ungated branches coarsely, and with the tile's
``-max_skew`` of 30 ps it reported this tree at 18.7 ps of skew. With the
spares placed before the tree (REC3) it built a different tree, of 555
buffers, in which the same flop stood +1.4 ps. None of the early registers
is on a path that needs the skew, since the least setup slack through them
is 98 ps. The builder also reported that its reserve for routing already
takes up the 30 ps bound, so a tighter bound alone is unlikely to help.

Fix. After the tree, the leaf buffers that clock port registers should be
trimmed toward the mean on the placement estimate, which already shows the
offset within 2 ps. In memory, ``clkbuf_leaf_46_clk`` as a ``BUFx2`` in
place of a ``BUFx4`` brought ``busy_flag`` from -8.1 to -4.8 ps on the
estimate with the spread unchanged, but its slew and the other port
registers were not checked. Confidence is medium.

Tile threshold mix and area: the repair at global routing resized everything
--------------------------------------------------------------------------------

The tile's SLVT share rose from 7.3% to 14.0% of its routed cells, and its
cell area by 31 um2 beyond the spares. ``flow/reports/cell_mix.tcl`` counts
each saved stage (spares apart):

.. list-table::
   :header-rows: 1

   * - Stage
     - SLVT cells, REL3
     - SLVT cells, REC3
     - Logic and flops (um2), REL3
     - Logic and flops (um2), REC3
   * - after placement
     - 962 (4.3%)
     - 962 (4.3%)
     - 3,872.6
     - 3,872.6
   * - after the tree
     - 1,385 (6.1%)
     - 1,661 (7.2%)
     - 3,891.5
     - 3,888.1
   * - after global routing
     - 3,270 (14.3%)
     - 1,646 (7.1%)
     - 3,913.4
     - 3,887.2
   * - routed
     - 3,270 (14.2%)
     - 1,674 (7.2%)
     - 3,913.4
     - 3,887.2

The share doubled at global routing. There the repair, asked for 20 ps of
setup margin, found no endpoint under it (its worst was 31.3 ps) and still
resized 3,268 cells, 2,393 of them by threshold and 794 to a larger size,
for 9 ps of setup (40.3 ps at its end) and 21.9 um2 (10.7 on logic, 11.2 on
flops). REC3, under the same margins, changed 6 cells at that stage. The
routed repair's 50 ps margin did not take part. In REL3 it started at
51.2 ps and changed no cell for setup, and in REC3, which started at
26.4 ps, it changed 48 cells (36 by threshold) and ended at 7.2% SLVT. Of
the 31 um2 over release 1.1, the sizing at global routing gives 21.9. The
rest cannot be split without 1.1's layout. The tree is 64.6 um2 in REL3
(350 cells) against 94.6 in REC3, and REL3's 252 hold buffers (18.4 um2)
are fewer than 1.1's 364. Leakage rose from 0.543 mW (REC3) to 0.563 mW
for each tile.

Fix. The setup repair at global routing must change only the cells of
failing paths, which the tool layer has to pass to the layout tool, and
leave the last picoseconds to the routed repair on extracted wires. The
flow should report the SLVT share after global routing. A threshold swap
back to RVT where setup allows would recover the share on REL3's layout,
but it changes the implant masks, so it waits for the next change of base
layers. Confidence is high.

Top clock skew and port skew: SRAM clock gates on weak tree nets
-----------------------------------------------------------------

The top's clock skew is the spread of its registers' arrival at SS, 431.7 to
479.0 ps (47.3 ps, release 1.1 33 ps), and its port skew is the largest
offset of a port register from the mean, 29.4 ps (1.1 20 ps), inside
sign-off's bar of 44.4 ps::

    port_skew/func/SS/clk 0.029412 ns (at most 0.044445),
      u_map.skid_data[4]$_DFFE_PP_/CLK at 0.479, mean 0.4495; 0 of 345 port registers over

Both are set by the map output registers (``u_map.map_data`` and
``u_map.skid_data``), the latest of the top, while the earliest are crossbar
queue registers behind their slot gates (-17.8 ps).

After the tree, ``cts_post.tcl`` hangs each SRAM's clock gate on the tree
net one buffer above the driver of the leaf nearest the SRAM (two for the
descriptor SRAM), with the gate halfway to the SRAM. In REL3's tree these
three nets were single-load nets of small buffers, which the builder had not
sized for a gate and some 60 um of wire
(``flow/reports/clock_ancestry.tcl``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Tapped net
     - Driver, wire
     - Registers below, offset at sign-off (ps)
   * - map SRAM 0
     - ``clknet_7_8_0_clk``
     - ``BUFx4``, 66.5 um
     - 122 (``map_data`` 67, ``skid_data`` 55), +28.1 to +29.5
   * - map SRAM 1
     - ``clknet_7_9_0_clk``
     - ``BUFx4f``, 58.2 um
     - 290, +8.8 to +10.9
   * - descriptor SRAM
     - ``clknet_5_2_0_clk``
     - ``BUFx3``, 61.7 um
     - 101 (``u_xbar.input_data`` 57, ``u_desc_in`` 25), +20.9 to +24.0

The skew is in the tree from the start. On the placement estimate after the
tree the spread was 56.3 ps, with the 122 map output registers 31 to 32 ps
late, and global routing, the flow's extraction and sign-off's read 54.0,
46.8 and 47.3 ps. ``flow/reports/sram_gate_load.tcl`` then took the gates
off the tree in memory, on the same estimate:

.. list-table::
   :header-rows: 1

   * - Gates on the estimate after the tree
     - Spread (ps)
     - Map output registers (ps)
     - Descriptor queue registers (ps)
   * - as built
     - 56.3
     - +25.5 to +32.0
     - -3.6 to +42.4
   * - map SRAM gates off the tree
     - 56.3
     - -0.2 to +1.3
     - -0.4 to +45.6
   * - descriptor SRAM gate off the tree
     - 45.9
     - +26.6 to +33.1
     - -2.4 to -0.1
   * - all three off the tree
     - 18.4
     - +1.0 to +2.4
     - +0.8 to +3.1
   * - all three fed by a ``BUFx4`` beside the tapped net's driver
     - 18.4
     - +2.2 to +3.8
     - +0.6 to +4.9

The gates' wire on those nets accounts for all of REL3's spread above
18 ps. It is the fault
that run S2 found in the tile, where a memory gate hung on a tree net made
the registers below it up to 27 ps late and a feed buffer of its own cured
it. The top never got that cure. The rule itself is the same as in release
1.1, except that the descriptor SRAM's gate moved one level up in 1.2
(commit f56e91d), which put it on ``clknet_5_2_0_clk``. Whether a gate lands
on a weak net depends on the tree that the builder makes, and the trees
differ from run to run. Sign-off's timing of run S4's top had a spread of
38.1 ps with ``u_map.map_data`` the earliest registers (-14.6 ps), but that
build's layout was later overwritten, so its tapped nets could not be
checked.

Fix. Each SRAM clock gate at the top gets a feed buffer of its own beside
the tapped net's driver, as the tile's gates have had since run S2, and the
tap level and feed size then set each SRAM's arrival (the descriptor SRAM
ahead of its registers, the map SRAMs level with theirs, since their
``ce_in`` holds the top's worst setup path). The flow should report the
spread and port skew on the estimate after ``cts_post.tcl``, which read the
map output registers within about 3 ps of sign-off. The in-memory figures
are estimates. The feed buffers' effect on the SRAMs' own arrival, on setup and
on the static drop was not checked, and a feed beside a leaf buffer raised
the tile's drop in run REC1. Confidence is high for the cause in REL3 and
medium for how it compares with 1.1.

What was not run
----------------

No layout was made and no fix was tried on a layout. The builds of runs
REC3 and S4 were only read. The hold surplus and
the in-memory gate and leaf changes are estimates, with every other wire and
load left as it was. Release 1.1 has no build on disk, so its figures are
the records', and no 1.1 layout could be compared path by path. Run S4's top
could be read only through its sign-off timing. The figures that involve an
SRAM rest on its typical-only views and are estimates, as everywhere in this
project.
