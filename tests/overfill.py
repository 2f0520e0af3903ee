#!/usr/bin/env python3
"""A deliberate overfill of the collector's queue trips its RTL assertion.

Builds tests/ccf_overfill_tb.sv around rtl/ccf_collect.sv with Verilator (--assert) and runs it twice:
without +overfill the queue must fill to two records, drop ready and end with no assertion failed; with
+overfill, where the bench forces the queue's ready register high, the assertion that no record is
overwritten must fail at its own line. Any other outcome, a missing tool or file, a build error or a
time-out fails the check."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ("ccf_pkg.sv", "ccf_clock_gate.sv", "ccf_collect.sv")
ASSERTION = "!push || (count_q != 2'd2)"


def fail(message):
    print(f"OVERFILL FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL files")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "overfill")
    options = parser.parse_args()

    if not shutil.which("verilator"):
        fail("verilator is not installed")
    sources = [options.rtl.resolve() / name for name in RTL]
    bench = ROOT / "tests" / "ccf_overfill_tb.sv"
    for path in sources + [bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    collect = sources[2]
    lines = [number for number, text in enumerate(collect.read_text().splitlines(), 1)
             if "assert property" in text and ASSERTION in text]
    if len(lines) != 1:
        fail(f"{len(lines)} lines of {collect} hold the assertion {ASSERTION}, not one")
    line = lines[0]

    out = options.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--Mdir", str(out / "obj"), "--top-module", "ccf_overfill_tb", "-o", "overfill"]
    build = subprocess.run(command + [str(path) for path in sources + [bench]], cwd=ROOT,
                           capture_output=True, text=True, timeout=900)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        fail(f"verilator stopped with {build.returncode}, see {out / 'build.log'}")

    failures = []
    for name, plusargs in (("control", []), ("overfill", ["+overfill"])):
        try:
            run = subprocess.run([str(out / "obj" / "overfill")] + plusargs, cwd=ROOT,
                                 capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            fail(f"the {name} run ran past 120 s")
        text = run.stdout + run.stderr
        (out / f"{name}.log").write_text(text)
        print(f"--- {name} run, exit status {run.returncode}")
        print(text, end="")
        tripped = [entry for entry in text.splitlines() if "Assertion failed" in entry]
        ours = [entry for entry in tripped if re.search(rf"ccf_collect\.sv:{line}\b", entry)]
        if name == "control":
            if run.returncode != 0 or tripped or "OVERFILL FAIL" in text or "OVERFILL END" not in text:
                failures.append("the control run did not end cleanly with a full queue")
        else:
            if not ours:
                failures.append(f"the overfill run did not trip the assertion at ccf_collect.sv:{line}")
            elif len(ours) != len(tripped):
                failures.append("the overfill run tripped other assertions too")
    if failures:
        fail("; ".join(failures))
    print(f"OVERFILL PASS: the forced third push trips ccf_collect.sv:{line}, the control run passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
