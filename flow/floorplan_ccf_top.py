import math
import os
import re

import odb

import floorplan

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048

design = floorplan.load()
block = design.getBlock()


def um(value):
    return value / block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * block.getDbUnitsPerMicron()))


def instances(master):
    # by index, not by name, so that tile 10 follows tile 9
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", inst.getName())])


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")


tiles = instances("ccf_tile")
calibration = instances("fakeram7_64x28")
grid = instances("fakeram7_256x32")
if len(tiles) % 4 or len(calibration) != 8 or len(grid) != 4:
    raise SystemExit(f"floorplan: {len(tiles)} tiles, {len(calibration)} and {len(grid)} memories")

# tile array
# Across, a tile stands on a whole number of sites and of M5 tracks (432 nm), so its north and south
# pins, which lie on its own M5 tracks, lie on the top's too. Up, it stands on a whole number of row
# pairs and of M4 tracks (2.16 um), so that it sees the top's rails as it saw its own and its west and
# east pins lie on the top's M4 tracks.
tile_width = um(tiles[0].getMaster().getWidth())
tile_height = um(tiles[0].getMaster().getHeight())
channel = float(os.environ["FLOOR_CHANNEL"])
TILE_STEP_X = 0.432
TILE_STEP_Y = 2.16
pitch_x = math.floor((tile_width + channel) / TILE_STEP_X) * TILE_STEP_X
pitch_y = math.floor((tile_height + channel) / TILE_STEP_Y) * TILE_STEP_Y
rows = len(tiles) // 4
array_width = 3 * pitch_x + tile_width
array_height = (rows - 1) * pitch_y + tile_height

# outline
# The east strip is as wide as the keep-out, and a channel parts it from the array.
margin = 4 * ROW_HEIGHT
west = float(os.environ["FLOOR_WEST"])
south = float(os.environ["FLOOR_SOUTH"])
east_share = float(os.environ["FLOOR_EAST_SHARE"])
aspect = float(os.environ["FLOOR_ASPECT"])
width = max((margin + west + array_width + channel) / (1 - east_share),
            aspect * (margin + south + array_height + margin))
width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
height = math.ceil(width / aspect / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
print(f"tile {tile_width:.3f} x {tile_height:.3f} um, array {array_width:.3f} x {array_height:.3f} um, "
      f"die {width:.3f} x {height:.3f} um")

design.evalTclString(
    f"initialize_floorplan -site {os.environ['SITE']} -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}}}"
)
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

array_x = math.ceil((margin + west) / TILE_STEP_X) * TILE_STEP_X
array_y = math.ceil((margin + south) / TILE_STEP_Y) * TILE_STEP_Y
for index, tile in enumerate(tiles):
    row, column = divmod(index, 4)
    place(tile, array_x + column * pitch_x, array_y + row * pitch_y, "R0")

# keep-out
# The chip's process monitor sits in the northeast corner, so no cell and no signal wire may enter it.
keepout_width = float(os.environ["FLOOR_KEEPOUT_WIDTH"]) * width
keepout_height = float(os.environ["FLOOR_KEEPOUT_HEIGHT"]) * height
keepout = (width - keepout_width, height - keepout_height, width, height)
keepout = [dbu(value) for value in keepout]
odb.dbBlockage_create(block, *keepout)
tech = block.getDataBase().getTech()
for number in range(1, 8):
    odb.dbObstruction_create(block, tech.findLayer(f"M{number}"), *keepout)

# rows end at the keep-out
# A row whose top edge meets the keep-out would put its rail half inside the keep-out's obstructions, where
# the grid cannot reach it, so that row ends at the keep-out too.
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() < keepout[1] or box.xMax() <= keepout[0]:
        continue
    x, y = row.getOrigin()
    site = row.getSite()
    sites = (keepout[0] - x) // site.getWidth()
    name, orient, spacing = row.getName(), row.getOrient(), row.getSpacing()
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, x, y, orient, "HORIZONTAL", sites, spacing)

# Memory pins lie on M4 at a whole number of M4 pitches from the macro's origin, so each memory stands on
# a row boundary that is also an M4 track (2.16 um), and its pins lie on the top's tracks.
RAM_STEP = 8 * ROW_HEIGHT

# calibration memories
# A column at the east side of the west strip, pins on their west edge facing the input and calibration logic.
# The column is centred on the array, beside the tile rows that the broadcast reaches first.
ram_width = um(calibration[0].getMaster().getWidth())
ram_height = um(calibration[0].getMaster().getHeight())
gap = 4.0
ram_pitch = math.ceil((ram_height + gap) / RAM_STEP) * RAM_STEP
column_height = 7 * ram_pitch + ram_height
ram_x = math.floor((array_x - channel - ram_width) / SITE_WIDTH) * SITE_WIDTH
first_y = math.floor((array_y + (array_height - column_height) / 2) / RAM_STEP) * RAM_STEP
for index, ram in enumerate(calibration):
    y = first_y + index * ram_pitch
    place(ram, ram_x, y, os.environ["FLOOR_CAL_ORIENT"])

# grid memories
# A column against the east edge under the keep-out, pins on their west edge facing the correction logic.
ram_width = um(grid[0].getMaster().getWidth())
ram_height = um(grid[0].getMaster().getHeight())
ram_x = math.floor((width - margin - ram_width) / SITE_WIDTH) * SITE_WIDTH
top_y = math.floor((um(keepout[1]) - gap - ram_height) / RAM_STEP) * RAM_STEP
ram_pitch = math.ceil((ram_height + gap) / RAM_STEP) * RAM_STEP
for index, ram in enumerate(grid):
    y = top_y - index * ram_pitch
    place(ram, ram_x, y, os.environ["FLOOR_GRID_ORIENT"])
grid_bottom = min(um(ram.getBBox().yMin()) for ram in grid)

# well taps, clear of the macros
design.evalTclString(
    f"tapcell -distance {os.environ['TAP_DISTANCE']} -tapcell_master {os.environ['TAP_CELL']} "
    f"-endcap_master {os.environ['TAP_CELL']} -halo_width_x 2 -halo_width_y 2"
)

# pins
die = (0.0, 0.0, width, height)
horizontal = os.environ["FLOOR_PIN_LAYER_H"]
vertical = os.environ["FLOOR_PIN_LAYER_V"]


def spread(names, layer, edge, low, high, offset, track):
    step = math.floor((high - low) / (len(names) + 1) / track) * track
    if step < 2 * track:
        raise SystemExit(f"floorplan: {len(names)} pins do not fit {low:.1f} to {high:.1f} um on the {edge} edge")
    start = floorplan.snap(low + step, track, offset)
    floorplan.place_row(design, names, layer, start, step, edge, die)


# input stream on the west edge, over the array's height
stream_in = (floorplan.ports(design, r"s_axis_tdata\[\d+\]") + floorplan.ports(design, r"s_axis_tvalid")
             + floorplan.ports(design, r"s_axis_tlast") + floorplan.ports(design, r"s_axis_tready"))
spread(stream_in, horizontal, "west", array_y, array_y + array_height, M4_OFFSET, M4_PITCH)

# output stream on the east edge, below the grid memories
stream_out = (floorplan.ports(design, r"m_axis_tdata\[\d+\]") + floorplan.ports(design, r"m_axis_tvalid")
              + floorplan.ports(design, r"m_axis_tlast") + floorplan.ports(design, r"m_axis_tready"))
spread(stream_out, horizontal, "east", margin + south, grid_bottom - gap, M4_OFFSET, M4_PITCH)

# south edge: scan inputs, clock and reset under the array centre, bus, scan outputs
centre = floorplan.snap(array_x + array_width / 2, M5_PITCH, M5_OFFSET)
floorplan.place_row(design, ["clk", "rst_n"], vertical, centre, 4 * M5_PITCH, "south", die)
test_in = (floorplan.ports(design, r"scan_en") + floorplan.ports(design, r"test_mode")
           + floorplan.ports(design, r"scan_in\[\d+\]"))
spread(test_in, vertical, "south", array_x, centre - 2.0, M5_OFFSET, M5_PITCH)
bus = [name for pattern in (r"hclk", r"hresetn", r"hsel", r"hready", r"htrans\[\d+\]", r"hwrite", r"hsize\[\d+\]",
                            r"hburst\[\d+\]", r"hprot\[\d+\]", r"haddr\[\d+\]", r"hwdata\[\d+\]",
                            r"hrdata\[\d+\]", r"hreadyout", r"hresp")
       for name in floorplan.ports(design, pattern)]
test_out = floorplan.ports(design, r"scan_out\[\d+\]")
east_end = array_x + array_width
spread(bus, vertical, "south", centre + 2.0, centre + 0.75 * (east_end - centre), M5_OFFSET, M5_PITCH)
spread(test_out, vertical, "south", centre + 0.75 * (east_end - centre), east_end, M5_OFFSET, M5_PITCH)

floorplan.write(design, os.path.join(os.environ["STAGE_DIR"], f"{os.environ['DESIGN']}.odb"))
