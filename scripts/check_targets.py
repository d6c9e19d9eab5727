#!/usr/bin/env python3
"""Targets of both levels that sign-off does not measure: Vt mix, utilization, IR drop of both levels, SRAM power and chains."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

SLVT_MAX = 0.28
PARTITION_UTILIZATION = 0.52
# The floorplan is sized at 52%, and the clock tree, hold buffers and repair
# add a few percent of cell area after it, so the routed figure may sit above.
UTILIZATION_TOLERANCE = 0.03
IR_SHARE_PCT = {"partition": 0.6, "top": 1.8}
IR_TOTAL_PCT = 2.4
SRAM_MIN_MW = 3.0
SRAM_MASTER = "fakeregfile_128x64"
CHAIN_SPREAD_MAX = 8
HOP_MAX_UM = 25.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ITEMS = ("slvt", "utilization", "ir", "sram_power", "chains")

failures = []


def result(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


# Layout files

class Def:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.scale = float(units.group(1)) if units else 1000.0
        self.components = {}
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[plain(name)] = (master, int(x) / self.scale, int(y) / self.scale, orientation)
        self.rows = [(int(x) / self.scale, int(y) / self.scale, int(count), int(step) / self.scale)
                     for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                                         text, re.M)]


def lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.expandvars(pattern))):
            with open(path) as source:
                for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read(),
                                                       re.M | re.S):
                    sizes[macro] = (float(width), float(height))
    return sizes


def centre(component, sizes):
    master, x, y, orientation = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def load(path, reader, what):
    """Reads a file, or reports why it can't and returns None."""
    if not path or not os.path.isfile(path):
        return None, f"{what} {path} is missing"
    try:
        return reader(path), None
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        return None, f"{what} {path} can't be read ({error})"


# Checks

def logic_cells(design, macros):
    return [master for master, _, _, _ in design.components.values()
            if not PHYSICAL_ONLY.match(master) and master not in macros]


def check_slvt(levels):
    counts = {}
    for level, (design, error) in levels.items():
        if design is None:
            result(f"slvt/{level}", False, error)
            continue
        cells = logic_cells(design, {SRAM_MASTER, "rob_bank"})
        slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
        counts[level] = (slvt, len(cells))
        share = slvt / len(cells) if cells else 1.0
        result(f"slvt/{level}", bool(cells) and share <= SLVT_MAX,
               f"{100 * share:.1f}% of {len(cells)} cells are SLVT (at most {100 * SLVT_MAX:.0f}%)")
    if len(counts) == 2:
        top_design = levels["top"][0]
        partitions = sum(1 for master, _, _, _ in top_design.components.values() if master == "rob_bank")
        slvt = counts["top"][0] + partitions * counts["partition"][0]
        cells = counts["top"][1] + partitions * counts["partition"][1]
        result("slvt/overall", partitions > 0 and slvt / cells <= SLVT_MAX,
               f"{100 * slvt / cells:.1f}% of {cells} cells with {partitions} partitions are SLVT (at most {100 * SLVT_MAX:.0f}%)")
    else:
        result("slvt/overall", False, "needs both levels")


def check_utilization(design, error, sizes):
    if design is None:
        result("utilization/partition", False, error)
        return
    if not design.rows:
        result("utilization/partition", False, "the partition DEF has no rows")
        return
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0.0, 0.27))[1]
    x0 = min(x for x, _, _, _ in design.rows)
    x1 = max(x + count * step for x, _, count, step in design.rows)
    y0 = min(y for _, y, _, _ in design.rows)
    y1 = max(y for _, y, _, _ in design.rows) + row_height
    unknown = sorted({master for master in logic_cells(design, set()) if master not in sizes})
    if unknown:
        result("utilization/partition", False, f"no LEF size for {', '.join(unknown[:5])}")
        return
    area = sum(sizes[master][0] * sizes[master][1] for master in logic_cells(design, set()))
    utilization = area / ((x1 - x0) * (y1 - y0))
    result("utilization/partition", abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of the {x1 - x0:.2f} x {y1 - y0:.2f} um core, cells and SRAMs "
           f"(target {100 * PARTITION_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points)")


def ir_figure(report):
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    return figure


def check_ir(reports):
    drops = {}
    for level, (report, error) in reports.items():
        if report is None:
            result(f"ir/{level}", False, error)
            continue
        figure = ir_figure(report)
        if not isinstance(figure, (int, float)):
            result(f"ir/{level}", False, "the sign-off report gives no ir_drop_pct; the ir check has not run")
            continue
        drops[level] = figure
        result(f"ir/{level}", figure <= IR_SHARE_PCT[level],
               f"{figure:.2f}% of the supply (share at most {IR_SHARE_PCT[level]}%)")
    # The partition's drop adds to the top's drop at the partition pins
    if len(drops) == 2:
        total = drops["top"] + drops["partition"]
        result("ir/total", total <= IR_TOTAL_PCT, f"{total:.2f}% top and partition together (at most {IR_TOTAL_PCT}%)")
    else:
        result("ir/total", False, "needs the figures of both levels")


def sram_power(path):
    with open(path) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        raise ValueError("the header is not instance, cell, ..., total_w")
    column = rows[0].index("total_w")
    return {row[0]: float(row[column]) for row in rows[1:] if len(row) > column and row[1] == SRAM_MASTER}


def added_macro_mw(config_path):
    """The power that sign-off adds to each SRAM from the configuration's [power] macro_mw."""
    if not config_path or not os.path.isfile(config_path):
        return 0.0
    with open(config_path, "rb") as source:
        config = tomllib.load(source)
    return float(config.get("power", {}).get("macro_mw", {}).get(SRAM_MASTER, 0.0))


def check_sram_power(tables, minimum=SRAM_MIN_MW):
    for level, (path, config) in tables.items():
        powers, error = load(path, sram_power, "power table")
        if powers is None:
            result(f"sram_power/{level}", False, error)
            continue
        if not powers:
            result(f"sram_power/{level}", False, f"{path} lists no {SRAM_MASTER}")
            continue
        added = added_macro_mw(config)
        low = {name: 1e3 * watts + added for name, watts in powers.items() if 1e3 * watts + added < minimum}
        least = min(1e3 * watts + added for watts in powers.values())
        result(f"sram_power/{level}", not low,
               f"{len(powers)} SRAMs, the least at {least:.2f} mW (each at least {minimum:g} mW)"
               + (f"; low: {', '.join(sorted(low)[:4])}" if low else ""))


def chain_table(path):
    with open(path) as source:
        data = json.load(source)
    chains = data.get("chains", data.get("segments")) if isinstance(data, dict) else data
    if not isinstance(chains, list) or not chains:
        raise ValueError("no list of chains or segments")
    table = {}
    for position, chain in enumerate(chains):
        index = next((chain[key] for key in ("chain", "segment", "index") if isinstance(chain.get(key), int)), position)
        elements = next((chain[key] for key in ("elements", "flops", "order") if key in chain), None)
        if elements is None:
            raise ValueError(f"chain {index} lists no elements")
        table[index] = [element if isinstance(element, dict) else {"kind": "flop", "name": element} for element in elements]
    return table


def check_chains(level, chains, design, sizes, partition_lengths=None):
    lengths = {}
    longest = (0.0, None)
    for index, elements in sorted(chains.items()):
        length, previous, missing = 0, None, []
        for element in elements:
            kind = element.get("kind", "flop")
            if kind == "partition":
                segment = element.get("segment")
                if partition_lengths is None or segment not in partition_lengths:
                    result(f"chains/{level}", False, f"chain {index} passes partition segment {segment}, whose length is not known")
                    return None
                length += partition_lengths[segment]
                previous = None
                continue
            name = element.get("name")
            if kind == "flop":
                length += 1
            if not name:
                continue
            component = design.components.get(plain(name))
            if component is None:
                missing.append(name)
                continue
            here = centre(component, sizes)
            if previous is not None:
                hop = abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                if hop > longest[0]:
                    longest = (hop, f"chain {index} at {plain(name)}")
            previous = here
        if missing:
            result(f"chains/{level}", False, f"chain {index} names {len(missing)} elements that the DEF lacks, such as {missing[0]}")
            return None
        lengths[index] = length
    spread = max(lengths.values()) - min(lengths.values())
    result(f"chains/{level}/lengths", spread <= CHAIN_SPREAD_MAX,
           f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops (spread at most {CHAIN_SPREAD_MAX})")
    result(f"chains/{level}/hops", longest[0] <= HOP_MAX_UM,
           f"longest hop inside the level {longest[0]:.1f} um{' (' + longest[1] + ')' if longest[1] else ''} "
           f"(at most {HOP_MAX_UM:.0f})")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", default="build/rob_bank/final/rob_bank.def")
    parser.add_argument("--top-def", default="build/moorea_rob/final/moorea_rob.def")
    parser.add_argument("--partition-chains", default="build/rob_bank/scan/chains.json")
    parser.add_argument("--top-chains", default="build/moorea_rob/scan/chains.json")
    parser.add_argument("--partition-report", default="build/signoff/rob_bank/report.json")
    parser.add_argument("--top-report", default="build/signoff/moorea_rob/report.json")
    parser.add_argument("--partition-power", default="build/signoff/rob_bank/power/instances.tsv")
    parser.add_argument("--top-power", default="build/signoff/moorea_rob/power/instances.tsv")
    parser.add_argument("--partition-config", default="signoff/rob_bank.toml")
    parser.add_argument("--top-config", default="signoff/moorea_rob.toml")
    parser.add_argument("--sram-min-mw", type=float, default=SRAM_MIN_MW,
                        help="least power of each SRAM in the drop analysis, at the speed grade's access rate")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns, for cell sizes")
    parser.add_argument("--only", action="append", choices=ITEMS, help="check these items alone")
    args = parser.parse_args()
    items = args.only or ITEMS

    sizes = lef_sizes(args.lef or ["$FLOW_HOME/platforms/asap7/lef/*.lef"])
    designs = {"partition": load(args.partition_def, Def, "DEF"), "top": load(args.top_def, Def, "DEF")}

    if "slvt" in items:
        check_slvt(designs)
    if "utilization" in items:
        check_utilization(*designs["partition"], sizes)
    if "ir" in items:
        check_ir({"partition": load(args.partition_report, lambda path: json.load(open(path)), "sign-off report"),
                  "top": load(args.top_report, lambda path: json.load(open(path)), "sign-off report")})
    if "sram_power" in items:
        check_sram_power({"partition": (args.partition_power, args.partition_config),
                          "top": (args.top_power, args.top_config)}, args.sram_min_mw)
    if "chains" in items:
        partition_lengths = None
        for level, path, following in (("partition", args.partition_chains, None), ("top", args.top_chains, True)):
            design, error = designs[level]
            chains, chain_error = load(path, chain_table, "chains.json")
            if design is None or chains is None:
                result(f"chains/{level}", False, error or chain_error)
                continue
            lengths = check_chains(level, chains, design, sizes, partition_lengths if following else None)
            if level == "partition":
                partition_lengths = lengths

    print(f"targets: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
