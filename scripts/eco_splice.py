#!/usr/bin/env python3
"""Carries the changed nets' wiring from the scratch session's DEF into the patched database.

The scratch session routes the changed nets with every other net held as special wiring. This
script reads their wiring from that session's DEF and writes it as wire-encoder commands for the
router's session on the patched database, so that every other net keeps its database entry as
it was. With --check it compares the changed nets of a DEF written later with the scratch DEF.
"""
import argparse
import re
import sys


def net_entries(path):
    """Each regular net's entry, as its lines, by name."""
    lines = open(path).read().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit(f"eco splice: FAIL ({path} has no NETS section)")
    entries = {}
    name, start = None, None
    for index in range(first + 1, last):
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name, start = match.group(1), index
        if name is not None and line.rstrip().endswith(";"):
            entries[name.replace("\\", "")] = lines[start:index + 1]
            name = None
    if name is not None:
        sys.exit(f"eco splice: FAIL (net {name} of {path} is never closed)")
    return entries


def paths(name, entry):
    """The wiring of a net entry as paths: layer and items (point, via or rect)."""
    text = " ".join(entry)
    if " + ROUTED " not in text:
        sys.exit(f"eco splice: FAIL (net {name} has no wiring)")
    text = text.split(" + ROUTED ", 1)[1].rstrip(" ;")
    result = []
    for statement in text.split(" NEW "):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer, rest = tokens[0], tokens[1:]
        items = []
        x = y = None
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"eco splice: FAIL (net {name}: point '{' '.join(values)}' is not read)")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                items.append(("point", x, y))
                index = close + 1
            elif token == "RECT":
                values = rest[index + 2:index + 6]
                if rest[index + 1] != "(" or rest[index + 6] != ")":
                    sys.exit(f"eco splice: FAIL (net {name}: a RECT is not read)")
                items.append(("rect", *[int(value) for value in values]))
                index += 7
            elif re.fullmatch(r"VIA\d+", token):
                items.append(("via", token))
                index += 1
            else:
                sys.exit(f"eco splice: FAIL (net {name}: '{token}' is not read)")
        result.append((layer, items))
    return result


def encoder_commands(name, entry):
    lines = [f"set net [$block findNet {{{name}}}]",
             f"if {{ $net eq \"NULL\" || [$net getWire] ne \"NULL\" }} {{ error \"eco splice: net {name} is missing or already wired\" }}",
             "set wire [odb::dbWire_create $net]",
             "$encoder begin $wire"]
    for layer, items in paths(name, entry):
        lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
        for item in items:
            if item[0] == "point":
                lines.append(f"$encoder addPoint {item[1]} {item[2]}")
            elif item[0] == "via":
                lines.append(f"$encoder addTechVia [$tech findVia {item[1]}]")
            else:
                lines.append(f"$encoder addRect {item[1]} {item[2]} {item[3]} {item[4]}")
    lines.append("$encoder end")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--output", help="the wire-encoder commands to write")
    parser.add_argument("--check", help="a later DEF whose changed nets must match the scratch DEF")
    args = parser.parse_args()

    changed = [name for name in open(args.changed).read().split() if name]
    routed = net_entries(args.routed)
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"eco splice: FAIL (not regular nets of {args.routed}: {' '.join(missing)})")

    if args.check:
        later = net_entries(args.check)
        for name in changed:
            if name not in later:
                sys.exit(f"eco splice: FAIL (net {name} is not in {args.check})")
            if later[name] != routed[name]:
                sys.exit(f"eco splice: FAIL (net {name} of {args.check} differs from {args.routed})")
        print(f"eco splice: the {len(changed)} changed nets of {args.check} are as routed in {args.routed}")
        return

    lines = ["set block [ord::get_db_block]", "set tech [ord::get_db_tech]", "set encoder [odb::dbWireEncoder]"]
    shapes = 0
    for name in changed:
        commands = encoder_commands(name, routed[name])
        shapes += sum(1 for line in commands if "addPoint" in line or "addTechVia" in line or "addRect" in line)
        lines.extend(commands)
    lines.append(f"puts \"eco splice: {len(changed)} nets wired, {shapes} points, vias and rectangles\"")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"eco splice: wrote the wiring of {len(changed)} nets from {args.routed}")


if __name__ == "__main__":
    main()
