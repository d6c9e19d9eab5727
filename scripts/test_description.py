#!/usr/bin/env python3
"""Scan, TAP and MBIST description of moorea_rob, traced in the final netlists."""
import argparse
import json
import os
import re
import sys

GENERATOR = "scripts/test_description.py"


class DescriptionError(Exception):
    pass


# Netlist

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [plain(part) for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
    return [plain(expression)] if expression else []


def connections(text):
    found = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return found
        open_at = text.find("(", start)
        close_at = text.find(")", open_at)
        found[text[start + 1:open_at].strip()] = split_bits(text[open_at + 1:close_at])
        position = close_at + 1


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = {match.group(1): match.group(2)
                   for match in re.finditer(r"module\s+(\S+)\s*\(.*?\);(.*?)endmodule", text, re.S)}
        if top not in modules:
            raise DescriptionError(f"{path} holds no module {top}")
        self.top = top
        self.ports = {}
        self.instances = {}
        self.assigns = []
        for statement in modules[top].split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    self.ports[plain(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
                continue
            if not statement or statement.startswith("wire"):
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                self.assigns.append((plain(assignment.group(1)), plain(assignment.group(2))))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise DescriptionError(f"{path}: unparsed statement '{statement[:80]}'")
            self.instances[plain(instance.group(2))] = {"cell": instance.group(1), "pins": connections(instance.group(3))}

    def index(self, macros):
        """Loads and drivers of every net. macros gives the bus pins and outputs of the partition,
        whose bus connections list the most significant bit first."""
        self.loads = {}
        self.drivers = {}
        for name, instance in self.instances.items():
            macro = macros.get(instance["cell"], {"buses": set(), "outputs": set()})
            for pin, nets in instance["pins"].items():
                for position, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - position}]" if pin in macro["buses"] else pin
                    self.loads.setdefault(net, []).append((name, bit))
                    if pin in OUTPUT_PINS or pin in macro["outputs"]:
                        self.drivers[net] = (name, bit)

    def is_port_bit(self, net):
        return net in self.ports or net.split("[")[0] in self.ports and "[" in net

    def net(self, instance, pin):
        nets = self.instances[instance]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rdata_out"}


def macro_pins(netlist):
    """Bus pins and outputs of a partition module, as its instances at the top see them"""
    return {"buses": {name for name, (direction, msb, lsb) in netlist.ports.items() if msb is not None},
            "outputs": {name for name, (direction, msb, lsb) in netlist.ports.items() if direction == "output"}}


def kind_of(cell):
    if cell.startswith("SDF"):
        return "flop"
    if cell.startswith("DFFASR"):
        return "reset flop"
    if cell.startswith("DLL") or cell.startswith("DHL"):
        return "latch"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return "other"


def next_element(netlist, net, partition_cell, depth=0):
    """The next scan element reached from a net, through buffers and inverters:
    (kind, instance, output net, inversions on the way, extra)"""
    if net.startswith("scan_out") and netlist.is_port_bit(net):
        return ("port", net, None, 0, None)
    loads = netlist.loads.get(net, [])
    for instance, pin in loads:
        cell = netlist.instances[instance]["cell"]
        kind = kind_of(cell)
        if kind == "flop" and pin == "SI":
            return ("flop", instance, netlist.net(instance, "QN"), 1, None)
        if kind == "latch" and pin == "D":
            return ("latch", instance, netlist.net(instance, "Q"), 0, None)
        if cell.startswith("AO22") and pin == "B1":
            # Scan mux in front of a reset flop, which has no scan input of its own
            mux_out = netlist.net(instance, "Y")
            for flop, flop_pin in netlist.loads.get(mux_out, []):
                if kind_of(netlist.instances[flop]["cell"]) == "reset flop" and flop_pin == "D":
                    return ("muxed flop", flop, netlist.net(flop, "QN"), 1, instance)
        if cell == partition_cell and pin.startswith("scan_in["):
            segment = int(pin[len("scan_in["):-1])
            out = netlist.instances[instance]["pins"]["scan_out"]
            return ("partition", instance, out[len(out) - 1 - segment], 0, segment)
    for lhs, rhs in netlist.assigns:
        if rhs == net:
            return next_element(netlist, lhs, partition_cell, depth + 1)
    if depth > 8:
        return None
    for instance, pin in loads:
        kind = kind_of(netlist.instances[instance]["cell"])
        if pin != "A" or kind not in ("buffer", "inverter"):
            continue
        found = next_element(netlist, netlist.net(instance, "Y"), partition_cell, depth + 1)
        if found:
            return found[:3] + (found[3] + (kind == "inverter"),) + found[4:]
    return None


def trace(netlist, scan_in, partition_cell=None):
    """Elements of one chain from its scan_in port bit, with the parity at each scan input"""
    elements = []
    inversions = 0
    net = scan_in
    while True:
        found = next_element(netlist, net, partition_cell)
        if found is None:
            raise DescriptionError(f"{netlist.top}: the chain from {scan_in} breaks off after "
                                   f"{elements[-1]['name'] if elements else scan_in}")
        kind, name, net, count, extra = found
        if kind == "port":
            return elements, name, inversions + count
        element = {"kind": kind, "name": name, "cell": netlist.instances[name]["cell"],
                   "si_inverted": (inversions + count - (1 if kind in ("flop", "muxed flop") else 0)) % 2 == 1}
        if kind == "muxed flop":
            element["scan_mux"] = extra
        if kind == "partition":
            element["segment"] = extra
        elements.append(element)
        inversions += count
        if net is None:
            raise DescriptionError(f"{netlist.top}: {name} drives nothing")


def clock_port(netlist, instance, pin="CLK"):
    """Clock port behind a cell's clock pin, through buffers, inverters and clock gates"""
    net = netlist.net(instance, pin)
    inversions = 0
    for _ in range(64):
        if net in netlist.ports:
            return net, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        cell = netlist.instances[driver[0]]["cell"]
        if cell.startswith("ICG"):
            net = netlist.net(driver[0], "CLK")
        elif kind_of(cell) in ("buffer", "inverter"):
            inversions += kind_of(cell) == "inverter"
            net = netlist.net(driver[0], "A")
        else:
            return None, inversions
    return None, inversions


def driving_port(netlist, net):
    """Port behind a net, through buffers and inverters, named with a bar where it arrives inverted"""
    inversions = 0
    for _ in range(64):
        if net in netlist.ports:
            return net if inversions % 2 == 0 else f"not {net}"
        driver = netlist.drivers.get(net)
        if driver is None or kind_of(netlist.instances[driver[0]]["cell"]) not in ("buffer", "inverter"):
            return None
        inversions += kind_of(netlist.instances[driver[0]]["cell"]) == "inverter"
        net = netlist.net(driver[0], "A")
    return None


# Chains of both levels

def partition_segments(netlist, chain_file):
    listed = json.load(open(chain_file))["segments"]
    segments = {}
    for entry in listed:
        index = entry["segment"]
        elements, end, inversions = trace(netlist, entry["scan_in"])
        if end != entry["scan_out"]:
            raise DescriptionError(f"rob_bank segment {index} ends at {end}, its chain file says {entry['scan_out']}")
        flops = [element["name"] for element in elements if element["kind"] == "flop"]
        if flops != [plain(name) for name in entry["flops"]]:
            position = next(i for i, (a, b) in enumerate(zip(flops + [None] * len(entry["flops"]), entry["flops"]))
                            if a != plain(b))
            raise DescriptionError(f"rob_bank segment {index}: the netlist and the chain file part at flop {position}")
        latches = [element["name"] for element in elements if element["kind"] == "latch"]
        if latches != [entry["lockup_latch"]] or elements[-1]["kind"] != "latch":
            raise DescriptionError(f"rob_bank segment {index}: expected to end in lockup latch {entry['lockup_latch']}")
        if inversions % 2 != int(entry["inverted"]):
            raise DescriptionError(f"rob_bank segment {index}: the netlist gives inversion {inversions % 2 == 1}, "
                                   f"the chain file {entry['inverted']}")
        segments[index] = {"scan_in": entry["scan_in"], "scan_out": entry["scan_out"], "length": len(flops),
                           "lockup_latch": latches[0], "inverted": inversions % 2 == 1, "elements": elements}
    return segments


def top_chains(netlist, chain_file, segments, partition_clock):
    listed = json.load(open(chain_file))["chains"]
    chains = []
    for entry in listed:
        index = entry["chain"]
        elements, end, inversions = trace(netlist, entry["scan_in"], "rob_bank")
        if end != entry["scan_out"]:
            raise DescriptionError(f"chain {index} ends at {end}, its chain file says {entry['scan_out']}")
        expected = [(item["kind"], plain(item.get("name", item.get("instance", ""))))
                    for item in entry["elements"] if item["kind"] != "lockup"]
        found = [("flop" if element["kind"] in ("flop", "muxed flop") else element["kind"], element["name"])
                 for element in elements if element["kind"] != "latch"]
        if found != expected:
            position = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            raise DescriptionError(f"chain {index}: the netlist and the chain file part at element {position} "
                                   f"({found[position][1] if position < len(found) else 'end'} against "
                                   f"{expected[position][1] if position < len(expected) else 'end'})")
        lockups = [item for item in entry["elements"] if item["kind"] == "lockup"]
        latches = [element for element in elements if element["kind"] == "latch"]
        if len(lockups) != len(latches):
            raise DescriptionError(f"chain {index}: {len(latches)} lockup latches in the netlist, "
                                   f"{len(lockups)} in the chain file")
        for lockup, latch in zip(lockups, latches):
            if clock_port(netlist, latch["name"])[0] != lockup["clock"]:
                raise DescriptionError(f"chain {index}: lockup latch {latch['name']} is not on {lockup['clock']}")

        # Clock and edge of every top element, from the netlist
        cells = []
        previous = None
        for element in elements:
            if element["kind"] == "partition":
                # The parity at the partition's scan input carries into each of its cells
                segment = segments[element["segment"]]
                for inner in segment["elements"]:
                    cells.append({"name": f"{element['name']}/{inner['name']}", "cell": inner["cell"],
                                  "kind": "lockup latch" if inner["kind"] == "latch" else "flop",
                                  "clock": partition_clock, "level": "rob_bank",
                                  "si_inverted": inner["si_inverted"] != element["si_inverted"]})
                previous = element
                continue
            port, clock_inversions = clock_port(netlist, element["name"])
            kind = {"latch": "lockup latch", "muxed flop": "flop with scan mux"}.get(element["kind"], "flop")
            cell = {"name": element["name"], "cell": element["cell"], "kind": kind, "clock": port,
                    "level": "moorea_rob", "si_inverted": element["si_inverted"]}
            if element["kind"] == "latch":
                cell["after"] = previous["name"] if previous else None
                # A latch is open while its clock is low, so it passes the bit on the falling edge
                cell["transparent"] = "clock low" if clock_inversions % 2 == 0 else "clock high"
            else:
                cell["edge"] = "falling" if clock_inversions % 2 else "rising"
            if element["kind"] == "muxed flop":
                cell["scan_mux"] = element["scan_mux"]
            cells.append(cell)
            previous = element
        length = sum(1 for cell in cells if cell["kind"] != "lockup latch")
        if length != entry["length"]:
            raise DescriptionError(f"chain {index}: {length} flops in the netlist, {entry['length']} in the chain file")
        chains.append({"chain": index, "scan_in": entry["scan_in"], "scan_out": entry["scan_out"], "length": length,
                       "top_flops": sum(1 for cell in cells if cell["level"] == "moorea_rob" and cell["kind"] != "lockup latch"),
                       "partition_flops": sum(1 for cell in cells if cell["level"] == "rob_bank" and cell["kind"] != "lockup latch"),
                       "lockup_latches": [cell for cell in cells if cell["kind"] == "lockup latch"],
                       "inverted": inversions % 2 == 1, "cells": cells})
    return chains


def outside_chains(netlist, chained, stitch_log):
    reasons = {}
    if stitch_log:
        for line in open(stitch_log):
            match = re.match(r"stitch: (\S+) stays out of the chains \((.*)\)", line)
            if match:
                reasons[plain(match.group(1))] = match.group(2)
    flops = []
    gates = []
    memories = []
    for name, instance in sorted(netlist.instances.items()):
        cell = instance["cell"]
        if cell.startswith("ICG"):
            gates.append({"name": name, "cell": cell, "test_enable": driving_port(netlist, netlist.net(name, "SE"))})
        elif cell.startswith("fakeregfile"):
            memories.append({"name": name, "cell": cell})
        elif kind_of(cell) in ("flop", "reset flop", "latch") and name not in chained:
            if name not in reasons:
                raise DescriptionError(f"{netlist.top}: {name} ({cell}) is in no chain, and stitching gave no reason")
            port, inversions = clock_port(netlist, name)
            flops.append({"name": name, "cell": cell, "clock": port,
                          "edge": "falling" if inversions % 2 else "rising", "reason": reasons[name]})
    return flops, gates, memories


# Constraints of each mode

def mode_settings(sdc_dir, level, modes):
    settings = {}
    for mode in modes:
        path = os.path.join(sdc_dir, f"{level}_{mode}.sdc")
        if not os.path.exists(path):
            raise DescriptionError(f"no constraints for mode {mode}: {path} is missing")
        text = open(path).read()
        clocks = {}
        for match in re.finditer(r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{([\d. ]+)\})?", text):
            waveform = match.group(3).split() if match.group(3) else ["0", str(float(match.group(2)) / 2)]
            clocks[match.group(1)] = {"period_ps": float(match.group(2)), "rise_ps": float(waveform[0])}
        cases = {"ports": {}, "pins": {}}
        for match in re.finditer(r"set_case_analysis (\S+) \[get_(ports|pins) \{?([^}\]]+)\}?\]", text):
            for name in match.group(3).split():
                cases[match.group(2)][name] = match.group(1)
        if not clocks:
            raise DescriptionError(f"{path} creates no clock")
        settings[mode] = {"clocks": clocks, "ports": cases["ports"], "pins": cases["pins"], "file": os.path.basename(path)}
    return settings


# RTL

def verilog_number(text):
    match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        raise DescriptionError(f"not a sized number: {text}")
    base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def package_values(path):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        raw = match.group(2).strip()
        values[match.group(1)] = verilog_number(raw)[1] if "'" in raw else int(raw)
    return values


def tap_facts(tap_path, package):
    text = open(tap_path).read()
    opcodes = {}
    for match in re.finditer(r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)_INSTRUCTION\s*=\s*([^;]+);", text):
        width, value = verilog_number(match.group(3))
        opcodes[match.group(2)] = value
    ir_length = int(re.search(r"logic\s*\[(\d+):0\]\s*ir_shift\s*;", text).group(1)) + 1
    ir_capture = verilog_number(re.search(r"IR_CAPTURE\s*=\s*([^;]+);", text).group(1))[1]
    reset_instruction = re.search(r"TEST_LOGIC_RESET:\s*instruction\s*<=\s*(\w+)_INSTRUCTION", text).group(1)

    capture_block = re.search(r"state == CAPTURE_DR\) begin\s*case \(instruction\)(.*?)endcase", text, re.S).group(1)
    shift_block = re.search(r"state == SHIFT_DR\) begin\s*case \(instruction\)(.*?)endcase", text, re.S).group(1)
    captures = {match.group(1): match.group(2).strip()
                for match in re.finditer(r"(\w+?)(?:_INSTRUCTION)?:\s*dr_shift\s*<=\s*([^;]+);", capture_block)}
    lengths = {}
    for match in re.finditer(r"(\w+?)(?:_INSTRUCTION)?:\s*dr_shift(?:\[(\d+):0\])?\s*<=\s*\{tdi,\s*dr_shift\[(\d+):1\]\}", shift_block):
        lengths[match.group(1)] = int(match.group(3)) + 1
    if re.search(r"default:\s*dr_shift\[0\]\s*<=\s*tdi", shift_block):
        lengths["default"] = 1

    request = re.search(r"mbist_request\s*<=\s*(request_ready.*?);", text, re.S).group(1)
    starts = [name for name in opcodes if f"{name}_INSTRUCTION" in request]
    tdo_edge = "falling" if re.search(r"always_ff\s*@\(negedge tck[^)]*\)\s*begin(?:(?!always_ff).)*tdo\s*<=", text, re.S) else "rising"

    instructions = []
    for name, code in sorted(opcodes.items(), key=lambda item: item[1]):
        capture = captures.get(name, captures.get("default"))
        entry = {"name": name, "opcode": f"{code:0{ir_length}b}", "length": lengths.get(name, lengths.get("default")),
                 "capture": capture}
        if name in starts:
            entry["update"] = "Update-DR with bit 0 at 1 raises the MBIST start request"
        instructions.append(entry)
    return {
        "ir_length": ir_length,
        "ir_capture": f"{ir_capture:0{ir_length}b}",
        "reset_instruction": reset_instruction,
        "idcode": f"0x{package['IDCODE']:08X}",
        "instructions": instructions,
        "other_opcodes": {"name": "BYPASS", "length": lengths.get("default"), "capture": captures.get("default")},
        "tdo_edge": tdo_edge,
    }


def width_of(declared, package):
    """Width of declared ranges such as [SRAMS-1:0] or [CLUSTERS-1:0][1:0], with the package's sizes"""
    width = 1
    for declared_range in re.findall(r"\[([^\]]+)\]", declared):
        msb, lsb = declared_range.split(":")
        msb = re.sub(r"[A-Za-z_]\w*", lambda match: str(package[match.group(0)]), msb)
        if lsb.strip() != "0" or not re.fullmatch(r"[\d+\-* ()]+", msb):
            raise DescriptionError(f"unexpected range [{declared_range}]")
        width *= eval(msb, {"__builtins__": {}}, {}) + 1
    return width


def concatenation_fields(expression, ranges, package):
    """Bit fields of a concatenation, LSB last: {name: (msb, lsb)}"""
    parts = [part.strip() for part in expression.strip("{} ").split(",")]
    fields = {}
    bit = 0
    for part in reversed(parts):
        if "'" in part:
            width = verilog_number(part)[0]
            name = None
        else:
            width = width_of(ranges[part], package) if ranges[part] else 1
            name = part
        if name:
            fields[name] = (bit + width - 1, bit)
        bit += width
    return fields, bit


AHB_ONLY_MEANINGS = {
    "start_ignored": "AHB only: a start request was refused since the last start taken or core reset",
}


def mbist_facts(control_path, engine_path, ahb_path, top_path, bank_path, package):
    control = open(control_path).read()
    widths = {}
    for match in re.finditer(r"logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*[;,)]", control):
        widths[match.group(2)] = match.group(1)
    status = re.search(r"assign\s+status\s*=\s*(\{[^;]+\});", control).group(1)
    fields, width = concatenation_fields(status, widths, package)
    sources = [match.group(1).strip() for match in re.finditer(r"\bsource\s*<=\s*([^;]+);", control)
               if "'" not in match.group(1)]
    if sources != ["!ahb_request"]:
        raise DescriptionError(f"unexpected source assignment in {control_path}: {sources}")
    accept = " ".join(re.search(r"assign\s+accept\s*=\s*([^;]+);", control).group(1).split())

    engine = open(engine_path).read()
    elements = verilog_number(re.search(r"LAST_ELEMENT\s*=\s*([^;]+);", engine).group(1))[1] + 1
    words = verilog_number(re.search(r"TOP_ADDRESS\s*=\s*([^;]+);", engine).group(1))[1] + 1

    ahb = open(ahb_path).read()
    words_ahb = {match.group(1): verilog_number(match.group(2))[1]
                 for match in re.finditer(r"localparam\s+logic\s*\[[^\]]+\]\s+(\w+)_WORD\s*=\s*([^;]+);", ahb)}
    command_bit = int(re.search(r"mbist_command\s*<=\s*request_command\[(\d+)\]", ahb).group(1))

    # Fields that the AHB word of MBIST_STATUS holds besides the status that the TAP shares
    ahb_widths = {match.group(2): match.group(1)
                  for match in re.finditer(r"logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*[;,)]", ahb)}
    ahb_word = re.search(r"MBIST_STATUS_WORD\s*:\s*core_read_value\s*=\s*(\{[^;]+\});", ahb).group(1)
    ahb_fields, _ = concatenation_fields(ahb_word, ahb_widths, package)
    if ahb_fields.pop("mbist_status", None) != (width - 1, 0):
        raise DescriptionError(f"the AHB word of MBIST_STATUS in {ahb_path} does not hold the status in bits {width - 1}:0")
    unknown = sorted(set(ahb_fields) - set(AHB_ONLY_MEANINGS))
    if unknown:
        raise DescriptionError(f"AHB-only MBIST_STATUS fields without a meaning here: {', '.join(unknown)}")

    # SRAM numbering of the fail bits: the partitions' two each, then the top engine's two
    def engine_srams(path, engine_name):
        text = open(path).read()
        block = re.search(rf"rob_mbist_engine\s+{engine_name}\s*\((.*?)\);", text, re.S).group(1)
        srams = []
        for port in ("read_data_0", "read_data_1"):
            net = re.search(rf"\.{port}\((\w+)\)", block).group(1)
            sram = re.search(rf"rob_sram_128x64\s+(\w+)\s*\((?:(?!\);).)*\.read_data\({net}\)", text, re.S)
            srams.append(sram.group(1))
        return srams

    top = open(top_path).read()
    bank_srams = engine_srams(bank_path, "u_mbist")
    top_srams = engine_srams(top_path, "u_mbist_engine")
    banks = sorted((int(match.group(2)), match.group(1))
                   for match in re.finditer(r"rob_bank\s+(\w+)\s*\((?:(?!\);).)*\.mbist_fail\(bank_mbist_fail\[(\d+)\]\)", top, re.S))
    order = re.search(r"fail_in\s*<=\s*\{([^}]+)\}", control).group(1).replace(" ", "").split(",")
    if order != ["top_fail", "bank_fail"]:
        raise DescriptionError(f"unexpected fail order in {control_path}: {order}")
    numbering = []
    for index, instance in banks:
        for slot, sram in enumerate(bank_srams):
            numbering.append(f"{instance}.{sram}")
    numbering.extend(top_srams)

    return {
        "status_bits": {name: list(bits) for name, bits in fields.items()},
        "status_width": width,
        "ahb_only_bits": {name: list(bits) for name, bits in ahb_fields.items()},
        "source": "0 for a run started over AHB, 1 for one started from the TAP",
        "accept": accept,
        "elements": elements,
        "words": words,
        "cycles": elements * words,
        "ahb_command_offset": f"0x{words_ahb['COMMAND'] * 4:03X}",
        "ahb_status_offset": f"0x{words_ahb['MBIST_STATUS'] * 4:03X}",
        "ahb_command_bit": command_bit,
        "fail_srams": numbering,
    }


# Output

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(text):
    return f"``{text}``"


def describe(chains, segments, outside, spares, modes, tap, mbist, sources):
    flops, enables, gate_count, memory_cells, memory_count = outside
    lines = ["moorea_rob scan, TAP and MBIST", "==============================", "",
             f"Generated by {GENERATOR} from {', '.join(sources)}.", ""]

    lines += ["Chains", "------", ""]
    rows = []
    for chain in chains:
        rows.append([str(chain["chain"]), literal(chain["scan_in"]), literal(chain["scan_out"]), str(chain["length"]),
                     str(chain["top_flops"]), str(chain["partition_flops"]), str(len(chain["lockup_latches"])),
                     "yes" if chain["inverted"] else "no"])
    lines += table(["chain", "scan-in", "scan-out", "length", "top flops", "partition flops", "lockup latches",
                    "inverts"], rows)
    lengths = [chain["length"] for chain in chains]
    lines += [f"The chains hold {min(lengths)} to {max(lengths)} flops, so a load takes {max(lengths)} shift cycles. "
              f"An inverting chain delivers at its scan-out the complement of what entered at its scan-in. "
              f"The order of every chain, cell by cell from scan-in to scan-out, is in "
              f"``moorea_rob_scan_order.tsv`` and ``moorea_rob_scan.json``, with the parity of the data at each "
              f"cell's scan input (1 where the cell sees the scan-in data inverted).", ""]

    lines += ["Order by segment", "~~~~~~~~~~~~~~~~", ""]
    for chain in chains:
        runs = []
        for cell in chain["cells"]:
            key = (cell["level"], cell["clock"], cell["kind"] == "lockup latch") if cell["level"] == "moorea_rob" \
                else (cell["level"], cell["name"].split("/")[0], False)
            if runs and runs[-1][0] == key:
                runs[-1][1].append(cell)
            else:
                runs.append([key, [cell]])
        parts = []
        for (level, where, latch), members in runs:
            if latch:
                parts.extend(f"lockup latch {literal(cell['name'])} ({cell['clock']})" for cell in members)
            elif level == "rob_bank":
                flops_in = sum(1 for cell in members if cell["kind"] != "lockup latch")
                parts.append(f"{literal(where)} segment {chain['chain']} ({flops_in} flops and the lockup latch "
                             f"{literal(members[-1]['name'].split('/')[-1])})")
            elif len(members) == 1:
                parts.append(f"top flop {literal(members[0]['name'])} on {where}")
            else:
                parts.append(f"{len(members)} top flops on {where} ({literal(members[0]['name'])} to {literal(members[-1]['name'])})")
        lines.append(f"Chain {chain['chain']}: " + ", then ".join(parts) + ".")
        lines.append("")

    lines += ["Lockup latches", "~~~~~~~~~~~~~~", ""]
    rows = []
    for chain in chains:
        for cell in chain["lockup_latches"]:
            if cell["level"] == "moorea_rob":
                rows.append([str(chain["chain"]), literal(cell["name"]), cell["cell"], cell["clock"], literal(cell["after"]),
                             cell["transparent"]])
    lines += table(["chain", "latch", "cell", "clock", "follows", "open while"], rows)
    rows = [[str(index), literal(segment["scan_in"]), literal(segment["scan_out"]), str(segment["length"]),
             literal(segment["lockup_latch"]), "yes" if segment["inverted"] else "no"]
            for index, segment in sorted(segments.items())]
    lines += ["Each partition segment ends in a lockup latch on the partition's clock:", ""]
    lines += table(["segment", "rob_bank scan-in", "rob_bank scan-out", "flops", "lockup latch", "inverts"], rows)

    lines += ["Test modes", "----------", ""]
    ports = sorted({port for setting in modes.values() for port in setting["ports"]})
    clocks = sorted({clock for setting in modes.values() for clock in setting["clocks"]})
    rows = []
    for mode, setting in modes.items():
        rows.append([mode] + [setting["ports"].get(port, "free") for port in ports] +
                    [f"{setting['clocks'][clock]['period_ps']:g} ps" if clock in setting["clocks"] else "none" for clock in clocks] +
                    [literal(setting["file"])])
    lines += table(["mode"] + [literal(port) for port in ports] + [f"{literal(clock)} period" for clock in clocks] + ["constraints"], rows)
    shift = modes.get("shift")
    if shift:
        rises = {clock["rise_ps"] for clock in shift["clocks"].values()}
        periods = {clock["period_ps"] for clock in shift["clocks"].values()}
        if len(rises) == 1 and len(periods) == 1:
            lines += [f"In shift every clock runs at {periods.pop():g} ps with its rising edge at {rises.pop():g} ps, "
                      f"so all three are pulsed together.", ""]
    held = sorted({f"{literal(pin)} at {value} in {mode}" for mode, setting in modes.items()
                   for pin, value in setting["pins"].items()})
    lines += ["Values come from the case analysis of each mode's constraints, where \"free\" means not held. "
              + (f"Pins held as well: {', '.join(held)}." if held else ""), ""]

    lines += ["Cells outside the chains", "------------------------", ""]
    rows = [[literal(flop["name"]), flop["cell"], f"{flop['clock']}, {flop['edge']}", flop["reason"]] for flop in flops]
    lines += table(["cell", "type", "clock", "reason"], rows)
    lines += [f"The {gate_count} clock gates are not scanned. Their test enable comes from "
              f"{', '.join(literal(port) for port in enables)}, so every gated clock pulses while shifting. "
              f"The {memory_count} SRAM macros ({', '.join(memory_cells)}) are not scanned either and are "
              f"tested by MBIST.", ""]

    lines += ["Spare flops", "~~~~~~~~~~~", ""]
    rows = [[level, str(len(names)), ", ".join(sorted({clock for _, clock, _ in names})),
             ", ".join(sorted({str(chain) for _, _, chain in names}))]
            for level, names in spares.items()]
    lines += table(["level", "spare flops", "clocks", "chains"], rows)
    lines += ["Each spare cell set holds one scan flop, named ``spare_<set>_flop``, which is stitched like any "
              "other flop of its clock. Its D input is tied low, so capture loads a 0 and shift tests its scan "
              "path. An ECO that takes the flop rewires D and adds loads to QN, whose scan wiring stays. "
              "A partition's spare flops appear in each chain through the partition segment.", ""]

    lines += ["TAP", "---", ""]
    lines += [f"The instruction register has {tap['ir_length']} bits and captures {tap['ir_capture']}. "
              f"{tap['reset_instruction']} is selected in Test-Logic-Reset, and its IDCODE is {tap['idcode']}. "
              f"``tdo`` changes on the {tap['tdo_edge']} edge of ``tck``.", ""]
    rows = [[instruction["opcode"], instruction["name"], f"{instruction['length']} bit{'s' if instruction['length'] > 1 else ''}",
             literal(instruction["capture"]), instruction.get("update", "none")] for instruction in tap["instructions"]]
    other = tap["other_opcodes"]
    rows.append(["any other", other["name"], f"{other['length']} bit", literal(other["capture"]), "none"])
    lines += table(["opcode", "instruction", "data register", "captures", "update"], rows)

    lines += ["MBIST", "-----", ""]
    bits = mbist["status_bits"]

    def field(name):
        msb, lsb = bits[name]
        return f"[{msb}:{lsb}]" if msb != lsb else f"[{lsb}]"

    lines += [f"A start is taken when ``{mbist['accept']}`` holds, and the run then tests all "
              f"{len(mbist['fail_srams'])} SRAMs with March C-: {mbist['elements']} elements of {mbist['words']} words, "
              f"{mbist['cycles']} ``clk`` cycles plus a few to start and finish.", "",
              "From the TAP:", "",
              f"#. Load ``MBIST_START`` ({next(i['opcode'] for i in tap['instructions'] if i['name'] == 'MBIST_START')}) "
              f"and shift a 1 into its data register through Update-DR.",
              f"#. Load ``MBIST_STATUS`` ({next(i['opcode'] for i in tap['instructions'] if i['name'] == 'MBIST_STATUS')}) "
              f"and capture and shift out its data register until done is set.", "",
              "Over AHB:", "",
              f"#. Write bit {mbist['ahb_command_bit']} of ``COMMAND`` ({mbist['ahb_command_offset']}) to 1.",
              f"#. Read ``MBIST_STATUS`` ({mbist['ahb_status_offset']}) until done is set.", ""]
    rows = [[field("busy"), "busy", "a run is in progress"],
            [field("done"), "done", "the run has ended"],
            [field("pass"), "pass", "no SRAM failed, valid with done"],
            [field("source"), "source", mbist["source"]],
            [field("fail"), "fail", "one bit per SRAM, numbered below"]]
    for name, (msb, lsb) in sorted(mbist["ahb_only_bits"].items(), key=lambda item: item[1][1]):
        rows.append([f"[{msb}:{lsb}]" if msb != lsb else f"[{lsb}]", name.replace("_", " "), AHB_ONLY_MEANINGS[name]])
    lines += table(["bits", "field", "meaning"], rows)
    lsb = bits["fail"][1]
    rows = [[f"[{lsb + index}]", literal(name)] for index, name in enumerate(mbist["fail_srams"])]
    lines += table(["status bit", "SRAM"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--chains", required=True, help="the top's chain file")
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--stitch-log", required=True, help="the top's stitching log, for the flops left out")
    parser.add_argument("--partition-stitch-log", required=True)
    parser.add_argument("--sdc-dir", required=True, help="the written per-mode constraints")
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--output", required=True, help="folder for the description")
    args = parser.parse_args()

    try:
        partition = Netlist(args.partition_netlist, "rob_bank")
        partition.index({})
        top = Netlist(args.top_netlist, "moorea_rob")
        top.index({"rob_bank": macro_pins(partition)})

        segments = partition_segments(partition, args.partition_chains)
        clock_ports = {clock_port(partition, segment["lockup_latch"])[0] for segment in segments.values()}
        if len(clock_ports) != 1:
            raise DescriptionError(f"the partition's lockup latches hang on {sorted(clock_ports)}")
        chains = top_chains(top, args.chains, segments, clock_ports.pop())

        chained_top = {cell["name"] for chain in chains for cell in chain["cells"] if cell["level"] == "moorea_rob"}
        chained_partition = {element["name"] for segment in segments.values() for element in segment["elements"]}
        top_outside = outside_chains(top, chained_top, args.stitch_log)
        partition_outside = outside_chains(partition, chained_partition, args.partition_stitch_log)
        flops = top_outside[0] + [dict(flop, name=f"rob_bank/{flop['name']}") for flop in partition_outside[0]]
        gates = top_outside[1] + partition_outside[1]
        memories = top_outside[2] + partition_outside[2]
        banks = sum(1 for instance in top.instances.values() if instance["cell"] == "rob_bank")
        gate_count = len(top_outside[1]) + banks * len(partition_outside[1])
        memory_count = len(top_outside[2]) + banks * len(partition_outside[2])

        spares = {"moorea_rob": [], "rob_bank": []}
        for chain in chains:
            for cell in chain["cells"]:
                if cell["level"] == "moorea_rob" and re.match(r"spare_\d+_flop$", cell["name"]):
                    spares["moorea_rob"].append((cell["name"], cell["clock"], chain["chain"]))
        for index, segment in sorted(segments.items()):
            for element in segment["elements"]:
                if re.match(r"spare_\d+_flop$", element["name"]):
                    spares["rob_bank"].append((element["name"], clock_port(partition, element["name"])[0], f"segment {index}"))

        modes = mode_settings(args.sdc_dir, "moorea_rob", args.modes)
        package = package_values(os.path.join(args.rtl, "rob_pkg.sv"))
        tap = tap_facts(os.path.join(args.rtl, "rob_tap.sv"), package)
        mbist = mbist_facts(os.path.join(args.rtl, "rob_mbist_control.sv"), os.path.join(args.rtl, "rob_mbist_engine.sv"),
                            os.path.join(args.rtl, "rob_ahb.sv"), os.path.join(args.rtl, "moorea_rob.sv"),
                            os.path.join(args.rtl, "rob_bank.sv"), package)
        if len(mbist["fail_srams"]) != memory_count:
            raise DescriptionError(f"{len(mbist['fail_srams'])} SRAMs in the MBIST status, {memory_count} in the netlists")
    except (DescriptionError, OSError, KeyError, AttributeError, ValueError) as error:
        sys.exit(f"test description: FAIL ({type(error).__name__}: {error})")

    os.makedirs(args.output, exist_ok=True)
    sources = [args.chains, args.partition_chains, args.top_netlist, args.partition_netlist, args.sdc_dir, args.rtl]
    shown = [os.path.relpath(path) if not path.startswith("/opt") else path for path in sources]
    summary = {
        "generator": GENERATOR,
        "chains": [{key: value for key, value in chain.items() if key != "lockup_latches"} for chain in chains],
        "partition_segments": {str(index): {key: value for key, value in segment.items() if key != "elements"}
                               for index, segment in sorted(segments.items())},
        "outside_chains": {"flops": flops, "clock_gates": gate_count, "srams": memory_count},
        "modes": modes,
        "tap": tap,
        "mbist": mbist,
    }
    with open(os.path.join(args.output, "moorea_rob_scan.json"), "w") as target:
        json.dump(summary, target, indent=1)
    with open(os.path.join(args.output, "moorea_rob_scan_order.tsv"), "w") as target:
        target.write(f"# generated by {GENERATOR}: chain, position from scan-in, cell, type, clock, parity at the scan input\n")
        for chain in chains:
            for position, cell in enumerate(chain["cells"]):
                target.write(f"{chain['chain']}\t{position}\t{cell['name']}\t{cell['kind']}\t{cell['clock']}\t"
                             f"{int(cell['si_inverted'])}\n")
    enables = sorted({gate["test_enable"] or "no port" for gate in gates})
    memory_cells = sorted({memory["cell"] for memory in memories})
    text = describe(chains, segments, (flops, enables, gate_count, memory_cells, memory_count), spares, modes, tap, mbist,
                    shown)
    with open(os.path.join(args.output, "moorea_rob_test.rst"), "w") as target:
        target.write("\n".join(text))
    lengths = [chain["length"] for chain in chains]
    print(f"test description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain['inverted'] for chain in chains)} inverting, {len(flops)} flops outside the chains, "
          f"{gate_count} clock gates, {memory_count} SRAMs, IR {tap['ir_length']} bits, "
          f"{len(tap['instructions'])} instructions")


if __name__ == "__main__":
    main()
