#!/usr/bin/env python3
"""Design descriptions of a speed grade, generated from those of the 937.5 MHz grade."""
import argparse
import json
import sys

# (937.5 MHz description, the grade's)
PAIRS = [("design.json", "designs/moorea_rob_{grade}.json"), ("designs/rob_bank.json", "designs/rob_bank_{grade}.json")]


def grade_design(base, period_ns):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError("no single clock on the port clk")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ns
    plusargs = design["bench"]["plusargs"]
    if not plusargs or any("+period_ns=" in run for run in plusargs):
        raise ValueError("the bench runs are empty or already carry a period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns}" for run in plusargs]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="the grade's suffix, such as 1066")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--write", action="store_true", help="write the files; by default they are compared")
    parser.add_argument("--compare", nargs=2, metavar=("BASE", "GRADE_FILE"),
                        help="compare one grade file with its base in place of the pairs above")
    args = parser.parse_args()
    pairs = [tuple(args.compare)] if args.compare else [(base, target.format(grade=args.grade)) for base, target in PAIRS]
    faults = 0
    for base, target in pairs:
        try:
            text = grade_design(json.load(open(base)), args.period_ns)
        except (OSError, ValueError, KeyError) as error:
            print(f"grade designs: FAIL ({base}: {error})")
            faults += 1
            continue
        if args.write:
            open(target, "w").write(text)
            print(f"grade designs: wrote {target}")
        elif open(target).read() != text:
            print(f"grade designs: FAIL ({target} differs from {base} at {args.period_ns} ns; "
                  f"run scripts/grade_designs.py --write)")
            faults += 1
        else:
            print(f"grade designs: {target} is {base} at {args.period_ns} ns")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
