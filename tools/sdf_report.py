#!/usr/bin/env python3
"""What poppy applied of an SDF file, and the timing check violations of its run.

With --probe, the plain lines of a short probe run instead: its count of timing checks
applied and of those it calls infeasible, then the violations of each instance that the
bench names on a line "WORD INSTANCE TEXT".
"""

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from sdf_delays import SdfError, negative_delays  # noqa: E402

SUMMARY = re.compile(
    r"^\[sdf\] .*?: cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, "
    r"(?P<type_mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+);", re.M)
CHECK_LINE = re.compile(r"^\[tchk\] timing checks \((?P<mode>.*)\): (?P<violations>\d+) violation", re.M)
CHECK_KINDS = ("SETUP", "HOLD", "SETUPHOLD", "WIDTH", "PERIOD", "RECOVERY", "REMOVAL", "RECREM", "SKEW", "NOCHANGE")


TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(.*?)\)\s*$")
# A data pin's setup and hold limits: (SETUP|HOLD [(COND c] (edge D)[)] [(COND c] (edge CLK)[)] (triple))
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD) (?:\(COND \w+ )?\((?:posedge|negedge) (\w+)\)\)? .*?(\([-0-9.:]*\))\)\s*$")


def sdf_counts(path, value, exempt):
    """Entries of the SDF file by kind, counted here so that the simulator's totals can be checked.

    Also the setup and hold limits of the data pin D of each instance that exempt matches, in the
    triple element that the run takes (value: min or max).
    """
    counts = dict(cells=0, paths=0, conditional_paths=0, wires=0, port_wires=0, checks=0)
    column = 0 if value == "min" else 2
    condition, instance, pins = False, "", {}
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0].lstrip("(")
            if head == "CELL":
                counts["cells"] += 1
            elif head == "INSTANCE":
                match = INSTANCE.match(line)
                instance = match.group(1).replace("\\", "") if match else ""
            elif head == "COND" and "(IOPATH" not in line:
                condition = True
            elif head in ("COND", "IOPATH", "INTERCONNECT"):
                if head == "INTERCONNECT":
                    counts["wires"] += 1
                    counts["port_wires"] += len(words) > 2 and "/" not in words[2]
                else:
                    counts["paths"] += 1
                    counts["conditional_paths"] += condition or head == "COND"
                    condition = False
            elif head in CHECK_KINDS:
                counts["checks"] += 1
                match = DATA_CHECK.match(line)
                if match and match.group(2) == "D" and exempt and re.search(exempt, instance):
                    triple = TRIPLE.search(match.group(3))
                    if triple and triple.group(column + 1):
                        pins.setdefault(instance, set()).add((match.group(1), float(triple.group(column + 1))))
    return counts, pins


def violation_rows(path):
    """The rows of the simulator's list of violations, or None where its header is missing."""
    with open(path, errors="replace") as source:
        rows = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    if not rows or rows[0][:2] != ["t", "instance"]:
        return None
    return rows[1:]


def probe(args):
    status, output = "none", ""
    if os.path.isfile(f"{args.log}.status"):
        with open(f"{args.log}.status") as source:
            status = source.read().strip()
    if os.path.isfile(args.log):
        with open(args.log, errors="replace") as source:
            output = source.read()
    applied = re.search(r"TIMINGCHECK \d+ \(\d+ applied\)", output)
    infeasible = re.search(r"\d+ infeasible", output)
    lines = [line for line in output.splitlines() if line.startswith(args.probe + " ")]
    rows = violation_rows(args.violations) if os.path.isfile(args.violations) else None
    if (status != "0" or not applied or not infeasible or not re.search(r"^\[tchk\] timing checks", output, re.M)
            or not lines or rows is None):
        print("\n".join(output.splitlines()[-5:]))
        print(f"{args.label}: FAIL (exit {status}, or the SDF summary, check summary, violation list or bench lines missing)")
        return 1
    print(f"{args.label}: {applied.group(0)}, {infeasible.group(0)}")
    scale = 0.001 if re.search(r"^\[tchk\] .*unit 1fs\b", output, re.M) else 1.0
    for line in lines:
        words = line.split(None, 2)
        instance, text = words[1], (words[2].strip() if len(words) > 2 else "")
        found = [row for row in rows if len(row) > 6 and row[1].endswith("." + instance)]
        kinds = ", ".join(dict.fromkeys(f"{row[3]} {round(int(row[6]) * scale)} ps" for row in found))
        count = "1 violation" if len(found) == 1 else f"{len(found)} violations"
        print(f"{args.label} {instance}: " + (f"{count} reported ({kinds})" if found else "no violation reported") + f", {text}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the simulator's output")
    parser.add_argument("--sdf")
    parser.add_argument("--violations", required=True, help="the simulator's list of violations (-tchk_report)")
    parser.add_argument("--value", choices=("min", "max"), default="max", help="the element of each SDF triple that the run takes")
    parser.add_argument("--exempt", default="", help="pattern of the synchronizers' first stages, whose setup and hold "
                        "violations of their data pin D are not counted")
    parser.add_argument("--probe", metavar="WORD", help="print a probe run's lines for the bench lines that start with WORD")
    parser.add_argument("--label", default="probe", help="the probe run's name in its lines")
    args = parser.parse_args()
    if args.probe:
        return probe(args)
    if not args.sdf:
        parser.error("--sdf is required")

    name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.log))), os.path.basename(args.log))
    failures = []
    for path in (args.log, args.sdf, args.violations):
        if not os.path.isfile(path):
            print(f"timed run {name}: FAIL ({path} is missing)")
            return 1
    with open(args.log, errors="replace") as source:
        output = source.read()

    # Annotation
    summary = SUMMARY.search(output)
    if not summary:
        print(f"timed run {name}: FAIL (no SDF summary of the simulator in {args.log})")
        return 1
    value = {key: int(number) for key, number in summary.groupdict().items()}
    counts, pins = sdf_counts(args.sdf, args.value, args.exempt)
    try:
        entries, _ = negative_delays(args.sdf)
    except (OSError, SdfError) as error:
        print(f"timed run {name}: FAIL ({args.sdf}: {error})")
        return 1
    negative = [entry for entry in entries if entry.element == args.value]
    print(f"SDF {os.path.basename(args.sdf)}: {counts['cells']} cells, {counts['paths']} IOPATH "
          f"({counts['conditional_paths']} under COND), {counts['wires']} INTERCONNECT "
          f"({counts['port_wires']} to the top's ports), {counts['checks']} timing checks")
    print(f"applied: cells {value['cells_matched']} of {value['cells']}, IOPATH {value['paths_applied']} of {value['paths']}, "
          f"INTERCONNECT {value['wires_applied']} of {value['wires']}, timing checks {value['checks_applied']} of "
          f"{value['checks']}; unresolved {value['unresolved']}, empty values {value['empty']}, "
          f"skipped {value['skipped']}, parse errors {value['parse_errors']}")
    print(f"negative delays: {len(negative)} in the file's {args.value} values, {value['clamped']} clamped to 0 "
          f"by the simulator")
    for entry in negative[:10]:
        where = "" if entry.kind == "INTERCONNECT" else (entry.instance or "").replace("\\", "") + " "
        print(f"negative delay: {where}{entry.text.lstrip('(')}")
    for key in ("cells", "paths", "wires", "checks"):
        if value[key] != counts[key]:
            failures.append(f"the simulator read {value[key]} {key} where the file holds {counts[key]}")
    if value["cells_matched"] != value["cells"] or value["not_found"] or value["type_mismatch"]:
        failures.append(f"{value['cells'] - value['cells_matched']} cells not matched")
    if value["paths_applied"] != value["paths"]:
        failures.append(f"{value['paths'] - value['paths_applied']} IOPATH not applied")
    if value["checks_applied"] != value["checks"]:
        failures.append(f"{value['checks'] - value['checks_applied']} timing checks not applied")
    if value["unresolved"] or value["wires_applied"] != value["wires"]:
        failures.append(f"{value['wires'] - value['wires_applied']} INTERCONNECT not applied "
                        f"({counts['port_wires']} end on the top's ports), {value['unresolved']} unresolved")
    for key, what in (("skipped", "constructs skipped"), ("parse_errors", "parse errors"), ("clamped", "negative delays clamped")):
        if value[key]:
            failures.append(f"{value[key]} {what}")
    if len(negative) != value["clamped"]:
        failures.append(f"{len(negative)} negative delays in the file, {value['clamped']} clamped")

    # Timing checks
    checks = CHECK_LINE.search(output)
    unit = re.search(r"unit 1(fs|ps)\b", checks.group("mode")) if checks else None
    if not checks or not unit:
        failures.append(f"no timing check summary with its unit in {args.log}")
    else:
        print(f"timing checks ({checks.group('mode')}): {checks.group('violations')} violations in all")
    scale = 0.001 if unit and unit.group(1) == "fs" else 1.0
    counted, exempt = [], []
    rows = violation_rows(args.violations)
    if rows is None:
        failures.append(f"unparsed violation list {args.violations}")
        rows = []
    for row in rows:
        if len(row) < 8 or not row[0].isdigit() or not re.fullmatch(r"-?\d+", row[6]):
            failures.append(f"unparsed line in {args.violations}: {' '.join(row)}")
            continue
        # A first stage is let off only where the limit is one of its D pin's, so that its
        # other pins' checks, and the removal that the kit's model reports as $hold, count
        limit = int(row[6]) * scale
        stage = next((instance for instance in pins if row[1].endswith("." + instance.replace("/", "."))), None)
        if stage and any(kind == row[3].lstrip("$").upper() and abs(limit - own) < scale / 2 + 1e-6
                         for kind, own in pins[stage]):
            exempt.append(row)
        else:
            counted.append(row)
    if checks and int(checks.group("violations")) != len(rows):
        failures.append(f"{checks.group('violations')} violations reported, {len(rows)} listed in {args.violations}")
    if exempt:
        stages = ", ".join(sorted({row[1].split(".", 2)[-1] for row in exempt}))
        print(f"not counted: {len(exempt)} setup and hold violations of D on synchronizer first stages ({stages})")
    for row in counted[:10]:
        print(f"violation at {int(row[0]) * scale / 1000:.3f} ns: {row[3]} of {row[1]} ({row[2]}), "
              f"limit {int(row[6]) * scale:g} ps, short by {int(row[7]) * scale:g} ps")
    if counted:
        failures.append(f"{len(counted)} timing check violations")

    if failures:
        print(f"timed run {name}: FAIL ({'; '.join(failures)})")
        return 1
    print(f"timed run {name}: SDF fully applied, no timing check violation counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
