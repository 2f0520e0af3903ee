#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


# the kit's clock gate, under the name of the cell that the RTL instantiates
def clock_gate_model(out):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    path = pathlib.Path(flow) / CELLS
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    latch = re.search(r"^primitive altos_latch \(.*?^endprimitive\n", text, re.S | re.M)
    gate = re.search(r"^module ICGx1_ASAP7_75t_R \(.*?^endmodule\n", text, re.S | re.M)
    if not latch or not gate:
        fail(f"altos_latch or ICGx1_ASAP7_75t_R not found in {path}")
    model = out / "icg_model.v"
    model.write_text("`timescale 1ns/10ps\n" + latch.group(0)
                     + gate.group(0).replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L"))
    return model


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of ccf_top after reset.")
    parser.add_argument("--rtl", type=pathlib.Path, help="folder that replaces rtl/ for every RTL file")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "xcheck")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    # version 12 rejects the constant functions of ccf_tile_pair
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    major = re.search(r"Icarus Verilog version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'nothing'}")

    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "designs" / "ccf_top.json").read_text())
    sources = []
    for name in design["files"]:
        path = ROOT / name
        if options.rtl and path.parent == ROOT / "rtl":
            path = options.rtl.resolve() / path.name
        sources.append(path)
    models = [ROOT / macro["model"] for macro in design["macros"] if macro.get("blackbox")]
    bench = ROOT / "tests" / "ccf_xcheck_tb.sv"
    for path in sources + models + [bench]:
        if not path.is_file():
            fail(f"{path} is missing")

    # build
    image = out / "ccf_xcheck_tb.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "ccf_xcheck_tb", "-o", str(image),
               str(clock_gate_model(out))] + [str(path) for path in sources + models + [bench]]
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        fail(f"iverilog stopped with {build.returncode}, see {out / 'build.log'}")

    # run
    try:
        run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("vvp ran past 30 minutes")
    (out / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout + run.stderr, end="")
    lines = [line.strip() for line in (run.stdout + run.stderr).splitlines()]
    failed = [line for line in lines if line.startswith(("ERROR", "XCHECK FAIL", "FATAL"))]
    if run.returncode != 0 or failed or "XCHECK PASS" not in lines:
        fail(f"see {out / 'run.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
