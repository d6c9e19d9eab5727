#!/usr/bin/env python3
"""Spare sets of a routed level: each set whole and tied, every synthesized cell near a set, and
the sets' share of the cell area within its bounds."""
import argparse
import glob
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from spares_plan import MIXES, SUFFIX, TIES, read_netlist_names  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
OUTPUTS = {"Y", "QN", "H", "L", "CON", "SN"}
RECORD_HEADER = ["instance", "pin", "from_net", "to_net", "note"]


def read_lefs(patterns):
    """Size and input pins of each macro"""
    sizes, inputs = {}, {}
    for pattern in patterns:
        paths = glob.glob(pattern)
        if not paths:
            sys.exit(f"FAIL no LEF matches {pattern}")
        for path in paths:
            macro = pin = None
            for line in open(path):
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                    inputs[macro] = set()
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[:1] == ["PIN"] and macro:
                    pin = fields[1]
                elif fields[:2] == ["DIRECTION", "INPUT"] and macro and pin:
                    inputs[macro].add(pin)
    return sizes, inputs


def read_def(path):
    """Components (name: master, x, y, orient) and nets (name: [(instance, pin)]) of a DEF"""
    units = 1000.0
    components, nets = {}, {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            continue
        if re.match(r"^(COMPONENTS|NETS)\b", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
            if not match:
                sys.exit(f"FAIL unparsed component in {path}: {text.strip()[:80]}")
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        else:
            head = text.split("+", 1)[0]
            match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
            if not match:
                sys.exit(f"FAIL unparsed net in {path}: {text.strip()[:80]}")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if not components:
        sys.exit(f"FAIL no components in {path}")
    return components, nets


def read_record(path):
    """Pins that an ECO record moves: (instance, pin): (from_net, to_net), with - for open"""
    rows = {}
    header = False
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\r\n")
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if not header:
            if fields != RECORD_HEADER:
                sys.exit(f"FAIL {path} line {number}: the header is not {' '.join(RECORD_HEADER)}")
            header = True
            continue
        names = [field.strip().replace("\\", "") for field in fields[:4]]
        if len(fields) not in (4, 5) or not all(names):
            sys.exit(f"FAIL {path} line {number}: cannot read '{text}'")
        instance, pin, from_net, to_net = names
        if (instance, pin) in rows:
            sys.exit(f"FAIL {path} line {number}: {instance}/{pin} is listed twice")
        rows[(instance, pin)] = (from_net, to_net)
    if not rows:
        sys.exit(f"FAIL no rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--level", choices=sorted(MIXES), required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), metavar=("LOW", "HIGH"),
                        help="bounds of the spare cells' share of the standard-cell area, in percent")
    parser.add_argument("--listing", help="write the spare cells as a table")
    parser.add_argument("--record", help="ECO record of a revision (instance, pin, from_net, to_net, note): its spare "
                        "cells are checked as recorded, the rest as before, and the distance is a figure without limit")
    arguments = parser.parse_args()

    sizes, inputs = read_lefs(arguments.lef)
    components, nets = read_def(arguments.def_file)
    synthesized = read_netlist_names(arguments.netlist)
    if not synthesized:
        sys.exit(f"FAIL no instances in {arguments.netlist}")
    record = read_record(arguments.record) if arguments.record else {}
    failures = []

    # Pins of every instance, from the nets
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets.setdefault(inst, {})[pin] = net

    # Every recorded pin on its new net
    used = set()
    for (inst, pin), (from_net, to_net) in sorted(record.items()):
        if SPARE.match(inst):
            used.add(inst)
        if inst not in components:
            failures.append(f"record: no instance {inst} in the DEF")
            continue
        net = pin_nets.get(inst, {}).get(pin)
        if net != (None if to_net == "-" else to_net):
            failures.append(f"{inst}/{pin} is on {net or 'no net'}, not {to_net} as recorded")

    def recorded(inst, pin, net):
        return record.get((inst, pin), (None, None))[1] == net

    def chain_stray(net, driver):
        """The first pin behind a spare flop's output that is neither a scan input nor reached
        through buffers only"""
        seen, todo = set(), [(net, driver)]
        while todo:
            net, driver = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in nets.get(net, []):
                if owner == driver or owner == "PIN" or recorded(owner, pin, net):
                    continue
                master = components.get(owner, ("",))[0]
                if pin == "SI" or owner.startswith("scan_"):
                    continue
                if re.match(r"(BUF|HB|INV)", master) and not SPARE.match(owner):
                    todo.extend((following, owner) for following in
                                [n for p, n in pin_nets.get(owner, {}).items() if p == "Y"])
                    continue
                return f"{owner}/{pin}"
        return ""

    # Sets by name
    wanted = {kind: master for kind, master, _ in MIXES[arguments.level]}
    wanted.update({kind: master for kind, master in TIES})
    ties = {kind: tie for kind, _, tie in MIXES[arguments.level]}
    sets = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            sets.setdefault(match.group(1), {})[match.group(2)] = name
    if not sets:
        failures.append("no spare set in the DEF")

    listing = []
    complete = {}
    for set_name in sorted(sets):
        members = sets[set_name]
        missing = sorted(set(wanted) - set(members))
        if missing:
            failures.append(f"{set_name} is incomplete: no {', '.join(missing)}")
        bad = []
        for kind, inst in sorted(members.items()):
            master = components[inst][0]
            # Repair may size the flop, which is left free for the tree builder, but no gate
            expected = "SDFH" if kind == "flop" else wanted.get(kind, "") + SUFFIX
            if kind not in wanted or not master.startswith(expected):
                bad.append(f"{inst} is a {master}")
                continue
            inst_pins = pin_nets.get(inst, {})
            mark = "used" if inst in used else ""
            if kind in ("tiehi", "tielo"):
                pin = "H" if kind == "tiehi" else "L"
                net = inst_pins.get(pin)
                if net != f"{set_name}_{'one' if kind == 'tiehi' else 'zero'}" and (inst, pin) not in record:
                    bad.append(f"{inst} drives {net}")
                listing.append((inst, master, components[inst][1], components[inst][2], components[inst][3], net, "", mark))
                continue
            tie_net = f"{set_name}_{'one' if ties[kind] else 'zero'}"

            # The record starts from the set's own wiring: ties on the inputs (and D), outputs open
            for (owner, pin), (from_net, _) in sorted(record.items()):
                if owner != inst or (kind == "flop" and pin in ("CLK", "SE", "SI", "QN")):
                    continue
                start = "-" if pin in OUTPUTS else tie_net
                if from_net != start:
                    bad.append(f"{inst}/{pin} comes from {from_net} in the record, but a spare {kind} has it on {start}")

            for pin in sorted(inputs.get(master, set()) - set(inst_pins)):
                if (inst, pin) not in record:
                    bad.append(f"{inst}/{pin} is open")
            clock = ""
            for pin, net in inst_pins.items():
                if pin in ("VDD", "VSS"):
                    continue
                if (inst, pin) in record:
                    clock = net if pin == "CLK" else clock
                    continue
                if pin in OUTPUTS:
                    if kind != "flop":
                        bad.append(f"{inst}/{pin} drives {net}")
                        continue
                    # A flop on a chain drives the next element's scan input or a lockup latch,
                    # through the hold buffers of the scan path
                    stray = chain_stray(net, inst)
                    if stray:
                        bad.append(f"{inst}/{pin} drives {stray} on {net}")
                elif kind == "flop" and pin == "CLK":
                    clock = net
                elif kind == "flop" and pin in ("SE", "SI"):
                    pass
                elif net != tie_net:
                    bad.append(f"{inst}/{pin} is on {net}, not {tie_net}")
            if kind == "flop" and not clock:
                bad.append(f"{inst} has no clock")
            x, y = components[inst][1], components[inst][2]
            listing.append((inst, components[inst][0], x, y, components[inst][3], tie_net, clock, mark))
        for value in ("one", "zero"):
            net = f"{set_name}_{value}"
            if net not in nets:
                bad.append(f"no tie net {net}")
                continue
            strangers = [owner for owner, pin in nets[net]
                         if not owner.startswith(set_name + "_") and not recorded(owner, pin, net)]
            if strangers:
                bad.append(f"{net} reaches {strangers[0]}")
        failures.extend(f"{set_name}: {text}" for text in bad)
        if not missing and not bad and not used & set(members.values()):
            complete[set_name] = [members[kind] for kind in wanted]

    # Distance from each synthesized cell to the farthest cell of its nearest whole set
    def center(name):
        master, x, y, _ = components[name]
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    set_centers = {name: [center(inst) for inst in insts] for name, insts in complete.items()}
    cells = [name for name, (master, _, _, _) in components.items()
             if name in synthesized and master in sizes and re.search(r"_ASAP7_75t_(R|L|SL)$", master)]
    if not cells:
        failures.append("no cell of the synthesized netlist is in the DEF")
    largest, where = 0.0, None
    for name in cells:
        cx, cy = center(name)
        nearest, nearest_set = math.inf, None
        for set_name, points in set_centers.items():
            reach = max(math.hypot(px - cx, py - cy) for px, py in points)
            if reach < nearest:
                nearest, nearest_set = reach, set_name
        if nearest > largest:
            largest, where = nearest, (name, cx, cy, nearest_set)
    if record:
        # A revision uses up sets, so the reach of those left is a figure for the next change
        sets_used = sorted({SPARE.match(inst).group(1) for inst in used})
        print(f"NOTE record {arguments.record}: {len(record)} pins moved, {len(used)} spare cells used "
              f"in {', '.join(sets_used) or 'no set'}")
        if where:
            cell, cx, cy, nearest_set = where
            print(f"NOTE largest distance to a whole unused set {largest:.2f} um, from {cell} at ({cx:.2f}, {cy:.2f}) "
                  f"to {nearest_set} (a figure, no limit)")
        else:
            print("NOTE no whole unused set is left")
    elif where:
        cell, cx, cy, nearest_set = where
        text = (f"largest distance to a whole set {largest:.2f} um, from {cell} at ({cx:.2f}, {cy:.2f}) "
                f"to {nearest_set} (limit {arguments.limit:.1f} um)")
        if largest > arguments.limit:
            failures.append(text)
        else:
            print(f"PASS {text}")

    # Count, kinds and area
    area = sum(sizes[components[row[0]][0]][0] * sizes[components[row[0]][0]][1] for row in listing)
    set_area = sum(sizes[master + SUFFIX][0] * sizes[master + SUFFIX][1] for _, master, _ in MIXES[arguments.level])
    set_area += sum(sizes[master + SUFFIX][0] * sizes[master + SUFFIX][1] for _, master in TIES)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in components.values()
                    if master in sizes and re.search(r"_ASAP7_75t_(R|L|SL)$", master)
                    and not re.match(r"(TAPCELL|FILLER|DECAP)", master))
    if cell_area:
        whole = "whole and unused" if record else "whole"
        print(f"NOTE {len(sets)} sets, {len(complete)} {whole}, {len(listing)} cells of {len(wanted)} kinds, {area:.2f} um2, "
              f"{set_area:.3f} um2 a whole set; {len(cells)} synthesized cells measured")

        # The cause gives the count of sets of this content that the bound allows, against the
        # count that the reach took
        low, high = arguments.share
        share = 100 * area / cell_area
        text = f"spare share {share:.2f}% of {cell_area:.1f} um2 of standard cells, {len(sets)} set{'s' * (len(sets) != 1)}"
        if share > high:
            failures.append(f"{text}, over {high:.1f}%: {high:.1f}% allows {int(high * cell_area / 100 / set_area)} "
                            f"sets of {set_area:.3f} um2, against the {len(sets)} placed for the reach")
        elif share < low:
            failures.append(f"{text}, under {low:.1f}%: {low:.1f}% takes {math.ceil(low * cell_area / 100 / set_area)} "
                            f"sets of {set_area:.3f} um2")
        else:
            print(f"PASS {text} (bounds {low:.1f} to {high:.1f}%)")
    else:
        failures.append("no standard cell area in the DEF")

    if arguments.listing:
        with open(arguments.listing, "w") as out:
            out.write("instance\tcell\tx_um\ty_um\torientation\ttie_net\tclock_net" + ("\tused\n" if record else "\n"))
            for row in listing:
                if record:
                    out.write("%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s\n" % row)
                else:
                    out.write("%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n" % row[:7])

    for text in failures:
        print(f"FAIL {text}")
    print(f"spares {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
