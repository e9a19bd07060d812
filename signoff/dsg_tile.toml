# Scatter tile (dsg_tile), hardened once and placed four times
include = "signoff/dsg_tile.limits.toml"
design = "designs/dsg_tile.json"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# the top's own macros, simulated in the bench around the tile
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[files]
synth = "build/dsg_tile/synth/dsg_tile.v"
def = "build/dsg_tile/flow/results/asap7/dsg_tile/base/6_final.def"
gds = "build/dsg_tile/flow/results/asap7/dsg_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsg_tile.shift.sdc"]

# The saturation flag's own program on the same bench. The bench's twelve
# runs are taken by the locked programs, so this one counts for coverage and
# mutants in CI; the release bars leave extra benches out.
[[extra_bench]]
top = "dsg_tb"
files = ["rtl/dsg_sram_64x256.v", "rtl/dsg_sram_256x128.v", "rtl/dsg_desc_in.v", "rtl/dsg_desc_queue.v", "rtl/dsg_bcast.v", "rtl/dsg_xbar_queue.v", "rtl/dsg_xbar_arbiter.v", "rtl/dsg_xbar.v", "rtl/dsg_period_ctrl.v", "rtl/dsg_map_out.v", "rtl/dsg_top_regs.v", "rtl/dsg_top.v", "tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturated"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 3 passes from the ring clock tree to the core clock tree"

[[allow]]
what = "unread_input"
names = ["bank_data[24]", "bank_data[25]"]
reason = "bin[1:0] of a bank contribution; the owning bank and the local index fix them, so the bank does not read them"

# Crossings between the ring and core domains, as the ring node builds them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_core_port.ack_level", "u_seq.busy"]
reason = "request and acknowledge levels of the four-phase handshake, and the busy flag that guards ring writes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_ring.out_rst_n"]
reason = "each domain's reset is synchronized into the other one, so either reset clears both ends of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data"]
to = ["u_ring.u_core_port.access_write", "u_ring.u_core_port.access_addr", "u_ring.u_core_port.access_data"]
reason = "the ring holding register stays stable until the acknowledge returns, and the core copies it only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.read_hold"]
to = ["u_ring.read_result"]
reason = "read data is held in the core until the next read, and the ring takes it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "the tile number is tied to a constant in the top"

# Port budgets of the tile, as the plan derives them from flat timing of
# release 1.4 (section The 1.25 GHz grade). Where a group's ports differ, the entry
# holds the least of them.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.015, 0.28]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bcast_valid"
input_ns = [0.015, 0.34]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bcast_data"
input_ns = [-0.005, 0.44]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bcast_ready"
output_ns = [-0.04, 0.30]
load_ff = 10

[[timing.port]]
name = "drain_*"
input_ns = [0.0, 0.27]
output_ns = [-0.04, 0.23]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "contrib_*"
input_ns = [-0.005, 0.30]
output_ns = [-0.04, 0.24]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bank_valid"
input_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bank_data"
input_ns = [-0.005, 0.31]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tile_*"
input_ns = [0.005, 0.04]
output_ns = [-0.04, 0.16]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring links between neighbouring nodes, a quarter of the 4 ns period each way
[[timing.port]]
name = "ring_in_*"
input_ns = [0.03, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.02, 1.0]
load_ff = 10

# scan enable, held by case analysis in both modes
[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# scan chains: quiet in func, timed from the top's scan pins across the top
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.010, 0.57]
output_ns = [-0.04, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains in shift: the top's 2.0 ns outside the chip and up to 0.5 ns
# across the top
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.010, 2.5]
output_ns = [-0.04, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The 1.25 GHz grade: the core clock closes at 800 ps, inside the
# specification's 888.9 ps.
[[goal]]
figure = "period_ns"
max = 0.800

# Two facets into one bin of macro row 0 in every period, each period sent
# once the map before it has left, so that a drain started on a tile_done
# that rose early reads the bin short.
[[extra_bench]]
top = "dsg_tb"
files = ["rtl/dsg_sram_64x256.v", "rtl/dsg_sram_256x128.v", "rtl/dsg_desc_in.v", "rtl/dsg_desc_queue.v", "rtl/dsg_bcast.v", "rtl/dsg_xbar_queue.v", "rtl/dsg_xbar_arbiter.v", "rtl/dsg_xbar.v", "rtl/dsg_period_ctrl.v", "rtl/dsg_map_out.v", "rtl/dsg_top_regs.v", "rtl/dsg_top.v", "tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=samebin"]

# The locked runs again with clk at 799 ps. At 800 ps the 4 ns ring period
# is exactly five core periods, so every run meets the ring clock at one
# phase. At 799 ps the phase moves by 5 ps a ring cycle and passes through
# the whole core period in 160 ring cycles. The bench takes the first
# +period_ns on its command line, so the value here wins over the one that
# sign-off adds at the end.
[[extra_bench]]
top = "dsg_tb"
files = ["rtl/dsg_sram_64x256.v", "rtl/dsg_sram_256x128.v", "rtl/dsg_desc_in.v", "rtl/dsg_desc_queue.v", "rtl/dsg_bcast.v", "rtl/dsg_xbar_queue.v", "rtl/dsg_xbar_arbiter.v", "rtl/dsg_xbar.v", "rtl/dsg_period_ctrl.v", "rtl/dsg_map_out.v", "rtl/dsg_top_regs.v", "rtl/dsg_top.v", "tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=smoke +period_ns=0.799",
            "+test=random +period_ns=0.799",
            "+test=random +seed=2 +period_ns=0.799",
            "+test=bank +period_ns=0.799",
            "+test=period +period_ns=0.799",
            "+test=ring +period_ns=0.799",
            "+test=reset +period_ns=0.799",
            "+test=reset +seed=3 +period_ns=0.799",
            "+test=crossing +period_ns=0.799",
            "+test=backpressure +period_ns=0.799",
            "+test=workload +period_ns=0.799",
            "+test=direction +period_ns=0.799"]

# Round-robin order of the merge, at the tile's own ports. The bench holds
# the credit returns until every bank's queue holds eight survivors, then
# returns them and fails when a bank with a survivor and a credit is passed
# over by more than three sends. The top's benches cannot see this order,
# because any order of the sends gives the same map.
[[extra_bench]]
top = "dsg_merge_order_tb"
files = ["tb/dsg_merge_order_tb.sv"]
timescale = "1ns/1ps"

# SEED0 writes to tile 0 against a descriptor that starts the engine. A write
# taken on its first attempt lands once, within the start hold, so the
# descriptor draws from the new seed. A core port that served the request
# again while it stayed high would reload the PRNG after the first facets.
[[extra_bench]]
top = "dsg_tb"
files = ["rtl/dsg_sram_64x256.v", "rtl/dsg_sram_256x128.v", "rtl/dsg_desc_in.v", "rtl/dsg_desc_queue.v", "rtl/dsg_bcast.v", "rtl/dsg_xbar_queue.v", "rtl/dsg_xbar_arbiter.v", "rtl/dsg_xbar.v", "rtl/dsg_period_ctrl.v", "rtl/dsg_map_out.v", "rtl/dsg_top_regs.v", "rtl/dsg_top.v", "tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=seedstart"]

# Weight table reads sent to busy tiles while every facet of a 64 x 64 grid
# survives. Each must come back refused, since a weight read borrows
# pipeline 0's lookup port. The same reads, sent again with the engine idle,
# must be taken and return the entries.
[[extra_bench]]
top = "dsg_tb"
files = ["rtl/dsg_sram_64x256.v", "rtl/dsg_sram_256x128.v", "rtl/dsg_desc_in.v", "rtl/dsg_desc_queue.v", "rtl/dsg_bcast.v", "rtl/dsg_xbar_queue.v", "rtl/dsg_xbar_arbiter.v", "rtl/dsg_xbar.v", "rtl/dsg_period_ctrl.v", "rtl/dsg_map_out.v", "rtl/dsg_top_regs.v", "rtl/dsg_top.v", "tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=weightread"]
