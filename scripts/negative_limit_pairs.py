#!/usr/bin/env python3
"""Sets of setup and hold checks in SDF files that no single delay of the data pin can meet.

The SETUP and HOLD entries of one instance on one data pin and edge against one clock pin and
edge form a set, whatever their COND. Each limit is rounded to 1 ps, and a set is infeasible
when its largest negated hold exceeds its smallest setup: the data pin's delayed copy would have
to lag by more than the hold allows and by less than the setup allows. Given the log of the run
on a file (SDF=LOG), the count must equal the simulator's own figure in its annotation summary.
"""
import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"\(INSTANCE\s*([^)]*)\)")
PORT = (r"(?:\(COND\s+(?P<{0}cond>\S+)\s+)?"
        r"(?:\((?P<{0}edge>posedge|negedge)\s+(?P<{0}pin>[^()\s]+)\)|(?P<{0}bare>[^()\s]+))\)?")
CHECK = re.compile(r"\((?P<kind>SETUPHOLD|SETUP|HOLD)\s+" + PORT.format("data_") + r"\s+" + PORT.format("clock_")
                   + r"\s+\((?P<first>[^)]*)\)(?:\s+\((?P<second>[^)]*)\))?")
SIMULATOR = re.compile(r"NTC \([^)]*\) .*?, (\d+) infeasible")


def rounded(value):
    return math.floor(abs(value) + 0.5) * (1 if value >= 0 else -1)


def pick(triple, value):
    parts = triple.split(":")
    if len(parts) == 1:
        parts = parts * 3
    if len(parts) != 3:
        raise ValueError(f"not a triple: ({triple})")
    text = parts[0] if value == "min" else parts[2]
    return float(text) if text.strip() else None


def count(path, value):
    """Infeasible sets of one file: (sets, infeasible by cell, negative holds of those sets, the pin, edge
    and COND of each infeasible set's negative holds, scan flops by cell, infeasible sets whose
    unconditional check does not cover their widened window)."""
    opener = gzip.open if path.endswith(".gz") else open
    sets = defaultdict(lambda: ([], []))
    cells = {}
    cell = instance = None
    entries = 0
    with opener(path, "rt", errors="replace") as source:
        for number, line in enumerate(source, 1):
            if "(CELLTYPE" in line:
                cell = CELLTYPE.search(line).group(1)
                continue
            if "(INSTANCE" in line:
                instance = INSTANCE.search(line).group(1).strip()
                cells[instance] = cell
                continue
            if "(SETUP" not in line and "(HOLD" not in line:
                continue
            match = CHECK.search(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read the check '{line.strip()}'")
            kind, condition, first, second = match.group("kind", "data_cond", "first", "second")
            pin = match.group("data_pin") or match.group("data_bare")
            edge = match.group("data_edge") or "anyedge"
            clock = match.group("clock_pin") or match.group("clock_bare")
            clock_edge = match.group("clock_edge") or "anyedge"
            key = (instance, pin, edge, clock, clock_edge)
            setups, holds = sets[key]
            if kind == "SETUP":
                limit = pick(first, value)
                if limit is not None:
                    setups.append((rounded(limit), condition))
            elif kind == "HOLD":
                limit = pick(first, value)
                if limit is not None:
                    holds.append((rounded(limit), condition))
            else:
                setup, hold = pick(first, value), pick(second or "", value)
                if setup is not None:
                    setups.append((rounded(setup), condition))
                if hold is not None:
                    holds.append((rounded(hold), condition))
            entries += 1
    if entries == 0:
        raise ValueError(f"{path}: no SETUP or HOLD entry")

    infeasible = Counter()
    negative_holds = []
    kinds = Counter()
    uncovered = 0
    for (instance, pin, edge, clock, clock_edge), (setups, holds) in sets.items():
        if not setups or not holds:
            continue
        if max(-limit for limit, _ in holds) <= min(limit for limit, _ in setups):
            continue
        infeasible[cells[instance]] += 1
        negatives = [(limit, condition) for limit, condition in holds if limit < 0]
        negative_holds.extend(limit for limit, _ in negatives)

        # The simulator applies a negative hold of such a set as 0, which widens its window up to
        # the edge; the set's unconditional check covers that when it starts as early and ends after
        plain_setups = [limit for limit, condition in setups if condition is None]
        plain_holds = [limit for limit, condition in holds if condition is None]
        if not (plain_setups and plain_holds and min(plain_setups) >= max(-limit for limit, _ in negatives)
                and min(plain_holds) >= 0):
            uncovered += 1
        kinds[(pin, edge, clock_edge, " ".join(sorted(condition or "no COND" for _, condition in negatives)))] += 1
    scan = {key[0] for key in sets if key[1] == "SE"} & {key[0] for key in sets if key[1] == "SI"}
    flops = Counter(cells[instance] for instance in scan)
    return len(sets), infeasible, negative_holds, kinds, flops, uncovered


def simulator_figure(log):
    try:
        with open(log, errors="replace") as handle:
            match = SIMULATOR.search(handle.read())
    except OSError as error:
        raise ValueError(f"cannot read {log}: {error}") from error
    if not match:
        raise ValueError(f"{log} has no count of infeasible checks in its annotation summary")
    return int(match.group(1))


def run(job):
    path, value, log = job
    try:
        return path, count(path, value), simulator_figure(log) if log else None, None
    except (OSError, EOFError, ValueError) as error:
        return path, None, None, str(error)


def short(cell):
    return re.sub(r"_ASAP7_75t", "", cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="SDF[=LOG]",
                        help="an SDF file, and the log of the simulator's run on it to compare with")
    parser.add_argument("--value", choices=("min", "max"),
                        help="value of each triple (default: min for a file ending _ff.sdf, else max)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = []
    for item in args.runs:
        path, _, log = item.partition("=")
        value = args.value or ("min" if re.search(r"_ff\.sdf(\.gz)?$", path) else "max")
        jobs.append((path, value, log or None))

    failed = False
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for path, result, figure, error in pool.map(run, jobs):
            name = os.path.basename(path)
            if error:
                print(f"{name}: FAIL {error}")
                failed = True
                continue
            sets, infeasible, negative_holds, kinds, flops, uncovered = result
            total = sum(infeasible.values())
            print(f"{name}: {total} infeasible of {sets} sets")
            print("  by cell: " + ", ".join(f"{number} {short(cell)}" for cell, number in infeasible.most_common())
                  + f" (of {sum(flops.values())} scan flops)")
            for (pin, edge, clock_edge, conditions), number in kinds.most_common():
                print(f"  {number} sets on {pin} {edge[:3]}edge against CLK {clock_edge[:3]}edge, "
                      f"negative holds under {conditions}")
            if negative_holds:
                print(f"  negative holds of these sets from {min(negative_holds)} to {max(negative_holds)} ps")
            print(f"  sets whose window, widened to the edge, the unconditional check does not cover: {uncovered}")
            if figure is not None:
                if figure == total:
                    print(f"  the simulator's figure: {figure}, the same")
                else:
                    print(f"{name}: FAIL the simulator counts {figure} infeasible, this count {total}")
                    failed = True
    if failed:
        print("infeasible check sets: FAIL")
        return 1
    print("infeasible check sets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
