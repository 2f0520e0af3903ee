#!/usr/bin/env python3
import argparse
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = Path(__file__).with_suffix(".tcl")
TOP_WIRE = "top_wire_"
CORNERS = ("slow", "fast")


def fail(message):
    raise SystemExit(f"tile covered: {message}")


def session(step, out, log_name, arguments, **settings):
    environment = dict(os.environ, STEP=step, OUT_DIR=str(out), FLOW_HOME=arguments.flow_home, **settings)
    log = out / log_name
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)]
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{step} ran past {arguments.timeout} s, see {log}")
        except OSError as error:
            fail(f"cannot start openroad: {error}")
    if result.returncode:
        errors = [line.strip() for line in log.read_text().splitlines() if line.startswith("Error")]
        fail(f"{step} stopped with exit {result.returncode} ({errors[-1] if errors else 'no error line'}), see {log}")


def spef(path):
    """Total capacitance of each net (fF) and every coupling capacitor as (net, net, fF)."""
    if not path.is_file():
        fail(f"{path} is missing")
    names = {}
    totals = {}
    couplings = []
    section = None
    unit = None

    def net_of(node):
        key = node.split(":")[0]
        return names.get(key, key).replace("\\", "")

    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "names":
                if words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                    names[words[0]] = words[1]
                    continue
                section = None
            if words[0] == "*C_UNIT":
                unit = " ".join(words[1:])
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"{path}:{number}: cannot parse {line.strip()}")
                net = net_of(words[1])
                totals[net] = float(words[2]) * 1000.0
                section = None
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] in ("*CONN", "*RES", "*END"):
                section = None
            elif section == "cap":
                if len(words) == 4:
                    couplings.append((net_of(words[1]), net_of(words[2]), float(words[3]) * 1000.0))
                elif len(words) != 3:
                    fail(f"{path}:{number}: cannot parse {line.strip()}")
    if unit != "1 PF":
        fail(f"{path}: capacitance unit {unit}, not 1 PF")
    if not totals:
        fail(f"{path} holds no net")
    return totals, couplings


def coupling(own_path, covered_path, top_nets):
    """What the covered extraction adds to each tile net (fF), its coupling capacitors between the top's
    wires and the tile's nets, and the top wires' own capacitance."""
    own, _ = spef(own_path)
    covered, capacitors = spef(covered_path)
    wires = {net for net in covered if net.startswith(TOP_WIRE)}
    if len(wires) != top_nets:
        fail(f"{covered_path} holds {len(wires)} of the {top_nets} top nets added")
    if set(covered) - wires != set(own):
        fail(f"{covered_path} and {own_path} name different nets")
    coupled = [(first, second, value) for first, second, value in capacitors
               if first.startswith(TOP_WIRE) != second.startswith(TOP_WIRE)]
    changes = {net: covered[net] - own[net] for net in own}

    # The extraction grounds every coupling under 0.1 fF at both nets, so most of it shows only as a change
    # of the tile nets' capacitance.
    if not coupled and not any(changes.values()):
        fail(f"{covered_path} holds no coupling between the top's wires and the tile's nets")
    return changes, coupled, sum(covered[net] for net in wires)


def table(path):
    """The rows of one session's results, which must end with its end line."""
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
        elif ended or len(fields) < 2:
            fail(f"{path}:{number}: cannot parse {line!r}")
        else:
            rows.append(fields)
    if not ended:
        fail(f"{path} ends early")
    return rows


def settings(path):
    """Name and value of each line of a two-column file."""
    if not path.is_file():
        fail(f"{path} is missing")
    pairs = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}: cannot parse {line!r}")
        pairs[fields[0]] = fields[1]
    return pairs


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: cannot parse {text!r}")


def timing(out, label):
    """Slack, clock arrivals, clock nets and port arcs of one corner and extraction."""
    result = {"slack": {}, "tns": {}, "clock": {}, "clock_nets": set(), "output": {}, "setup": {}, "hold": {}}
    path = out / f"{label}.slack.tsv"
    for fields in table(path):
        if fields[0] == "slack" and len(fields) == 4:
            result["slack"][fields[1]] = (number(fields[2], path), fields[3])
        elif fields[0] == "tns" and len(fields) == 3:
            result["tns"][fields[1]] = number(fields[2], path)
        else:
            fail(f"{path}: unread line {fields}")
    path = out / f"{label}.arcs.tsv"
    for fields in table(path):
        if fields[0] in ("clock", "output") and len(fields) == 4:
            result[fields[0]][fields[1]] = (number(fields[2], path), number(fields[3], path))
        elif fields[0] == "clock_net" and len(fields) == 2:
            result["clock_nets"].add(fields[1].replace("\\", ""))
        elif fields[0] == "input" and len(fields) == 4:
            for check, text in zip(("setup", "hold"), fields[2:]):
                if text != "-":
                    result[check][fields[1]] = number(text, path)
        else:
            fail(f"{path}: unread line {fields}")
    for key in ("setup", "hold"):
        if key not in result["slack"]:
            fail(f"{out / label}.slack.tsv has no {key} slack")
    for key in ("clock", "output", "setup", "hold"):
        if not result[key]:
            fail(f"{out / label}.arcs.tsv has no {key} figure")
    return result


def largest_change(own, covered, name):
    if set(own) != set(covered):
        fail(f"the {name} figures name different pins with and without the top's wires")
    worst = (0.0, "")
    for key, value in own.items():
        pairs = zip(value, covered[key]) if isinstance(value, tuple) else [(value, covered[key])]
        for before, after in pairs:
            if abs(after - before) > abs(worst[0]):
                worst = (after - before, key)
    return worst


def main():
    parser = argparse.ArgumentParser(description="one tile timed alone and under the top's wires over it")
    parser.add_argument("--top", default="build/ccf_top/8_eco3/ccf_top.odb", help="routed top")
    parser.add_argument("--tile", default="build/ccf_tile/8_eco/ccf_tile.odb", help="routed tile")
    parser.add_argument("--tile-spef", default="build/ccf_tile/9_final/ccf_tile.spef", help="the tile's own extraction")
    parser.add_argument("--instance", default="", help="tile instance, else the one with the most top wire over it")
    parser.add_argument("--layers", default="M6 M7", help="the top's layers over the tiles")
    parser.add_argument("--out", required=True, help="results folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("top", "tile", "tile_spef"):
        path = Path(getattr(arguments, name)).resolve()
        if not path.is_file():
            fail(f"{path} does not exist")
        setattr(arguments, name, str(path))
    rules = Path(arguments.flow_home) / "platforms/asap7/rcx_patterns.rules"

    # top wires over the tile, and its extraction with them
    session("cover", out, "cover.log", arguments, TOP_DB=arguments.top, TILE_DB=arguments.tile, RULES=str(rules),
            LAYERS=arguments.layers, TILE_INSTANCE=arguments.instance)
    cover = settings(out / "cover.tsv")
    for key in ("tile", "layers", "top_nets", "pieces", "straps"):
        if key not in cover:
            fail(f"{out / 'cover.tsv'} has no {key}")

    changes, coupled, wire_total = coupling(Path(arguments.tile_spef), out / "covered.spef", int(cover["top_nets"]))
    changed = {net: change for net, change in changes.items() if change != 0.0}

    # each corner with both extractions
    timed = {}
    for corner in CORNERS:
        for extraction, database, parasitics in (("own", arguments.tile, arguments.tile_spef),
                                                 ("covered", str(out / "covered.odb"), str(out / "covered.spef"))):
            label = f"{extraction}_{corner}"
            for step in ("slack", "arcs"):
                session(step, out, f"{label}.{step}.log", arguments, CORNER=corner, TILE_DB=database,
                        SPEF=parasitics, SDC_FILE=str(ROOT / "flow/sdc/ccf_tile.sdc"), LABEL=label)
            timed[(extraction, corner)] = timing(out, label)

    # summary
    clock_nets = timed[("own", "slow")]["clock_nets"]
    clock_changes = {net: change for net, change in changes.items() if net in clock_nets}
    worst_net = max(changes, key=lambda net: changes[net])
    worst_clock = max(clock_changes, key=lambda net: clock_changes[net])
    lines = [
        f"tile {cover['tile']}, {cover['top_nets']} top nets in {cover['pieces']} pieces on {cover['layers']}, "
        f"{cover['straps']} top supply straps",
        f"coupling capacitors between the top's wires and the tile's nets: {len(coupled)}, "
        f"{sum(value for _, _, value in coupled):.3f} fF",
        f"tile nets whose capacitance changed: {len(changed)}, {sum(changed.values()):+.3f} fF in all, "
        f"largest {changes[worst_net]:+.3f} fF on {worst_net}",
        f"clock nets: {len(clock_nets)}, {sum(clock_changes.values()):+.3f} fF in all, "
        f"largest {clock_changes[worst_clock]:+.3f} fF on {worst_clock}",
        f"top wires: {wire_total:.1f} fF in all",
        "",
        f"{'figure (ps)':<38} {'corner':<6} {'own':>9} {'covered':>9} {'change':>8}  where",
    ]
    for corner in CORNERS:
        own = timed[("own", corner)]
        covered = timed[("covered", corner)]
        rows = []
        for check in ("setup", "hold"):
            rows.append((f"{check} WNS", own["slack"][check][0], covered["slack"][check][0],
                         covered["slack"][check][1]))
            rows.append((f"{check} TNS", own["tns"][check], covered["tns"][check], ""))
        for name, side, pick in (("earliest clock arrival at a flop", 0, min), ("latest clock arrival at a flop", 1, max)):
            rows.append((name, pick(value[side] for value in own["clock"].values()),
                         pick(value[side] for value in covered["clock"].values()), ""))
        for name, side, pick in (("earliest clock to output", 0, min), ("latest clock to output", 1, max)):
            rows.append((name, pick(value[side] for value in own["output"].values()),
                         pick(value[side] for value in covered["output"].values()), ""))
        for check in ("setup", "hold"):
            rows.append((f"largest input {check}", max(own[check].values()), max(covered[check].values()), ""))
        for name, key in (("flop clock arrival", "clock"), ("clock to output", "output"), ("input setup", "setup"),
                          ("input hold", "hold")):
            change, where = largest_change(own[key], covered[key], name)
            rows.append((f"largest change of {name}", None, change, where))
        for name, before, after, where in rows:
            if before is None:
                lines.append(f"{name:<38} {corner:<6} {'':>9} {'':>9} {after:+8.3f}  {where}")
            else:
                lines.append(f"{name:<38} {corner:<6} {before:9.3f} {after:9.3f} {after - before:+8.3f}  {where}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
