#!/usr/bin/env python3
"""Partition hold budgets: the top's clock-tree count against flat timing, group by group.

Reads the 'VIEW inputs' lines of scripts/partition_hold_compare.tcl and the 'FLAT func inputs'
lines of flat timing's functional log, prints each group's least figure over its budget from
both and their difference, and fails where they differ by more than the limit.
"""

import argparse
import pathlib
import re
import sys

from hold_contract import CheckError, read_report

FIGURE = re.compile(r"(?P<group>\w+) (?P<value>-?\d+(?:\.\d+)?) ps at (?P<pin>\S+), budget (?P<budget>-?\d+(?:\.\d+)?) ps$")
NONE_TIMED = re.compile(r"(?P<group>\w+) none timed, budget (?P<budget>-?\d+(?:\.\d+)?) ps$")
FALLING = re.compile(r"(?P<group>\w+) launched on the falling edge at \d+ pins, budget (?P<budget>-?\d+(?:\.\d+)?) ps$")
UNTIMED = re.compile(r"untimed \d+, first \S+$")


def read_figures(log, prefix, falling_allowed):
    """Each group's (figure, pin, budget) from a log's lines that begin with prefix; figure None
    for a group left out because it launches on the falling edge."""
    if not log.exists():
        raise CheckError(f"{log} is missing")
    figures = {}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.startswith(prefix):
            continue
        rest = line[len(prefix):]
        if UNTIMED.match(rest):
            continue
        match = FIGURE.match(rest) or (falling_allowed and FALLING.match(rest)) or NONE_TIMED.match(rest)
        if not match:
            raise CheckError(f"{log}:{number}: unparsed line: {line}")
        group = match["group"]
        if group in figures:
            raise CheckError(f"{log}:{number}: a second line for {group}")
        if match.re is NONE_TIMED:
            raise CheckError(f"{log}:{number}: {group} has no timed pin")
        value = float(match["value"]) if match.re is FIGURE else None
        figures[group] = (value, match["pin"] if value is not None else None, float(match["budget"]))
    if not figures:
        raise CheckError(f"{log}: no '{prefix}' line")
    return figures


def pin_differences(view_report, flat_report):
    """The largest difference of a pin timed in both reports, with its pin, by group"""
    _, view_pins = read_report(view_report)
    _, flat_pins = read_report(flat_report)
    flat = {(instance, port): arrival for instance, port, _, arrival in flat_pins if arrival is not None}
    largest = {}
    for instance, port, group, arrival in view_pins:
        if arrival is None or (instance, port) not in flat:
            continue
        difference = arrival - flat[(instance, port)]
        if group not in largest or abs(difference) > abs(largest[group][0]):
            largest[group] = (difference, f"{instance}/{port}")
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, type=pathlib.Path, help="log of scripts/partition_hold_compare.tcl")
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="flat timing's log of the functional mode")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--view-pins", type=pathlib.Path, help="per-pin report of the view count, for the largest difference at one pin")
    parser.add_argument("--flat-pins", type=pathlib.Path, help="flat timing's per-pin report of the functional mode")
    parser.add_argument("--falling", nargs="*", default=[], help="groups launched on the falling edge, which the stage leaves to flat timing")
    args = parser.parse_args()
    try:
        view = read_figures(args.view, "VIEW inputs ", True)
        flat = read_figures(args.flat, "FLAT func inputs ", False)
        pins = pin_differences(args.view_pins, args.flat_pins) if args.view_pins and args.flat_pins else {}
    except CheckError as error:
        print(f"hold view compare: FAIL ({error})")
        return 1

    failures = []
    print(f"{'group':20s} {'budget':>7s} {'view':>7s} {'flat':>7s} {'difference':>10s}  least pins (view, flat)")
    for group in list(view) + [group for group in flat if group not in view]:
        if group not in view or group not in flat:
            failures.append(f"{group} has no figure in {'the view count' if group not in view else 'flat timing'}")
            continue
        view_value, view_pin, budget = view[group]
        flat_value, flat_pin, flat_budget = flat[group]
        if flat_budget != budget:
            failures.append(f"{group} has a budget of {budget:g} ps in the view count and {flat_budget:g} ps in flat timing")
            continue
        flat_over = flat_value - budget
        if view_value is None:
            if group not in args.falling:
                failures.append(f"{group} is launched on the falling edge and not listed as such")
            print(f"{group:20s} {budget:7g} {'-':>7s} {flat_over:7.1f} {'-':>10s}  launched on the falling edge, left to flat timing")
            continue
        if group in args.falling:
            failures.append(f"{group} is listed as launched on the falling edge, but the view count has a figure")
            continue
        view_over = view_value - budget
        difference = round(view_over - flat_over, 1)
        verdict = "" if abs(difference) <= args.limit else "  FAIL"
        print(f"{group:20s} {budget:7g} {view_over:7.1f} {flat_over:7.1f} {difference:+10.1f}  {view_pin}, {flat_pin}{verdict}")
        if group in pins:
            print(f"{'':20s} largest difference at one pin {pins[group][0]:+.1f} ps at {pins[group][1]}")
        if verdict:
            failures.append(f"{group} differs by {difference:+.1f} ps")
    for reason in failures:
        print(f"hold view compare: {reason}")
    if failures:
        print(f"hold view compare: FAIL (limit {args.limit:g} ps)")
        return 1
    print(f"hold view compare: PASS (every group within {args.limit:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
