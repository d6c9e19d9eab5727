#!/usr/bin/env python3
"""Files of the SDF-annotated simulations of the final netlists, and the results of scan shift and capture."""

import argparse
import json
import math
import os
import re
import sys

from scan_shift_sim import (BENCH_END, CHAIN_COUNT, CLOCK_START, PHYSICAL_ONLY, CheckError, bench_head, cell_models,
                            chain_elements, chain_index, chain_list, compare_chains, element_kind, netlist_chains,
                            read_netlists, shift_loop, top_ports, write_bench, write_pattern)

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
# The flop's SI has the converse fault. Its conditioned checks (adacond4, D & SE, and
# adacond5, !D & SE) need their condition at both events, so an SI change followed by a
# change of D before the edge escapes both, and only the unconditional pair catches it.
# That pair is made to act while SE is high, whatever D does, and keeps the SDF's
# unconditional limits. In functional mode SI moves
# with its own launching clock, which at a lockup crossing is another clock, and the
# flop does not read it.
SE_SELECTED = {"SDFH": (("D", "SE__bar"), ("SI", "SE")), "SDFL": (("D", "SE__bar"), ("SI", "SE")),
               "ICG": (("ENA", "SE__bar"),)}


def gate_by_scan_enable(master, text):
    family = next((name for name in SE_SELECTED if master.startswith(name)), None)
    if family is None:
        return text
    for pin, condition in SE_SELECTED[family]:
        pattern = re.compile(rf"\$setuphold \((\w+edge CLK), (\w+edge {pin}),")
        text, count = pattern.subn(rf"$setuphold (\1 &&& {condition}, \2 &&& {condition},", text)
        if count != 2 or "not (SE__bar, SE);" not in text:
            raise CheckError(f"the kit's model of {master} no longer has the two unconditional "
                             f"{pin} checks and SE__bar that the SDF runs rely on")
    return text


def timed_cell_models(masters, cell_folder):
    """The kit's models with their specify blocks and timing checks.

    The kit has RVT models only, which serve the LVT and SLVT cells under their own names.
    The kit's files set a precision of 10 ps. The SDF gives 1 fs, and 1 fs is taken here: at
    1 ps the simulator leaves unannotated the wires to a port whose delays all round to 0,
    and rounds a negative delay above -0.5 ps to 0 without counting it as clamped.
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
    header = ["`timescale 1ns/1fs", "`celldefine"] + [primitives[name] + "\n" for name in sorted(needed)]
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


# Capture
# The bench loads every chain at the shift timing, drops scan_en, pulses clk alone twice at
# the grade's period (launch and capture), raises scan_en and unloads. The unload runs past
# the longest chain, so that the bits shifted in after the capture come out too. With
# +launch_only the second pulse is left out, which shows the flops whose value at the
# capture edge depends on the launch, that is the transitions tested at speed.
DEAD_TIME_NS = 10
UNLOAD_MARGIN = 16
CAPTURE_BENCH = "scan_capture_tb"


def capture_testbench(top, ports, clock_ports, load, unload, period_ps):
    clocks = {name: "shift_clock" for name in clock_ports}
    clocks["clk"] = "shift_clock | capture_clock"
    lines, settings = bench_head(CAPTURE_BENCH, top, ports, load + unload, clocks, ["  logic capture_clock = 1'b0;"])
    high, low = period_ps // 2 / 1000, (period_ps - period_ps // 2) / 1000
    lines += [
        f"  localparam int LOAD = {load};",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        *settings,
        "    scan_in = '0;",
        *CLOCK_START,
        *shift_loop(0, "LOAD"),
        "    #5 scan_en = 1'b0;",
        f"    #{DEAD_TIME_NS} capture_clock = 1'b1;",
        f"    #{high:.3f} capture_clock = 1'b0;",
        '    if (!$test$plusargs("launch_only")) begin',
        f"      #{low:.3f} capture_clock = 1'b1;",
        f"      #{high:.3f} capture_clock = 1'b0;",
        "    end",
        f"    #{DEAD_TIME_NS} scan_en = 1'b1;",
        *shift_loop("LOAD", "CYCLES", "cycle - LOAD"),
        *BENCH_END,
    ]
    return "\n".join(lines) + "\n"


def capture(args):
    """Bench, pattern and both file lists of the capture run: one with the timed models, one zero-delay."""
    bodies, masters = read_netlists(args.netlist, args.model)
    if args.top not in bodies:
        raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
    expected = netlist_chains(bodies, args.chains, args.partition_chains)
    ports, clock_ports = top_ports(bodies, args.top, ("scan_in", "scan_out", "scan_en", "test_mode", "clk"))
    write_models(args, masters)
    # The zero-delay run takes the shift simulation's models, whose flops update after every
    # clock edge of the time step, so that a zero-delay clock tree cannot race them
    os.makedirs(os.path.join(args.folder, "zero_delay"), exist_ok=True)
    with open(os.path.join(args.folder, "zero_delay", "cells.v"), "w") as target:
        target.write(cell_models(masters, args.cells))

    # The period is cut to the bench's whole ps, so that the capture is never slower than the grade's
    period_ps = math.floor(args.period_ns * 1000 + 1e-6)
    load = max(length for length, *_ in expected.values())
    unload = load + UNLOAD_MARGIN
    with open(os.path.join(args.folder, f"{CAPTURE_BENCH}.sv"), "w") as target:
        target.write(capture_testbench(args.top, ports, clock_ports, load, unload, period_ps))
    sent = write_pattern(args.folder, load + unload, args.seed)
    with open(os.path.join(args.folder, "expected.json"), "w") as target:
        json.dump({"top": args.top, "load": load, "unload": unload, "period_ps": period_ps, "chains": expected,
                   "sent": sent}, target)

    design = [*args.model, *args.netlist, os.path.join(args.folder, f"{CAPTURE_BENCH}.sv")]
    for name, models_file in (("files.f", "cells.v"), ("zero_delay.f", "zero_delay/cells.v")):
        with open(os.path.join(args.folder, name), "w") as target:
            target.write("".join(os.path.abspath(path) + "\n" for path in [os.path.join(args.folder, models_file), *design]))
    print(f"scan capture bench of {args.top}: {load} cycles in, clk twice at {period_ps} ps, {unload} cycles out, "
          f"in {args.folder}")


SHIFT_LINE = re.compile(rf"SHIFT (\d+) ([01xzXZ]{{{CHAIN_COUNT}}})")


def bench_output(log, cycles):
    """The bits that a shift or capture bench shifted out, after its exit status, its end and every line were checked.

    The bench prints one line a cycle, numbered from 0, and SHIFT END after the last.
    """
    status_file = f"{log}.status"
    if not os.path.isfile(log) or not os.path.isfile(status_file):
        raise CheckError(f"{log} or its exit status is missing")
    with open(status_file) as source:
        status = source.read().strip()
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    if status != "0":
        raise CheckError(f"the simulation exited with {status or 'no status'}; see {log}")
    samples, ended = [], False
    for line in lines:
        if not line.startswith("SHIFT "):
            continue
        if line == "SHIFT END" and not ended:
            ended = True
            continue
        if ended:
            raise CheckError(f"a SHIFT line after SHIFT END in {log}: {line}")
        match = SHIFT_LINE.fullmatch(line)
        if match is None or int(match.group(1)) != len(samples):
            raise CheckError(f"unparsed SHIFT line in {log}: {line}")
        samples.append(match.group(2).lower())
    if not ended:
        raise CheckError(f"no SHIFT END after {len(samples)} of {cycles} cycles in {log}")
    if len(samples) != cycles:
        raise CheckError(f"the simulation stopped after {len(samples)} of {cycles} cycles; see {log}")
    return samples


def compare(args):
    """Every bit of the timed run's unload against the zero-delay run's, unknown bits included.

    A chain's unload starts with its flops, last first. Had nothing been captured, its bits would
    be the loaded pattern n cycles on, and they must be that pattern after the flops. A flop that
    captured a value other than the one loaded shows as a bit that differs from it.
    """
    with open(os.path.join(args.folder, "expected.json")) as source:
        stored = json.load(source)
    load, unload = stored["load"], stored["unload"]
    timed = bench_output(args.timed, unload)
    reference = bench_output(args.zero_delay, unload)
    launched = bench_output(args.launch_only, unload)

    failed, differing, changed, unknown, flops, at_speed = 0, 0, 0, 0, 0, 0
    for chain in range(CHAIN_COUNT):
        length, inverted = stored["chains"][str(chain)][:2]
        column = CHAIN_COUNT - 1 - chain
        sent = stored["sent"][chain]
        held = [str(sent[load + cycle - length] ^ int(inverted)) for cycle in range(unload)]
        seen = [sample[column] for sample in reference]
        flops += length
        chain_changed = sum(bit in "01" and bit != held[cycle] for cycle, bit in enumerate(seen[:length]))
        chain_unknown = sum(bit not in "01" for bit in seen[:length])
        chain_at_speed = sum(bit in "01" and sample[column] in "01" and bit != sample[column]
                             for bit, sample in zip(seen[:length], launched))
        at_speed += chain_at_speed
        changed += chain_changed
        unknown += chain_unknown
        faults = []
        if seen[length:] != held[length:]:
            faults.append(f"the {unload - length} bits shifted in after the capture do not come out of the zero-delay run "
                          f"as sent ({length} flops, {'inverted' if inverted else 'true'})")
        misses = [cycle for cycle in range(unload) if timed[cycle][column] != seen[cycle]]
        differing += len(misses)
        for cycle in misses[:args.shown]:
            place = (f"flop {length - 1 - cycle} from scan-in" if cycle < length
                     else f"bit {cycle - length} shifted in after the capture")
            faults.append(f"unload cycle {cycle} ({place}): timed {timed[cycle][column]}, zero-delay {seen[cycle]}")
        if len(misses) > args.shown:
            faults.append(f"{len(misses) - args.shown} more bits differ")
        status = "FAIL" if faults else "PASS"
        print(f"{status} chain {chain}: {length} flops, {chain_changed} changed in capture, {chain_at_speed} "
              f"at the capture edge, {chain_unknown} unknown, {len(misses)} of {unload} bits differ")
        for fault in faults:
            print(f"FAIL chain {chain}: {fault}")
        failed += bool(faults)
    if not changed:
        print("FAIL capture: no flop changed value in capture, so the capture took nothing")
    if not at_speed:
        print("FAIL capture: no flop took a value at the capture edge other than at the launch edge, "
              "so no transition was tested at speed")
    print(f"{args.label}: {unload * CHAIN_COUNT} bits compared, {differing} differ, "
          f"{sum(bit not in '01' for sample in timed for bit in sample)} unknown in the timed run and "
          f"{sum(bit not in '01' for sample in reference for bit in sample)} in the zero-delay run; "
          f"{changed} of {flops} flops changed value in capture, {at_speed} at the capture edge (launched at speed), "
          f"{unknown} unknown after it; {CHAIN_COUNT - failed} chains passed, {failed} failed")
    return failed + (not changed) + (not at_speed)


# Bad inputs of the shift and capture checks, made from the layout at hand

def chain_order(path, partition_paths):
    """The flops and lockup latches of each chain from scan-in, by instance path with / below a partition."""
    with open(path) as source:
        chains = chain_list(json.load(source))
    partitions = {pattern: chain_order(partition_path, {}) for pattern, partition_path in partition_paths.items()}
    order = {}
    for position, chain in enumerate(chains):
        elements = []
        for element in chain_elements(chain):
            kind = element_kind(element)
            if kind[0] == "flop":
                elements.append(("flop", kind[1].replace("\\", "")))
            elif kind[0] == "partition":
                segments = next((table for pattern, table in partitions.items() if re.fullmatch(pattern, kind[1])), {})
                if kind[2] not in segments:
                    raise CheckError(f"chain {position} passes {kind[1]} segment {kind[2]}, which no partition chains.json gives")
                elements += [("flop", f"{kind[1]}/{name}") for kind_below, name in segments[kind[2]] if kind_below == "flop"]
            else:
                elements.append(("latch", (kind[1] or "").replace("\\", "")))
        order[chain_index(chain, position)] = elements
    return order


def sdf_name(path):
    return "/".join(re.sub(r"(\W)", r"\\\1", part) for part in path.split("/"))


def wire_ends(sdf):
    with open(sdf, errors="replace") as source:
        return {line.split()[2] for line in source if line.lstrip().startswith("(INTERCONNECT")}


def write_slow_wires(sdf, output, delays):
    """A copy of the SDF in which each wire into a pin of delays takes that delay (ps)."""
    found = set()
    with open(sdf, errors="replace") as source, open(output, "w") as target:
        for line in source:
            words = line.split()
            if len(words) > 2 and words[0] == "(INTERCONNECT" and words[2] in delays:
                value = f"{delays[words[2]]:.3f}"
                line = re.sub(r"\([-0-9.:]*\)", f"({value}::{value})", line)
                found.add(words[2])
            target.write(line)
    if found != set(delays):
        raise CheckError(f"no wire into {', '.join(sorted(set(delays) - found))} in {sdf}")


# The latch's clock comes 3 ns late, so that it is still open at the next rising edge, and the
# next flop's 4.5 ns late, so that it takes what the latch passes in the same cycle
LATCH_SKEW_PS = 3000
FLOP_SKEW_PS = 4500


def lockup_skew(args):
    """The shift run's SDF with the clocks of chain 0's first lockup latch and of the flop after it late."""
    order = chain_order(args.chains, dict(item.split("=", 1) for item in args.partition_chains))[0]
    pair = next(((latch, flop) for (kind, latch), (next_kind, flop) in zip(order, order[1:])
                 if kind == "latch" and next_kind == "flop"), None)
    if pair is None:
        raise CheckError("chain 0 has no lockup latch followed by a flop")
    delays = {sdf_name(pair[0]) + "/CLK": LATCH_SKEW_PS, sdf_name(pair[1]) + "/CLK": FLOP_SKEW_PS}
    write_slow_wires(args.sdf, args.output, delays)
    flops = sum(kind == "flop" for kind, _ in order)
    print(f"lockup skew: the clock of {pair[0]} comes {LATCH_SKEW_PS} ps late and that of {pair[1]} {FLOP_SKEW_PS} ps, "
          f"so expect chain 0 of {flops} flops to arrive after {flops - 1} cycles")


def slow_path(args):
    """The capture run's SDF with the wire into D of one flop that takes a new value at the
    capture edge made longer than the period, and the unload bit that must then differ.

    The flop is the first, by chain and unload cycle, whose bit differs between the zero-delay
    runs with and without the capture pulse, so the bad input fails on any layout where the
    capture check passes.
    """
    with open(os.path.join(args.folder, "expected.json")) as source:
        stored = json.load(source)
    unload = stored["unload"]
    reference = bench_output(args.zero_delay, unload)
    launched = bench_output(args.launch_only, unload)
    order = chain_order(args.chains, dict(item.split("=", 1) for item in args.partition_chains))
    ends = wire_ends(args.sdf)
    for chain in range(CHAIN_COUNT):
        flops = [name for kind, name in order[chain] if kind == "flop"]
        length, column = stored["chains"][str(chain)][0], CHAIN_COUNT - 1 - chain
        if len(flops) != length:
            raise CheckError(f"chain {chain}: {len(flops)} flops in the chain files, {length} expected")
        for cycle in range(length):
            bit, other = reference[cycle][column], launched[cycle][column]
            pin = sdf_name(flops[length - 1 - cycle]) + "/D"
            if bit not in "01" or other not in "01" or bit == other or pin not in ends:
                continue
            delay = 1.5 * stored["period_ps"]
            write_slow_wires(args.sdf, args.output, {pin: delay})
            print(f"slow path: the wire into {pin} takes {delay:.3f} ps, so expect "
                  f"FAIL chain {chain}: unload cycle {cycle} (flop {length - 1 - cycle} from scan-in): "
                  f"timed {other}, zero-delay {bit}")
            return
    raise CheckError("no flop with a wire into D took a new value at the capture edge")


def check(args):
    """Every bit shifted out against the pattern shifted in."""
    with open(os.path.join(args.folder, "expected.json")) as source:
        stored = json.load(source)
    samples = bench_output(args.log, stored["cycles"])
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
    for name in ("models", "shift", "capture"):
        step = steps.add_parser(name)
        step.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of its partitions")
        step.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
        step.add_argument("--cells", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
        step.add_argument("--folder", required=True)
        if name in ("shift", "capture"):
            step.add_argument("--top", required=True)
            step.add_argument("--chains", required=True, help="chains.json of the level")
            step.add_argument("--partition-chains", action="append", default=[],
                              help="INSTANCE_PATTERN=chains.json of a partition")
            step.add_argument("--seed", type=int, default=1)
        if name == "capture":
            step.add_argument("--period-ns", type=float, required=True, help="the core clock's period in capture")
    step = steps.add_parser("check")
    step.add_argument("--folder", required=True)
    step.add_argument("--log", required=True, help="log of the run on SDF, with its exit status in LOG.status")
    step.add_argument("--label", default="timed scan shift")
    step = steps.add_parser("compare")
    step.add_argument("--folder", required=True)
    step.add_argument("--timed", required=True, help="log of the run on SDF")
    step.add_argument("--zero-delay", required=True, help="log of the same bench without SDF")
    step.add_argument("--launch-only", required=True, help="log of the bench without SDF and without the capture pulse")
    step.add_argument("--label", default="timed scan capture")
    step.add_argument("--shown", type=int, default=8, help="differing bits listed a chain")
    for name in ("lockup-skew", "slow-path"):
        step = steps.add_parser(name)
        if name == "slow-path":
            step.add_argument("--folder", required=True, help="a capture run's folder")
            step.add_argument("--zero-delay", required=True)
            step.add_argument("--launch-only", required=True)
        step.add_argument("--chains", required=True)
        step.add_argument("--partition-chains", action="append", default=[])
        step.add_argument("--sdf", required=True, help="the run's SDF")
        step.add_argument("--output", required=True, help="the SDF with the slow wires")
    args = parser.parse_args()

    try:
        if args.step == "models":
            models(args)
        elif args.step == "shift":
            shift(args)
        elif args.step == "capture":
            capture(args)
        elif args.step == "compare":
            if compare(args):
                return 1
        elif args.step == "slow-path":
            slow_path(args)
        elif args.step == "lockup-skew":
            lockup_skew(args)
        elif check(args):
            return 1
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.step}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
