#!/usr/bin/env python3
"""Prepares one eqcheck run: the netlist without its scan outputs, and the job file."""

import argparse
import os
import re
import sys


def strip_ports(text, top, ports):
    """Turns each named output of module top into a plain wire, so the cells that drive it stay connected."""
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"equiv_job: no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]

    for port in ports:
        name = rf"\s*\\?{re.escape(port)}\s*"
        header, count = re.subn(rf",{name}(?=[,)])", "", header, count=1)
        if not count:
            header, count = re.subn(rf"\({name},", "(", header, count=1)
        if not count:
            raise SystemExit(f"equiv_job: {top} has no port {port}")
        rest, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?{re.escape(port)}\s*;)",
                              r"\1wire\2", rest, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"equiv_job: no output declaration of {port} in {top}")

    return text[:start.start()] + header + rest + text[end:]


def job_text(args, reference, netlist):
    boxes = reference + ".boxes"
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                                 (item.split("=", 1) for item in args.constant)) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist to prove")
    parser.add_argument("--folder", required=True, help="eqcheck's working folder; inputs go to its subfolder in/")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=150, help="wall-clock budget in seconds")
    parser.add_argument("--report", default="report.json")
    parser.add_argument("--log", default="eqcheck.log")
    args = parser.parse_args()

    if not args.clock:
        parser.error("list every clock with --clock")
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        text = source.read()
    netlist = os.path.join("in", "netlist.v")
    with open(os.path.join(folder, netlist), "w") as target:
        target.write(strip_ports(text, args.top, args.remove_port))

    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write(job_text(args, os.path.join("in", "ref.v"), netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
