# Scatter tile (dsg_tile), functional mode. Times in ps, loads in fF.

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slope tables and bank register files have typical views only, so their
# delays get a 10% derate each way and their setup and hold checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# Scan is off in this mode: every scan flop takes D and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Scan data pins
# The SI pin behind each lockup latch is left out of the cut below, since
# that path crosses from ring_clk to clk and keeps its bound.
set scan_si_crossing {} ;# scan_si
set scan_si_nets [get_nets -quiet -of_objects [get_pins -quiet -hierarchical scan_lockup*/Q]] ;# scan_si
for {set scan_si_depth 0} {$scan_si_depth < 16 && [llength $scan_si_nets]} {incr scan_si_depth} { ;# scan_si
    set scan_si_next {} ;# scan_si
    foreach scan_si_pin [get_pins -quiet -of_objects $scan_si_nets -filter "direction == input"] { ;# scan_si
        set scan_si_cell [get_cells -of_objects $scan_si_pin] ;# scan_si
        if {[get_property $scan_si_pin lib_pin_name] eq "SI"} { ;# scan_si
            dict set scan_si_crossing [get_full_name $scan_si_pin] 1 ;# scan_si
        } elseif {[regexp {^(BUF|HB|INV)} [get_property $scan_si_cell ref_name]]} { ;# scan_si
            lappend scan_si_next {*}[get_nets -of_objects [get_pins -of_objects $scan_si_cell -filter "direction == output"]] ;# scan_si
        } ;# scan_si
    } ;# scan_si
    set scan_si_nets $scan_si_next ;# scan_si
} ;# scan_si
set scan_si_pins {} ;# scan_si
foreach scan_si_pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"] { ;# scan_si
    if {![dict exists $scan_si_crossing [get_full_name $scan_si_pin]]} { lappend scan_si_pins $scan_si_pin } ;# scan_si
} ;# scan_si
# While scan_en is 0 a scan flop loads D, so nothing that reaches its SI pin
# is sampled in this mode, and both checks there are false. The shift mode
# times every SI path. The tile's timing views are written without the lines
# marked scan_si, since the top times the tile's scan inputs through them in
# both modes.
if {[llength $scan_si_pins]} { set_false_path -to $scan_si_pins } ;# scan_si

# Port groups
set long_inputs [get_ports {rst_n bcast_valid bcast_data[*] drain_start}]
set long_outputs [get_ports {bcast_ready drain_valid drain_data[*]}]
set spoke_inputs [get_ports {tile_id[*] contrib_credit[*] bank_valid bank_data[*]}]
set spoke_outputs [get_ports {contrib_valid contrib_data[*] tile_done}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_out_rst_n}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Every late budget is derived in the plan (section The 1.25 GHz grade) from
# flat timing of release 1.4: the top's side of the worst of the four tiles
# at SS, which holds the top register's clock against the tile's mean, OCV on
# the latency that the trees do not share, the top's logic and wire and the
# capture, plus 70 ps, rounded up to 10 ps. Hold budgets take the earliest
# top register at FF, less 10 ps. Outputs promise 40 ps of hold outside,
# which the tile's output registers give without padding.

# Broadcast, drain and reset
set_input_delay {*}$core_reference -max 280 [get_ports rst_n]
set_input_delay {*}$core_reference -max 270 [get_ports drain_start]
set_input_delay {*}$core_reference -max 340 [get_ports bcast_valid]
set_input_delay {*}$core_reference -max 440 [get_ports {bcast_data[*]}]
# Hold budgets of drain_start, bank_valid and contrib_credit follow the
# earliest arrival at FF of the tops routed at 800 ps (runs G6 to G9), less
# 10 ps, rounded down to 5 ps: 13.0 and 11.9 ps in run G7, 8.7 ps in G9.
set_input_delay {*}$core_reference -min 15 [get_ports {rst_n bcast_valid}]
set_input_delay {*}$core_reference -min 0 [get_ports drain_start]
# The broadcast data reached a tile 9.6 ps after its mean at FF in run G6,
# so its hold budget is that, less 10 ps, rounded down to 5 ps.
set_input_delay {*}$core_reference -min -5 [get_ports {bcast_data[*]}]
set_output_delay {*}$core_reference -max 300 [get_ports bcast_ready]
set_output_delay {*}$core_reference -max 230 [get_ports drain_valid]
set_output_delay {*}$core_reference -max 310 [get_ports {drain_data[*]}]
set_output_delay {*}$core_reference -min -40 $long_outputs

# Contribution and bank spokes, status, identity
# The crossbar decodes the owning bank of each contribution ahead of its
# input registers, so the contribution's budget carries that logic.
set_input_delay {*}$core_reference -max 300 [get_ports {contrib_credit[*]}]
set_input_delay {*}$core_reference -max 270 [get_ports bank_valid]
set_input_delay {*}$core_reference -max 310 [get_ports {bank_data[*]}]
# The top ties each tile's number to tie cells beside its pins, so no edge
# starts a path there, and the budget is a nominal 40 ps. The number reaches
# the ring's address match, which at 800 ps kept 13 ps under its one-period
# bound with 160 ps.
set_input_delay {*}$core_reference -max 40 [get_ports {tile_id[*]}]
set_input_delay {*}$core_reference -min 5 [get_ports {tile_id[*]}]
set_input_delay {*}$core_reference -min -5 [get_ports {contrib_credit[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports bank_valid]
set_input_delay {*}$core_reference -min -5 [get_ports {bank_data[*]}]
set_output_delay {*}$core_reference -max 430 [get_ports {contrib_data[*]}]
set_output_delay {*}$core_reference -max 240 [get_ports contrib_valid]
set_output_delay {*}$core_reference -max 160 [get_ports tile_done]
set_output_delay {*}$core_reference -min -40 $spoke_outputs

# Scan ports are quiet in this mode, and timed from the top's scan pins,
# whose own budget is 400 ps, across the top. Chain 3 starts on the ring
# clock tree.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -max 600 $core_scan_inputs
set_input_delay {*}$core_reference -min -10 $core_scan_inputs
set_input_delay {*}$ring_reference -max 600 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_reference -min -10 [get_ports {scan_in[3]}]
set_output_delay {*}$core_reference -max 570 $scan_outputs
set_output_delay {*}$core_reference -min -40 $scan_outputs
# The tester strobes scan_out only while it shifts, where the shift mode
# times it, so the functional checks on the scan outputs are false.
set_false_path -to [get_ports {scan_out[*]}] ;# scan_si

# Ring. Neighbouring nodes are up to 250 um apart, which needs about 300 ps
# each way. We give each side a quarter of the 4 ns period.
set_input_delay {*}$ring_reference -max 1000 $ring_inputs
set_input_delay {*}$ring_reference -min 30 $ring_inputs
set_output_delay {*}$ring_reference -max 1000 $ring_outputs
set_output_delay {*}$ring_reference -min -20 $ring_outputs

# Ring to core. Every such path ends in a two-flop synchronizer (request
# toggle, ring reset) or at core registers that load ring data only after the
# synchronized request, while the ring side holds it. One core period keeps a
# whole cycle for the synchronizer to settle and the held data ahead of it.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring to core hold: the two clocks have no fixed phase, so a hold check
# between them means nothing. The bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring. The acknowledge toggle, busy flag and core reset enter the
# ring domain through synchronizers, and read data is held until the
# acknowledge is seen there. The same one-period bound applies.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Core to ring hold, for the same reason as ring to core.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
