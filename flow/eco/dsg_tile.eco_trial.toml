# Spare-cell ECO trials on the routed tile, judged for a metal-only change
include = "signoff/dsg_tile.limits.toml"
design = "designs/dsg_tile.json"
name = "dsg_tile-eco-$trial"

[vars]
trial = "A"
trial_dir = "build/eco-trial/A"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[files]
synth = "build/dsg_tile/synth/dsg_tile.v"
def = "$trial_dir/eco.def"

[[mode]]
name = "func"
sdc = ["constraints/dsg_tile.func.sdc"]

[frozen]
start = "build/dsg_tile/flow/results/asap7/dsg_tile/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change on spare cells is made in metal alone, so every cell stays where it is and the tile keeps its pins and outline"
