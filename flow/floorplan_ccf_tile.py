import math
import os

import floorplan

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# horizontal pin layer and its tracks
SIDE_LAYER = "M4"
M4_OFFSET = 0.012
M4_PITCH = 0.048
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
# The column's broadcast register and collector sit below the tile, so their signals enter from the south.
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


def ring(group, count):
    """The seed and sum bits of each index of a neighbour group, seed first."""
    seeds = floorplan.ports(design, rf"{group}_seed\[\d+\]")
    sums = floorplan.ports(design, rf"{group}_sum\[\d+\]")
    if len(seeds) != count or len(sums) != 20 * count:
        raise SystemExit(f"floorplan: {len(seeds)} {group}_seed and {len(sums)} {group}_sum bits, "
                         f"wanted {count} and {20 * count}")
    return [[seeds[index]] + sums[20 * index:20 * index + 20] for index in range(count)]


def interleave(first, second):
    return [name for pair in zip(first, second) for name in pair]


# neighbour slots on the south and north edges
# Tile row 0 stands at the south of the array, so the frame's upward neighbour lies to the physical
# south: the north outputs (own tower row 0) and ring_north inputs sit on the south edge, and the south
# ones on the north edge. A north output k faces ring_south input k+1 of the tile below, and a south
# output k faces ring_north input k+1 of the tile above, so each slot carries one of these pairs on both
# edges. Tower columns 0 and 1 lie at the west end and 2 and 3 at the east end, with the diagonal inputs
# at the corners, next to the columns of the diagonal neighbours that drive them.
south_out, north_out = ring("north", 4), ring("south", 4)
south_in, north_in = ring("ring_north", 6), ring("ring_south", 6)
south_west = south_in[0] + interleave(south_out[0], south_in[1]) + interleave(south_out[1], south_in[2])
north_west = north_in[0] + interleave(north_in[1], north_out[0]) + interleave(north_in[2], north_out[1])
south_east = interleave(south_out[2], south_in[3]) + interleave(south_out[3], south_in[4]) + south_in[5]
north_east = interleave(north_in[3], north_out[2]) + interleave(north_in[4], north_out[3]) + north_in[5]

# One pitch serves the whole edge, with the neighbour slots from the corners inward and the clock at the
# middle, so that the slots on the north edge have the same places.
layer = os.environ["FLOOR_PIN_LAYER"]
die = (0.0, 0.0, die_width, die_height)
centre = floorplan.snap(die_width / 2, M5_PITCH, M5_OFFSET)
low = floorplan.snap(margin + 1.0, M5_PITCH, M5_OFFSET)
high = floorplan.snap(die_width - margin - 1.0, M5_PITCH, M5_OFFSET)
fit = min((centre - low) / (len(west) + len(south_west) + 1), (high - centre) / (len(east) + len(south_east) + 1))
pitch = math.floor(fit / M5_PITCH) * M5_PITCH
if pitch < 2 * M5_PITCH:
    raise SystemExit(f"floorplan: {len(west) + len(east) + len(south_west) + len(south_east) + 1} pins do not "
                     f"fit the south edge")
east_start = high - (len(south_east) - 1) * pitch
floorplan.place_row(design, ["clk"], layer, centre, pitch, "south", die)
floorplan.place_row(design, west, layer, centre - len(west) * pitch, pitch, "south", die)
floorplan.place_row(design, east, layer, centre + pitch, pitch, "south", die)
floorplan.place_row(design, south_west, layer, low, pitch, "south", die)
floorplan.place_row(design, south_east, layer, east_start, pitch, "south", die)
floorplan.place_row(design, north_west, layer, low, pitch, "north", die)
floorplan.place_row(design, north_east, layer, east_start, pitch, "north", die)
south_count = len(west) + len(east) + len(south_west) + len(south_east) + 1
print(f"{south_count} pins on the south edge and {len(north_west) + len(north_east)} on the north edge, "
      f"{pitch:.3f} um apart")

# pins on the west and east edges
# An east output k faces ring_west input k of the east neighbour, so each slot holds one such pair on
# both edges, from tower row 0 at the north down to row 3.
west_out, east_out = ring("west", 4), ring("east", 4)
west_in, east_in = ring("ring_west", 4), ring("ring_east", 4)
west_side = [name for row in range(4) for name in interleave(west_in[row], west_out[row])]
east_side = [name for row in range(4) for name in interleave(east_out[row], east_in[row])]
side_pitch = math.floor((die_height - 2 * (margin + 1.0)) / (len(west_side) + 1) / M4_PITCH) * M4_PITCH
if side_pitch < 2 * M4_PITCH:
    raise SystemExit(f"floorplan: {len(west_side)} pins do not fit the west edge")
side_start = floorplan.snap((die_height - (len(west_side) - 1) * side_pitch) / 2, M4_PITCH, M4_OFFSET)
floorplan.place_row(design, west_side[::-1], SIDE_LAYER, side_start, side_pitch, "west", die)
floorplan.place_row(design, east_side[::-1], SIDE_LAYER, side_start, side_pitch, "east", die)
print(f"{len(west_side)} pins on each of the west and east edges, {side_pitch:.3f} um apart")

floorplan.write(design, os.path.join(os.environ["STAGE_DIR"], f"{os.environ['DESIGN']}.odb"))
