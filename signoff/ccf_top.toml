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
lef = "build/ccf_tile/views/ccf_tile.lef"
gds = "build/ccf_tile/views/ccf_tile.gds"
lib = { slow = "build/ccf_tile/views/ccf_tile_SS.lib", typical = "build/ccf_tile/views/ccf_tile_TT.lib", fast = "build/ccf_tile/views/ccf_tile_FF.lib" }

# scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before placement and stitches the chains by location after it, so each tile's scan input comes from the top's own share of its chain, which the tile reads only while scan_en is high"

# ports that carry nothing in this design
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[78]", "s_axis_tdata[79]", "s_axis_tdata[94]", "s_axis_tdata[95]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "the slave answers every transfer alike, so burst, protection and the sequential bit of htrans are not read, and bits 15:14 of each 16-bit sample field are unused"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:49 of the output word are reserved and read as zero"

# crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bus_req", "u_regs.core_ack", "u_regs.core_ready"]
reason = "request, acknowledge and core-ready levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is asynchronous to clk and enters its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bus_write", "u_ahb_slave.bus_wdata", "u_ahb_slave.bus_addr"]
reason = "command registers, held from before the request rises until the acknowledge falls, read by the core only after its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_error"]
reason = "response registers, loaded before the acknowledge rises and held until the request falls, read by the bus side only after its acknowledge synchronizer shows the acknowledge"

[files]
synth = "build/ccf_top/1_synth/ccf_top.v"
odb = "build/ccf_top/8_eco3/ccf_top.odb"
gds = "build/ccf_top/9_final/ccf_top.gds"

# power over the sustained stream of the workload run, from its first accepted beat to its last
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
