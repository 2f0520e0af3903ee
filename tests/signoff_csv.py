#!/usr/bin/env python3
"""Writes a level's main sign-off figures into runs/signoff.csv from its report.json."""
import argparse
import csv
import json
from pathlib import Path

FIGURES = ["bench_frame_latency_cycles", "bench_input_beats_per_kcycle", "bench_stream_end_ns", "bench_stream_start_ns", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("report", type=Path)
parser.add_argument("--csv", type=Path, default=Path("runs/signoff.csv"))
arguments = parser.parse_args()

figures = json.loads(arguments.report.read_text())["figures"]
missing = [name for name in ("setup_slack_ns", "hold_slack_ns", "die_area_um2") if name not in figures]
if missing:
    raise SystemExit(f"signoff_csv: {arguments.report} has no {', '.join(missing)}")

rows = []
if arguments.csv.exists():
    with arguments.csv.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["name"] != arguments.level]
for name in FIGURES:
    if name in figures:
        rows.append({"name": arguments.level, "figure": name, "value": f"{figures[name]:.6g}"})
rows.sort(key=lambda row: (row["name"], row["figure"]))
with arguments.csv.open("w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"signoff_csv: {sum(row['name'] == arguments.level for row in rows)} figures of {arguments.level}")
