#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "ccf_scan_tb.sv")
MEMORIES = {"fakeram7_64x28": "sim/fakeram7_64x28.sv", "fakeram7_256x32": "sim/fakeram7_256x32.sv"}
CHAINS = {"ccf_tile": 2, "ccf_top": 25}
THROUGH = ("BUF", "HB", "INV")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
# extra bits shifted beyond the longest chain
MARGIN = 128


class NetlistError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped:
            yield escaped, match.start(), match.end()
        elif word or constant or number or other:
            yield match.group(0), match.start(), match.end()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    modules = {}
    position = 0

    def statement(start):
        end = start
        while stream[end][0] != ";":
            end += 1
        return end

    while position < len(stream):
        word = stream[position][0]
        if word != "module":
            position += 1
            continue
        module = Module(stream[position + 1][0])
        modules[module.name] = module
        position = statement(position) + 1
        while stream[position][0] != "endmodule":
            end = statement(position)
            parse_statement(module, stream[position:end])
            position = end + 1
        position += 1
    return modules, text


def parse_range(items, index):
    if index < len(items) and items[index][0] == "[":
        return int(items[index + 1][0]), int(items[index + 3][0]), index + 5
    return None, None, index


def parse_statement(module, items):
    keyword = items[0][0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
        msb, lsb, index = parse_range(items, 1)
        for name, _, _ in items[index:]:
            if name == ",":
                continue
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if msb is not None:
                module.buses[name] = (msb, lsb)
        return
    if keyword == "assign":
        split = [item[0] for item in items].index("=")
        module.aliases.append((expression(module, items[1:split]), expression(module, items[split + 1:])))
        return
    instance = Instance(items[0][0], items[1][0])
    module.instances.append(instance)
    index = 3
    while index < len(items):
        if items[index][0] != ".":
            index += 1
            continue
        pin = items[index + 1][0].lstrip("\\")
        depth = 0
        start = index + 3
        end = start
        while True:
            if items[end][0] == "(":
                depth += 1
            elif items[end][0] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        instance.pins[pin] = items[start:end]
        if end > start:
            instance.spans[pin] = (items[start][1], items[end - 1][2])
        index = end + 1


def expression(module, items):
    """Bits of a connection, most significant first."""
    names = [item[0] for item in items]
    if not names:
        return []
    if names[0] == "{":
        bits = []
        depth = 0
        part = []
        for item in items[1:-1]:
            if item[0] == "," and depth == 0:
                bits += expression(module, part)
                part = []
                continue
            depth += item[0] == "{"
            depth -= item[0] == "}"
            part.append(item)
        return bits + expression(module, part)
    if "'" in names[0]:
        width, value = re.match(r"(\d*)'[sS]?([bBhHdDoO].*)", names[0]).groups()
        width = int(width) if width else 32
        return [f"1'b{bit}" for bit in constant_bits(value, width)]
    name = names[0]
    if len(names) == 4:
        return [f"{name}[{names[2]}]"]
    if len(names) == 6:
        msb, lsb = int(names[2]), int(names[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if name in module.buses:
        msb, lsb = module.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def constant_bits(value, width):
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    number = int(re.sub(r"[xXzZ]", "0", digits), base)
    return [str((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


def pin_bits(module, instance, ports_of):
    """Pin bit to net for every connection of an instance."""
    connected = {}
    for pin, items in instance.pins.items():
        bits = expression(module, items)
        if len(bits) == 1 and (instance.cell not in ports_of or pin not in ports_of[instance.cell].buses):
            connected[pin] = bits[0]
            continue
        if instance.cell in ports_of:
            msb, lsb = ports_of[instance.cell].buses[pin]
        else:
            msb, lsb = len(bits) - 1, 0
        step = -1 if msb >= lsb else 1
        for bit, net in zip(range(msb, lsb + step, step), bits):
            connected[f"{pin}[{bit}]"] = net
    return connected


# chain tracing

class Graph:
    def __init__(self, module, modules):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            for first, second in zip(left, right):
                if not first.startswith("1'b") and not second.startswith("1'b"):
                    parent[find(first)] = find(second)
        self.find = find
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for instance in module.instances:
            for pin, net in pin_bits(module, instance, modules).items():
                if net.startswith("1'b"):
                    continue
                net = find(net)
                if output_pin(instance, pin, modules):
                    self.outputs[(instance.name, pin)] = net
                else:
                    self.loads[net].append((instance, pin))
        self.ports = collections.defaultdict(list)
        for port, direction in module.ports.items():
            if direction != "output":
                continue
            for bit in expression(module, [(port, 0, 0)]):
                self.ports[find(bit)].append(bit)

    def next_stops(self, start):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with the
        inversion on the way."""
        found = []
        queue = [(start, 0, 0)]
        seen = {start}
        while queue:
            net, inversions, depth = queue.pop(0)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                if instance.cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif instance.cell == "ccf_tile" and pin.startswith("scan_in["):
                    found.append(("tile", (instance, pin), inversions))
                elif instance.cell.startswith(THROUGH) and depth < 32:
                    following = self.outputs.get((instance.name, "Y"))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inversions + instance.cell.startswith("INV"), depth + 1))
        return found

    def trace(self, chain, tile_chains):
        """Own flops, tiles passed, total length and inversion parity of one chain."""
        net = self.find(f"scan_in[{chain}]")
        flops = []
        tiles = []
        length = 0
        parity = 0
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = f"after {length} flops at net {net}"
                if not stops:
                    raise NetlistError(f"chain {chain} ends nowhere {where}")
                raise NetlistError(f"chain {chain} forks {where} into "
                                   + ", ".join(describe(stop) for stop in stops[:4]))
            kind, target, inversions = stops[0]
            parity ^= inversions & 1
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends at {target}")
                return flops, tiles, length, parity
            if kind == "flop":
                if target.name in visited:
                    raise NetlistError(f"chain {chain} loops at {target.name}")
                visited.add(target.name)
                flops.append(target)
                length += 1
                parity ^= 1
                net = self.outputs[(target.name, "QN")]
            else:
                instance, pin = target
                inner = int(pin[len("scan_in["):-1])
                if inner not in tile_chains:
                    raise NetlistError(f"chain {chain} passes {instance.name} chain {inner}, which is not traced")
                inner_length, inner_parity = tile_chains[inner]
                tiles.append((instance.name.lstrip("\\"), inner))
                length += inner_length
                parity ^= inner_parity
                net = self.outputs.get((instance.name, f"scan_out[{inner}]"))
                if net is None:
                    raise NetlistError(f"chain {chain}: {instance.name} scan_out[{inner}] is unconnected")


def describe(stop):
    kind, target, _ = stop
    if kind == "flop":
        return f"{target.name}/SI"
    if kind == "tile":
        return f"{target[0].name}/{target[1]}"
    return target


def output_pin(instance, pin, modules):
    if instance.cell in modules:
        return modules[instance.cell].ports.get(pin.split("[")[0]) == "output"
    if instance.cell.startswith("SDF") or instance.cell.startswith("DFF"):
        return pin in ("QN", "Q")
    if instance.cell.startswith("ICG"):
        return pin == "GCLK"
    if instance.cell.startswith("TIE"):
        return pin in ("H", "L")
    if instance.cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in ("Y", "CON", "SN", "QN", "Q")


# cell models

def kit_models():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = [path for path in sorted(glob.glob(os.path.join(folder, "*.v"))) if os.path.basename(path) != "dff.v"]
    if not sources:
        raise NetlistError(f"no cell models in {folder}")
    models = {}
    pattern = re.compile(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", re.S | re.M)
    for path in sources:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                models.setdefault(match.group(1), (match.group(2) or "", match.group(3)))
    return models


def udp_model(match):
    kind = match.group(1)
    arguments = [argument.strip() for argument in match.group(2).split(",")]
    if kind == "altos_dff_err":
        return ""
    if kind == "altos_dff":
        state, _, clock, data, _ = arguments
        return (f"\treg {state}_state;\n\talways @(posedge {clock}) {state}_state <= {data};\n"
                f"\tassign {state} = {state}_state;\n")
    if kind == "altos_latch":
        state, _, enable, data = arguments
        return (f"\treg {state}_state;\n\talways @({enable} or {data}) if ({enable}) {state}_state = {data};\n"
                f"\tassign {state} = {state}_state;\n")
    raise NetlistError(f"no model for the kit primitive {kind}")


def write_models(cells, path):
    """Kit models renamed to each threshold flavour used, without timing, and with their flop and latch
    primitives as plain processes. The flop updates by nonblocking assignment, so a flop clocked a few
    buffers later on the tree still captures the old value in a simulation without delays."""
    kit = kit_models()
    lines = []
    for cell in sorted(cells):
        base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if base == cell and not cell.endswith("_ASAP7_75t_R"):
            raise NetlistError(f"no model for {cell}")
        if base not in kit:
            if cell.startswith(PHYSICAL):
                lines.append(f"module {cell};\nendmodule\n")
                continue
            raise NetlistError(f"no model for {cell}")
        ports, body = kit[base]
        body = re.split(r"^\s*// Timing\s*$", body, flags=re.M)[0]
        body = re.sub(r"^\s*specify.*?endspecify\s*$", "", body, flags=re.S | re.M)
        body = re.sub(r"^\s*reg notifier;\s*$", "", body, flags=re.M)
        pins = set(re.findall(r"\w+", ports))
        body = re.sub(r"^[ \t]*wire[ \t]+([\w \t,]+);[ \t]*$",
                      lambda match: "" if all(name.strip().startswith("delayed_")
                                              and name.strip()[len("delayed_"):] in pins
                                              for name in match.group(1).split(",")) else match.group(0),
                      body, flags=re.M)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        body = re.sub(r"^\s*(altos_\w+)\s*\(([^)]*)\)\s*;\s*$", udp_model, body, flags=re.M)
        if re.search(r"\b(altos_\w+|notifier)\b", body):
            raise NetlistError(f"model of {cell} keeps a kit primitive")
        lines.append(f"module {cell} {ports};{body}endmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(lines))


# simulation

def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise NetlistError(f"{command[0]} failed ({result.returncode}), see {log}:\n{tail}")


def compile_bench(arguments, level, sources, cycles):
    """Command that runs the compiled bench."""
    work = arguments.work
    top = "1" if level == "ccf_top" else "0"
    if arguments.simulator == "icarus":
        image = os.path.join(work, "scan.vvp")
        run(["iverilog", "-g2012", "-s", "ccf_scan_tb", f"-Pccf_scan_tb.TOP={top}", f"-Pccf_scan_tb.CYCLES={cycles}",
             "-o", image] + sources, os.path.join(work, "compile.log"))
        return ["vvp", "-n", image]
    build = os.path.join(work, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "-j", str(arguments.threads), "--Mdir", build, "--top-module", "ccf_scan_tb",
         f"-GTOP={top}", f"-GCYCLES={cycles}", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--x-assign", "fast", "--x-initial", "unique", "-CFLAGS", "-O1"] + sources,
        os.path.join(work, "compile.log"))
    return [os.path.join(build, "Vccf_scan_tb"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]


def planned_tiles(level, chain):
    if level == "ccf_tile" or chain == CHAINS[level] - 1:
        return []
    return [(chain // 2, chain % 2)]


def shifted_by(sent, seen, parity, lag, least):
    """True when the output shows the input lag cycles later, inverted when parity is 1, over at least
    least bits."""
    count = len(seen) - lag
    if count < least:
        return False
    flip = "10" if parity else "01"
    return all(seen[lag + index] == flip[int(sent[index])] for index in range(count))


def measured_length(sent, seen, least):
    for lag in range(0, len(seen) - least + 1):
        for parity in (0, 1):
            if shifted_by(sent, seen, parity, lag, least):
                return lag, parity
    return None, None


def break_chain(text, flops, work, name):
    """Copy of a netlist whose middle flop on a chain has its scan input tied low."""
    if not flops:
        raise NetlistError("the chain to break holds no flop of its own")
    victim = flops[len(flops) // 2]
    start, end = victim.spans["SI"]
    broken = os.path.join(work, name)
    with open(broken, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    return broken, victim.name


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a level's netlist")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlists", nargs="+", help="the level's netlist, and at the top the tile's as well")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--work", help="scratch folder, by default build/scan/LEVEL")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a copy with one scan input on this chain tied low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", arguments.level))
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    # netlists
    modules = {}
    texts = {}
    files = {}
    for path in arguments.netlists:
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
        found, text = read_netlist(path)
        for name, module in found.items():
            modules[name] = module
            texts[name] = text
            files[name] = os.path.abspath(path)
    wanted = ["ccf_tile"] + (["ccf_top"] if arguments.level == "ccf_top" else [])
    for name in wanted:
        if name not in modules:
            raise NetlistError(f"no module {name} in {' '.join(arguments.netlists)}")
    print(f"read {' '.join(arguments.netlists)} in {time.time() - started:.0f} s")

    # traced chains
    failures = []
    tile = Graph(modules["ccf_tile"], modules)
    tile_chains = {}
    if arguments.level == "ccf_top":
        for chain in range(CHAINS["ccf_tile"]):
            try:
                _, _, length, parity = tile.trace(chain, {})
                tile_chains[chain] = (length, parity)
                print(f"tile chain {chain}: {length} flops")
            except NetlistError as error:
                print(f"FAIL  trace of the tile: {error}")
                failures.append("tile")
    graph = tile if arguments.level == "ccf_tile" else Graph(modules["ccf_top"], modules)
    traced = {}
    for chain in range(CHAINS[arguments.level]):
        try:
            traced[chain] = graph.trace(chain, tile_chains)
        except NetlistError as error:
            print(f"FAIL  trace: {error}")
            failures.append(chain)
    on_chains = sum(len(flops) for flops, _, _, _ in traced.values())
    sequential = sum(instance.cell.startswith(SEQUENTIAL) and not instance.cell.startswith("ICG")
                     for instance in graph.module.instances)
    if on_chains != sequential:
        print(f"FAIL  {on_chains} of {sequential} flops of {arguments.level} are on a chain")
        failures.append("flops")
    if not traced:
        raise NetlistError("no chain traced")
    longest = max(length for _, _, length, _ in traced.values())

    # sources, with one chain cut when asked
    sources = {name: files[name] for name in wanted}
    if arguments.broken is not None:
        if arguments.broken not in traced:
            raise NetlistError(f"chain {arguments.broken} to break is not traced")
        flops = traced[arguments.broken][0]
        sources[arguments.level], victim = break_chain(texts[arguments.level], flops,
                                                       arguments.work, f"{arguments.level}_broken.v")
        print(f"chain {arguments.broken} cut: {victim}/SI tied low in {sources[arguments.level]}")
    cells = set()
    memories = set()
    for name in wanted:
        for instance in modules[name].instances:
            if instance.cell in MEMORIES:
                memories.add(instance.cell)
            elif instance.cell not in modules:
                cells.add(instance.cell)
    models = os.path.join(arguments.work, "cells.v")
    write_models(cells, models)
    source_files = [models] + [os.path.join(ROOT, MEMORIES[name]) for name in sorted(memories)] \
        + list(sources.values()) + [BENCH]

    # stimulus: random words for every chain, longer than the longest chain
    least = longest + MARGIN
    cycles = longest + least
    chains = CHAINS[arguments.level]
    generator = random.Random(arguments.seed)
    pattern = [[str(generator.getrandbits(1)) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = os.path.join(arguments.work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        handle.write("".join("".join(reversed(word)) + "\n" for word in pattern))

    compile_started = time.time()
    bench = compile_bench(arguments, arguments.level, source_files, cycles)
    compiled = time.time() - compile_started
    simulated = 0.0
    # the core chains shift on clk alone, and at the top the last chain on hclk alone
    runs = [("clk", [], range(chains))]
    if arguments.level == "ccf_top":
        runs = [("clk", [], range(chains - 1)), ("hclk", ["+bus"], [chains - 1])]
    for clock, plusargs, members in runs:
        result_file = os.path.join(arguments.work, f"result_{clock}.txt")
        if os.path.exists(result_file):
            os.remove(result_file)
        run_started = time.time()
        run(bench + plusargs + [f"+pattern={pattern_file}", f"+result={result_file}"],
            os.path.join(arguments.work, f"simulate_{clock}.log"))
        simulated += time.time() - run_started
        with open(result_file) as handle:
            words = [line.strip() for line in handle if line.strip()]
        if len(words) != cycles or any(len(word) != chains for word in words):
            raise NetlistError(f"{result_file} holds {len(words)} words, wanted {cycles} of {chains} bits")

        # one line a chain
        for chain in members:
            sent = [word[chain] for word in pattern]
            seen = [word[chains - 1 - chain] for word in words]
            name = f"chain {chain:2d} on {clock}"
            if chain not in traced:
                lag, _ = measured_length(sent, seen, least)
                shown = "no shift of the pattern" if lag is None else f"pattern out after {lag} cycles"
                print(f"FAIL  {name}: not traced, {shown}")
                continue
            flops, tiles, length, parity = traced[chain]
            parts = f"{len(flops)} own" + "".join(f" + {length - len(flops)} in {tile} chain {inner}"
                                                  for tile, inner in tiles)
            # chains 2t and 2t+1 pass tile t's chains 0 and 1, and the last chain passes no tile
            planned = planned_tiles(arguments.level, chain)
            passed = [(int(re.search(r"g_tile\[(\d+)\]", tile).group(1)) if "g_tile[" in tile else tile, inner)
                      for tile, inner in tiles]
            if passed != planned:
                print(f"FAIL  {name}: passes tile chains {passed}, planned {planned}")
                failures.append(chain)
                continue
            if shifted_by(sent, seen, parity, length, least):
                print(f"pass  {name}: {length} flops ({parts}), pattern of {cycles - length} bits out after "
                      f"{length} cycles, {'inverted' if parity else 'true'}")
                continue
            lag, _ = measured_length(sent, seen, least)
            shown = "no shift of the pattern" if lag is None else f"pattern out after {lag} cycles"
            print(f"FAIL  {name}: traced {length} flops ({parts}), {shown}")
            failures.append(chain)

    print(f"{arguments.simulator}: compile {compiled:.0f} s, simulation {simulated:.0f} s of {cycles} cycles, "
          f"total {time.time() - started:.0f} s")
    print(f"{chains - len([item for item in failures if isinstance(item, int)])} passed, "
          f"{len([item for item in failures if isinstance(item, int)])} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
