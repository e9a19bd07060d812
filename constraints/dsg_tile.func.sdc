# Scatter tile (dsg_tile), functional mode. Times in ps, loads in fF.

# Core clock
create_clock -name clk -period 888.9 [get_ports clk]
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

# Port groups
set long_inputs [get_ports {rst_n bcast_valid bcast_data[*] drain_start}]
set long_outputs [get_ports {bcast_ready drain_valid drain_data[*]}]
set spoke_inputs [get_ports {tile_id[*] contrib_credit[*] bank_valid bank_data[*]}]
set spoke_outputs [get_ports {contrib_valid contrib_data[*] tile_done}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_out_rst_n}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Every core port meets a register in the top. Outside the tile a path takes
# that register's clock to output (110 ps at SS) or its setup (45 ps), plus
# the wire: up to 200 um to the west band or the period controller for the
# broadcast, drain and reset (180 ps with repeaters), and under 40 um for the
# spokes at the crossing (45 ps behind one driver).
#   long input    110 + 180 = 290, taken as 300
#   long output   180 + 45  = 225, taken as 230
#   spoke input   110 + 45  = 155, taken as 160
#   spoke output  45 + 45   = 90,  taken as 100
# Hold assumes the fastest top register (30 ps clock to output at FF) with no
# wire, and a capture hold of 20 ps.

# Broadcast, drain and reset
set_input_delay {*}$core_reference -max 300 $long_inputs
set_input_delay {*}$core_reference -min 30 $long_inputs
set_output_delay {*}$core_reference -max 230 $long_outputs
set_output_delay {*}$core_reference -min -20 $long_outputs

# Contribution and bank spokes, status, identity
set_input_delay {*}$core_reference -max 160 $spoke_inputs
set_input_delay {*}$core_reference -min 30 $spoke_inputs
set_output_delay {*}$core_reference -max 100 $spoke_outputs
set_output_delay {*}$core_reference -min -20 $spoke_outputs

# Scan ports are quiet in this mode. They are timed like the broadcast so
# that no endpoint is left open once the chains are stitched.
set_input_delay {*}$core_reference -max 300 $scan_inputs
set_input_delay {*}$core_reference -min 30 $scan_inputs
set_output_delay {*}$core_reference -max 230 $scan_outputs
set_output_delay {*}$core_reference -min -20 $scan_outputs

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
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring to core hold: the two clocks have no fixed phase, so a hold check
# between them means nothing. The bound above stays.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring. The acknowledge toggle, busy flag and core reset enter the
# ring domain through synchronizers, and read data is held until the
# acknowledge is seen there. The same one-period bound applies.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Core to ring hold, for the same reason as ring to core.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
