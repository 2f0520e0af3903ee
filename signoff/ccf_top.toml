include = "signoff/ccf_top.limits.toml"
design = "designs/ccf_top.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/ccf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ccf_top.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# the hardened tile; its views come from the tile's own flow
[[macro]]
name = "ccf_tile"

[files]
synth = "build/ccf_top/1_synth/ccf_top.v"
odb = "build/ccf_top/5_place/ccf_top.odb"
