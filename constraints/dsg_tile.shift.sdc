# Scatter tile (dsg_tile), scan shift mode. Times in ps, loads in fF.

# Tester clock. One 100 MHz tester clock drives both clock ports, so the two
# clocks share their edges here and every path between them is timed,
# including the lockup latch where a chain passes from the ring tree to the
# core tree.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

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

# Shift: every scan flop takes SI, and every clock gate is held open by its
# test enable.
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

# Scan chains. The top gives its scan pins 2.0 ns outside the chip, and its
# own wiring from the south edge to a tile's east edge takes up to 0.5 ns, so
# the tile's chains see 2.5 ns each way. Chain 3 starts on the ring clock
# tree.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -max 2500 $core_scan_inputs
set_input_delay {*}$core_reference -min -10 $core_scan_inputs
set_input_delay {*}$ring_reference -max 2500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_reference -min -10 [get_ports {scan_in[3]}]
set_output_delay {*}$core_reference -max 2500 $scan_outputs
set_output_delay {*}$core_reference -min -40 $scan_outputs

# Functional ports keep the budgets of the functional constraints, which are
# far inside the shift period.
set_input_delay {*}$core_reference -max 280 [get_ports rst_n]
set_input_delay {*}$core_reference -max 270 [get_ports drain_start]
set_input_delay {*}$core_reference -max 340 [get_ports bcast_valid]
set_input_delay {*}$core_reference -max 440 [get_ports {bcast_data[*]}]
set_input_delay {*}$core_reference -min 15 [get_ports {rst_n bcast_valid}]
set_input_delay {*}$core_reference -min 0 [get_ports drain_start]
set_input_delay {*}$core_reference -min -5 [get_ports {bcast_data[*]}]
set_output_delay {*}$core_reference -max 300 [get_ports bcast_ready]
set_output_delay {*}$core_reference -max 230 [get_ports drain_valid]
set_output_delay {*}$core_reference -max 310 [get_ports {drain_data[*]}]
set_output_delay {*}$core_reference -min -40 $long_outputs
set_input_delay {*}$core_reference -max 300 [get_ports {contrib_credit[*]}]
set_input_delay {*}$core_reference -max 270 [get_ports bank_valid]
set_input_delay {*}$core_reference -max 310 [get_ports {bank_data[*]}]
set_input_delay {*}$core_reference -max 40 [get_ports {tile_id[*]}]
set_input_delay {*}$core_reference -min 5 [get_ports {tile_id[*]}]
set_input_delay {*}$core_reference -min -5 [get_ports {contrib_credit[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports bank_valid]
set_input_delay {*}$core_reference -min -5 [get_ports {bank_data[*]}]
set_output_delay {*}$core_reference -max 430 [get_ports {contrib_data[*]}]
set_output_delay {*}$core_reference -max 240 [get_ports contrib_valid]
set_output_delay {*}$core_reference -max 160 [get_ports tile_done]
set_output_delay {*}$core_reference -min -40 $spoke_outputs
set_input_delay {*}$ring_reference -max 1000 $ring_inputs
set_input_delay {*}$ring_reference -min 30 $ring_inputs
set_output_delay {*}$ring_reference -max 1000 $ring_outputs
set_output_delay {*}$ring_reference -min -20 $ring_outputs
