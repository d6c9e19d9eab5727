#!/usr/bin/env python3
"""Separation of each SRAM macro's read and write clocks against the bound of the integration notes."""

import argparse
import pathlib
import re
import sys

ARRIVAL = re.compile(r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)")


class CheckError(Exception):
    pass


def number(text, where):
    if text == "---":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a time")


def read_report(path, arrivals):
    """Macros of the report, and the early and late rise of clk at each clock pin."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    macros = set()
    key = None
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name} line {count}"
        words = line.split()
        if not words:
            continue
        if words[0] == "macro" and len(words) == 2:
            macros.add(words[1])
            key = None
        elif words[0] == "arrival" and len(words) == 3:
            key = (words[1], words[2])
            if key in arrivals:
                raise CheckError(f"{where}: {words[1]} at {words[2]} is given twice")
            arrivals[key] = None
        elif key and (match := ARRIVAL.fullmatch(line.strip())):
            clock, edge, rise_early, rise_late = match.group(1, 2, 3, 4)
            for value in match.group(5, 6):
                number(value, where)
            if clock == "clk" and edge == "^":
                early, late = number(rise_early, where), number(rise_late, where)
                if (early is None) != (late is None):
                    raise CheckError(f"{where}: only one of early and late is given")
                if early is not None:
                    arrivals[key] = (early, late)
        else:
            raise CheckError(f"{where}: unparsed line '{line}'")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macros", required=True, help="instance names of every macro, separated by spaces")
    parser.add_argument("--corners", nargs="+", required=True, help="corners to check, in the order printed")
    parser.add_argument("--bound-ps", type=float, required=True, help="largest separation either way")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's clk period")
    parser.add_argument("--table", type=pathlib.Path, help="reStructuredText table of the figures")
    parser.add_argument("reports", nargs="+", type=pathlib.Path, help="arrivals_*.rpt of the timing sessions")
    args = parser.parse_args()

    expected = args.macros.split()
    failures = []
    arrivals, found = {}, set(expected)
    try:
        for report in args.reports:
            macros = read_report(report, arrivals)
            for name in sorted(macros - set(expected)):
                failures.append(f"{name} is in the design but not in the list of macros")
            for name in expected:
                if name not in macros:
                    failures.append(f"{name} is not in {report.name}")
                    found.discard(name)
    except CheckError as error:
        print(f"SRAM clocks: FAIL ({error})")
        return 1

    # Separation per macro and corner
    # wclk less rclk ranges from the earliest wclk less the latest rclk to the latest wclk
    # less the earliest rclk. The derates act on the whole path from the clk port, common
    # part included, so the range is wider than any real pair of edges.
    worst = {}
    for corner in args.corners:
        for name in expected:
            if name not in found:
                continue
            pins = {}
            for clock_pin in ("rclk", "wclk"):
                times = arrivals.get((f"{name}/{clock_pin}", corner))
                if times is None:
                    failures.append(f"{name}/{clock_pin} has no arrival of the rising clk at {corner}")
                else:
                    pins[clock_pin] = times
            if len(pins) < 2:
                continue
            (read_early, read_late), (write_early, write_late) = pins["rclk"], pins["wclk"]
            lowest = write_early - read_late
            highest = write_late - read_early
            # Adding 0.0 turns a rounded -0.0 into 0.0
            nominal = round((write_early + write_late - read_early - read_late) / 2, 1) + 0.0
            print(f"SRAM {name} {corner}: rclk {read_early:.1f} to {read_late:.1f} ps, wclk {write_early:.1f} to "
                  f"{write_late:.1f} ps, wclk less rclk {lowest:.1f} to {highest:.1f} ps (nominal {nominal:.1f} ps)")
            worst[(name, corner)] = (lowest, highest)

    # Worst per corner
    for corner in args.corners:
        figures = {name: span for (name, at), span in worst.items() if at == corner}
        if not figures:
            failures.append(f"no separation at {corner}")
            continue
        lowest = min(figures, key=lambda name: figures[name][0])
        highest = max(figures, key=lambda name: figures[name][1])
        low, high = figures[lowest][0], figures[highest][1]
        verdict = "PASS" if max(-low, high) <= args.bound_ps else "FAIL"
        print(f"SRAM clocks {corner}: {verdict} wclk less rclk from {low:.1f} ps at {lowest} to {high:.1f} ps at {highest}, "
              f"bound {args.bound_ps:g} ps, {len(figures)} macros")
        if verdict == "FAIL":
            failures.append(f"separation beyond {args.bound_ps:g} ps at {corner}")

    # Table for the integration notes
    if args.table:
        grade = f"{1e6 / args.period_ps:,.1f} MHz"
        lines = [f".. list-table:: wclk less rclk at the {grade} grade (ps)", "   :header-rows: 1", "",
                 "   * - macro"] + [f"     - {corner.upper()}" for corner in args.corners]
        for name in expected:
            lines.append(f"   * - ``{name}``")
            for corner in args.corners:
                span = worst.get((name, corner))
                lines.append(f"     - {span[0]:.1f} to {span[1]:.1f}" if span else "     - none")
        args.table.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))

    for failure in failures:
        print(f"SRAM clocks: FAIL {failure}")
    if failures:
        return 1
    print(f"SRAM clocks: PASS, {len(expected)} macros at {', '.join(args.corners)} within {args.bound_ps:g} ps either way")
    return 0


if __name__ == "__main__":
    sys.exit(main())
