#!/usr/bin/env python3
"""Cells whose Liberty delay tables hold negative entries, and the levels that may still use them."""
import argparse
import fnmatch
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

from sdf_delays import SdfError, negative_delays

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_propagation", "fall_propagation")
CORNER = re.compile(r"_(SS|FF|TT)_")

# One statement at a time, after comments and line continuations are gone
STATEMENT = re.compile(
    r'\s*(?:(?P<close>\})'
    r'|(?P<name>[A-Za-z_][\w.]*)\s*'
    r'(?::\s*(?P<value>"[^"]*"|[^;\n{}]*?)\s*(?:;|(?=\n))'
    r'|\(\s*(?P<args>(?:"[^"]*"|[^"(){};])*)\)\s*(?P<end>\{|;)?))')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class LibertyError(Exception):
    pass


def numbers(text):
    try:
        return [float(item) for item in text.replace('"', " ").replace(",", " ").split()]
    except ValueError as error:
        raise LibertyError(f"not a number list: {text.strip()[:60]}") from error


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read: {error}") from error


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def scan(path):
    """Every delay table entry below 0 in one file, as (cell, pin, related pin, table, when, value,
    slew, load, lowest slew at which the table goes below 0), with the counts of cells and delay
    tables. Raises LibertyError on a file it cannot read or follow."""
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), read_text(path))
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    if not re.search(r"^\s*library\s*\(", text, re.M):
        raise LibertyError("no library group")

    templates = {}
    stack = []
    found = []
    cells = 0
    tables = 0
    position = 0
    length = len(text)
    while True:
        while position < length and text[position] in " \t\r\n":
            position += 1
        if position >= length:
            break
        match = STATEMENT.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"line {line_of(text, position)}: cannot parse "
                               f"'{text[position:position + 60].splitlines()[0]}'")
        position = match.end()

        if match.group("close"):
            if not stack:
                raise LibertyError(f"line {line_of(text, match.start())}: '}}' closes no group")
            group = stack.pop()
            if group["name"] == "lu_table_template":
                templates[group["args"]] = group
            elif group["name"] in DELAY_TABLES and "values" in group:
                tables += 1
                found.extend(negative_entries(group, stack, templates, text, match.start()))
            elif group["name"] == "cell":
                cells += 1
            continue

        name = match.group("name")
        if match.group("value") is not None:
            if stack:
                stack[-1][name] = match.group("value").strip().strip('"')
            continue
        args = match.group("args").strip().strip('"')
        if match.group("end") == "{":
            stack.append({"name": name, "args": args})
        elif stack:
            stack[-1][name] = args

    if stack:
        raise LibertyError(f"group {stack[-1]['name']} ({stack[-1]['args']}) is never closed")
    if cells == 0:
        raise LibertyError("no cell")
    return found, cells, tables


def negative_entries(table, stack, templates, text, position):
    cell = next((group["args"] for group in stack if group["name"] == "cell"), None)
    pin = next((group["args"] for group in reversed(stack) if group["name"] in ("pin", "bus")), None)
    timing = next((group for group in reversed(stack) if group["name"] == "timing"), {})
    template = templates.get(table["args"], {})
    index_1 = numbers(table.get("index_1", template.get("index_1", "")))
    index_2 = numbers(table.get("index_2", template.get("index_2", "")))
    values = numbers(table["values"])
    if cell is None or pin is None:
        raise LibertyError(f"line {line_of(text, position)}: {table['name']} outside a cell's pin")
    if len(values) != max(len(index_1), 1) * max(len(index_2), 1):
        raise LibertyError(f"line {line_of(text, position)}: {cell} {pin} {table['name']} has {len(values)} values "
                           f"for a {len(index_1)}x{len(index_2)} table")

    # Either index may be the slew, as the template says
    slew_first = template.get("variable_1", "input_net_transition") == "input_net_transition"
    columns = max(len(index_2), 1)
    rows = max(len(index_1), 1)
    grid = [values[row * columns:(row + 1) * columns] for row in range(rows)]
    if not slew_first:
        grid = [list(line) for line in zip(*grid)]
    slews, loads = (index_1, index_2) if slew_first else (index_2, index_1)
    if not any(value < 0 for value in values):
        return []

    # Lowest input slew at which the table, read between its rows, goes below 0 at any of its loads
    onset = None
    for column in range(len(grid[0])):
        for row, line in enumerate(grid):
            if line[column] >= 0:
                continue
            if row == 0 or not slews:
                crossing = slews[0] if slews else 0.0
            else:
                above, below = grid[row - 1][column], line[column]
                crossing = slews[row - 1] + (slews[row] - slews[row - 1]) * above / (above - below)
            onset = crossing if onset is None else min(onset, crossing)
            break

    entries = []
    for row, line in enumerate(grid):
        for column, value in enumerate(line):
            if value < 0:
                entries.append((cell, pin, timing.get("related_pin", "?"), table["name"], timing.get("when", ""),
                                value, slews[row] if slews else None, loads[column] if loads else None, onset))
    return entries


def scan_file(path):
    try:
        return path, scan(path), None
    except LibertyError as error:
        return path, None, str(error)


def corner_of(path):
    match = CORNER.search(os.path.basename(path))
    return match.group(1) if match else "-"


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


def sdf_negative_paths(path):
    """Negative IOPATH values of an SDF file, as (cell, arc) -> [path entries, worst, an instance]."""
    entries, counts = negative_delays(path)
    if counts["IOPATH"] == 0:
        raise SdfError("no IOPATH entry")
    found, lines = {}, set()
    for entry in entries:
        if entry.kind != "IOPATH":
            continue
        record = found.setdefault((entry.cell, f"{entry.ports[0]} to {entry.ports[1]}"), [0, 0.0, entry.instance])
        if entry.line not in lines:
            lines.add(entry.line)
            record[0] += 1
        record[1] = min(record[1], entry.value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="Liberty files, plain or gzipped")
    parser.add_argument("--dont-use", action="append", default=[], metavar="LEVEL=PATTERNS",
                        help="a level and the cell patterns kept out of it (space separated)")
    parser.add_argument("--max-slew", action="append", default=[], metavar="CORNER=PS",
                        help="the largest input slew of the layouts at a corner; a level fails when it may use "
                             "a cell whose table goes below 0 at or under it")
    parser.add_argument("--sdf", action="append", default=[], help="an SDF file whose path delays must not be negative")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    levels = []
    for item in args.dont_use:
        level, equals, patterns = item.partition("=")
        if not level or not equals:
            parser.error(f"--dont-use takes LEVEL=PATTERNS, not '{item}'")
        levels.append((level, patterns.split()))
    bounds = {}
    for item in args.max_slew:
        corner, equals, slew = item.partition("=")
        try:
            bounds[corner.upper()] = float(slew)
        except ValueError:
            parser.error(f"--max-slew takes CORNER=PS, not '{item}'")

    failed = False
    arcs = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for path, result, error in pool.map(scan_file, args.libs):
            if error:
                print(f"negative delays: FAIL {path}: {error}")
                failed = True
                continue
            entries, cells, tables = result
            corner = corner_of(path)
            print(f"read {os.path.basename(path)}: {cells} cells, {tables} delay tables, {len(entries)} entries below 0")
            for cell, pin, related, table, when, value, slew, load, onset in entries:
                arc = arcs.setdefault((cell, related, pin, table, corner), {"worst": 0.0, "slews": [], "loads": [],
                                                                           "entries": 0, "whens": set(),
                                                                           "onset": onset})
                arc["worst"] = min(arc["worst"], value)
                arc["onset"] = min(arc["onset"], onset)
                arc["slews"].append(slew)
                arc["loads"].append(load)
                arc["entries"] += 1
                arc["whens"].add(when)

    # Cells, arcs and corners
    print()
    print(f"{'cell':28} {'arc':14} {'table':10} {'corner':6} {'worst ps':>9} {'entries':>7} {'states':>6}  "
          f"{'slew ps':14} {'load fF':14} below 0 from slew")
    for (cell, related, pin, table, corner), arc in sorted(arcs.items()):
        print(f"{cell:28} {related + ' to ' + pin:14} {table:10} {corner:6} {arc['worst']:9.4f} {arc['entries']:7} "
              f"{len(arc['whens']):6}  {span(arc['slews']):14} {span(arc['loads']):14} {arc['onset']:.0f} ps")
    cells = sorted({key[0] for key in arcs})
    print()
    print(f"cells with a negative delay entry: {len(cells)}{': ' if cells else ''}{' '.join(cells)}")
    for corner in sorted({key[4] for key in arcs}):
        onsets = [arc["onset"] for key, arc in arcs.items() if key[4] == corner]
        print(f"lowest input slew of a negative delay at {corner}: {min(onsets):.0f} ps")

    # Levels that may use a cell at a slew where it goes below 0
    for level, patterns in levels:
        usable = {}
        for (cell, related, pin, table, corner), arc in arcs.items():
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
                continue
            if bounds and (corner not in bounds or arc["onset"] > bounds[corner]):
                continue
            usable[(cell, corner)] = min(usable.get((cell, corner), arc["onset"]), arc["onset"])
        listed = " ".join(f"{cell} ({corner} {slew:.0f} ps)" for (cell, corner), slew in sorted(usable.items()))
        if not bounds:
            print(f"{level} may use {len({cell for cell, _ in usable})} of them: {listed}")
            continue
        limits = ", ".join(f"{corner} {slew:g} ps" for corner, slew in sorted(bounds.items()))
        if usable:
            print(f"negative delays {level}: FAIL {len({cell for cell, _ in usable})} usable cells go below 0 "
                  f"within the input slews ({limits}): {listed}")
            failed = True
        else:
            print(f"negative delays {level}: PASS no usable cell goes below 0 within the input slews ({limits})")

    # Path delays that the simulator would clamp
    for path in args.sdf:
        try:
            found = sdf_negative_paths(path)
        except (OSError, EOFError, SdfError) as error:
            print(f"negative delays {os.path.basename(path)}: FAIL {error}")
            failed = True
            continue
        if found:
            for (cell, arc), (number, worst, instance) in sorted(found.items()):
                print(f"  {os.path.basename(path)}: {number} negative {cell} {arc}, worst {worst:g} ps (such as {instance})")
            print(f"negative delays {os.path.basename(path)}: FAIL {sum(entry[0] for entry in found.values())} "
                  f"negative path delays")
            failed = True
        else:
            print(f"negative delays {os.path.basename(path)}: PASS no negative path delay")

    if failed:
        print("negative delay cells: FAIL")
        return 1
    print("negative delay cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
