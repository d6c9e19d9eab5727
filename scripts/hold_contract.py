#!/usr/bin/env python3
"""Partition hold budgets against the top's arrivals at the partition pins.

Reads the per-pin arrivals and the budgets that flat timing writes for each mode
(MODE_partition_inputs.rpt), and fails where a group's shortest arrival in any mode
lies below its budget. Flat timing takes the budgets from the partition SDC.
"""

import argparse
import pathlib
import sys

HEADER = "instance port group arrival_ps"


class CheckError(Exception):
    pass


def read_report(report):
    """The budget of each group, in the report's order, and the pins as (instance, port, group, arrival or None)."""
    if not report.exists():
        raise CheckError(f"{report} is missing")
    lines = report.read_text().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        raise CheckError(f"{report}: no header line '{HEADER} ...'")
    budgets, pins = {}, []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "budget":
            _, group, budget = fields
            if group in budgets:
                raise CheckError(f"{report}:{number}: a second budget for {group}")
            try:
                budgets[group] = float(budget)
            except ValueError:
                raise CheckError(f"{report}:{number}: unparsed budget: {line}")
            continue
        if len(fields) != 4:
            raise CheckError(f"{report}:{number}: unparsed line: {line}")
        instance, port, group, arrival = fields
        if group not in budgets:
            raise CheckError(f"{report}:{number}: {instance}/{port} is in group {group}, which has no budget line")
        if arrival == "untimed":
            pins.append((instance, port, group, None))
            continue
        try:
            pins.append((instance, port, group, float(arrival)))
        except ValueError:
            raise CheckError(f"{report}:{number}: unparsed arrival: {line}")
    if not budgets:
        raise CheckError(f"{report}: no budget line")
    if not any(arrival is not None for *_, arrival in pins):
        raise CheckError(f"{report}: no timed partition input")
    return budgets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, default=0.0, help="margin to report against, ps (the check fails below 0)")
    parser.add_argument("reports", nargs="+", type=pathlib.Path, help="MODE_partition_inputs.rpt of each mode")
    args = parser.parse_args()
    try:
        budgets, least = None, {}
        for report in args.reports:
            mode = report.name.split("_partition_inputs")[0]
            report_budgets, pins = read_report(report)
            # Every mode reads the same SDC, so a report with other budgets is not comparable
            if budgets is None:
                budgets, first = report_budgets, report
            elif list(report_budgets.items()) != list(budgets.items()):
                raise CheckError(f"{report}: its budget lines differ from those of {first}")
            for instance, port, group, arrival in pins:
                if arrival is not None and (group not in least or arrival < least[group][0]):
                    least[group] = (arrival, f"{instance}/{port}", mode)
    except CheckError as error:
        print(f"hold budgets: FAIL ({error})")
        return 1
    failed = 0
    for group, budget in budgets.items():
        if group not in least:
            print(f"hold budget {group}: FAIL (no arrival in any mode, budget {budget:g} ps)")
            failed += 1
            continue
        value, pin, mode = least[group]
        slack = value - budget
        verdict = "PASS" if slack >= 0 else "FAIL"
        failed += verdict == "FAIL"
        note = "" if verdict == "FAIL" or slack >= args.margin else f", under the {args.margin:g} ps margin"
        print(f"hold budget {group}: {verdict} shortest arrival {value:.1f} ps at {pin} in {mode}, "
              f"budget {budget:g} ps, slack {slack:+.1f} ps{note}")
    print(f"hold budgets: {'FAIL' if failed else 'PASS'} ({failed} of {len(budgets)} groups below budget)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
