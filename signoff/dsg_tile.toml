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
