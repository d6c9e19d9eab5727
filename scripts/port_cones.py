#!/usr/bin/env python3
"""Input-port cones of a flat gate-level netlist up to the first sequential pin.

For every input port: the sequential, macro and output-port pins its fan-out reaches
before any register, and how many non-buffer, non-inverter cells lie on the way
(fewest and most over all paths).
"""
import argparse
import gzip
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def strip_name(text):
    return text.strip().strip('"')


def read_liberty(paths):
    """cell -> {'pins': {name: dir}, 'func': {out: str}, 'kind': comb|seq|macro, 'clock': set,
    'async': set, 'gate': set}"""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = None
        seq_group = None
        seq_depth = None
        with open_text(path) as handle:
            for line in handle:
                code = line.split("/*")[0]
                opened = code.count("{")
                closed = code.count("}")
                match = re.match(r'\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)\s*\{', code)
                if match:
                    group, argument = match.group(1), strip_name(match.group(2))
                    if group == "cell" and depth == 1:
                        cell = {"pins": {}, "func": {}, "kind": "comb", "clock": set(), "async": set(),
                                "gate": set(), "seq_text": ""}
                        cells[argument] = cell
                    elif group in ("pin", "bus") and cell is not None and pin is None:
                        pin = argument
                        pin_depth = depth
                        cell["pins"].setdefault(pin, None)
                    elif group in ("ff", "latch", "statetable") and cell is not None:
                        cell["kind"] = "seq"
                        seq_group = group
                        seq_depth = depth
                    elif group == "memory" and cell is not None:
                        cell["kind"] = "macro"
                if cell is not None and re.search(r'\bclock_gating_integrated_cell\s*:', code):
                    cell["kind"] = "seq"
                if cell is not None and pin is not None:
                    attribute = re.match(r'\s*(direction|function|clock|clock_gate_enable_pin|clock_gate_test_pin|'
                                         r'clock_gate_clock_pin)\s*:\s*"?([^";]*)"?\s*;', code)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "direction":
                            cell["pins"][pin] = value
                        elif key == "function":
                            cell["func"][pin] = value
                        elif key == "clock" and value == "true":
                            cell["clock"].add(pin)
                        elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                            cell["gate"].add(pin)
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell["clock"].add(pin)
                if cell is not None and seq_group is not None:
                    attribute = re.match(r'\s*(clear|preset|clocked_on|enable)\s*:\s*"([^"]*)"', code)
                    if attribute:
                        names = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', attribute.group(2)))
                        if attribute.group(1) in ("clear", "preset"):
                            cell["async"] |= names
                        else:
                            cell["clock"] |= names
                depth += opened - closed
                if pin is not None and depth <= pin_depth:
                    pin = None
                if seq_group is not None and depth <= seq_depth:
                    seq_group = None
                if depth <= 1:
                    cell = None
    for name, cell in cells.items():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        cell["bufinv"] = False
        if cell["kind"] == "comb" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["func"].get(outputs[0], "").replace(" ", "").strip("()")
            if function in (inputs[0], "!" + inputs[0], "(!" + inputs[0] + ")", "!(" + inputs[0] + ")"):
                cell["bufinv"] = True
        if cell["kind"] == "comb" and outputs and not any(o in cell["func"] for o in outputs):
            cell["kind"] = "macro"
    return cells


NAME = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?'


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [part.strip() for part in re.findall(r"\\\S+(?:\s*\[\d+\])?|[^,\s][^,]*", inner) if part.strip()]
    return [expression] if expression else []


def norm(net):
    net = net.strip()
    if net.startswith("\\"):
        match = re.match(r"(\\\S+)\s*(\[\d+\])?", net)
        return match.group(1) + (match.group(2) or "")
    return net.replace(" ", "")


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"port_cones: FAIL, module {top} not found in {path}")
    body = match.group(1)
    ports = {"input": [], "output": []}
    buses = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            buses[name] = bits
            ports[direction].extend(bits)
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                           re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = [norm(n) for n in split_concat(expression)]
        instances.append((cell, name, pins))
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("port_cones: FAIL, the netlist has assign statements, which this script does not follow")
    return ports, buses, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--bits", action="store_true", help="one row per bit")
    parser.add_argument("--outputs", action="store_true", help="also the cones behind each output port")
    parser.add_argument("--trace", action="append", default=[], help="input bit whose endpoints and deepest path to print")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    ports, buses, instances = read_netlist(arguments.netlist, arguments.top)

    sinks = defaultdict(list)
    drivers = {}
    unknown = set()
    for index, (cell, name, pins) in enumerate(instances):
        library = cells.get(cell)
        if library is None:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            direction = library["pins"].get(pin)
            if direction is None:
                sys.exit(f"port_cones: FAIL, {cell} has no pin {pin} in the Liberty files")
            for net in nets:
                if direction == "input":
                    sinks[net].append((index, pin))
                elif direction == "output":
                    drivers[net] = index
    if unknown:
        sys.exit(f"port_cones: FAIL, cells without Liberty: {sorted(unknown)}")

    output_ports = set(ports["output"])
    memo = {}

    def endpoint_kind(cell, library, pin):
        if library["kind"] == "macro":
            if pin in library["clock"]:
                return "clock"
            return "partition pin" if cell == "rob_bank" else "SRAM pin"
        if pin in library["clock"]:
            return "clock"
        if pin in library["async"]:
            return "async set/clear"
        if pin in library["gate"]:
            return "clock-gate enable"
        return "register D/SE/SI"

    def cone(net, stack):
        # kind -> [fewest, most] logic cells to reach it, and the endpoints by kind
        if net in memo:
            return memo[net]
        if net in stack:
            sys.exit(f"port_cones: FAIL, combinational loop through {net}")
        stack.add(net)
        result = {}
        ends = defaultdict(set)

        def merge(kind, low, high, names):
            if kind in result:
                result[kind] = [min(result[kind][0], low), max(result[kind][1], high)]
            else:
                result[kind] = [low, high]
            ends[kind] |= names

        if net in output_ports:
            merge("output port", 0, 0, {net})
        for index, pin in sinks.get(net, []):
            cell, name, pins = instances[index]
            library = cells[cell]
            if library["kind"] in ("seq", "macro"):
                merge(endpoint_kind(cell, library, pin), 0, 0, {f"{name}/{pin}"})
                continue
            step = 0 if library["bufinv"] else 1
            for out_pin, nets in pins.items():
                if library["pins"].get(out_pin) != "output":
                    continue
                for out_net in nets:
                    below, below_ends = cone(out_net, stack)
                    for kind, (low, high) in below.items():
                        merge(kind, low + step, high + step, below_ends[kind])
        stack.discard(net)
        memo[net] = (result, ends)
        return memo[net]

    rows = []
    for bus, bits in buses.items():
        if bits[0] not in ports["input"]:
            continue
        groups = [[bit] for bit in bits] if arguments.bits else [bits]
        for group in groups:
            summary = {}
            ends = defaultdict(set)
            for bit in group:
                result, bit_ends = cone(bit, set())
                for kind, (low, high) in result.items():
                    if kind in summary:
                        summary[kind] = [min(summary[kind][0], low), max(summary[kind][1], high)]
                    else:
                        summary[kind] = [low, high]
                    ends[kind] |= bit_ends[kind]
            label = group[0] if len(group) == 1 else f"{bus}[{len(group)}]"
            rows.append((label, summary, ends))

    if arguments.outputs:
        outputs_report(ports, buses, instances, cells, drivers)

    for bit in arguments.trace:
        trace(bit, instances, cells, sinks, output_ports, endpoint_kind)

    order = ["register D/SE/SI", "clock-gate enable", "async set/clear", "SRAM pin", "partition pin", "clock",
             "output port"]
    print(f"# {arguments.top}: {len(ports['input'])} input bits, {len(instances)} instances")
    print("# port  verdict  then, per endpoint kind: count and logic depth fewest-most")
    for label, summary, ends in rows:
        through = [kind for kind in summary if kind != "clock" and summary[kind][1] > 0]
        if not summary:
            verdict = "unread"
        elif set(summary) == {"clock"}:
            verdict = "clock"
        elif through:
            verdict = "LOGIC"
        else:
            verdict = "direct"
        parts = [f"{kind}: {len(ends[kind])} at {summary[kind][0]}-{summary[kind][1]}" for kind in order
                 if kind in summary]
        print(f"{label:28s} {verdict:7s} " + "; ".join(parts))


def outputs_report(ports, buses, instances, cells, drivers):
    input_ports = set(ports["input"])
    memo = {}

    def back(net):
        if net in memo:
            return memo[net]
        result = {}

        def merge(kind, low, high):
            if kind in result:
                result[kind] = [min(result[kind][0], low), max(result[kind][1], high)]
            else:
                result[kind] = [low, high]

        if net in input_ports:
            merge("input port", 0, 0)
        elif net in drivers:
            cell, name, pins = instances[drivers[net]]
            library = cells[cell]
            if library["kind"] == "seq":
                merge("register", 0, 0)
            elif library["kind"] == "macro":
                merge("partition pin" if cell == "rob_bank" else "SRAM pin", 0, 0)
            else:
                step = 0 if library["bufinv"] else 1
                inputs = [n for p, nets in pins.items() if library["pins"].get(p) == "input" for n in nets]
                if not inputs:
                    merge("constant", 0, 0)
                for source in inputs:
                    for kind, (low, high) in back(source).items():
                        merge(kind, low + step, high + step)
        elif net.startswith(("1'b", "'b")):
            merge("constant", 0, 0)
        else:
            merge("undriven", 0, 0)
        memo[net] = result
        return result

    print("# outputs: source kinds behind each output, with logic depth fewest-most")
    for bus, bits in buses.items():
        if bits[0] not in ports["output"]:
            continue
        summary = {}
        for bit in bits:
            for kind, (low, high) in back(bit).items():
                if kind in summary:
                    summary[kind] = [min(summary[kind][0], low), max(summary[kind][1], high)]
                else:
                    summary[kind] = [low, high]
        verdict = "LOGIC" if any(high > 0 for low, high in summary.values()) else "direct"
        label = bits[0] if len(bits) == 1 else f"{bus}[{len(bits)}]"
        print(f"{label:28s} {verdict:7s} " + "; ".join(f"{k}: {v[0]}-{v[1]}" for k, v in sorted(summary.items())))


def trace(bit, instances, cells, sinks, output_ports, endpoint_kind):
    # longest logic depth to each endpoint, with the path that gives it
    best = {}
    stack = [(bit, 0, [])]
    seen = {}
    while stack:
        net, depth, path = stack.pop()
        if seen.get(net, -1) >= depth:
            continue
        seen[net] = depth
        for index, pin in sinks.get(net, []):
            cell, name, pins = instances[index]
            library = cells[cell]
            if library["kind"] in ("seq", "macro"):
                key = f"{name}/{pin}"
                kind = endpoint_kind(cell, library, pin)
                if key not in best or best[key][0] < depth:
                    best[key] = (depth, kind, path)
                continue
            step = 0 if library["bufinv"] else 1
            for out_pin, nets in pins.items():
                if library["pins"].get(out_pin) == "output":
                    for out_net in nets:
                        stack.append((out_net, depth + step, path + [f"{cell.split('_ASAP7')[0]}:{name}"]))
    print(f"## {bit}")
    for key, (depth, kind, path) in sorted(best.items(), key=lambda item: (-item[1][0], item[0])):
        print(f"   {depth:2d} {kind:18s} {key}   via {' > '.join(path[-6:])}")


if __name__ == "__main__":
    main()
