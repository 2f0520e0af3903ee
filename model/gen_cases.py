#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import ccf_model as model

S = model.S
C = model.C
TOP = 16383
OUTPUT = model.ROOT / "tests" / "cases"

# tower rows 9 to 11 get gains of 3.0 to 4.0 in the random tables, so that some sums reach the upper grid rows
HIGH_GAIN_ROWS = range(9, 12)
HIGH_GAIN_BEATS = range(4 * HIGH_GAIN_ROWS.start, 4 * HIGH_GAIN_ROWS.stop)


# frames of raw samples

class Frame:
    def __init__(self, rows):
        self.rows = rows
        self.maps = [[[0] * model.COLUMNS for _ in range(rows)] for _ in (S, C)]

    def inside(self, row, column):
        return 0 <= row < self.rows and 0 <= column < model.COLUMNS

    def set(self, channel, row, column, value):
        if self.inside(row, column):
            self.maps[channel][row][column] = min(value, TOP)

    def raise_to(self, channel, row, column, value):
        if self.inside(row, column):
            self.maps[channel][row][column] = max(self.maps[channel][row][column], min(value, TOP))

    def fill(self, channel, value):
        for row in range(self.rows):
            for column in range(model.COLUMNS):
                self.maps[channel][row][column] = value

    def words(self, rng=None):
        words = []
        for beat in range(4 * self.rows):
            lanes = []
            for lane in range(model.LANES):
                row, column = model.tower_position(beat, lane)
                lanes.append((self.maps[S][row][column], self.maps[C][row][column]))
            tdata = model.beat_tdata(lanes)
            if rng is not None:
                for lane in range(model.LANES):
                    tdata |= rng.randrange(4) << (32 * lane + 14)
                    tdata |= rng.randrange(4) << (32 * lane + 30)
            words.append(tdata)
        return words


def blob(frame, rng, channel, row, column, amplitude, spread):
    frame.raise_to(channel, row, column, amplitude)
    for dr, dc in model.NEIGHBOURS:
        frame.raise_to(channel, row + dr, column + dc, amplitude * rng.randrange(spread + 1) // 100)


def random_frame(rng, rows, peaks=None, hot=False, hot_row=None):
    frame = Frame(rows)
    noise = rng.choice((0, 30, 300, 1500))
    for channel in (S, C):
        for row in range(rows):
            for column in range(model.COLUMNS):
                frame.maps[channel][row][column] = rng.randrange(noise + 1)

    count = rng.randint(0, 10) if peaks is None else peaks
    for _ in range(count):
        row = rng.randrange(rows)
        column = rng.randrange(model.COLUMNS)
        amplitude = rng.randrange(500, TOP + 1)
        spread = rng.choice((rng.randrange(30), rng.randrange(30, 101)))
        blob(frame, rng, S, row, column, amplitude, spread)
        shift_row = rng.choice((-1, 0, 0, 0, 1))
        shift_column = rng.choice((-1, 0, 0, 0, 1))
        c_amplitude = amplitude * rng.randrange(20, 120) // 100
        blob(frame, rng, C, row + shift_row, column + shift_column, c_amplitude, spread)

    for _ in range(rng.randint(0, 3)):
        blob(frame, rng, C, rng.randrange(rows), rng.randrange(model.COLUMNS),
             rng.randrange(500, TOP + 1), rng.randrange(70))

    if hot:
        row = rng.randrange(rows) if hot_row is None else hot_row
        column = rng.randrange(model.COLUMNS)
        size = rng.randint(3, 5)
        for channel in (S, C):
            for dr in range(size):
                for dc in range(size):
                    frame.raise_to(channel, row + dr, column + dc, rng.randrange(TOP - 1500, TOP + 1))
    return frame


def checkerboard(rng, rows, peak_range, base_range):
    frame = Frame(rows)
    for channel in (S, C):
        for row in range(rows):
            for column in range(model.COLUMNS):
                if row % 2 == 0 and column % 2 == 0:
                    value = rng.randint(*peak_range)
                else:
                    value = rng.randint(*base_range)
                frame.maps[channel][row][column] = value
    return frame


def random_thresholds(rng):
    ranges = ((0, 0), (0, 200), (0, 4000), (1000, 30000))
    return tuple(rng.randint(*rng.choice(ranges)) for _ in (S, C))


# tables

def random_calibration(rng):
    words = []
    for index in range(8 * model.CAL_DEPTH):
        pick = rng.randrange(100)
        if index % model.CAL_DEPTH in HIGH_GAIN_BEATS:
            gain = rng.randint(49152, 65535)
        elif pick < 15:
            gain = 16384
        elif pick < 20:
            gain = 0
        elif pick < 30:
            gain = 65535
        elif pick < 60:
            gain = rng.randint(8192, 32768)
        elif pick < 85:
            gain = rng.randint(32768, 65535)
        else:
            gain = rng.randrange(65536)
        pick = rng.randrange(100)
        if pick < 20:
            pedestal = 0
        elif pick < 25:
            pedestal = 4095
        elif pick < 75:
            pedestal = rng.randrange(200)
        else:
            pedestal = rng.randrange(4096)
        words.append(model.calibration_word(gain, pedestal))
    return words


def moderate_calibration(rng):
    words = []
    for _ in range(8 * model.CAL_DEPTH):
        gain = 16384 if rng.randrange(4) == 0 else rng.randint(12000, 40000)
        pedestal = 0 if rng.randrange(4) == 0 else rng.randint(1, 300)
        words.append(model.calibration_word(gain, pedestal))
    return words


def review_calibration():
    words = []
    for bank in range(8):
        for beat in range(model.CAL_DEPTH):
            gain = 16384 if beat < 16 else 65000
            words.append(model.calibration_word(gain, 0))
    return words


def random_grid(rng):
    words = []
    for _ in range(model.GRID_SIZE * model.GRID_SIZE):
        fields = []
        for _ in range(2):
            pick = rng.randrange(100)
            if pick < 5:
                fields.append(0)
            elif pick < 10:
                fields.append(0xFFFF)
            else:
                fields.append(rng.randrange(0x10000))
        words.append(fields[1] << 16 | fields[0])
    return words


# beat streams

class Stream:
    def __init__(self, tiles):
        self.tiles = tiles
        self.last_index = model.beats_per_frame(tiles) - 1
        self.beats = []
        self.thresholds = []
        self.pending_reset = False

    def offer(self, tdata, tlast=False):
        self.beats.append(model.Beat(tdata, tlast, self.pending_reset))
        self.pending_reset = False

    def reset(self):
        self.pending_reset = True

    def send(self, words, thresholds, end=None):
        end = self.last_index if end is None else end
        for index in range(end + 1):
            self.offer(words[index], index == end)
        self.thresholds.append(thresholds)

    def send_missing(self, words, extra, thresholds, reset_at=None):
        for tdata in words:
            self.offer(tdata)
        self.thresholds.append(thresholds)
        for index, tdata in enumerate(extra):
            if index == reset_at:
                self.reset()
                self.thresholds.append(thresholds)
            self.offer(tdata, index == len(extra) - 1)

    def send_interrupted(self, words, reset_points, thresholds):
        start = 0
        for point in list(reset_points) + [None]:
            for tdata in words[start:point]:
                self.offer(tdata)
            if point is not None:
                self.reset()
                start = point
        self.beats[-1].tlast = True
        self.thresholds.append(thresholds)


def junk_beats(rng, count):
    return [rng.getrandbits(128) for _ in range(count)]


# cases

def case_workload(tiles):
    rng = random.Random(1101)
    cal = moderate_calibration(rng)
    grid = random_grid(rng)
    stream = Stream(tiles)
    thresholds = (600, 400)
    dense = set(range(8, 56)) | {frame for frame in range(88, 128) if frame % 8 < 4}
    for frame in range(128):
        if frame in dense:
            content = checkerboard(rng, tiles, (10000, TOP), (0, 2000))
            check_dense(content, cal, grid, thresholds, tiles)
        else:
            content = random_frame(rng, tiles, hot=rng.randrange(4) == 0)
        stream.send(content.words(), thresholds)
    return cal, grid, stream


def check_dense(frame, cal, grid, thresholds, tiles):
    words = model.process_frame(frame.words(), cal, grid, *thresholds, 0, tiles)
    if len(words) != 4 * tiles or any(word >> 48 & 1 for word in words):
        raise AssertionError("a dense frame does not give four clusters in every tile")


def case_random(tiles):
    rng = random.Random(2202)
    cal = random_calibration(rng)
    grid = random_grid(rng)
    stream = Stream(tiles)
    for frame in range(48):
        if frame % 6 == 5:
            content = random_frame(rng, tiles, hot=True, hot_row=HIGH_GAIN_ROWS.start - 1)
        else:
            content = random_frame(rng, tiles, hot=rng.randrange(3) == 0)
        stream.send(content.words(rng), random_thresholds(rng))
    return cal, grid, stream


def case_backpressure(tiles):
    rng = random.Random(3303)
    cal = moderate_calibration(rng)
    grid = random_grid(rng)
    stream = Stream(tiles)
    thresholds = (300, 200)
    for frame in range(40):
        if frame % 5 == 2:
            content = checkerboard(rng, tiles, (10000, TOP), (0, 2000))
            check_dense(content, cal, grid, thresholds, tiles)
        else:
            content = random_frame(rng, tiles, hot=rng.randrange(4) == 0)
        stream.send(content.words(rng), thresholds)
    return cal, grid, stream


def case_ahb(tiles):
    rng = random.Random(4404)
    cal = random_calibration(rng)
    grid = random_grid(rng)
    stream = Stream(tiles)
    levels = [(0, 0), (500, 300), (1200, 3000), (0, 65535), (65535, 0), (250, 250)]
    for thresholds in levels:
        content = random_frame(rng, tiles, peaks=rng.randint(4, 10))
        stream.send(content.words(), thresholds)
    return cal, grid, stream


def case_framing(tiles):
    rng = random.Random(5505)
    cal = random_calibration(rng)
    grid = random_grid(rng)
    stream = Stream(tiles)
    thresholds = (700, 500)
    last = stream.last_index

    def content():
        return random_frame(rng, tiles, peaks=rng.randint(3, 10)).words(rng)

    stream.send(content(), thresholds)
    for end in (1, last - 1, 20, 0, 0):
        stream.send(content(), thresholds, end)
    stream.send(content(), thresholds)
    stream.send_missing(content(), junk_beats(rng, 1), thresholds)
    stream.send_missing(content(), junk_beats(rng, 5), thresholds)
    stream.send(content(), thresholds, 37)
    stream.send_missing(content(), content() + junk_beats(rng, 10), thresholds)
    stream.send_missing(content(), junk_beats(rng, 3), thresholds)
    stream.send(content(), thresholds, 9)
    stream.send_missing(content(), junk_beats(rng, 2), thresholds)
    for _ in range(4):
        stream.send(content(), thresholds)
    return cal, grid, stream


def case_core_reset(tiles):
    rng = random.Random(6606)
    cal = random_calibration(rng)
    grid = random_grid(rng)
    stream = Stream(tiles)
    thresholds = (700, 500)
    last = stream.last_index

    def content():
        return random_frame(rng, tiles, peaks=rng.randint(3, 10)).words(rng)

    stream.send(content(), thresholds)
    stream.send_interrupted(content(), [31], thresholds)
    stream.send(content(), thresholds)
    stream.send(content(), thresholds)
    stream.reset()
    stream.send(content(), thresholds)
    stream.send_interrupted(content(), [1], thresholds)
    stream.send_interrupted(content(), [last], thresholds)
    stream.send(content(), thresholds)
    stream.send_interrupted(content(), [10, 40], thresholds)
    stream.send_missing(content(), junk_beats(rng, 12), thresholds, reset_at=4)
    for _ in range(3):
        stream.send(content(), thresholds)
    return cal, grid, stream


def review_frames(tiles):
    rows = tiles
    frames = []

    frame = Frame(rows)
    for channel in (S, C):
        for row in range(rows):
            for column in range(model.COLUMNS):
                frame.maps[channel][row][column] = 9000 if row % 2 == 0 and column % 2 == 0 else 1000
    frames.append((frame, (0, 0)))

    # S seed at tile 0's corner, paired across the corner with tile 5
    frame = Frame(rows)
    frame.set(S, 3, 3, 5000)
    frame.set(C, 2, 2, 600)
    for dr, dc in model.NEIGHBOURS:
        frame.set(C, 2 + dr, 2 + dc, 50)
        frame.set(C, 4 + dr, 4 + dc, 3422)
    frame.set(C, 3, 3, 50)
    frame.set(C, 4, 4, 16000)
    frames.append((frame, (0, 0)))
    frame = Frame(rows)
    frame.set(S, 3, 3, 5000)
    frame.set(C, 4, 4, 4000)
    frame.set(C, 2, 2, 1000)
    frames.append((frame, (0, 0)))

    # pairing ties and near ties
    frame = Frame(rows)
    frame.set(S, 5, 5, 3000)
    frame.set(C, 4, 4, 2000)
    frame.set(C, 6, 6, 2000)
    frame.set(S, 1, 13, 3000)
    frame.set(C, 0, 14, 2000)
    frame.set(C, 2, 12, 2000)
    frame.set(S, 9, 1, 3000)
    frame.set(C, 8, 0, 2000)
    frame.set(C, 10, 2, 2001)
    frame.set(S, 10, 11, 3000)
    frame.set(C, 10, 12, 40)
    frames.append((frame, (0, 0)))

    # equal neighbours, inside tiles and across tile borders
    frame = Frame(rows)
    pairs = [((1, 1), (1, 2)), ((1, 9), (2, 9)), ((9, 2), (10, 1)), ((5, 7), (5, 8)),
             ((3, 14), (4, 14)), ((3, 3), (4, 4)), ((3, 12), (4, 11))]
    for first, second in pairs:
        for channel in (S, C):
            frame.set(channel, *first, 700)
            frame.set(channel, *second, 700)
    frames.append((frame, (0, 0)))

    # no cluster
    frames.append((Frame(rows), (0, 0)))
    frame = Frame(rows)
    for row, column in ((2, 2), (6, 9), (9, 13)):
        frame.set(C, row, column, 4000)
    frames.append((frame, (0, 0)))

    # largest samples
    frame = Frame(rows)
    frame.fill(S, TOP)
    frame.fill(C, TOP)
    frames.append((frame, (0, 0)))
    frame = Frame(rows)
    frame.fill(S, TOP)
    frame.fill(C, TOP)
    for dr, dc in model.NEIGHBOURS:
        if model.is_earlier(dr, dc):
            frame.set(S, 10 + dr, 10 + dc, TOP - 1)
    frames.append((frame, (0, 0)))

    # thresholds equal to a peak, then one below
    frame = Frame(rows)
    frame.set(S, 2, 5, 1234)
    frame.set(S, 6, 9, 2222)
    frame.set(S, 1, 13, 3333)
    frame.set(C, 6, 9, 100)
    frame.set(C, 7, 10, 2600)
    frame.set(C, 8, 11, 400)
    frame.set(C, 2, 5, 1500)
    frames.append((frame, (1234, 2600)))
    frames.append((frame, (1233, 2599)))

    # halo at the frame edges
    frame = Frame(rows)
    bottom = rows - 1
    for channel in (S, C):
        frame.set(channel, 0, 0, 900)
        frame.set(channel, 0, 15, 800)
        frame.set(channel, 1, 14, 800)
        frame.set(channel, 6, 0, 500)
        frame.set(channel, 7, 0, 500)
        frame.set(channel, 5, 15, 650)
        frame.set(channel, 0, 8, 1000)
        frame.set(channel, 1, 7, 999)
        frame.set(channel, bottom, 0, 700)
        frame.set(channel, bottom, 15, 600)
        frame.set(channel, bottom, 7, 1000)
        frame.set(channel, bottom - 1, 8, 300)
    frames.append((frame, (0, 0)))
    frames.append((frame, (650, 650)))

    return frames


def tile_windows(frame, cal, tiles):
    words = frame.words()
    calibrated = [model.calibrate_beat(words[beat], beat, cal) for beat in range(len(words))]
    return [model.capture_tile(calibrated, tile) for tile in range(tiles)]


def calibrated_value(cal, channel, row, column, sample):
    beat = 4 * row + column // 4
    return model.calibrate_sample(sample, cal[model.calibration_index(channel, column % 4, beat)])


# sample that brings a calibrated row sum to the wanted value modulo 128
def step_sample(cal, channel, row, column, rest, wanted):
    best = None
    for sample in range(1, 1024):
        miss = (wanted - rest - calibrated_value(cal, channel, row, column, sample)) % 128
        if best is None or miss < best[0]:
            best = (miss, sample)
        if miss == 0:
            break
    return best[1]


# One seed per tile, in both maps, with each row of its 3 x 3 window set so that the sum sits
# on a step of the grid weight (0 or 127 modulo 128). A wrong low bit in any row sum then moves
# the weight, which bits 6:0 of a sum cannot do on their own.
def weight_step_frames(rng, tiles, cal):
    frames = []
    for low_sum in (0, 127):
        full, short = (127, 2) if low_sum == 0 else (0, 127)
        for column in range(4):
            for seed_row, short_row in ((0, 1), (2, 1), (3, -1)):
                frame = Frame(tiles)
                for tile in range(tiles):
                    top = 4 * (tile // 4) + seed_row
                    left = 4 * (tile % 4) + column
                    side = left + 1 if column < 3 else left - 1
                    peak = rng.randrange(3000, 12000)
                    # rows on a gain of 4.0 reach multiples of 4 only, so a row on gain 1.0 closes the sum
                    rows = [dr for dr in (-1, 0, 1) if frame.inside(top + dr, left)]
                    rows.sort(key=lambda dr: calibrated_value(cal, S, top + dr, left, 1) == 1)
                    for channel in (S, C):
                        frame.set(channel, top, left, peak)
                        total = 0
                        for dr in rows:
                            wanted = short if dr == short_row else full
                            if dr == rows[-1]:
                                wanted = low_sum - total
                            row, place = (top, side) if dr == 0 else (top + dr, left)
                            rest = calibrated_value(cal, channel, top, left, peak) if dr == 0 else 0
                            frame.set(channel, row, place, step_sample(cal, channel, row, place, rest, wanted))
                            total += rest + calibrated_value(cal, channel, row, place, frame.maps[channel][row][place])
                check_weight_step(frame, cal, tiles, seed_row, column, low_sum)
                frames.append((frame, (0, 0)))
    return frames


def check_weight_step(frame, cal, tiles, seed_row, column, low_sum):
    for window in tile_windows(frame, cal, tiles)[:8]:
        for channel in (S, C):
            if model.find_seeds(window, channel, 0) != [(seed_row, column)]:
                raise AssertionError(f"weight step frame: tile {window.tile} has other seeds")
            total = model.tower_sums(window, channel)[(seed_row, column)]
            if total % 128 != low_sum:
                raise AssertionError(f"weight step frame: tile {window.tile} sum {total} is off the step")


# Two C seeds two apart inside the window of an S seed, or one C seed beside a tower with a larger
# C sum that is not a seed. Every tile holds the same towers, and the pairing is checked in each.
PAIRING_WINDOWS = [
    ((0, 2), [(0, 1), (1, 3)]),
    ((1, 1), [(0, 2), (1, 0)]),
    ((1, 1), [(0, 2), (2, 0)]),
    ((1, 1), [(0, 2), (2, 1)]),
    ((1, 1), [(0, 2), (2, 2)]),
    ((2, 2), [(1, 1), (3, 3)]),
    ((2, 1), [(1, 2), (3, 0)]),
    ((1, 2), [(0, 1), (0, 3)]),
    ((1, 0), [(0, 1), (2, 0)]),
    ((1, 0), [(0, 1), (2, 1)]),
]

# S seed, the C seed that it takes, and the C towers around them
NON_SEED_WINDOWS = [
    ((1, 0), (2, 0), [((0, 1), 2999), ((0, 2), 3000), ((2, 0), 2000)]),
    ((0, 1), (1, 0), [((1, 2), 2999), ((2, 2), 3000), ((1, 0), 2000)]),
]


def pairing_frames(tiles, cal):
    frames = []
    for centre, (earlier, later) in PAIRING_WINDOWS:
        for values in ((2000, 2000), (2500, 2000), (2000, 2500)):
            frame = Frame(tiles)
            for tile in range(tiles):
                top = 4 * (tile // 4)
                left = 4 * (tile % 4)
                frame.set(S, top + centre[0], left + centre[1], 3000)
                frame.set(C, top + earlier[0], left + earlier[1], values[0])
                frame.set(C, top + later[0], left + later[1], values[1])
            winner = later if values[1] > values[0] else earlier
            check_pairing(frame, cal, tiles, centre, winner)
            frames.append((frame, (0, 0)))

    for centre, winner, towers in NON_SEED_WINDOWS:
        frame = Frame(tiles)
        for tile in range(tiles):
            top = 4 * (tile // 4)
            left = 4 * (tile % 4)
            frame.set(S, top + centre[0], left + centre[1], 3000)
            for (row, column), value in towers:
                frame.set(C, top + row, left + column, value)
        check_pairing(frame, cal, tiles, centre, winner)
        frames.append((frame, (0, 0)))

    # No C seed near the S seed, and a C row sum above it with bit 15 set. The larger tower in row 2
    # makes it the seed, so the row below it holds none.
    frame = Frame(tiles)
    for tile in range(tiles):
        top = 4 * (tile // 4)
        left = 4 * (tile % 4)
        frame.set(S, top, left + 1, 3000)
        frame.set(C, top + 2, left, 12001)
        for column in range(3):
            frame.set(C, top + 3, left + column, 12000)
    for window in tile_windows(frame, cal, tiles)[4:]:
        records = model.tile_records(window, 0, 0)
        if len(records) != 1 or (records[0].row, records[0].column) != (0, 1) or records[0].c_sum < 32768:
            raise AssertionError(f"pairing frame: tile {window.tile} does not take the C sum from the halo row")
    frames.append((frame, (0, 0)))
    return frames


def check_pairing(frame, cal, tiles, centre, winner):
    for window in tile_windows(frame, cal, tiles):
        c_seeds = set(model.find_seeds(window, C, 0, reach=1))
        c_sums = model.tower_sums(window, C, reach=1)
        if model.find_seeds(window, S, 0) != [centre]:
            raise AssertionError(f"pairing frame: tile {window.tile} has other S seeds")
        if winner not in c_seeds or model.pair_seed(*centre, c_seeds, c_sums) != c_sums[winner]:
            raise AssertionError(f"pairing frame: tile {window.tile} does not pair {centre} with {winner}")


# An S seed on a border tower of every tile, a C seed just outside the tile beside it and a weaker C
# seed inside the tile in the same window, two towers from the outer one. One frame for each border
# tower and outer neighbour, so that every border is crossed straight and diagonally.
BORDER_TOWERS = [(row, column) for row in range(4) for column in range(4) if row in (0, 3) or column in (0, 3)]


def inside_partner(seed, outer):
    window = [(seed[0] + dr, seed[1] + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]
    for row, column in window:
        if 0 <= row < 4 and 0 <= column < 4 and max(abs(row - outer[0]), abs(column - outer[1])) == 2:
            return row, column
    raise AssertionError(f"border frame: no inside tower for {seed} and {outer}")


def border_frames(rng, tiles, cal, grid):
    frames = []
    for seed in BORDER_TOWERS:
        for dr, dc in model.NEIGHBOURS:
            outer = (seed[0] + dr, seed[1] + dc)
            if 0 <= outer[0] < 4 and 0 <= outer[1] < 4:
                continue
            inner = inside_partner(seed, outer)
            s_peak = rng.randrange(1000, 16000)
            c_outer = rng.randrange(9000, 16000)
            c_inner = rng.randrange(500, 2000)
            frame = Frame(tiles)
            for tile in range(tiles):
                top = 4 * (tile // 4)
                left = 4 * (tile % 4)
                frame.set(S, top + seed[0], left + seed[1], s_peak)
                frame.set(C, top + outer[0], left + outer[1], c_outer)
                frame.set(C, top + inner[0], left + inner[1], c_inner)
            check_border(frame, cal, grid, tiles, seed, outer, inner)
            frames.append((frame, (0, 0)))
    return frames


# the outer C seed wins wherever the frame holds it, and the inner seed or the sum at the S seed
# would give a different word
def check_border(frame, cal, grid, tiles, seed, outer, inner):
    for window in tile_windows(frame, cal, tiles):
        c_seeds = model.find_seeds(window, C, 0, reach=1)
        c_sums = model.tower_sums(window, C, reach=1)
        records = model.tile_records(window, 0, 0)
        if len(records) != 1 or (records[0].row, records[0].column) != seed:
            raise AssertionError(f"border frame {seed} {outer}: tile {window.tile} has other S seeds")
        outer_inside = frame.inside(4 * (window.tile // 4) + outer[0], 4 * (window.tile % 4) + outer[1])
        expected_seeds = [outer, inner] if outer_inside else [inner]
        if sorted(place for place in c_seeds if place in expected_seeds) != sorted(expected_seeds):
            raise AssertionError(f"border frame {seed} {outer}: tile {window.tile} lacks an intended C seed")
        winner = outer if outer_inside else inner
        if records[0].c_sum != c_sums[winner]:
            raise AssertionError(f"border frame {seed} {outer}: tile {window.tile} is not paired with {winner}")
        word = model.correct(records[0].s_sum, records[0].c_sum, grid)
        for wrong in (c_sums[inner], c_sums[seed]):
            if wrong != records[0].c_sum and model.correct(records[0].s_sum, wrong, grid) == word:
                raise AssertionError(f"border frame {seed} {outer}: tile {window.tile} hides the C sum {wrong}")


# Row triples with C seeds at both ends, the same in every tile. Each layout gives the S seeds (row,
# first column) and the C seed rows (row, first column), with columns two apart; the C seeds alternate
# between the larger and the smaller value, so the S seeds two columns apart see opposite ends win.
TRIPLE_LAYOUTS = [
    ([(0, 0), (2, 1)], [(0, 1), (2, 0)]),
    ([(0, 1), (2, 0)], [(0, 0), (2, 1)]),
    ([(1, 0), (3, 1)], [(1, 1), (3, 0)]),
    ([(1, 1), (3, 0)], [(1, 0), (3, 1)]),
    ([(0, 0), (2, 0)], [(3, 1)]),
    ([(0, 1), (2, 1)], [(3, 0)]),
    ([(1, 0), (3, 0)], [(0, 1)]),
    ([(1, 1), (3, 1)], [(0, 0)]),
]

# the row above and below the seed of the layouts above, for bit 19 in those window rows
EXTRA_LAYOUT = ([(0, 0), (2, 0)], [(1, 1)])

BIT_19 = 1 << 19


def triple_frames(tiles, cal, grid):
    frames = []
    triples = set()
    rows = set()
    layouts = [(layout, swap) for layout in TRIPLE_LAYOUTS for swap in (False, True)] + [(EXTRA_LAYOUT, False)]
    for (s_seeds, c_rows), swap in layouts:
        for spread in range(200, 1400, 50):
            values = (16383 - spread, 16383) if swap else (16383, 16383 - spread)
            frame = Frame(tiles)
            places = []
            for tile in range(tiles):
                top = 4 * (tile // 4)
                left = 4 * (tile % 4)
                for row, first in s_seeds:
                    for column in (first, first + 2):
                        frame.set(S, top + row, left + column, 5000)
                for row, first in c_rows:
                    for value, column in zip(values, (first, first + 2)):
                        frame.set(C, top + row, left + column, value)
                        places.append((top + row, left + column))

            # neighbours lift every sum past bit 19 on the high gains, and stay below the seed where the gain
            # steps up
            levels = {}
            for row, column in places:
                peak = calibrated_value(cal, C, row, column, frame.maps[C][row][column])
                for dr, dc in model.NEIGHBOURS:
                    place = (row + dr, column + dc)
                    if not frame.inside(*place):
                        continue
                    level = levels.get(place, 14900)
                    while calibrated_value(cal, C, *place, level) >= peak:
                        level -= 100
                    levels[place] = level
            for place, level in levels.items():
                frame.set(C, *place, level)
            found = check_triples(frame, cal, grid, tiles, s_seeds, c_rows)
            if found is not None:
                triples |= found[0]
                rows |= found[1]
                frames.append((frame, (0, 0)))
                break
        else:
            raise AssertionError(f"triple frame {s_seeds} {c_rows}: no spread changes the word")

    missing = {(row, column, end) for row in range(6) for column in range(4) for end in ("left", "right")} - triples
    if missing:
        raise AssertionError(f"triple frames: no case for {sorted(missing)}")
    missing = {(quadrant, row) for quadrant in range(4) for row in range(3)} - rows
    if missing:
        raise AssertionError(f"triple frames: no C sum with bit 19 for {sorted(missing)}")
    return frames


# Returns the triples (region row, column, winning end) and the quadrants and window rows with bit 19
# that the frame shows in any tile, or None when a wrong end or a lost bit 19 keeps some word.
def check_triples(frame, cal, grid, tiles, s_seeds, c_rows):
    triples = set()
    rows = set()
    s_places = sorted((row, column) for row, first in s_seeds for column in (first, first + 2))
    for window in tile_windows(frame, cal, tiles):
        top = 4 * (window.tile // 4)
        left = 4 * (window.tile % 4)
        c_places = [(row + shift, column + move) for row, first in c_rows for column in (first, first + 2)
                    for shift in (-4, 0, 4) for move in (-4, 0, 4)]
        c_places = sorted((row, column) for row, column in c_places
                          if -1 <= row <= 4 and -1 <= column <= 4 and frame.inside(top + row, left + column))
        if model.find_seeds(window, S, 0) != s_places:
            raise AssertionError(f"triple frame: tile {window.tile} has other S seeds")
        c_seeds = model.find_seeds(window, C, 0, reach=1)
        if c_seeds != c_places:
            raise AssertionError(f"triple frame: tile {window.tile} has C seeds {c_seeds}, not {c_places}")
        c_sums = model.tower_sums(window, C, reach=1)

        for record in model.tile_records(window, 0, 0):
            seed = (record.row, record.column)
            ends = [(row, column) for row, column in c_seeds
                    if abs(row - seed[0]) <= 1 and abs(column - seed[1]) == 1]
            if not ends:
                continue
            winner = max(ends, key=lambda place: c_sums[place])
            if record.c_sum != c_sums[winner]:
                raise AssertionError(f"triple frame: tile {window.tile} does not pair {seed} with {winner}")
            word = model.correct(record.s_sum, record.c_sum, grid)
            if len(ends) == 2:
                if ends[0][0] != ends[1][0]:
                    raise AssertionError(f"triple frame: tile {window.tile} has the ends of {seed} in two rows")
                loser = min(ends, key=lambda place: c_sums[place])
                for wrong in (c_sums[loser], c_sums[loser] | record.c_sum):
                    if model.correct(record.s_sum, wrong, grid) == word:
                        return None
                end = "left" if winner[1] < seed[1] else "right"
                triples.add((winner[0] + 1, seed[1], end))
            if record.c_sum >= BIT_19:
                if model.correct(record.s_sum, record.c_sum - BIT_19, grid) == word:
                    return None
                rows.add((2 * (seed[0] // 2) + seed[1] // 2, winner[0] - seed[0] + 1))
    return triples, rows


def case_review(tiles):
    rng = random.Random(7707)
    cal = review_calibration()
    grid = random_grid(rng)
    stream = Stream(tiles)
    frames = review_frames(tiles) + weight_step_frames(rng, tiles, cal) + pairing_frames(tiles, cal)
    frames += border_frames(rng, tiles, cal, grid) + triple_frames(tiles, cal, grid)
    for frame, thresholds in frames:
        stream.send(frame.words(), thresholds)
    return cal, grid, stream


CASES = {
    "workload": case_workload,
    "random": case_random,
    "backpressure": case_backpressure,
    "ahb": case_ahb,
    "framing": case_framing,
    "core_reset": case_core_reset,
    "review": case_review,
}


# case files

def write_case(folder, cal, grid, stream, tiles):
    result = model.run_stream(stream.beats, cal, grid, stream.thresholds, tiles)
    folder.mkdir(parents=True, exist_ok=True)
    levels = [level for pair in stream.thresholds for level in pair]
    files = {
        "cal.hex": model.hex_text(cal, 8),
        "grid.hex": model.hex_text(grid, 8),
        "beats.hex": model.hex_text([beat.value() for beat in stream.beats], 33),
        "thr.hex": model.hex_text(levels, 4),
        "expect.hex": model.expect_text(result),
        "counts.hex": model.counts_text(len(stream.beats), result),
    }
    for name, text in files.items():
        (folder / name).write_text(text)
    return result


def frame_sizes(result):
    sizes = []
    count = 0
    for word in result.words:
        count += 1
        if word.tlast:
            sizes.append(count)
            count = 0
    return sizes


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("cases", nargs="*", help=f"some of {', '.join(CASES)} (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("--tiles", type=int, help="N_TILES (default: from rtl/ccf_pkg.sv)")
    options = parser.parse_args(arguments)
    tiles = model.check_tiles(options.tiles) if options.tiles else model.package_tiles()
    unknown = [name for name in options.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown cases: {', '.join(unknown)}")

    for name in options.cases or list(CASES):
        cal, grid, stream = CASES[name](tiles)
        result = write_case(options.out / name, cal, grid, stream, tiles)
        sizes = frame_sizes(result)
        print(f"{name}: {len(stream.beats)} beats, {result.frames} frames, "
              f"{len(result.words)} words, {result.clusters} clusters, "
              f"{result.framing_errors} framing errors, {result.resets} resets, "
              f"largest frame {max(sizes)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
