#!/usr/bin/env python3
import re
import sys

COPIES = ("stall_west_q", "stall_central_q", "stall_east_q")


def main(netlist):
    try:
        text = open(netlist).read()
    except OSError as error:
        print(f"STALL COPIES FAIL: {error}")
        return 1

    failures = 0
    for name in COPIES:
        flops = re.findall(rf"^\s*DFF\w+\s+\\?{name}\S*\s*\(", text, re.M)
        status = "pass" if len(flops) == 1 else "FAIL"
        print(f"{status}  {name}: {len(flops)} flop(s)")
        failures += len(flops) != 1
    print("STALL COPIES " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
