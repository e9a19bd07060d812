# dsg_top, scan shift mode (ps, fF)

# One tester clock drives both clock ports at 100 MHz, so the two clocks are
# timed together here. Chains that pass from the ring tree to the core tree
# cross through a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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

# Shifting holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Functional data pins
# While scan_en is 1 a scan flop loads SI, so nothing that reaches its D pin
# is sampled in this mode, and hold there is false. The flop's timing view
# keeps a hold check on D that no condition names, beside the two for
# scan_en low, and case analysis leaves that one in place, so it is cut here.
# Left in, it held the ring core port's clk to ring_clk paths and took 277
# hold buffers in the tile and 413 in the top. Setup stays as the bound,
# and paths from the ports keep their hold checks.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# tester drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan ports, a fifth of the shift period each way
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 2000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester with the same budget
set core_in [get_ports {desc_valid desc_data[*] map_ready}]
set core_out [get_ports {desc_ready map_valid map_data[*] map_last}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# core reset
# rst_n stays asynchronous in shift and reaches only the first stage of its
# synchronizer, so it keeps a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
