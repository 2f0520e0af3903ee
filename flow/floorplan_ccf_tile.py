import math
import os

import floorplan

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_OFFSET = 0.012
M5_PITCH = 0.048

design = floorplan.load()
block = design.getBlock()

# outline from the synthesized area
synthesized = floorplan.cell_area(design)
utilization = float(os.environ["FLOOR_UTILIZATION"])
growth = float(os.environ["FLOOR_GROWTH"])
aspect = float(os.environ["FLOOR_ASPECT"])
core_area = synthesized * growth / utilization
core_width = floorplan.snap(math.sqrt(core_area / aspect), SITE_WIDTH)
core_height = math.ceil(core_area / core_width / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT

# Two rows of margin keep the die a whole number of row pairs, so every tile meets the top's rails alike.
margin = 2 * ROW_HEIGHT
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"synthesized area {synthesized:.1f} um2, core {core_width:.3f} x {core_height:.3f} um, "
      f"die {die_width:.3f} x {die_height:.3f} um")

design.evalTclString(
    f"initialize_floorplan -site {os.environ['SITE']} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}}}"
)
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# well taps
design.evalTclString(
    f"tapcell -distance {os.environ['TAP_DISTANCE']} -tapcell_master {os.environ['TAP_CELL']} "
    f"-endcap_master {os.environ['TAP_CELL']}"
)

# pins on the south edge
# The column's broadcast register and collector sit below the tile, so every signal enters from the south.
# Lanes 0 and 1 go west of the clock and lanes 2 and 3 east, in the order of the tower columns they feed.
west = (
    floorplan.ports(design, r"scan_in\[0\]") + floorplan.ports(design, r"scan_out\[0\]")
    + floorplan.ports(design, r"thr_s\[\d+\]")
    + floorplan.ports(design, r"bcast_data\[\d+\]")[:64]
    + floorplan.ports(design, r"bcast_valid") + floorplan.ports(design, r"bcast_frame")
    + floorplan.ports(design, r"bcast_beat\[\d+\]")
    + floorplan.ports(design, r"stall") + floorplan.ports(design, r"rst_n")
)
east = (
    floorplan.ports(design, r"scan_en") + floorplan.ports(design, r"test_mode")
    + floorplan.ports(design, r"tile_id\[\d+\]")
    + floorplan.ports(design, r"clu_valid") + floorplan.ports(design, r"clu_ready")
    + floorplan.ports(design, r"clu_data\[\d+\]")
    + floorplan.ports(design, r"bcast_data\[\d+\]")[64:]
    + floorplan.ports(design, r"thr_c\[\d+\]")
    + floorplan.ports(design, r"scan_out\[1\]") + floorplan.ports(design, r"scan_in\[1\]")
)
layer = os.environ["FLOOR_PIN_LAYER"]
die = (0.0, 0.0, die_width, die_height)
centre = floorplan.snap(die_width / 2, M5_PITCH, M5_OFFSET)
reach = min(centre, die_width - centre) - margin - 1.0
pitch = math.floor(reach / (max(len(west), len(east)) + 1) / M5_PITCH) * M5_PITCH
if pitch < 2 * M5_PITCH:
    raise SystemExit(f"floorplan: {len(west) + len(east) + 1} pins do not fit the south edge")
floorplan.place_row(design, ["clk"], layer, centre, pitch, "south", die)
floorplan.place_row(design, west, layer, centre - len(west) * pitch, pitch, "south", die)
floorplan.place_row(design, east, layer, centre + pitch, pitch, "south", die)
print(f"{len(west) + len(east) + 1} pins on the south edge, {pitch:.3f} um apart")

floorplan.write(design, os.path.join(os.environ["STAGE_DIR"], f"{os.environ['DESIGN']}.odb"))
