#!/usr/bin/env python3
"""Partition hold budgets against the top's arrivals at the partition pins.

Reads the partition SDC's hold_budgets list and the per-pin arrivals that flat
timing writes for each mode (MODE_partition_inputs.rpt), and fails where a
group's shortest arrival in any mode lies below its budget.
"""

import argparse
import fnmatch
import pathlib
import re
import sys


class CheckError(Exception):
    pass


def tcl_words(text):
    """Words of a Tcl list, with braces one level deep."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise CheckError("unbalanced braces in hold_budgets")
    if word:
        words.append(word)
    return words


def budgets_of(sdc):
    match = re.search(r"^set hold_budgets \{\n(.*?)^\}", sdc.read_text(), re.M | re.S)
    if not match:
        raise CheckError(f"{sdc}: no 'set hold_budgets' list")
    words = tcl_words(match.group(1))
    if len(words) % 3:
        raise CheckError(f"{sdc}: hold_budgets is not a list of group, ports and budget")
    budgets = []
    for group, ports, budget in zip(words[0::3], words[1::3], words[2::3]):
        try:
            budgets.append((group, ports.split(), float(budget)))
        except ValueError:
            raise CheckError(f"{sdc}: budget of {group} is not a number: {budget}")
    return budgets


def group_of(port, budgets):
    found = None
    for group, patterns, budget in budgets:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found = (group, budget)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="partition SDC with the hold_budgets list")
    parser.add_argument("--margin", type=float, default=0.0, help="margin to report against, ps (the check fails below 0)")
    parser.add_argument("reports", nargs="+", type=pathlib.Path, help="MODE_partition_inputs.rpt of each mode")
    args = parser.parse_args()
    try:
        budgets = budgets_of(args.sdc)
        least = {}
        for report in args.reports:
            if not report.exists():
                raise CheckError(f"{report} is missing")
            mode = report.name.split("_partition_inputs")[0]
            lines = report.read_text().splitlines()
            if not lines or not lines[0].startswith("instance port arrival_ps"):
                raise CheckError(f"{report}: no header line")
            timed = 0
            for number, line in enumerate(lines[1:], 2):
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{report}:{number}: unparsed line: {line}")
                instance, port, arrival = fields
                found = group_of(port, budgets)
                if found is None:
                    raise CheckError(f"{report}:{number}: {port} is in no budget group")
                if arrival == "untimed":
                    continue
                try:
                    value = float(arrival)
                except ValueError:
                    raise CheckError(f"{report}:{number}: unparsed arrival: {line}")
                timed += 1
                group, budget = found
                if group not in least or value < least[group][0]:
                    least[group] = (value, f"{instance}/{port}", mode)
            if not timed:
                raise CheckError(f"{report}: no timed partition input")
    except CheckError as error:
        print(f"hold budgets: FAIL ({error})")
        return 1
    failed = 0
    for group, _, budget in budgets:
        if group not in least:
            print(f"hold budget {group}: FAIL (no arrival in any mode)")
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
