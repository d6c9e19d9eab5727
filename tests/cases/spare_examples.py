#!/usr/bin/env python3
"""Example ECO records and changed DEFs for the self-tests, found on the routed top they run on."""
import argparse
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow"))
from check_spares import OUTPUTS, RECORD_HEADER, read_def  # noqa: E402
from spares_plan import MIXES, TIES, read_netlist_names  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
NOT_DATA = {"CLK", "SE", "SI", "VDD", "VSS"}


def net_uses(path):
    """USE of each regular net (SIGNAL, CLOCK and so on)"""
    uses, name, in_nets = {}, None, False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1).replace("\\", "")
            uses[name] = "SIGNAL"
        use = re.search(r"\+ USE (\w+)", line)
        if use and name:
            uses[name] = use.group(1)
        if line.rstrip().endswith(";"):
            name = None
    return uses


def whole_sets(components, nets):
    """Sets of the level's full content, still wired as placed: inputs on their ties, gate outputs open"""
    kinds = [kind for kind, _, _ in MIXES["moorea_rob"]] + [kind for kind, _ in TIES]
    ties = {kind: tie for kind, _, tie in MIXES["moorea_rob"]}
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets.setdefault(inst, {})[pin] = net
    found = []
    names = sorted({match.group(1) for match in (re.match(r"^(spare_\d+)_", name) for name in components) if match})
    for set_name in names:
        if not all(f"{set_name}_{kind}" in components for kind in kinds):
            continue
        good = True
        for kind, tie in ties.items():
            pins = pin_nets.get(f"{set_name}_{kind}", {})
            for pin, net in pins.items():
                if pin in NOT_DATA or (kind == "flop" and pin == "QN"):
                    continue
                if pin in OUTPUTS or net != f"{set_name}_{'one' if tie else 'zero'}":
                    good = False
        if good and "QN" in pin_nets.get(f"{set_name}_flop", {}):
            found.append(set_name)
    return found, pin_nets


def nearby_nets(set_name, anchor, components, nets, uses, synthesized, reach):
    """Signal nets driven by a synthesized cell within reach of the anchor cell, nearest first, each
    with one data input of a synthesized cell that the example can move"""
    ax, ay = components[anchor][1:3]
    found = []
    for net, pins in nets.items():
        if uses.get(net) != "SIGNAL" or not SIMPLE.match(net) or net.startswith("spare_"):
            continue
        drivers = [(inst, pin) for inst, pin in pins if pin in OUTPUTS]
        if len(drivers) != 1 or any(inst == "PIN" for inst, _ in pins):
            continue
        driver = drivers[0][0]
        if driver not in synthesized or driver not in components:
            continue
        distance = math.hypot(components[driver][1] - ax, components[driver][2] - ay)
        if distance > reach:
            continue
        loads = [(inst, pin) for inst, pin in pins if (inst, pin) != drivers[0] and pin not in NOT_DATA
                 and inst in synthesized and SIMPLE.match(inst) and not inst.startswith(set_name)]
        if loads:
            found.append((distance, net, sorted(loads)[0]))
    return [item[1:] for item in sorted(found)]


def statements(lines):
    """Line range of each regular net statement, and the line of the NETS count"""
    first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    ranges, name, start = {}, None, None
    for index in range(first + 1, last):
        match = re.match(r"^\s*- (\S+)", lines[index])
        if match and name is None:
            name, start = match.group(1).replace("\\", ""), index
        if name is not None and lines[index].rstrip().endswith(";"):
            ranges[name] = (start, index)
            name = None
    return ranges, first, last


def rewire(lines, moves, new_nets):
    """The DEF's lines with each (instance, pin) moved to its net, and new nets added unrouted"""
    lines = list(lines)
    ranges, first, last = statements(lines)
    pins = {}
    for net, (start, end) in ranges.items():
        head = re.split(r"\s\+\s", "\n".join(lines[start:end + 1]), maxsplit=1)[0]
        pins[net] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    for net in new_nets:
        pins[net] = []
    touched = set(moves.values())
    for (inst, pin), net in moves.items():
        for owner, items in pins.items():
            if (inst, pin) in items:
                items.remove((inst, pin))
                touched.add(owner)
        pins[net].append((inst, pin))

    # Statements from last to first, so that the line ranges stay valid
    for net, (start, end) in sorted(ranges.items(), key=lambda item: -item[1][0]):
        if net not in touched:
            continue
        text = "\n".join(lines[start:end + 1])
        parts = re.split(r"(\s\+\s)", text, maxsplit=1)
        tail = "".join(parts[1:]) if len(parts) > 1 else " ;"
        name = re.match(r"^\s*- (\S+)", text).group(1)
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins[net])
        lines[start:end + 1] = f"    - {name} {connections}{tail}".split("\n")
    _, first, last = statements(lines)
    added = [f"    - {net} {' '.join(f'( {inst} {pin} )' for inst, pin in pins[net])} + USE SIGNAL ;" for net in new_nets]
    lines[last:last] = added
    count = int(lines[first].split()[1])
    lines[first] = f"NETS {count + len(new_nets)} ;"
    return lines


def write_record(path, title, rows):
    with open(path, "w") as out:
        out.write(f"# {title}\n")
        out.write("\t".join(RECORD_HEADER) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["spares", "eco", "unwire"])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
    parser.add_argument("--netlist", help="its synthesized netlist")
    parser.add_argument("--record", help="the example record to write")
    parser.add_argument("--wired", help="the DEF with the record's own wiring, to write")
    parser.add_argument("--swapped", help="the DEF with the NOR2's inputs swapped, to write")
    parser.add_argument("--reason", help="the failure that the swapped DEF must give, to write")
    parser.add_argument("--net", help="the net whose wiring unwire takes out")
    parser.add_argument("--output", help="the DEF that unwire writes")
    parser.add_argument("--reach", type=float, default=15.0, help="from a set to the drivers of the nets it takes, in um")
    arguments = parser.parse_args()

    lines = open(arguments.def_file).read().split("\n")

    # A DEF with one net's wiring taken out, for the ECO stage's wiring check
    if arguments.kind == "unwire":
        ranges, _, _ = statements(lines)
        if arguments.net not in ranges:
            sys.exit(f"FAIL no net {arguments.net} in {arguments.def_file}")
        start, end = ranges[arguments.net]
        text = "\n".join(lines[start:end + 1])
        if " + ROUTED " not in text.replace("\n", " "):
            sys.exit(f"FAIL net {arguments.net} of {arguments.def_file} has no wiring")
        head = re.split(r"\s\+ ROUTED\s", text, maxsplit=1)[0]
        lines[start:end + 1] = (head.rstrip() + " ;").split("\n")
        open(arguments.output, "w").write("\n".join(lines))
        print(f"example: {arguments.net} without its wiring in {arguments.output}")
        return 0

    components, nets = read_def(arguments.def_file)
    synthesized = read_netlist_names(arguments.netlist)
    uses = net_uses(arguments.def_file)
    sets, pin_nets = whole_sets(components, nets)
    if not sets:
        sys.exit(f"FAIL no whole spare set in {arguments.def_file}")

    for set_name in sets:
        zero, one = f"{set_name}_zero", f"{set_name}_one"

        # One inverter between a nearby net and a new net into the NAND2, the smallest change
        # that the ECO stage routes on both sides
        if arguments.kind == "eco":
            candidates = nearby_nets(set_name, f"{set_name}_inv", components, nets, uses, synthesized, arguments.reach)
            if not candidates:
                continue
            net = candidates[0][0]
            new = "eco_example_inverted"
            rows = [(f"{set_name}_inv", "A", zero, net, "existing net, one more load"),
                    (f"{set_name}_inv", "Y", "-", new, "new net"),
                    (f"{set_name}_nand2", "A", one, new, "")]
            write_record(arguments.record, f"Example for the ECO stage's self-test on {arguments.def_file}", rows)
            print(f"example: {set_name}_inv from {net} to {new} into {set_name}_nand2/A")
            return 0

        # The NOR2 takes two nearby nets into the flop, whose QN takes one load of the first net,
        # and one load of the second net goes to the set's tie low
        candidates = nearby_nets(set_name, f"{set_name}_nor2", components, nets, uses, synthesized, arguments.reach)
        pairs = [(first, second) for first in candidates for second in candidates
                 if first[0] < second[0] and first[1][0] != second[1][0]]
        if not pairs:
            continue
        (net_a, load_a), (net_b, load_b) = min(pairs, key=lambda pair: (candidates.index(pair[0]) + candidates.index(pair[1])))
        new = "eco_example_match"
        loop = pin_nets[f"{set_name}_flop"]["QN"]
        rows = [(f"{set_name}_nor2", "A", zero, net_a, ""), (f"{set_name}_nor2", "B", zero, net_b, ""),
                (f"{set_name}_nor2", "Y", "-", new, "new net"), (f"{set_name}_flop", "D", zero, new, ""),
                (load_a[0], load_a[1], net_a, loop, "from the spare flop"), (load_b[0], load_b[1], net_b, zero, "held low")]
        write_record(arguments.record, f"Example for the spare check's self-test on {arguments.def_file}", rows)
        moves = {(inst, pin): to_net for inst, pin, _, to_net, _ in rows}
        wired = rewire(lines, moves, [new])
        open(arguments.wired, "w").write("\n".join(wired))
        moves = {(f"{set_name}_nor2", "A"): net_b, (f"{set_name}_nor2", "B"): net_a}
        open(arguments.swapped, "w").write("\n".join(rewire(wired, moves, [])))
        with open(arguments.reason, "w") as out:
            out.write(f"FAIL {set_name}_nor2/A is on {net_b}, not {net_a} as recorded\n")
        print(f"example: {set_name}_nor2 takes {net_a} and {net_b} into {set_name}_flop, "
              f"{load_a[0]}/{load_a[1]} to {loop}, {load_b[0]}/{load_b[1]} to {zero}")
        return 0
    sys.exit(f"FAIL no whole spare set of {arguments.def_file} has signal nets within {arguments.reach} um")


if __name__ == "__main__":
    sys.exit(main())
