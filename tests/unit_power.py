#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 1e-4

CLOCK_TREE = r"clkbuf_|clkload\d|delaybuf_|macro_clock_|clock_balance_|clone_\d+_|\w+_(group|split|copy|delay)\d+"
REPAIR_BUFFERS = r"(hold|place|wire|input|output|load_slew|max_length|max_cap|rebuffer|clone|split)\d+$"
PHYSICAL = r"FILLER_|TAP_|PHY_EDGE_ROW_"

# first match wins, so the memories come ahead of the units that hold them
UNITS = {
    "ccf_top": [
        ("calibration memories", r"u_calibrate/g_channel\[\d+\]\.g_lane\[\d+\]\.u_sram/u_ram$"),
        ("grid memories", r"u_correct/g_bank\[\d+\]\.u_sram/u_ram$"),
        ("tiles", r"g_tile\[\d+\]\.u_tile$"),
        ("input and calibration", r"u_input/|u_calibrate/"),
        ("broadcast", r"u_broadcast/"),
        ("collection and correction", r"u_collect/|u_correct/"),
        ("output", r"u_output/"),
        ("bus and registers", r"u_regs/|u_ahb_slave/|u_bus_reset_sync/"),
        ("stall and core reset", r"stall_\w+_q\$|tile_rst_n_q\$|u_core_reset_sync/|_\d+_$"),
        ("clock tree", CLOCK_TREE),
        ("test control trees", r"(scan_en|test_mode)_tree\d+_"),
        ("repair and port buffers", REPAIR_BUFFERS),
        ("fill, tap and edge cells", PHYSICAL),
    ],
    "ccf_tile": [
        ("capture", r"u_capture/"),
        ("seeds", r"u_seed_s/|u_seed_c/"),
        ("sums", r"u_sum_s/|u_sum_c/"),
        ("pairing", r"u_pair/"),
        ("record buffer", r"u_record/"),
        ("tile control", r"first_valid\$|second_valid\$|rst_n_q\$|u_control_gate/|_\d+_$"),
        ("clock tree", CLOCK_TREE),
        ("repair and port buffers", REPAIR_BUFFERS),
        ("fill, tap and edge cells", PHYSICAL),
    ],
}

HARDENED = {"ccf_tile"}
COLUMNS = ["internal", "switching", "leakage", "stated", "total"]


def fail(message):
    print(f"unit_power: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")


def read_config(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")
    stated = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for cell, value in read_config(Path(include)).items():
            if cell in stated:
                fail(f"macro_mw of {cell} is given twice, in {path} and {include}")
            stated[cell] = value
    return stated


def power_check(report, path):
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} has no finished power check")
    figures = report.get("figures", {})
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    totals = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"\bcorner (\S+)", totals[0]) if totals else None
    if not corner:
        fail(f"{path} does not say the power check's corner")
    return figures, corner.group(1)


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the header is not signoff's")
    instances = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number")
        if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: a power field is negative or not finite")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if not name or name in seen:
            fail(f"{path}:{number}: instance name {name!r} is empty or repeated")
        seen.add(name)
        instances.append((name, cell, internal, switching, leakage, total))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def level_power(folder, config, tile_folder):
    report_path = folder.parent / "report.json"
    report = read_json(report_path)
    level = report.get("top")
    if level not in UNITS:
        fail(f"{report_path}: level {level!r} has no unit list")
    figures, corner = power_check(report, report_path)
    stated = read_config(config)

    tile = None
    if tile_folder is not None:
        tile_path = tile_folder.parent / "report.json"
        tile_report = read_json(tile_path)
        if tile_report.get("top") not in HARDENED:
            fail(f"{tile_path} is a run of {tile_report.get('top')!r}, not of a hardened block")
        tile_figures, tile_corner = power_check(tile_report, tile_path)
        if tile_corner != corner:
            fail(f"the tile's power is at {tile_corner} and the level's at {corner}")
        tile = {column: tile_figures[f"{column}_power_mw"] for column in ("internal", "switching", "leakage")}
        tile["total"] = tile_figures["power_mw"]
        for note in report["checks"]["power"].get("notes", []):
            counted = re.search(r"each ccf_tile counts with the ([\d.]+) mW", note)
            if counted and abs(float(counted.group(1)) - tile["total"]) > 5e-4:
                fail(f"{report_path} counts each tile at {counted.group(1)} mW, "
                     f"and the tile's run {tile_path} gives {tile['total']:.4f} mW")

    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
    rows = {unit: dict.fromkeys(["instances"] + COLUMNS, 0) for unit, _ in rules}
    unassigned = []
    for name, cell, internal, switching, leakage, total in read_instances(folder / "instances.tsv"):
        unit = next((unit for unit, pattern in rules if pattern.match(name)), None)
        if unit is None:
            unassigned.append(name)
            continue
        row = rows[unit]
        row["instances"] += 1
        extra = {"internal": internal, "switching": switching, "leakage": leakage, "stated": 0.0}

        # signoff adds a hardened block's own run, or its macro_mw, to an instance that Liberty gives no power
        if cell in HARDENED:
            if total != 0:
                fail(f"{name} has {total:.6f} mW of its own, so the hardened block would count twice")
            if tile is not None:
                if cell in stated and abs(tile["total"] - stated[cell]) > 1e-3:
                    fail(f"macro_mw of {cell} is {stated[cell]} mW and the tile's run gives {tile['total']:.4f} mW")
                extra.update({column: tile[column] for column in ("internal", "switching", "leakage")})
            elif cell in stated:
                extra["stated"] = stated[cell]
            else:
                fail(f"{name}: give the tile's power folder, since macro_mw has no {cell}")
        else:
            extra["stated"] = stated.get(cell, 0.0)
        for column, value in extra.items():
            row[column] += value
        row["total"] += sum(extra.values())

    if unassigned:
        fail(f"{len(unassigned)} instances fall in no unit of {level}, the first {', '.join(unassigned[:5])}")
    unit_sum = sum(row["total"] for row in rows.values())
    if abs(unit_sum - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the units add up to {unit_sum:.6f} mW and signoff gives {level} {figures['power_mw']:.6f} mW")
    return level, corner, rows, figures["power_mw"]


def print_table(folder, level, corner, rows, total):
    print(f"{level} at {corner} from {folder} (mW)")
    print(f"{'unit':<28}{'instances':>10}" + "".join(f"{column:>11}" for column in COLUMNS))
    for unit, row in rows.items():
        print(f"{unit:<28}{row['instances']:>10}" + "".join(f"{row[column]:>11.3f}" for column in COLUMNS))
    sums = {column: sum(row[column] for row in rows.values()) for column in COLUMNS}
    count = sum(row["instances"] for row in rows.values())
    print(f"{'level total':<28}{count:>10}" + "".join(f"{sums[column]:>11.3f}" for column in COLUMNS))
    print(f"signoff's power_mw {total:.3f}")


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="a signoff power folder, with report.json beside it")
parser.add_argument("--config", type=Path, required=True, help="the level's signoff configuration")
parser.add_argument("--tile", type=Path, help="the tile's power folder, whose run gives each tile's power")
arguments = parser.parse_args()

level, corner, rows, total = level_power(arguments.folder, arguments.config, arguments.tile)
print_table(arguments.folder, level, corner, rows, total)
