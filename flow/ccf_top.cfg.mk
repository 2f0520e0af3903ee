export DESIGN := ccf_top
export SDC_FILE := flow/sdc/ccf_top.sdc

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ccf_top.json"))["files"]))')
export RTL_FILES
export SYNTH_BLACKBOXES := ccf_tile
export MACRO_NAMES := fakeram7_64x28 fakeram7_256x32
# the routed tile's views
export BLOCK_LEFS := build/ccf_tile/views/ccf_tile.lef
export BLOCK_LIBS_SLOW := build/ccf_tile/views/ccf_tile_SS.lib
export BLOCK_LIBS_TYPICAL := build/ccf_tile/views/ccf_tile_TT.lib
export BLOCK_LIBS_FAST := build/ccf_tile/views/ccf_tile_FF.lib
export BLOCK_GDS := build/ccf_tile/views/ccf_tile.gds
export SYNTH_VT := LVT SLVT
export SYNTH_ABC_PERIOD := 941
export SYNTH_KEEP_ENCODING := ccf_ahb_slave*/w:state

# floorplan
# The tile array sets the height, the strips set the width, and the die keeps 1.6:1.
export FLOOR_ASPECT := 1.6
export FLOOR_CHANNEL := 10.0
export FLOOR_WEST := 36.0
export FLOOR_SOUTH := 20.0
export FLOOR_EAST_SHARE := 0.15
export FLOOR_KEEPOUT_WIDTH := 0.15
export FLOOR_KEEPOUT_HEIGHT := 0.25
export FLOOR_PIN_LAYER_H := M4
export FLOOR_PIN_LAYER_V := M5
# Memory pins are on the macro's west edge, and both columns face west, toward the logic they serve.
export FLOOR_CAL_ORIENT := R0
export FLOOR_GRID_ORIENT := R0

# scan
export SCAN_CHAINS := 25
# Chains are stitched by strip and channel, and their shares are balanced against the tile's own chains.
export SCAN_STITCH_SCRIPT := flow/scan_stitch_top.tcl
export SCAN_TILE_NETLIST := build/ccf_tile/1_synth/ccf_tile.v

# power grid
export PDN_SCRIPT := flow/pdn_top.tcl

# placement
export PLACE_DENSITY := 0.60
# Global placement fills the row channels to 20% at most. On run C12's floorplan the channel between tile rows
# 0 and 1 otherwise held 11,329 cells after global placement (16,089 after the clock tree), and the nets
# along it overflowed M6; with the limit it held 4,229, and on the clock tree that followed global routing
# found 248 gcells with more than nine M6 guides against 1,513, setup -165.4 ps against -220.6 and hold
# -8.1 ps against -32.8 (run P2, runs record, Top global route over the row channel).
export ROW_CHANNEL_DENSITY := 20
export ROUTE_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
# An unbuffered net across the die, such as a table read-back, takes over 200 ps at the slow corner.
export MAX_WIRE_LENGTH := 150

# clock tree and routing
export HOLD_MARGIN := 20
export SETUP_MARGIN := 30
export ROUTE_ADJUSTMENT := 0.3
# M6 and M7 carry the top's long wires over the tiles and reach no cell pin, so global routing keeps less of
# their capacity back. On the clock tree of run C12, global routing with 0.3 on M6 and M7 too left 416
# overflowed edges in the channel between tile rows 0 and 1 (4,544 overflow on M6); with 0.1 there it left 5.
export ROUTE_UPPER_ADJUSTMENT := M6-M7 0.1
export ROUTE_ALLOW_CONGESTION := 10
export CTS_SCRIPT := flow/cts_top.tcl
export ROUTE_SCRIPT := flow/route_top.tcl
export ROUTE_DETAIL_SCRIPT := flow/route_top_detail.tcl

# post-route repair on extracted parasitics, in three rounds: the macro clock trees recounted, setup, hold,
# slew and capacitance repaired with margins and every signal net routed again; then, on that round's
# extraction, wires longer than ECO_SPLIT_LENGTH um on paths within the setup margin split, with a smaller
# hold margin, and only the changed nets routed again; then the same on the second round's extraction,
# with the tiles' margin below
export ECO_SCRIPT := flow/eco.tcl
export ECO_MACRO_CLOCKS := 1
export ECO_SETUP_MARGIN := 20
export ECO_HOLD_MARGIN := 20
export ECO_FINAL_HOLD_MARGIN := 10
export ECO_SLEW_MARGIN := 20
export ECO_CAP_MARGIN := 20
# The second round splits a wire only above 151 um too, the length below which the resizer finds that a
# buffer adds delay (RSZ-0065). On the top of run C9 it split eight wires of 51.4 to 140.4 um on the path
# from tile 8 to scan_out[16] at 40 um: its session, where the new nets carry no wire, read the path at
# +20.1 ps after them and -82.7 ps before, and the extraction of its route -189.4 ps, with 18 buffers
# of about 19 ps each between the tile and the port.
export ECO_SPLIT_LENGTH := 151
# The first round moves registers at ports that stand more than ECO_PORT_SKEW ps from the registers' mean at
# the slow or the fast corner (flow/port_registers.tcl). On the routed top of run C7 that moved 13 of 585,
# where 15 ps would have moved 250, and it left the rest within 39.2 ps of the mean, of 47.05 ps allowed.
# That run's first extraction read the worst register at 46.3 ps (SS) and 59.1 ps (FF), and its sign-off,
# after three rounds, 46.1 and 59.0 ps. The two settings are not exported: the round-1 recipe passes them,
# and the later rounds run without the step.
ECO_PORT_REGISTERS := 1
ECO_PORT_SKEW := 30
# Each round gives a register whose clock pin reads more than ECO_CLOCK_SLEW ps of slew at the slow corner
# on its extraction a copy of its leaf driver, or a buffer, beside it (flow/eco.tcl). Sign-off's bound is
# 60 ps at TT, where slews are smaller than at SS, so 60 at SS keeps a margin. On the tile of this flow the
# slow corner's worst register clock pin read 38.9 ps on the route's extraction (run C17).
export ECO_CLOCK_SLEW := 60
# The third round holds each tile's clock pin to a setup uncertainty larger by ECO_TILE_SETUP_MARGIN ps.
# On the top of run C2 flat timing read the two test-port paths into tiles 8 and 10 33.4 and 28.8 ps
# later than the repair's session: 22.4 and 17.6 ps inside the tile, where the tile's derates act and its
# view carries none (the tile's views check gives up to 20.1 ps on the tile alone), and 11.0 ps of port
# budget, whose register mean is 699.2 ps flat, with the tiles' flops, and 688.2 ps in the session.
export ECO_TILE_SETUP_MARGIN := 35
# The third round splits a wire only above 151 um, the length below which the resizer finds that a buffer
# adds delay (RSZ-0065 in each round's log). On the top of run C4 the second round had split wires of
# 54.6 to 142.4 um on the test port path into tile 10, and the third round split three more of 57.5 to
# 84.4 um there: its session read the path at -2.7 ps before them (with the tiles' margin), and flat
# timing read it at -25.8 ps on the result, through 13 buffers between the port and the tile.
export ECO3_SPLIT_LENGTH := 151
