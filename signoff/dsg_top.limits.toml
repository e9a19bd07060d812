# Diffuse-scatter generator top level (dsg_top): limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# the top's share of the 3% static drop per rail; each tile holds the other 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x128 = 4.5

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# configuration ring, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# descriptor link; the sequencer is across the die
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# map link
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# configuration ring data, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring reset, synchronous to ring_clk from the ring master
[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in shift, a fifth of the 10 ns shift period each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload: facets per cycle as a percentage of the peak of 8
[[goal]]
figure = "bench_sustained_rate_pct"
min = 80

# square outline holding the four tiles, their channels and the macro bands, from the RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 64552
