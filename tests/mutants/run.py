#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RUNNING = set()
STOPPING = []

# Each mutation is the sign-off mutant restated in the source: file, line, old text, new text.
MUTANTS = {
    # accept arm of frame_next never taken; the arm at line 74 also drives mode and index, so the
    # change is made at its one frame_next assignment
    "3": {
        "change": [("rtl/ccf_input.sv", 77, "frame_next = !frame_q;", "frame_next = frame_q;")],
        "proofs": ["front_frame", "tile_bank"],
    },
    # emit stuck at 1 in the enable of the output register's clock gate
    "9": {
        "change": [("rtl/ccf_collect.sv", 275, "(emit && !stall_east)", "(1'b1 && !stall_east)")],
        "proofs": ["collect_output", "correct_idle"],
    },
    # clock pin of tile 9's right halo gate, bank 1, window row 5, stuck at 1; the proof ties tile_id to 9
    "15": {
        "change": [("rtl/ccf_tile_capture.sv", 169, ".clk     (clk),",
                    ".clk     ((bank == 1 && row == 5) ? 1'b1 : clk),")],
        "proofs": ["capture_gate"],
    },
    # frame_q of broadcast column 1 stuck at 1, made where it is read because a change to the load at
    # line 50 would hold 0 until the first beat
    "16": {
        "change": [("rtl/ccf_broadcast.sv", 56, "= frame_q;", "= (column == 1) ? 1'b1 : frame_q;")],
        "proofs": ["front_frame", "tile_bank"],
    },
}

# tile_bank compares two unchanged tiles, so it runs once for both mutants that cite it
PROOFS = {
    "front_frame": {
        "files": ["tile_rules.sv", "front_frame.sv"],
        "engine": "abc &get; &scorr; &put; pdr",
        "seconds": 1800,
        "memories": ([f"u_{{copy}}_calibrate.g_channel[{bank // 4}].g_lane[{bank % 4}].u_sram.u_ram"
                      for bank in range(8)], "{copy}_cal_data", 28),
    },
    "tile_bank": {
        "files": ["tile_rules.sv", "tile_bank.sv"],
        "engine": "smtbmc yices",
        "depth": 1,
        "seconds": 5400,
        "shared": True,
    },
    "collect_output": {
        "files": ["collect_output.sv"],
        "engine": "abc pdr",
        "seconds": 1800,
    },
    "correct_idle": {
        "files": ["correct_idle.sv"],
        "engine": "abc &get; &scorr; &put; pdr",
        "seconds": 1800,
        "memories": ([f"u_{{copy}}.g_bank[{bank}].u_sram.u_ram" for bank in range(4)], "{copy}_ram_data", 32),
    },
    "capture_gate": {
        "files": ["capture_gate.sv"],
        "engine": "abc pdr",
        "seconds": 1800,
    },
}

MEMORY_CELLS = ("\\fakeram7_256x32", "\\fakeram7_64x28")
STORAGE_CELLS = ("$dff", "$dffe", "$sdff", "$sdffe", "$adff", "$adffe", "$dlatch", "$aldff", "$dffsr")


def design_files():
    design = json.loads((ROOT / "designs/ccf_top.json").read_text())
    return [ROOT / name for name in design["files"]]


def copy_sources(target, changes, suffix):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    files = [path for path in design_files() if path.name != "ccf_pkg.sv"]
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")

    applied = 0
    copies = []
    for path in files:
        lines = path.read_text().split("\n")
        for name, line, old, new in changes:
            if path.relative_to(ROOT).as_posix() == name:
                if lines[line - 1].count(old) != 1:
                    raise SystemExit(f"{name}:{line} does not hold {old!r} exactly once")
                lines[line - 1] = lines[line - 1].replace(old, new)
                applied += 1
        text = "\n".join(lines)
        if suffix:
            text = pattern.sub(lambda match: match.group(1) + suffix, text)
        copy = target / path.name
        copy.write_text(text)
        copies.append(copy)
    if applied != len(changes):
        raise SystemExit("a change names a file that is not in the design")
    return copies


def cell_block(lines, index):
    body = []
    while lines[index].strip() != "end":
        body.append(lines[index])
        index += 1
    body.append(lines[index])
    return body, index + 1


def pins(body):
    found = {}
    for entry in body:
        words = entry.split(None, 2)
        if words[0] == "connect":
            found[words[1].lstrip("\\")] = words[2]
    return found


def rewrite_cells(source, target, clock, memories):
    # Every clock gate becomes an enable on the flops behind it, so that the proof runs on one clock.
    # A gate whose clock pin is a constant never pulses, and its flops hold. A memory macro gives way to
    # the miter's model of it, which drives its read data.
    lines = source.read_text().split("\n")
    gates = {}
    index = 0
    while index < len(lines):
        if lines[index].split()[:2] == ["cell", "\\ICGx1_ASAP7_75t_L"]:
            body, index = cell_block(lines, index)
            gate = pins(body)
            gates[gate["GCLK"]] = gate
        else:
            index += 1

    # enable of each gated clock
    enables = {}
    declared = []
    extra = []
    for number, (gclk, gate) in enumerate(sorted(gates.items())):
        if re.fullmatch(r"1'[01]", gate["CLK"]):
            enables[gclk] = "1'0"
        elif gate["CLK"] != clock:
            raise SystemExit(f"clock gate {gclk} runs on {gate['CLK']}, not on {clock}")
        elif gate["SE"] == "1'0":
            enables[gclk] = gate["ENA"]
        else:
            wire = f"\\gate_enable_{number}"
            declared.append(f"  wire {wire}")
            extra += [f"  cell $or $gate_enable_{number}",
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0", "    parameter \\A_WIDTH 1",
                      "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                      "    connect \\A " + gate["ENA"], "    connect \\B " + gate["SE"],
                      f"    connect \\Y {wire}", "  end"]
            enables[gclk] = wire

    output = []
    converted = 0
    module = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["module"]:
            module = words[1]
            if module == "\\mutant_miter":
                output.append(lines[index])
                output += declared
                index += 1
                continue

        # gates and memories leave with their attributes
        if words[:2] == ["cell", "\\ICGx1_ASAP7_75t_L"] or (words[:1] == ["cell"] and words[1] in MEMORY_CELLS):
            body, index = cell_block(lines, index)
            while output and output[-1].split()[:1] == ["attribute"]:
                output.pop()
            if words[1] in MEMORY_CELLS:
                name = words[2].lstrip("\\")
                if name not in memories:
                    raise SystemExit(f"memory {name} has no model in the miter")
                extra.append("  connect " + pins(body)["rd_out"] + " " + memories.pop(name))
            continue

        if words[:1] == ["cell"] and words[1] in STORAGE_CELLS:
            body, index = cell_block(lines, index)
            flop_clock = pins(body).get("CLK")
            if words[1] != "$dff":
                raise SystemExit(f"unexpected storage cell {words[1]} {words[2]}")
            if flop_clock == clock:
                output += body
                continue
            if flop_clock not in enables:
                raise SystemExit(f"flop {words[2]} runs on {flop_clock}, which no clock gate drives")
            output.append(body[0].replace("$dff", "$dffe", 1))
            output.append("    parameter \\EN_POLARITY 1")
            for entry in body[1:-1]:
                if entry.split()[:2] == ["connect", "\\CLK"]:
                    output.append(f"    connect \\CLK {clock}")
                    output.append("    connect \\EN " + enables[flop_clock])
                else:
                    output.append(entry)
            output.append(body[-1])
            converted += 1
            continue

        if lines[index] == "end" and module == "\\mutant_miter":
            output += extra
        output.append(lines[index])
        index += 1

    if memories:
        raise SystemExit("no memory cell for " + ", ".join(sorted(memories)))
    target.write_text("\n".join(output))
    return len(gates), converted


def descendants(pid):
    found = []
    table = subprocess.run(["ps", "-e", "-o", "pid=,ppid="], capture_output=True, text=True).stdout
    for line in table.split("\n"):
        words = line.split()
        if len(words) == 2 and int(words[1]) == pid:
            child = int(words[0])
            found += [child] + descendants(child)
    return found


def kill_tree(process):
    for pid in [process.pid] + descendants(process.pid):
        try:
            os.kill(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass


def run_logged(command, log, cwd, seconds):
    # a proof past its time limit is stopped with every process that it started
    if STOPPING:
        return None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
        RUNNING.add(process)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
        finally:
            if process.poll() is None:
                kill_tree(process)
                process.wait()
            RUNNING.discard(process)


def build_model(name, proof, changes, folder):
    gold = copy_sources(folder / "gold", [], "")
    gate = copy_sources(folder / "gate", changes, "_gate")
    for helper in ["kit_boxes.v"] + proof["files"]:
        shutil.copy(HERE / helper, folder / helper)

    # the units' own assertions are checked by the testbench and take no part in the comparison
    sources = [str(ROOT / "rtl/ccf_pkg.sv")] + [f"gold/{path.name}" for path in gold]
    sources += [f"gate/{path.name}" for path in gate] + proof["files"]
    script = [
        "read_verilog -sv -lib kit_boxes.v",
        "read_slang --top mutant_miter -j 1 --single-unit --ignore-timing --unroll-limit 100000 " + " ".join(sources),
        "hierarchy -top mutant_miter",
        "proc",
        "chformal -remove t:$check a:src=gold/* %i",
        "chformal -remove t:$check a:src=gate/* %i",
        "flatten",
        "opt_clean",
        "write_rtlil units.il",
    ]
    (folder / "units.ys").write_text("\n".join(script) + "\n")
    code = run_logged(["yosys", "-s", "units.ys"], folder / "units.log", folder, 600)
    if code != 0:
        raise SystemExit(f"{name}: reading the units failed, see {folder / 'units.log'}")

    memories = {}
    if "memories" in proof:
        cells, wire, width = proof["memories"]
        for copy in ("gold", "gate"):
            for number, cell in enumerate(cells):
                memories[cell.format(copy=copy)] = ("\\" + wire.format(copy=copy) +
                                                    f" [{width * number + width - 1}:{width * number}]")
    return rewrite_cells(folder / "units.il", folder / "model.il", "\\clk", memories)


def write_sby(proof, folder):
    # Both copies start from zeros, as in the mutant analysis of sign-off. A gated clock or a memory
    # left undriven after the rewrite stops the run at check -assert.
    text = [
        "[options]",
        "mode prove",
        f"depth {proof.get('depth', 20)}",
        "",
        "[engines]",
        proof["engine"],
        "",
        "[script]",
        "read_rtlil model.il",
        "prep -top mutant_miter",
        "check -assert",
        "setundef -zero -init",
        "",
        "[files]",
        "model.il",
        "",
    ]
    (folder / "proof.sby").write_text("\n".join(text))


def run_proof(name, proof_name, changes, output, key):
    proof = PROOFS[proof_name]
    folder = output / key
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    start = time.time()
    gates, flops = build_model(name, proof, changes, folder)
    write_sby(proof, folder)
    code = run_logged(["sby", "-f", "-d", "proof", "proof.sby"], folder / "sby.log", folder, proof["seconds"])
    status = "TIMEOUT" if code is None else "ERROR"
    status_file = folder / "proof" / "status"
    if code is not None and status_file.exists():
        status = status_file.read_text().split()[0]
    return status, time.time() - start, gates, flops


def stop(number, frame):
    STOPPING.append(number)
    for process in list(RUNNING):
        kill_tree(process)
    raise SystemExit(f"stopped by signal {number}")


def main():
    signal.signal(signal.SIGTERM, stop)
    parser = argparse.ArgumentParser(description="equivalence proofs of the top's surviving mutants")
    parser.add_argument("mutants", nargs="*", help="mutant numbers (default: all)")
    parser.add_argument("--proof", help="run only this proof of the chosen mutants")
    parser.add_argument("--change", nargs=4, metavar=("FILE", "LINE", "OLD", "NEW"),
                        help="apply this change to the copy instead of the mutant's own")
    parser.add_argument("--engine", help="engine line for every proof that runs")
    parser.add_argument("--depth", type=int, help="depth for every proof that runs")
    parser.add_argument("--jobs", type=int, default=1, help="proofs at a time")
    parser.add_argument("--out", default="build/mutants", help="scratch folder")
    args = parser.parse_args()
    output = (ROOT / args.out).resolve()
    output.mkdir(parents=True, exist_ok=True)

    rows = []
    tasks = {}
    for name in args.mutants or list(MUTANTS):
        if name not in MUTANTS:
            raise SystemExit(f"unknown mutant {name}")
        changes = MUTANTS[name]["change"]
        if args.change:
            changes = [(args.change[0], int(args.change[1]), args.change[2], args.change[3])]
        for proof_name in MUTANTS[name]["proofs"]:
            if args.proof and proof_name != args.proof:
                continue
            if args.engine:
                PROOFS[proof_name]["engine"] = args.engine
            if args.depth:
                PROOFS[proof_name]["depth"] = args.depth
            shared = PROOFS[proof_name].get("shared") and not args.change
            key = proof_name if shared else f"{name}_{proof_name}"
            tasks.setdefault(key, (name, proof_name, changes))
            rows.append((name, proof_name, key))
    if not rows:
        raise SystemExit("no proof chosen")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_proof, *task, output, key) for key, task in tasks.items()}
        results = {key: future.result() for key, future in futures.items()}

    failed = []
    for name, proof_name, key in rows:
        status, seconds, gates, flops = results[key]
        print(f"{name:>3} {proof_name:<18} {status:<8} {seconds:6.0f} s  ({gates} clock gates, {flops} gated flops)")
        if status != "PASS":
            failed.append(f"{name}/{proof_name}")
    if failed:
        print("MUTANT PROOFS FAIL: " + ", ".join(failed) + f" (logs in {output})")
        return 1
    print("MUTANT PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
