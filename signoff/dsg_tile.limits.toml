# Scatter tile (dsg_tile), hardened once and placed four times: limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 24,000 cells of one tile
cells = 48000

[limits]
# the tile's share of the 3% static drop per rail; the top holds the other 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeregfile_128x64 = 2.5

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

# outline from the tile's 54% starting utilization, from the RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 9372
