include = "signoff/ccf_tile.limits.toml"
design = "designs/ccf_tile.json"

# the top's memories, simulated when the tile is tested in the top's testbench
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
