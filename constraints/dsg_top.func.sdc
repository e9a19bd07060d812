# dsg_top, functional mode (ps, fF)

# core clock, 1.25 GHz
create_clock -name clk -period 800 [get_ports clk]

# configuration ring, 250 MHz, asynchronous to clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have typical views only, so their delays take 10% each way, and
# their setup and hold checks grow by 10%.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams
set_timing_derate -cell_check -early 1.10 $srams
set_timing_derate -cell_check -late 1.10 $srams

# Scan shift has its own mode, so scan_en is held low here.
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
# times every SI path. The hand-off's timing views are written without the
# lines marked scan_si.
if {[llength $scan_si_pins]} { set_false_path -to $scan_si_pins } ;# scan_si

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# descriptor link
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 400 $desc_in
set_input_delay {*}$core -min 0 $desc_in
set_output_delay {*}$core -max 400 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# map link
set map_out [get_ports {map_valid map_data[*] map_last}]
set_input_delay {*}$core -max 355 [get_ports map_ready]
set_input_delay {*}$core -min 0 [get_ports map_ready]
set_output_delay {*}$core -max 355 $map_out
set_output_delay {*}$core -min 0 $map_out

# configuration ring; ring_rst_n comes from the ring master on ring_clk
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# core reset
# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# We bound its wire to one clk period instead of giving it a budget, and drop
# the hold check, which means nothing for an asynchronous input.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports, held still by the tester in this mode
# Chain 3 of the top and of each tile starts on the ring clock tree, so its
# input is timed on ring_clk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18]}]
set ring_chains [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[19]}]
set_input_delay {*}$core -max 400 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_input_delay {*}$ring -max 400 $ring_chains
set_input_delay {*}$ring -min 0 $ring_chains
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The tester strobes scan_out only while it shifts, where the shift mode
# times it, so the functional checks on the scan outputs are false.
set_false_path -to [get_ports {scan_out[*]}] ;# scan_si

# ring to core
# Each ring_clk to clk path ends at the first stage of a two-flop synchronizer,
# or at a core register that loads the ring's holding register only after the
# request has passed that synchronizer, while the ring side holds it stable.
# One clk period bounds the skew between the held data and the request.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring
# The acknowledge, the busy flag and the reset enter the ring domain through
# two-flop synchronizers, and read data is held in the core until the
# acknowledge has been seen there. The same bound applies.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
