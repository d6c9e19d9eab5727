#!/usr/bin/env python3
"""Scan shift simulation of every chain of a netlist, in Verilator with the kit's cell models."""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

CHAIN_COUNT = 8
PERIOD_NS = 10
MARGIN_CYCLES = 96
CLOCK_PORTS = ("clk", "hclk", "tck")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


# Netlist reading

MODULE = re.compile(r"^\s*module\s+\\?(\S+?)\s*[(;#]", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "supply0", "supply1"}


def module_bodies(text):
    bodies = {}
    for match in MODULE.finditer(text):
        end = text.find("endmodule", match.end())
        bodies[match.group(1)] = text[match.start():end]
    return bodies


def ports_of(body):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[[^\]]+\])?\s*([^;]+);",
                                               body, re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports.append((direction, name.strip().lstrip("\\"), bits))
    return ports


def masters_of(body):
    return {master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS}


# Chain descriptions

def chain_list(data):
    """The chains of a chains.json, in the shapes that the layout flows write."""
    if isinstance(data, dict):
        for key in ("chains", "segments"):
            if key in data:
                return chain_list(data[key])
        return [dict(value, name=key) if isinstance(value, dict) else {"name": key, "elements": value}
                for key, value in data.items()]
    if isinstance(data, list):
        return data
    raise CheckError("chains.json holds neither a list nor a table of chains")


def chain_index(chain, position):
    for key in ("index", "chain", "segment", "scan_in", "name", "port"):
        value = chain.get(key)
        if isinstance(value, int):
            return value
        if isinstance(value, str) and re.search(r"(\d+)\D*$", value):
            return int(re.search(r"(\d+)\D*$", value).group(1))
    return position


def chain_elements(chain):
    for key in ("elements", "flops", "order", "cells", "instances", "members"):
        if key in chain:
            return chain[key]
    raise CheckError(f"chain {chain.get('name', chain.get('index', '?'))} lists no elements")


def chain_inversion(chain):
    for key in ("inversion", "inverting", "inverted", "invert", "parity"):
        if key in chain:
            value = chain[key]
            if isinstance(value, str):
                return value.lower() in ("1", "true", "yes", "inverted", "odd")
            return bool(value) and int(value) % 2 == 1
    return None


def element_kind(element):
    """('flop', name, stated inversion), ('partition', instance, segment, stated length) or ('other', name, inverting)."""
    if isinstance(element, str):
        return ("flop", element, None)
    if not isinstance(element, dict):
        raise CheckError(f"chain element {element!r} is neither a name nor a table")
    if "partition" in element or element.get("kind") == "partition" or element.get("type") == "partition":
        instance = element.get("partition") if isinstance(element.get("partition"), str) else element.get("instance")
        segment = next((element[key] for key in ("segment", "chain", "index") if key in element), None)
        if isinstance(segment, str):
            segment = int(re.search(r"(\d+)", segment).group(1))
        return ("partition", instance, segment, element.get("length"))
    name = next((element[key] for key in ("name", "instance", "flop", "cell") if key in element), None)
    kind = element.get("kind", element.get("type", "flop"))
    if kind in ("latch", "lockup", "buffer", "inverter"):
        return ("other", name, bool(element.get("inverting", element.get("inverted", kind == "inverter"))))
    return ("flop", name, element.get("inverted"))


def expected_chains(path, partition_paths, flop_inverts):
    """Stated length and inversion of each chain: {index: (length, inverted, faults, notes)}.

    A chain that states no inversion takes the parity of its elements, each as listed or,
    for a bare flop name, from its cell.
    """
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as source:
        chains = chain_list(json.load(source))
    partitions = {}
    for instance_pattern, partition_path in partition_paths.items():
        partitions[instance_pattern] = expected_chains(partition_path, {}, flop_inverts)

    expected = {}
    for position, chain in enumerate(chains):
        index = chain_index(chain, position)
        length, inverted, cell_inverted = 0, False, False
        faults, notes = [], []
        for element in chain_elements(chain):
            kind = element_kind(element)
            if kind[0] == "flop":
                length += 1
                by_cell = flop_inverts(kind[1])
                stated = by_cell if kind[2] is None else bool(kind[2])
                if stated != by_cell:
                    notes.append(f"{kind[1]} is listed as {'inverting' if stated else 'not inverting'}, "
                                 f"its cell {'inverts' if by_cell else 'does not'}")
                inverted ^= stated
                cell_inverted ^= by_cell
            elif kind[0] == "partition":
                segments = next((table for pattern, table in partitions.items() if re.fullmatch(pattern, kind[1] or "")), None)
                if segments is None or kind[2] not in segments:
                    raise CheckError(f"chain {index} passes {kind[1]} segment {kind[2]}, which no partition chains.json gives")
                segment_length, segment_inverted = segments[kind[2]][:2]
                if segments[kind[2]][2]:
                    faults.append(f"{kind[1]} segment {kind[2]}: {segments[kind[2]][2][0]}")
                if kind[3] is not None and kind[3] != segment_length:
                    faults.append(f"chains.json gives {kind[1]} segment {kind[2]} {kind[3]} flops, "
                                  f"the partition's chains.json {segment_length}")
                length += segment_length
                inverted ^= segment_inverted
                cell_inverted ^= segment_inverted
            else:
                inverted ^= kind[2]
                cell_inverted ^= kind[2]
        stated_length = chain.get("length")
        if isinstance(stated_length, int) and stated_length != length:
            faults.append(f"chains.json states {stated_length} flops, its element list gives {length}")
            length = stated_length
        stated = chain_inversion(chain)
        if stated is not None:
            # Repair may put inverters between the flops, which only the stated parity counts
            if stated != cell_inverted:
                notes.append(f"stated {'inverted' if stated else 'true'}, its flops alone give "
                             f"{'inverted' if cell_inverted else 'true'} (inverters in the chain)")
            inverted = stated
        expected[index] = (length, inverted, faults, notes)
    if sorted(expected) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} describes chains {sorted(expected)}, not 0 to {CHAIN_COUNT - 1}")
    return expected


def netlist_chains(bodies, path, partition_chains):
    """expected_chains() with each flop's inversion taken from its cell in the netlists."""
    master_of = {}
    for body in bodies.values():
        for master, name in INSTANCE.findall(body):
            master_of[name.replace("\\", "")] = master

    # A flop inverts the chain when it shifts out of QN
    def flop_inverts(name):
        name = (name or "").replace("\\", "")
        master = master_of.get(name) or master_of.get(name.replace("/", "."))
        if master is None:
            raise CheckError(f"chains.json names {name}, which no netlist holds")
        return master.startswith(("SDFH", "SDFL", "DFFHQN", "DFFLQN", "DFFASRHQN"))

    partition_paths = dict(item.split("=", 1) for item in partition_chains)
    return expected_chains(path, partition_paths, flop_inverts)


# Cell models

def kit_modules(cell_folder):
    modules = {}
    for name in sorted(os.listdir(cell_folder)):
        if not name.endswith(".v") or "_SEQ_" in name or not name.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(cell_folder, name)) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            body = re.sub(r"^\s*specify.*?endspecify\s*$", "", match.group(0), flags=re.M | re.S)
            modules[match.group(1)] = body
    return modules


SEQUENTIAL = {
    # master family: (ports, body)
    "DFFHQN": ("QN, D, CLK", "input D, CLK; output reg QN;\n  always @(posedge CLK) QN <= ~D;"),
    "DFFLQN": ("QN, D, CLK", "input D, CLK; output reg QN;\n  always @(negedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "input D, CLK; output reg Q;\n  always @(posedge CLK) Q <= D;"),
    "DFFLQ": ("Q, D, CLK", "input D, CLK; output reg Q;\n  always @(negedge CLK) Q <= D;"),
    "SDFH": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK; output reg QN;\n  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK",
                  "input D, RESETN, SETN, CLK; output reg QN;\n"
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;"),
    "DLL": ("Q, D, CLK", "input D, CLK; output reg Q;\n  always_latch if (!CLK) Q = D;"),
    "DHL": ("Q, D, CLK", "input D, CLK; output reg Q;\n  always_latch if (CLK) Q = D;"),
    "ICG": ("GCLK, ENA, SE, CLK",
            "input ENA, SE, CLK; output GCLK;\n  reg enabled;\n  always_latch if (!CLK) enabled = ENA | SE;\n"
            "  assign GCLK = CLK & enabled;"),
}


def cell_models(masters, cell_folder):
    kit = kit_modules(cell_folder)
    texts, missing = [], []
    for master in sorted(masters):
        if PHYSICAL_ONLY.match(master):
            texts.append(f"module {master};\nendmodule\n")
            continue
        match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            missing.append(master)
            continue
        base, suffix = match.groups()
        family = re.match(r"^([A-Z]+?)(x\w+)$", base)
        family = family.group(1) if family else base
        if family in SEQUENTIAL:
            ports, body = SEQUENTIAL[family]
            texts.append(f"module {master} ({ports});\n  {body}\nendmodule\n")
        elif f"{base}_ASAP7_75t_R" in kit:
            text = kit[f"{base}_ASAP7_75t_R"]
            if "altos_" in text:
                missing.append(master)
                continue
            texts.append(text.replace(f"{base}_ASAP7_75t_R", master, 1) + "\n")
        else:
            missing.append(master)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")
    return "`timescale 1ns/1ps\n" + "\n".join(texts)


# Testbench

def bench_head(bench, top, ports, cycles, clocks, signals=()):
    """Declarations of a bench, the top's instance and the values of its held inputs.

    clocks gives the expression that drives each clock port.
    """
    lines = ["`timescale 1ns/1ps", f"module {bench};", f"  localparam int CYCLES = {cycles};",
             "  logic shift_clock;", *signals, f"  logic [{CHAIN_COUNT - 1}:0] pattern [CYCLES];"]
    connections, settings = [], []
    for direction, name, bits in ports:
        width = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input" and name in clocks:
            lines.append(f"  wire {name} = {clocks[name]};")
        elif direction == "input":
            lines.append(f"  logic {width}{name};")
            if name in ("scan_en", "test_mode"):
                value = "'1"
            elif name.endswith("_n") or name.endswith("resetn"):
                value = "'1"
            else:
                value = "'0"
            if name != "scan_in":
                settings.append(f"    {name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    return lines, settings


def shift_loop(first, last, shown=None):
    """Lines that shift pattern[first] up to pattern[last - 1] in at the shift timing.

    With shown, an expression of cycle, each cycle prints scan_out before its edge as "SHIFT shown bits".
    """
    if shown is None:
        edge = ["      #4 shift_clock = 1'b1;"]
    else:
        edge = [f'      #3 $display("SHIFT %0d %b", {shown}, scan_out);', "      #1 shift_clock = 1'b1;"]
    return [f"    for (int cycle = {first}; cycle < {last}; cycle++) begin", "      #1 scan_in = pattern[cycle];", *edge,
            f"      #{PERIOD_NS // 2} shift_clock = 1'b0;", "    end"]


# The clocks leave unknown a shift period after the inputs are set. A clock that leaves unknown
# at time 0 gives falling-edge flops an edge while their data still settle from unknown.
CLOCK_START = [f"    #{PERIOD_NS} shift_clock = 1'b0;"]
BENCH_END = ['    $display("SHIFT END");', "    $finish;", "  end", "endmodule"]


def testbench(top, ports, cycles, clock_ports):
    lines, settings = bench_head("scan_shift_tb", top, ports, cycles, {name: "shift_clock" for name in clock_ports})
    lines += [
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        *settings,
        "    scan_in = '0;",
        *CLOCK_START,
        *shift_loop(0, "CYCLES", "cycle"),
        *BENCH_END,
    ]
    return "\n".join(lines) + "\n"


# Result

def measured_delay(sent, seen, inverted):
    """Cycles from scan_in to scan_out, or None when no single delay explains the output."""
    cycles = len(sent)
    for delay in range(cycles - MARGIN_CYCLES // 2):
        if all(seen[cycle + delay] == sent[cycle] ^ inverted for cycle in range(cycles - delay)):
            return delay
    return None


def write_pattern(folder, cycles, seed):
    """Random bits for every chain, written for the bench's $readmemb, lowest chain in the last column."""
    generator = random.Random(seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    with open(os.path.join(folder, "pattern.mem"), "w") as target:
        for cycle in range(cycles):
            target.write("".join(str(sent[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
    return sent


def shifted_out(output):
    return [line.split()[2] for line in output.splitlines() if line.startswith("SHIFT ") and line != "SHIFT END"]


def compare_chains(expected, sent, samples):
    """Prints each chain's PASS or FAIL lines, and returns the number of chains that failed."""
    failures = 0
    for chain in range(CHAIN_COUNT):
        length, inverted, faults, notes = expected[chain]
        # An unknown bit (x or z from a four-state run) matches nothing
        seen = [int(bit) if bit in "01" else None for bit in (sample[CHAIN_COUNT - 1 - chain] for sample in samples)]
        delay = measured_delay(sent[chain], seen, int(inverted))
        other = measured_delay(sent[chain], seen, int(not inverted))
        parity = "inverted" if inverted else "true"
        for note in notes:
            print(f"note chain {chain}: {note}")
        if delay == length and not faults:
            print(f"PASS chain {chain}: {length} flops, {parity}, as chains.json states; "
                  f"the pattern arrives after exactly {delay} shift cycles")
            continue
        failures += 1
        if delay is not None:
            found = f"arrives after {delay} cycle{'s' if delay != 1 else ''}"
        elif other is not None:
            found = f"arrives after {other} cycle{'s' if other != 1 else ''} with the opposite parity"
        else:
            found = "never arrives as sent"
        for fault in faults:
            print(f"FAIL chain {chain}: {fault}")
        if delay != length:
            print(f"FAIL chain {chain}: chains.json states {length} flops, {parity}; the pattern {found}")
    return failures


def read_netlists(netlists, models):
    """Module bodies of the netlists, and the cell masters they instantiate other than macros with a model."""
    for path in netlists + models:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    bodies = {}
    for path in netlists:
        with open(path) as source:
            bodies.update(module_bodies(source.read()))
    macro_modules = set()
    for path in models:
        with open(path) as source:
            macro_modules |= set(module_bodies(source.read()))
    masters = set().union(*(masters_of(body) for body in bodies.values())) - set(bodies) - macro_modules
    return bodies, masters


def top_ports(bodies, top, needed_ports):
    """Ports of the top, and those of its clock ports that it has."""
    ports = ports_of(bodies[top])
    names = {name for _, name, _ in ports}
    for needed in needed_ports:
        if needed not in names:
            raise CheckError(f"{top} has no port {needed}")
    return ports, [name for name in CLOCK_PORTS if name in names]


def write_bench(folder, top, bodies, expected, seed, needed_ports=("scan_in", "scan_out", "scan_en")):
    """The shift bench of the top and its pattern; returns the cycle count and the bits sent."""
    cycles = max(length for length, *_ in expected.values()) + MARGIN_CYCLES
    ports, clock_ports = top_ports(bodies, top, needed_ports)
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as target:
        target.write(testbench(top, ports, cycles, clock_ports))
    return cycles, write_pattern(folder, cycles, seed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of its partitions")
    parser.add_argument("--chains", help="chains.json of the level")
    parser.add_argument("--partition-chains", action="append", default=[], help="INSTANCE_PATTERN=chains.json of a partition")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--cells", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--verilator", default="verilator", help="command that builds the bench, with its words")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models-only", action="store_true", help="write the cell models of the netlists and stop")
    args = parser.parse_args()

    if not args.models_only and not args.chains:
        parser.error("--chains is needed for the simulation")
    started = time.time()
    try:
        bodies, masters = read_netlists(args.netlist, args.model)
        os.makedirs(args.folder, exist_ok=True)
        if args.top not in bodies:
            raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")

        if args.models_only:
            with open(os.path.join(args.folder, "cells.v"), "w") as target:
                target.write(cell_models(masters, args.cells))
            print(f"cell models of {len(masters)} masters in {args.folder}/cells.v")
            return 0

        expected = netlist_chains(bodies, args.chains, args.partition_chains)

        with open(os.path.join(args.folder, "cells.v"), "w") as target:
            target.write(cell_models(masters, args.cells))
        cycles, sent = write_bench(args.folder, args.top, bodies, expected, args.seed)

        # Build and run
        build = os.path.abspath(os.path.join(args.folder, "obj"))
        command = shlex.split(args.verilator) + ["--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-Wno-NOLATCH",
                   "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
                   "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift",
                   os.path.abspath(os.path.join(args.folder, "cells.v")),
                   *[os.path.abspath(path) for path in args.model], *[os.path.abspath(path) for path in args.netlist],
                   os.path.abspath(os.path.join(args.folder, "scan_shift_tb.sv"))]
        with open(os.path.join(args.folder, "build.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                raise CheckError(f"Verilator could not build the netlist; see {args.folder}/build.log")
        built = time.time()
        run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                             cwd=args.folder, capture_output=True, text=True, timeout=1800)
        with open(os.path.join(args.folder, "run.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        samples = shifted_out(run.stdout)
        if run.returncode or "SHIFT END" not in run.stdout or len(samples) != cycles:
            raise CheckError(f"the simulation stopped early; see {args.folder}/run.log")
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift {args.top}: {error}")
        return 1

    failures = compare_chains(expected, sent, samples)
    print(f"scan shift {args.top}: {CHAIN_COUNT - failures} passed, {failures} failed "
          f"(build {built - started:.0f} s, {cycles} cycles at {1000 // PERIOD_NS} MHz in {time.time() - built:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
