#!/usr/bin/env python3
"""Files of the SDF-annotated simulations of the final netlists, and the scan shift's result."""

import argparse
import json
import os
import re
import sys

from scan_shift_sim import (CHAIN_COUNT, PHYSICAL_ONLY, CheckError, compare_chains, netlist_chains, read_netlists,
                            shifted_out, write_bench)

KIT_MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


# Cell models with their specify blocks

def kit_text(cell_folder):
    """Every module and primitive of the kit's model files, by name; the primitives recur in each file."""
    modules, primitives = {}, {}
    for name in sorted(os.listdir(cell_folder)):
        if not name.startswith("asap7sc7p5t_") or not name.endswith(".v"):
            continue
        with open(os.path.join(cell_folder, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


# The kit checks a scan flop's D, and a clock gate's ENA, whatever SE selects. In shift SE
# is high, D and ENA are not captured, and a change there close to the clock is no fault,
# so their unconditional checks are made to act only while SE is low. The SDF's checks
# without COND still annotate them.
SE_SELECTED = {"SDFH": "D", "SDFL": "D", "ICG": "ENA"}


def gate_by_scan_enable(master, text):
    family = next((name for name in SE_SELECTED if master.startswith(name)), None)
    if family is None:
        return text
    pattern = re.compile(rf"\$setuphold \((\w+edge CLK), (\w+edge {SE_SELECTED[family]}),")
    gated, count = pattern.subn(r"$setuphold (\1 &&& SE__bar, \2 &&& SE__bar,", text)
    if count != 2 or "not (SE__bar, SE);" not in text:
        raise CheckError(f"the kit's model of {master} no longer has the two unconditional "
                         f"{SE_SELECTED[family]} checks and SE__bar that the SDF runs rely on")
    return gated


def timed_cell_models(masters, cell_folder):
    """The kit's models with their specify blocks and timing checks.

    The kit has RVT models only, which serve the LVT and SLVT cells under their own names.
    The kit's files set a precision of 10 ps; 1 ps is taken here, so that the SDF's
    values at FF are not rounded to the nearest 10 ps.
    """
    modules, primitives = kit_text(cell_folder)
    texts, missing, needed = [], [], set()
    for master in sorted(masters):
        if PHYSICAL_ONLY.match(master):
            texts.append(f"module {master};\nendmodule\n")
            continue
        match = KIT_MASTER.match(master)
        kit = modules.get(f"{match.group(1)}_ASAP7_75t_R") if match else None
        if kit is None:
            missing.append(master)
            continue
        texts.append(gate_by_scan_enable(master, kit.replace(f"{match.group(1)}_ASAP7_75t_R", master, 1)) + "\n")
        needed |= {name for name in re.findall(r"^\s*(\w+)\s+\w*\s*\(", kit, re.M) if name in primitives}
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")
    header = ["`timescale 1ns/1ps", "`celldefine"] + [primitives[name] + "\n" for name in sorted(needed)]
    return "\n".join(header + texts) + "`endcelldefine\n"


def write_models(args, masters):
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "cells.v"), "w") as target:
        target.write(timed_cell_models(masters, args.cells))


# Steps

def models(args):
    _, masters = read_netlists(args.netlist, args.model)
    write_models(args, masters)
    print(f"timed cell models of {len(masters)} masters in {args.folder}/cells.v")


def shift(args):
    """Bench, pattern and file list of the scan shift, and what each chain must give."""
    bodies, masters = read_netlists(args.netlist, args.model)
    if args.top not in bodies:
        raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
    expected = netlist_chains(bodies, args.chains, args.partition_chains)
    write_models(args, masters)

    cycles, sent = write_bench(args.folder, args.top, bodies, expected, args.seed,
                               ("scan_in", "scan_out", "scan_en", "test_mode"))
    with open(os.path.join(args.folder, "expected.json"), "w") as target:
        json.dump({"top": args.top, "cycles": cycles, "chains": expected, "sent": sent}, target)

    # The bench takes its timescale from cells.v, which comes first
    files = [os.path.join(args.folder, "cells.v"), *args.model, *args.netlist, os.path.join(args.folder, "scan_shift_tb.sv")]
    with open(os.path.join(args.folder, "files.f"), "w") as target:
        target.write("".join(os.path.abspath(path) + "\n" for path in files))
    print(f"scan shift bench of {args.top}: {cycles} cycles, chains of {', '.join(str(expected[index][0]) for index in sorted(expected))} "
          f"flops, in {args.folder}")


def check(args):
    """Every bit shifted out against the pattern shifted in."""
    with open(os.path.join(args.folder, "expected.json")) as source:
        stored = json.load(source)
    if not os.path.isfile(args.log):
        raise CheckError(f"{args.log} is missing")
    with open(args.log, errors="replace") as source:
        output = source.read()
    samples = shifted_out(output)
    if "SHIFT END" not in output or len(samples) != stored["cycles"]:
        raise CheckError(f"the simulation stopped after {len(samples)} of {stored['cycles']} cycles; see {args.log}")
    if any(len(sample) != CHAIN_COUNT for sample in samples):
        raise CheckError(f"unparsed SHIFT line in {args.log}")
    expected = {int(index): tuple(value) for index, value in stored["chains"].items()}
    unknown = sum(bit not in "01" for sample in samples for bit in sample)
    if unknown:
        print(f"note: {unknown} of {len(samples) * CHAIN_COUNT} bits shifted out are unknown")
    failures = compare_chains(expected, stored["sent"], samples)
    print(f"{args.label}: {CHAIN_COUNT - failures} chains passed, {failures} failed, "
          f"{stored['cycles']} cycles of 10 ns each")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("models", "shift"):
        step = steps.add_parser(name)
        step.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of its partitions")
        step.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
        step.add_argument("--cells", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
        step.add_argument("--folder", required=True)
        if name == "shift":
            step.add_argument("--top", required=True)
            step.add_argument("--chains", required=True, help="chains.json of the level")
            step.add_argument("--partition-chains", action="append", default=[],
                              help="INSTANCE_PATTERN=chains.json of a partition")
            step.add_argument("--seed", type=int, default=1)
    step = steps.add_parser("check")
    step.add_argument("--folder", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--label", default="timed scan shift")
    args = parser.parse_args()

    try:
        if args.step == "models":
            models(args)
        elif args.step == "shift":
            shift(args)
        elif check(args):
            return 1
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.step}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
