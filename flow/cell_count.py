#!/usr/bin/env python3
"""Cell counts of a synthesized netlist from the synthesis cell report."""

import re
import sys


def main():
    netlist, usage = sys.argv[1], sys.argv[2]
    counts = {}
    for line in open(usage):
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(R|L|SL)|fakeregfile_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"cell_count: no cells found in {usage}")

    total = sum(counts.values())
    buffers = sum(n for name, n in counts.items() if re.match(r"(BUF|HB)", name))
    ties = sum(n for name, n in counts.items() if name.startswith("TIE"))
    macros = sum(n for name, n in counts.items() if name.startswith("fakeregfile"))
    flops = sum(n for name, n in counts.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(n for name, n in counts.items() if name.startswith("ICG"))
    slvt = sum(n for name, n in counts.items() if name.endswith("_SL"))
    lvt = sum(n for name, n in counts.items() if name.endswith("_L"))

    print(f"netlist            {netlist}")
    print(f"cells              {total}")
    print(f"logic_cells        {total - buffers - ties}  (without {buffers} buffers and {ties} ties)")
    print(f"flops              {flops}")
    print(f"clock_gates        {gates}")
    print(f"srams              {macros}")
    print(f"lvt_share          {100.0 * lvt / total:.1f}%")
    print(f"slvt_share         {100.0 * slvt / total:.1f}%")


if __name__ == "__main__":
    main()
