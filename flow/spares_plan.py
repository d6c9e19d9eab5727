#!/usr/bin/env python3
"""Sites and cells of the spare sets, from the placed DEF and the synthesized netlist."""
import argparse
import glob
import itertools
import re
import sys

import numpy

# Cells of a set, by level: (kind, master, value of the tied inputs)
# Each level's set keeps to the cells that its synthesis and repair may use, so the top's has
# no thin (*xp*) cells.
# Inputs are tied to the value that leaves them without effect when an ECO uses part of a gate:
# 1 on NAND and OAI inputs, 0 on NOR, AOI, AO and OA inputs. The flop's D and SI take 0.
# The top's set is the lighter one, because its non-thin gates are about twice the size of the
# partition's and its logic takes more sets for the same reach. One inverter serves, since the
# NAND2 and NOR2 invert with one input left on its tie. The AO21 is an AND2 with B on its tie
# and an OR2 with A2 on the tie high, so a three-input NAND or NOR term takes the AO21 and the
# NAND2 or NOR2 of one set. Its XOR is the x2, which is narrower than the x1 and has the
# smaller input load.
MIXES = {
    "rob_bank": [
        ("inv_a", "INVx1", 0), ("inv_b", "INVx1", 0),
        ("nand2_a", "NAND2xp5", 1), ("nand2_b", "NAND2xp5", 1), ("nand3", "NAND3xp33", 1),
        ("nor2_a", "NOR2xp33", 0), ("nor2_b", "NOR2xp33", 0), ("nor3", "NOR3xp33", 0),
        ("aoi22", "AOI22xp5", 0), ("oai22", "OAI22xp5", 1), ("oai21", "OAI21xp5", 1),
        ("xor2", "XOR2xp5", 0), ("buf", "BUFx4", 0), ("flop", "SDFHx1", 0),
    ],
    "moorea_rob": [
        ("inv", "INVx1", 0), ("nand2", "NAND2x1", 1), ("nor2", "NOR2x1", 0), ("ao21", "AO21x1", 0),
        ("xor2", "XOR2x2", 0), ("buf", "BUFx4", 0), ("flop", "SDFHx1", 0),
    ],
}
TIES = [("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]
SUFFIX = "_ASAP7_75t_R"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def read_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            macro = None
            for line in open(path):
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    units, core, components = 1000.0, None, []
    rows = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            fields = line.split()
            rows.append((float(fields[3]) / units, float(fields[4]) / units))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return components, rows


def read_netlist_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            names.add(match.group(2).lstrip("\\"))
    return names


def greedy_cover(points, demand, candidates, radius, spacing, footprint):
    """Sites, one at a time, each taking the most outstanding demand within radius of the far
    corner of its set, and none within spacing of another"""
    left = demand.astype(float).copy()
    chosen = []
    blocked = numpy.zeros(len(candidates), dtype=bool)
    reach = []
    reach_of = [[] for _ in points]
    for k, candidate in enumerate(candidates):
        far = numpy.hypot(abs(points[:, 0] - candidate[0]) + footprint[0], abs(points[:, 1] - candidate[1]) + footprint[1])
        reach.append(numpy.nonzero(far <= radius)[0])
        for index in reach[-1]:
            reach_of[index].append(k)
    # A cell that few sites reach weighs more, so that stray logic is covered by sites that
    # also take some of the dense logic: this saved about one set in ten
    sites = numpy.zeros(len(points))
    for index in reach:
        sites[index] += 1
    weight = 1.0 / numpy.sqrt(numpy.maximum(sites, 1))
    while (left > 0).any():
        scores = numpy.array([(weight[index] * (left[index] > 0)).sum() if not blocked[k] else -1.0
                             for k, index in enumerate(reach)])
        best = int(scores.argmax())
        if scores[best] <= 0:
            break
        chosen.append(best)
        left[reach[best]] = numpy.maximum(left[reach[best]] - 1, 0)
        site = candidates[best]
        blocked |= numpy.hypot(candidates[:, 0] - site[0], candidates[:, 1] - site[1]) < spacing

    # Sets that others make up for, last chosen first
    count = numpy.zeros(len(points))
    for k in chosen:
        count[reach[k]] += 1
    for k in reversed(list(chosen)):
        rest = count.copy()
        rest[reach[k]] -= 1
        if (numpy.minimum(rest, demand) >= numpy.minimum(count, demand)).all():
            chosen.remove(k)
            count = rest

    # Pairs of sets that one site can stand for, while any pair is found
    wanted = numpy.minimum(count, demand)
    merged = True
    while merged:
        merged = False
        for first, second in itertools.combinations(list(chosen), 2):
            if numpy.hypot(*(candidates[first] - candidates[second])) > 2 * radius:
                continue
            rest = count.copy()
            rest[reach[first]] -= 1
            rest[reach[second]] -= 1
            short = numpy.nonzero(numpy.minimum(rest, demand) < wanted)[0]
            others = [candidates[k] for k in chosen if k not in (first, second)]
            for site in reach_of[short[0]] if len(short) else []:
                if others and min(numpy.hypot(*(candidates[site] - other)) for other in others) < spacing:
                    continue
                trial = rest.copy()
                trial[reach[site]] += 1
                if (numpy.minimum(trial, demand) >= wanted).all():
                    chosen = [k for k in chosen if k not in (first, second)] + [int(site)]
                    count = trial
                    merged = True
                    break
            if merged:
                break
    return chosen, numpy.minimum(count, demand)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", choices=sorted(MIXES), required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--priority", action="append", default=[], help="instance name prefix of likely ECO logic")
    parser.add_argument("--radius", type=float, default=13.5, help="from a cell to the far corner of a set, in um")
    parser.add_argument("--spacing", type=float, default=6.0)
    parser.add_argument("--pitch", type=float, default=1.0)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    components, rows = read_def(arguments.def_file)
    synthesized = read_netlist_names(arguments.netlist)

    # Synthesized standard cells as placed
    cells = []
    for name, master, x, y, orient in components:
        if name not in synthesized or master not in sizes or not master.endswith(("_R", "_L", "_SL")):
            continue
        width, height = sizes[master]
        cells.append((name, x + width / 2, y + height / 2))
    if not cells:
        sys.exit("spares_plan: no cell of the netlist is in the DEF")
    points = numpy.array([[x, y] for _, x, y in cells])
    priority = numpy.array([any(name.startswith(prefix) for prefix in arguments.priority) for name, _, _ in cells])
    for prefix in arguments.priority:
        if not any(name.startswith(prefix) for name, _, _ in cells):
            sys.exit(f"spares_plan: priority prefix {prefix} names no placed cell")

    # Candidate sites on a grid, only where synthesized cells are near
    low = points.min(axis=0)
    high = points.max(axis=0)
    xs = numpy.arange(low[0], high[0] + arguments.pitch, arguments.pitch)
    ys = numpy.arange(low[1], high[1] + arguments.pitch, arguments.pitch)
    grid = numpy.array([[x, y] for x in xs for y in ys])
    occupied = set((int(x // 2), int(y // 2)) for x, y in points)
    candidates = numpy.array([site for site in grid if (int(site[0] // 2), int(site[1] // 2)) in occupied])

    # Half the width and height of a set laid out in two rows
    members = [(kind, master + SUFFIX, tie) for kind, master, tie in MIXES[arguments.level]]
    members += [(kind, master + SUFFIX, "") for kind, master in TIES]
    widths = [sizes[master][0] for _, master, _ in members]
    half = sum(widths) / 2
    footprint = (half / 2, ROW_HEIGHT)

    # Every cell once, the likely ECO logic twice
    demand = numpy.where(priority, 2, 1)
    chosen, covered = greedy_cover(points, demand, candidates, arguments.radius, arguments.spacing, footprint)
    uncovered = int((covered <= 0).sum())
    if uncovered:
        sys.exit(f"spares_plan: {uncovered} cells stay uncovered within {arguments.radius} um")
    plain, _ = greedy_cover(points, numpy.ones(len(points)), candidates, arguments.radius, arguments.spacing, footprint)

    # Cells of each set in two rows from the site, snapped to rows and sites
    row_ys = sorted(set(y for _, y in rows))
    lines = []
    for number, index in enumerate(chosen):
        site_x, site_y = candidates[index]
        row = min(range(len(row_ys)), key=lambda k: abs(row_ys[k] - site_y))
        row = min(row, len(row_ys) - 2)
        left = site_x - half / 2
        offset = 0.0
        line_row = row
        for (kind, master, tie), width in zip(members, widths):
            if line_row == row and offset + width > half + 1e-6:
                line_row, offset = row + 1, 0.0
            x = round((left + offset) / SITE_WIDTH) * SITE_WIDTH
            lines.append(f"spare_{number:02d}\t{kind}\t{master}\t{x:.3f}\t{row_ys[line_row]:.3f}\t{tie}")
            offset += width
    with open(arguments.plan, "w") as out:
        out.write("\n".join(lines) + "\n")
    area = sum(w * sizes[m][1] for w, (_, m, _) in zip(widths, members))
    print(f"spares plan: {len(chosen)} sets ({len(plain)} to cover every cell once), {len(members)} cells a set, "
          f"{area:.3f} um2 a set, {len(chosen) * area:.2f} um2 in all; {len(cells)} synthesized cells, "
          f"{int(priority.sum())} of them likely ECO logic ({', '.join(arguments.priority)})")


if __name__ == "__main__":
    main()
