#!/usr/bin/env python3
"""Terms between the view-based and flat partition hold figures at given pins, from the
TERMS lines of scripts/partition_hold_terms.tcl (top, flat_reference, view and flat logs)."""
import argparse
import re
import sys
from pathlib import Path


def terms(path, side):
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.startswith("TERMS " + side)]
    if not lines:
        sys.exit(f"partition hold terms: FAIL, no TERMS {side} lines in {path}")
    return lines


def interpolate(points, at):
    points = sorted(points.items())
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    sys.exit(f"partition hold terms: FAIL, {at} lies outside {points[0][0]} to {points[-1][0]}")


def registers(path):
    return {name: float(time) for name, time in (line.split() for line in Path(path).read_text().splitlines())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the script's REPORTS folder with top.log, flat_reference.log, view.log and flat.log")
    parser.add_argument("--clock-mean", required=True, help="rob_bank_FF.clock_mean of the layout")
    parser.add_argument("--pins", nargs="+", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)

    table = {}
    for line in Path(args.clock_mean).read_text().splitlines():
        if line.startswith("clock_mean_at_transition_ps"):
            table[float(line.split()[1])] = float(line.split()[2])

    top, top_flat_reference = {}, {}
    for lines, figures in ((terms(folder / "top.log", "top"), top), (terms(folder / "flat_reference.log", "top"), top_flat_reference)):
        for fields in lines:
            if fields[2] == "reference":
                figures["reference"] = (float(fields[5]), float(fields[7]))
            elif fields[2] == "clock":
                figures[fields[3]] = {"driver": float(fields[6]), "pin": float(fields[10]), "transition": float(fields[12])}
            elif fields[2] == "data":
                figures[fields[3]] = float(fields[4])
                figures["first " + fields[3]] = float(fields[5])

    view, view_first, swept_names = {}, {}, {}
    for fields in terms(folder / "view.log", "view"):
        swept_names[float(fields[3])] = fields[3]
        view[float(fields[3])] = float(fields[5])
        view_first[float(fields[3])] = (float(fields[10]), float(fields[12]))
    degradation = {at: slew - at for at, (_, slew) in view_first.items()}

    flat = {}
    for fields in terms(folder / "flat.log", "flat"):
        if fields[2] == "clock":
            flat[fields[3]] = {"driver": float(fields[6]), "mean": float(fields[8]), "registers": int(fields[10]),
                               "first": float(fields[13]), "transition": float(fields[15])}
        elif fields[2] == "data":
            flat[fields[3]] = float(fields[4])
            flat["first " + fields[3]] = float(fields[5])

    rows = []
    for pin in args.pins:
        instance = pin.split("/")[0]
        clock, flat_clock = top[instance], flat[instance]
        at = clock["transition"]
        exact = interpolate(view, at)
        first = interpolate({k: v[0] for k, v in view_first.items()}, at)
        slew_at_first = at + interpolate(degradation, at)
        matching = at + flat_clock["transition"] - slew_at_first
        at_flat_slew = interpolate(view, matching)
        driver = clock["driver"] - flat_clock["driver"]
        wire = (clock["pin"] - clock["driver"] + first) - (flat_clock["first"] - flat_clock["driver"])
        slew = exact - at_flat_slew
        tree = (at_flat_slew - first) - (flat_clock["mean"] - flat_clock["first"])
        fit = interpolate(table, at) - exact
        reference = top[pin] - top_flat_reference[pin]
        data = top_flat_reference[pin] - flat[pin]
        reading = flat[pin] - flat["first " + pin]
        view_figure = top[pin] - clock["pin"] - interpolate(table, at)
        flat_figure = flat["first " + pin] - flat_clock["mean"]

        # Registers behind the pin, one by one, against the view session at the nearest swept transition
        swept = min(view, key=lambda x: abs(x - at))
        own = registers(folder / f"view_registers_{swept_names[swept]}.txt")
        theirs = registers(folder / f"flat_registers_{instance}.txt")
        if set(own) != set(theirs):
            sys.exit(f"partition hold terms: FAIL, {instance}: the view session and flat timing count different registers "
                     f"({len(set(own) ^ set(theirs))} differ)")
        shift = {name: (theirs[name] - flat_clock["first"]) - (own[name] - view_first[swept][0]) for name in own}
        spare = [value for name, value in shift.items() if re.search(r"spare_\d+_flop", name)]
        rest = [value for name, value in shift.items() if not re.search(r"spare_\d+_flop", name)]

        rows.append((pin, [
            ("view-based figure as the stage counts it", view_figure),
            ("leaf driver of the clock pin: view pin capacitance, not the partition's wire", -driver),
            ("wire from the clock pin to the partition's first clock buffer", -wire),
            ("tree behind that buffer: its transition in the view session, not flat's", -slew),
            ("tree behind that buffer at flat's transition", -tree),
            ("table between its transitions against the session at the pin's", -fit),
            ("port reference register of the layout's SDC, not flat timing's", reference),
            ("data arrival at the pin against the partition's first cell", data),
            ("flat timing reads the rising data edge alone", reading),
            ("flat timing", flat_figure),
        ], {
            "registers": len(own), "spare flops": len(spare),
            "spare flops against the rest": (sum(spare) / len(spare) - sum(rest) / len(rest)) if spare and rest else 0.0,
            "transition at the first buffer (view, flat)": (slew_at_first, flat_clock["transition"]),
            "reference against the mean": top["reference"][1] - top["reference"][0] if reference else None,
        }))

    for pin, entries, notes in rows:
        print(f"TERMS {pin}")
        for label, value in entries:
            print(f"  {value:+7.2f}  {label}")
        total = entries[0][1] - sum(value for _, value in entries[1:-1])
        print(f"  {total:+7.2f}  view-based figure less the terms (flat timing {entries[-1][1]:.2f})")
        print(f"  registers {notes['registers']} on both sides, {notes['spare flops']} spare flops, "
              f"which arrive {notes['spare flops against the rest']:+.2f} ps against the rest, flat less view")
        print("  transition at the partition's first clock buffer: view %.1f ps, flat %.1f ps"
              % notes["transition at the first buffer (view, flat)"])
        if notes["reference against the mean"] is not None:
            print(f"  the top's registers arrive {notes['reference against the mean']:+.2f} ps from the layout's port reference on average")


if __name__ == "__main__":
    main()
