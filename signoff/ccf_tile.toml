include = "signoff/ccf_tile.limits.toml"
design = "designs/ccf_tile.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/ccf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ccf_tile.sdc"]

# tile ports: 376 ps outside on every port, so that the top delivers and
# captures within 250 ps and keeps 126 ps for skew between levels and derate
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the top's memories, simulated when the tile is tested in the top's testbench
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Every tile reset is synchronous, so the tile has no reset bypass for test_mode to select. The port is
# kept so that every tile has the top's full set of test controls.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's resets are synchronous and have no test bypass"

# scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before placement and stitches the chains by location after it"

[files]
synth = "build/ccf_tile/1_synth/ccf_tile.v"
odb = "build/ccf_tile/8_eco/ccf_tile.odb"
gds = "build/ccf_tile/9_final/ccf_tile.gds"

# power over the sustained stream of the workload run, from its first accepted beat to its last
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
