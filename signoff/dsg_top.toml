# Diffuse-scatter generator top level (dsg_top)
include = "signoff/dsg_top.limits.toml"
design = "design.json"

# The top runs the whole engine, tiles included, in its benches and gate
# simulations, so every tool gets more time.
patience = 4

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# the routed tile, placed four times
[[macro]]
name = "dsg_tile"
lef = "build/dsg_tile/views/dsg_tile.lef"
gds = "build/dsg_tile/flow/results/asap7/dsg_tile/base/6_final.gds"
lib = { slow = "build/dsg_tile/views/dsg_tile_ss.lib", typical = "build/dsg_tile/views/dsg_tile_tt.lib", fast = "build/dsg_tile/views/dsg_tile_ff.lib" }

[files]
synth = "build/dsg_top/synth/dsg_top.v"
def = "build/dsg_top/flow/results/asap7/dsg_top/base/6_final.def"
gds = "build/dsg_top/flow/results/asap7/dsg_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsg_top.shift.sdc"]

# The saturation flag's own program on the same bench. The bench's twelve
# runs are taken by the locked programs, so this one counts for coverage and
# mutants in CI; the release bars leave extra benches out.
[[extra_bench]]
top = "dsg_tb"
files = ["tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturated"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup3"]
reason = "lockup latch where scan chain 3 passes from the ring clock tree to the core clock tree"

# clocks and the core reset, which has a bound and no budget
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

# scan enable, held by case analysis in func
[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# scan chains in func, held still by the tester and timed like the descriptor link
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core reset, asynchronous at its port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.sync_stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the first stage of the top's reset synchronizer"

# ring node of the top
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_ring.out_rst_n"]
reason = "each domain's reset is synchronized into the other, so that either clears both ends of the ring node's crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_core_port.ack_level"]
reason = "request and acknowledge levels of the ring node's handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data"]
reason = "the ring's holding register stays still until the acknowledge returns, and the core copies it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.read_hold"]
reason = "read data stays still in the core until the acknowledge has crossed, and the ring node loads it after that synchronizer"

# descriptor, map and ring links in shift, held by the tester with a fifth
# of the 10 ns shift period each way
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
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
files = ["tb/dsg_tb.sv"]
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
files = ["tb/dsg_tb.sv"]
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

# SEED0 writes to tile 0 against a descriptor that starts the engine. A write
# taken on its first attempt lands once, within the start hold, so the
# descriptor draws from the new seed. A core port that served the request
# again while it stayed high would reload the PRNG after the first facets.
[[extra_bench]]
top = "dsg_tb"
files = ["tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=seedstart"]

# A core reset in mid-traffic at several rst_n and ring_clk phases, with
# descriptor beats offered and a map held, so that desc_ready and map_valid
# must fall in the cycle after the internal reset asserts.
[[extra_bench]]
top = "dsg_reset_ports_tb"
files = ["tb/dsg_reset_ports_tb.sv"]
timescale = "1ns/1ps"

# Weight table reads sent to busy tiles while every facet of a 64 x 64 grid
# survives. Each must come back refused, since a weight read borrows
# pipeline 0's lookup port. The same reads, sent again with the engine idle,
# must be taken and return the entries.
[[extra_bench]]
top = "dsg_tb"
files = ["tb/dsg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=weightread"]
