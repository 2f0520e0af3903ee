export DESIGN := ccf_tile
export SDC_FILE := flow/sdc/ccf_tile.sdc

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ccf_tile.json"))["files"]))')
export RTL_FILES
export SYNTH_BLACKBOXES :=
export MACRO_NAMES :=
export SYNTH_VT := LVT SLVT
export SYNTH_ABC_PERIOD := 941

# floorplan
# Routed cells, without filler, came to 1.117 times the synthesized area once scan, the clock tree and
# repair were in (6,639 against 5,942 um2), so the core is sized for 58% after routing.
export FLOOR_UTILIZATION := 0.58
export FLOOR_GROWTH := 1.117
# A square tile lets three rows of four, with the strips, fill the top's 1.6:1 outline.
export FLOOR_ASPECT := 1.0
export FLOOR_PIN_LAYER := M5

# scan
export SCAN_CHAINS := 2

# power grid
export PDN_SCRIPT := flow/pdn_tile.tcl

# placement
export PLACE_DENSITY := 0.66
# Signals route on M2 to M5, so that M6 holds only the supply straps and the top crosses the tiles on M6
# between the straps and on all of M7.
export ROUTE_LAYERS := M2-M5
export CLOCK_LAYERS := M4-M5

# clock tree and routing
# Hold inside a tile reads a few ps worse in flat timing than alone, so the tile keeps a margin.
export HOLD_MARGIN := 10
export ROUTE_ADJUSTMENT := 0.3
# Global route read setup 16 ps better and the worst slews up to 17% lower than the extraction of the routed
# tile of run C11, so the repair at global route keeps margins of that size.
export ROUTE_SETUP_MARGIN := 20
export ROUTE_SLEW_MARGIN := 20

# post-route repair on the extraction of the routed tile, in two rounds that each route again only the nets
# that they change: setup by sizing, then slew, capacitance and hold, each with a margin. The second round
# repairs on the extraction of the first one's route, since the first round reads the nets that it adds on
# no wire, and their route can cost tens of ps of setup (run C17: +22.9 ps read, -13.9 ps routed).
export ECO_SCRIPT := flow/eco.tcl
export ECO_ROUNDS := 2
export ECO_ROUND1_KEEP_WIRES := 1
export ECO_SETUP_MARGIN := 10
export ECO_HOLD_MARGIN := 10
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
