import pathlib
import random
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ccf_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def empty_window(tile=0):
    size = model.WINDOW
    return model.TileWindow(tile, [[[0] * size for _ in range(size)] for _ in (model.S, model.C)])


# a tower given in tile coordinates; the first ring is at -1 and 4
def place(window, channel, row, column, value):
    window.values[channel][row + model.MARGIN][column + model.MARGIN] = value


def frame_beats(towers, tiles=16):
    beats = []
    for beat in range(model.beats_per_frame(tiles)):
        lanes = []
        for lane in range(model.LANES):
            position = model.tower_position(beat, lane)
            lanes.append(towers.get(position, (0, 0)))
        beats.append(model.beat_tdata(lanes))
    return beats


def identity_table():
    return [model.calibration_word(16384, 0)] * (8 * model.CAL_DEPTH)


def test_calibration_extremes():
    largest = model.calibration_word(65535, 0)
    assert model.calibrate_sample(16383, largest) == 65531
    assert model.calibrate_sample(16383, model.calibration_word(16384, 0)) == 16383
    assert model.calibrate_sample(100, model.calibration_word(65535, 4095)) == 0
    assert model.calibrate_sample(16383, model.calibration_word(0, 0)) == 0

    # 0.5 rounds up, just below 0.5 rounds down
    assert model.calibrate_sample(1, model.calibration_word(8192, 0)) == 1
    assert model.calibrate_sample(1, model.calibration_word(8191, 0)) == 0
    assert model.calibrate_sample(110, model.calibration_word(32768, 10)) == 200


def test_interpolation_by_hand():
    grid = [0] * (model.GRID_SIZE * model.GRID_SIZE)
    emf = 7 << 16
    grid[model.grid_index(3, 5)] = emf | 1000
    grid[model.grid_index(4, 5)] = emf | 2003
    grid[model.grid_index(3, 6)] = emf | 3000
    grid[model.grid_index(4, 6)] = emf | 4008
    s_sum = 3 << 15 | 64 << 7 | 0x55
    c_sum = 5 << 15 | 192 << 7 | 0x7F

    # a0 = 320192 >> 8 = 1250 (1250.75 truncated), a1 = 832512 >> 8 = 3252
    # out = (1250 * 64 + 3252 * 192 + 128) >> 8 = 704512 >> 8 = 2752 (2751.5 rounded up)
    assert model.correct(s_sum, c_sum, grid) == (2752, 7)


def test_largest_sum_stays_in_grid():
    grid = list(range(model.GRID_SIZE * model.GRID_SIZE))
    energy, _ = model.correct(9 * 65531, 9 * 65531, grid)
    assert (9 * 65531) >> 15 == 17
    assert energy <= 0xFFFF


def test_equal_neighbours_scan_order():
    window = empty_window()
    place(window, model.S, 0, 0, 500)
    place(window, model.S, 0, 1, 500)
    place(window, model.S, 2, 3, 300)
    place(window, model.S, 3, 2, 300)
    assert model.find_seeds(window, model.S, 0) == [(0, 0), (2, 3)]

    # a threshold equal to the peak makes no seed
    assert model.find_seeds(window, model.S, 500) == []
    assert model.find_seeds(window, model.S, 499) == [(0, 0)]


def test_halo_neighbour_blocks_seed():
    window = empty_window()
    place(window, model.S, -1, -1, 800)
    place(window, model.S, 0, 0, 800)
    assert model.find_seeds(window, model.S, 0) == []
    place(window, model.S, -1, -1, 799)
    assert model.find_seeds(window, model.S, 0) == [(0, 0)]


def border_records(towers, tiles, tile):
    cal = identity_table()
    beats = frame_beats(towers, tiles)
    calibrated = [model.calibrate_beat(tdata, beat, cal) for beat, tdata in enumerate(beats)]
    return [(r.row, r.column, r.s_sum, r.c_sum) for r in model.tile_records(model.capture_tile(calibrated, tile), 0, 0)]


def test_pairing_across_tile_border():
    # the stronger C seed at (4, 4) lies in tile 5, the weaker one at (2, 2) in the S seed's own tile 0
    towers = {(3, 3): (5000, 0), (4, 4): (0, 4000), (2, 2): (0, 1000)}
    for tiles in model.LEGAL_TILES:
        assert border_records(towers, tiles, 0) == [(3, 3, 5000, 4000)]
        assert border_records(towers, tiles, 5) == [(0, 0, 0, 0)]

    towers = {(3, 3): (5000, 50), (2, 2): (0, 600), (4, 4): (0, 16000)}
    for dr, dc in model.NEIGHBOURS:
        towers.setdefault((2 + dr, 2 + dc), (0, 50))
        towers.setdefault((4 + dr, 4 + dc), (0, 3422))
    assert border_records(towers, 12, 0) == [(3, 3, 5000, 40004)]


def test_ring_seed_needs_second_ring():
    # (3, 3) beside tile 5 is no C seed, because (2, 2) two towers outside tile 5 is larger
    towers = {(4, 4): (5000, 0), (3, 3): (0, 3000), (2, 2): (0, 3001), (5, 5): (0, 700)}
    assert border_records(towers, 12, 5) == [(0, 0, 5000, 700)]
    towers[(2, 2)] = (0, 2999)
    assert border_records(towers, 12, 5) == [(0, 0, 5000, 5999)]


def test_pairing_at_frame_edge():
    # towers outside the frame count as zero, so the frame's corner tower takes its own window only
    towers = {(0, 15): (900, 0), (1, 14): (0, 300), (11, 0): (800, 0), (10, 1): (0, 200)}
    assert border_records(towers, 12, 3) == [(0, 3, 900, 300)]
    assert border_records(towers, 12, 8) == [(3, 0, 800, 200)]


def test_pairing_ties_and_no_seed():
    sums = {(row, column): 0 for row in range(-1, 5) for column in range(-1, 5)}
    sums[(-1, -1)] = 2000
    sums[(1, 1)] = 2000
    sums[(0, 0)] = 77
    assert model.pair_seed(0, 0, {(-1, -1), (1, 1)}, sums) == 2000
    sums[(1, 1)] = 2001
    assert model.pair_seed(0, 0, {(-1, -1), (1, 1)}, sums) == 2001
    assert model.pair_seed(0, 0, set(), sums) == 77


# every S seed against its whole 3 x 3 window in the frame, with frame-wide seeds and sums
def whole_frame_records(calibrated, tiles, thr_s, thr_c):
    rows = tiles

    def value(channel, row, column):
        if 0 <= row < rows and 0 <= column < model.COLUMNS:
            lanes = calibrated[4 * row + column // 4]
            return lanes[column % 4][channel]
        return 0

    def seed(channel, row, column, threshold):
        centre = value(channel, row, column)
        if centre <= threshold:
            return False
        for dr, dc in model.NEIGHBOURS:
            neighbour = value(channel, row + dr, column + dc)
            if centre < neighbour or (centre == neighbour and model.is_earlier(dr, dc)):
                return False
        return True

    def total(channel, row, column):
        return sum(value(channel, row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1))

    records = []
    for tile in range(tiles):
        top = 4 * (tile // 4)
        left = 4 * (tile % 4)
        found = []
        for row in range(top, top + 4):
            for column in range(left, left + 4):
                if not seed(model.S, row, column, thr_s):
                    continue
                window = [(row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]
                partners = [place for place in window if seed(model.C, *place, thr_c)]
                best = max(partners, key=lambda place: total(model.C, *place), default=(row, column))
                found.append((row - top, column - left, total(model.S, row, column), total(model.C, *best)))
        records.append(found)
    return records


def test_pairing_matches_whole_frame():
    rng = random.Random(25)
    cal = identity_table()
    for tiles in model.LEGAL_TILES:
        for _ in range(40):
            towers = {}
            for _ in range(rng.randint(5, 60)):
                place = (rng.randrange(tiles), rng.randrange(model.COLUMNS))
                towers[place] = (rng.choice((0, rng.randrange(1, 3000))), rng.choice((0, rng.randrange(1, 3000))))
            thr_s, thr_c = rng.choice(((0, 0), (500, 500), (0, 1500)))
            calibrated = [model.calibrate_beat(tdata, beat, cal) for beat, tdata in enumerate(frame_beats(towers, tiles))]
            expected = whole_frame_records(calibrated, tiles, thr_s, thr_c)
            for tile in range(tiles):
                records = model.tile_records(model.capture_tile(calibrated, tile), thr_s, thr_c)
                found = [(r.row, r.column, r.s_sum, r.c_sum) for r in records if not r.empty]
                assert found == expected[tile], f"{tiles} tiles, tile {tile}: {found} against {expected[tile]}"


def test_early_tlast_inserts_zero_beats():
    cal = identity_table()
    grid = [0x00010001 * n for n in range(model.GRID_SIZE * model.GRID_SIZE)]
    full = frame_beats({(0, 2): (900, 800), (1, 6): (700, 600), (9, 9): (5000, 5000)})
    zeros = full[:6] + [0] * 58
    beats = [model.Beat(tdata) for tdata in full[:6]]
    beats[-1].tlast = True
    early = model.run_stream(beats, cal, grid, [(0, 0)], 16)
    reference = model.run_stream([model.Beat(tdata, n == 63) for n, tdata in enumerate(zeros)],
                                 cal, grid, [(0, 0)], 16)
    assert early.framing_errors == 1
    assert [word.value() for word in early.words] == [word.value() for word in reference.words]
    assert len(early.words) == 2


def test_missing_tlast_discards_through_next_tlast():
    cal = identity_table()
    grid = [0] * (model.GRID_SIZE * model.GRID_SIZE)
    frame = frame_beats({(5, 5): (900, 900)})
    junk = frame_beats({(2, 2): (9000, 9000)})[:20]
    beats = [model.Beat(tdata) for tdata in frame + junk]
    beats[-1].tlast = True
    beats += [model.Beat(tdata, n == 63) for n, tdata in enumerate(frame)]
    result = model.run_stream(beats, cal, grid, [(0, 0), (0, 0)], 16)
    assert result.frames == 2
    assert result.framing_errors == 1
    assert [(word.tdata >> 32) & 0xFFFF for word in result.words] == [0x0055, 0x0155]


def test_core_reset_restarts_frame():
    cal = identity_table()
    grid = [0] * (model.GRID_SIZE * model.GRID_SIZE)
    frame = frame_beats({(10, 10): (900, 900)})
    beats = [model.Beat(tdata, n == 63) for n, tdata in enumerate(frame)]
    beats += [model.Beat(tdata) for tdata in frame[:31]]
    beats += [model.Beat(tdata, n == 32) for n, tdata in enumerate(frame[31:])]
    beats[64 + 31].reset = True
    beats += [model.Beat(tdata, n == 63) for n, tdata in enumerate(frame)]
    result = model.run_stream(beats, cal, grid, [(0, 0)] * 3, 16)
    assert result.resets == 1
    assert result.framing_errors == 1
    tags = [(word.tdata >> 32 & 0xFFFF, word.tdata >> 48 & 1, word.after_reset) for word in result.words]

    # the restarted frame holds beats 31 to 63 at indices 0 to 32, so tower (10, 10) lands at (2, 14)
    assert tags == [(0x00AA, 0, False), (0x002E, 0, True), (0x01AA, 0, False)]


def test_twelve_tiles_frame_length():
    cal = identity_table()
    grid = [0] * (model.GRID_SIZE * model.GRID_SIZE)
    frame = frame_beats({(11, 15): (900, 900)}, tiles=12)
    assert len(frame) == 48
    beats = [model.Beat(tdata, n == 47) for n, tdata in enumerate(frame)]
    result = model.run_stream(beats, cal, grid, [(0, 0)], 12)
    assert result.framing_errors == 0
    assert [(word.tdata >> 32) & 0xFF for word in result.words] == [0xBF]


def committed_cases():
    folders = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    assert folders, f"no case folders under {CASES}"
    return folders


def test_committed_cases_match_model():
    tiles = model.package_tiles()
    for folder in committed_cases():
        _, differences = model.compare_case(folder, tiles)
        assert not differences, f"{folder.name}: {differences}"


def test_compare_detects_tampered_expectation():
    tiles = model.package_tiles()
    folder = committed_cases()[0]
    with tempfile.TemporaryDirectory() as scratch:
        copy = pathlib.Path(scratch) / folder.name
        shutil.copytree(folder, copy)
        lines = (copy / "expect.hex").read_text().splitlines()
        lines[1] = f"{int(lines[1], 16) ^ 1:017x}"
        (copy / "expect.hex").write_text("\n".join(lines) + "\n")
        _, differences = model.compare_case(copy, tiles)
        assert differences and differences[0].startswith("expect.hex: line 2")


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    sys.exit(1 if failures else 0)
