#!/usr/bin/env python3
"""Floorplan and scan targets of both levels, read from the placed DEFs and the flow settings."""
import argparse
import glob
import os
import re
import sys

# Targets of the specification
PARTITION_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
NOTCH_SHARE = 0.25
NOTCH_TOLERANCE = 0.015
CHANNEL_MAX_UM = 12.0
CHAIN_SPREAD_MAX = 8
HOP_MAX_UM = 25.0
LAYERS = {"partition_signal": "M6", "top_signal": "M7", "top_supply": "M9"}

# Instances and their places
BANK_MASTER = "rob_bank"
SRAM_MASTER = "fakeregfile_128x64"
BANK_ORIENT = {"u_bank0": "N", "u_bank1": "N", "u_bank2": "S", "u_bank3": "S"}
SRAM_ORIENT = "FN"            # MY: the pin edge, the left one in R0, faces the inner corner
CORNER_REACH_UM = 40.0        # outer-corner ports and the ring ports keep this close to their corner
CLOCK_REACH_UM = 2.0          # clk and rst_n at the inner corner itself
PIN_SHIFT_UM = 6.0            # a feed-through pin may leave its partition pin's column by about one strap pitch

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def result(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# Readers

def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            layers = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                layers[pin.group(1)] = (use.group(1) if use else "SIGNAL",
                                        set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2))))
            pins[name] = layers
    return sizes, pins


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"^DIEAREA(.*?);", text, re.S | re.M).group(1)
        self.die = [(float(x) / self.units, float(y) / self.units)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

        # Unplaced components (a floorplan's cells) keep None as their place
        self.components = {}
        for entry in (section(text, "COMPONENTS") or "").split(";"):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not name:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            x, y, orient = (float(place.group(2)) / self.units, float(place.group(3)) / self.units,
                            place.group(4)) if place else (None, None, None)
            self.components[name.group(1).replace("\\", "")] = (name.group(2), x, y, orient)

        self.pins = {}
        for entry in (section(text, "PINS") or "").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            use = re.search(r"USE\s+(\w+)", entry)
            if name and place:
                self.pins[name.group(1).replace("\\", "")] = (
                    float(place.group(2)) / self.units, float(place.group(3)) / self.units,
                    layer.group(1) if layer else None, use.group(1) if use else "SIGNAL")

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            _, x, y, _, count_x, count_y, step_x, _ = match.groups()
            x0, y0 = float(x) / self.units, float(y) / self.units
            self.rows.append((x0, y0, x0 + int(count_x) * float(step_x) / self.units))

        self.nets = {}
        for entry in (section(text, "NETS") or "").split(";\n"):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if name:
                body = entry.split("+")[0]
                self.nets[name.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

        special = section(text, "SPECIALNETS") or ""
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", special))
        regular = section(text, "NETS") or ""
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", regular))


def box_of(component, sizes):
    master, x, y, orient = component
    if x is None:
        return None
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# Checks of the top

def check_top(top, sizes, lef_pins, settings, pdn_text):
    xs = sorted({x for x, _ in top.die})
    ys = sorted({y for _, y in top.die})
    die_x0, die_x1, die_y0, die_y1 = xs[0], xs[-1], ys[0], ys[-1]
    box_area = (die_x1 - die_x0) * (die_y1 - die_y0)
    notch_area = box_area - polygon_area(top.die)
    is_l = len(top.die) == 6 and len(xs) == 3 and len(ys) == 3
    result("outline", is_l, f"{len(top.die)} vertices, box {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um")
    if not is_l:
        return
    arm_x, arm_y = xs[1], ys[1]
    notch_top_right = (die_x1, die_y1) not in top.die and (arm_x, arm_y) in top.die
    share = notch_area / box_area
    result("notch", notch_top_right and abs(share - NOTCH_SHARE) <= NOTCH_TOLERANCE,
           f"{100 * share:.2f}% of the box (target {100 * NOTCH_SHARE:.0f}%), "
           f"{'top-right' if notch_top_right else 'not top-right'}, inner corner at ({arm_x:.2f}, {arm_y:.2f})")

    # Macros
    banks = {name: c for name, c in top.components.items() if c[0] == BANK_MASTER}
    srams = {name: c for name, c in top.components.items() if c[0] == SRAM_MASTER}
    short = {name.split("/")[-1].split(".")[-1]: name for name in banks}
    result("partitions", sorted(short) == sorted(BANK_ORIENT), f"{len(banks)} rob_bank: {', '.join(sorted(short))}")
    if sorted(short) != sorted(BANK_ORIENT):
        return
    box = {key: box_of(banks[name], sizes) for key, name in short.items()}
    for key, want in BANK_ORIENT.items():
        orient = banks[short[key]][3]
        result(f"orientation {key}", orient == want, f"{orient} (wanted {want})")
    for name, component in srams.items():
        result(f"orientation {name}", component[3] == SRAM_ORIENT, f"{component[3]} (wanted {SRAM_ORIENT})")
    result("srams", len(srams) == 2, f"{len(srams)} {SRAM_MASTER} in the top")

    # Places: bottom arm below the notch, left arm beside it, SRAMs in the corner
    in_bottom = all(box[k][1] >= die_y0 and box[k][3] <= arm_y and box[k][0] >= arm_x - 2 for k in ("u_bank0", "u_bank1"))
    in_left = all(box[k][2] <= arm_x and box[k][1] >= arm_y - 2 for k in ("u_bank2", "u_bank3"))
    order = box["u_bank0"][0] < box["u_bank1"][0] and box["u_bank2"][0] < box["u_bank3"][0]
    result("partition places", in_bottom and in_left and order,
           "u_bank0 and u_bank1 in the bottom arm from the corner, u_bank2 outer and u_bank3 notch side in the left arm")
    for name, component in srams.items():
        x0, y0, x1, y1 = box_of(component, sizes)
        result(f"place {name}", x1 <= arm_x and y1 <= arm_y, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), corner up to ({arm_x:.2f}, {arm_y:.2f})")

    # Channels
    channels = {
        "u_bank0 to u_bank1": box["u_bank1"][0] - box["u_bank0"][2],
        "u_bank2 to u_bank3": box["u_bank3"][0] - box["u_bank2"][2],
        "u_bank0 to notch": arm_y - box["u_bank0"][3],
        "u_bank1 to notch": arm_y - box["u_bank1"][3],
        "u_bank3 to notch": arm_x - box["u_bank3"][2],
    }
    for name, width in channels.items():
        result(f"channel {name}", 0 < width <= CHANNEL_MAX_UM, f"{width:.2f} um (at most {CHANNEL_MAX_UM:.0f})")

    # Keep-outs: rows and cells stay the configured halo away from every macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    result("halo settings", halo_x >= 2.0 and halo_y >= 2.0, f"MACRO_ROWS_HALO_X {halo_x}, MACRO_ROWS_HALO_Y {halo_y} (at least 2 um)")
    keepouts = [(x0 - halo_x + 0.01, y0 - halo_y + 0.01, x1 + halo_x - 0.01, y1 + halo_y - 0.01)
                for x0, y0, x1, y1 in (box_of(c, sizes) for c in list(banks.values()) + list(srams.values()))]
    row_height = 0.27
    rows_in = sum(1 for x0, y0, x1 in top.rows
                  if any(x0 < k[2] and x1 > k[0] and y0 < k[3] and y0 + row_height > k[1] for k in keepouts))
    cells_in = []
    for name, component in top.components.items():
        if component[0] in (BANK_MASTER, SRAM_MASTER) or component[0] not in sizes or component[1] is None:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        if any(x0 < k[2] and x1 > k[0] and y0 < k[3] and y1 > k[1] for k in keepouts):
            cells_in.append(name)
    result("keep-outs", rows_in == 0 and not cells_in,
           f"{rows_in} rows and {len(cells_in)} cells inside a macro halo{': ' + ', '.join(cells_in[:3]) if cells_in else ''}")

    # Corner utilization
    corner_cells = 0.0
    for name, component in top.components.items():
        master = component[0]
        if master in (BANK_MASTER, SRAM_MASTER) or master not in sizes or PHYSICAL_ONLY.match(master):
            continue
        if component[1] is None:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        if x1 <= arm_x and y1 <= arm_y:
            corner_cells += (x1 - x0) * (y1 - y0)
    corner_area = (arm_x - die_x0) * (arm_y - die_y0) - sum(
        (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in (box_of(c, sizes) for c in srams.values()))
    print(f"NOTE corner utilization {100 * corner_cells / corner_area:.1f}% "
          f"({corner_cells:.0f} um2 of cells in {corner_area:.0f} um2 beside the SRAMs)")

    check_pins(top, box, arm_x, arm_y, die_x0, die_x1, die_y0, die_y1)

    # Routing layers
    result("top signal layer", settings.get("MAX_ROUTING_LAYER") == LAYERS["top_signal"],
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (wanted {LAYERS['top_signal']})")
    high_pins = [n for n, p in top.pins.items() if p[3] == "SIGNAL" and layer_index(p[2]) > layer_index(LAYERS["top_signal"])]
    high_wires = [l for l in top.signal_layers if layer_index(l) > layer_index(LAYERS["top_signal"])]
    result("top signal shapes", not high_pins and not high_wires,
           f"{len(high_pins)} pins and wires on {sorted(high_wires) or 'no layer'} above {LAYERS['top_signal']}")
    stripes = set(re.findall(r"add_pdn_stripe\b.*?-layer\s+\{?(M\d+)", pdn_text))
    top_stripe = max(stripes, key=layer_index) if stripes else None
    built = max(top.supply_layers, key=layer_index) if top.supply_layers else None
    result("top supply layer", top_stripe == LAYERS["top_supply"] and built == LAYERS["top_supply"],
           f"grid script up to {top_stripe}, layout up to {built} (wanted {LAYERS['top_supply']})")
    bank_supply = {layer for use, layers in lef_pins.get(BANK_MASTER, {}).values() if use in ("POWER", "GROUND") for layer in layers}
    bank_signal = {layer for use, layers in lef_pins.get(BANK_MASTER, {}).values() if use not in ("POWER", "GROUND") for layer in layers}
    result("partition supply pins", bank_supply == {LAYERS["partition_signal"]},
           f"on {sorted(bank_supply)} (wanted {LAYERS['partition_signal']})")
    result("partition signal pins", bool(bank_signal) and all(layer_index(l) <= layer_index(LAYERS["partition_signal"]) for l in bank_signal),
           f"on {sorted(bank_signal)}")


def check_pins(top, box, arm_x, arm_y, die_x0, die_x1, die_y0, die_y1):
    def edge(x, y):
        tolerance = 0.5
        if abs(y - die_y0) < tolerance:
            return "bottom"
        if abs(x - die_x1) < tolerance:
            return "far end"
        if abs(y - die_y1) < tolerance:
            return "top"
        if abs(x - die_x0) < tolerance:
            return "left"
        if abs(y - arm_y) < tolerance and x >= arm_x - tolerance:
            return "notch bottom"
        if abs(x - arm_x) < tolerance and y >= arm_y - tolerance:
            return "notch side"
        return "inside"

    # A pin may step off its partition pin's column by a strap pitch (5.4 um) or so
    def within(x, lo, hi):
        return lo - PIN_SHIFT_UM <= x <= hi + PIN_SHIFT_UM

    rules = [
        (r"writeback_c([01])_", lambda m, x, y: edge(x, y) == "bottom" and within(x, *box_x(f"u_bank{m.group(1)}"))),
        (r"writeback_c([23])_", lambda m, x, y: edge(x, y) == "top" and within(x, *box_x(f"u_bank{m.group(1)}"))),
        (r"(?:dispatch|freelist)_c([01])_", lambda m, x, y: edge(x, y) == "notch bottom" and within(x, *box_x(f"u_bank{m.group(1)}"))),
        (r"(?:dispatch|freelist)_c([23])_", lambda m, x, y: edge(x, y) == "notch side" and y - arm_y <= (die_y1 - arm_y) / 2),
        (r"(?:dispatch_(?:ready|valid|group|mask|pc)|freelist_retire_)",
         lambda m, x, y: edge(x, y).startswith("notch") and abs(x - arm_x) + abs(y - arm_y) <= CORNER_REACH_UM),
        (r"(?:clk|rst_n)$", lambda m, x, y: abs(x - arm_x) + abs(y - arm_y) <= CLOCK_REACH_UM),
        (r"flush_", lambda m, x, y: edge(x, y) == "far end"),
        (r"(?:h\w+|tck|tms|tdi|tdo|trst_n|scan_\w+|test_mode)",
         lambda m, x, y: edge(x, y) in ("left", "bottom") and (x - die_x0) + (y - die_y0) <= CORNER_REACH_UM),
    ]

    def box_x(bank):
        return box[bank][0], box[bank][2]

    wrong = {}
    unplaced = []
    count = 0
    for name, (x, y, layer, use) in top.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        count += 1
        for pattern, rule in rules:
            match = re.match(pattern, name)
            if match:
                if not rule(match, x, y):
                    wrong.setdefault(pattern, []).append(f"{name} at ({x:.2f}, {y:.2f}) {edge(x, y)}")
                break
        else:
            unplaced.append(name)
    for pattern, names in wrong.items():
        result(f"pin side {pattern}", False, f"{len(names)} pins, such as {names[0]}")
    result("pin sides", not wrong and not unplaced,
           f"{count} signal pins; {len(unplaced)} without a rule{': ' + ', '.join(unplaced[:5]) if unplaced else ''}")


# Scan chains

def scan_chains(design):
    """Each chain from its scan_in port as segments of elements, split where it passes a partition.

    Returns None while no flop's SI is driven by another element, that is before stitching.
    """
    loads, net_of = {}, {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            net_of[(inst, pin)] = net

    def master(inst):
        return design.components.get(inst, ("",))[0]

    stitched = False
    for (inst, pin), net in net_of.items():
        if pin == "SI" and any(other != inst and p in ("Q", "QN") for other, p in loads.get(net, [])):
            stitched = True
            break
    if not stitched:
        return None

    # Next element of a chain on a net: a flop's SI, a partition, a lockup latch or a scan mux,
    # searched breadth first through the buffers and inverters that repair put on the way
    def step(net):
        frontier, seen_nets = [net], {net}
        for _ in range(12):
            ranked, following = [], []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    kind = master(inst)
                    if pin == "SI":
                        ranked.append((0, inst, "flop", net_of.get((inst, "QN")) or net_of.get((inst, "Q"))))
                    elif kind == BANK_MASTER and pin.startswith("scan_in"):
                        ranked.append((1, inst, "partition", net_of.get((inst, pin.replace("scan_in", "scan_out")))))
                    elif pin == "D" and kind.startswith("DLL"):
                        ranked.append((2, inst, "latch", net_of.get((inst, "Q"))))
                    elif pin in ("B1", "B2") and kind.startswith("AO22"):
                        # Scan mux in front of a reset flop, which has no scan input of its own.
                        # Repair may swap the two pins of the mux's scan term.
                        for flop, flop_pin in loads.get(net_of.get((inst, "Y")), []):
                            if flop_pin == "D" and master(flop).startswith("DFFASR"):
                                ranked.append((0, flop, "flop", net_of.get((flop, "QN"))))
                    elif pin == "A" and kind.startswith(("BUF", "INV", "HB")):
                        output = net_of.get((inst, "Y"))
                        if output and output not in seen_nets:
                            seen_nets.add(output)
                            following.append(output)
            if ranked:
                return min(ranked)
            if not following:
                return None
            frontier = following
        return None

    # A scan_out port on the net, or behind the buffers and inverters on it
    def reaches_scan_out(net):
        frontier, seen_nets = [net], {net}
        for _ in range(12):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return True
                    output = net_of.get((inst, "Y"))
                    if pin == "A" and master(inst).startswith(("BUF", "INV", "HB")) and output not in seen_nets:
                        seen_nets.add(output)
                        following.append(output)
            if not following:
                return False
            frontier = following
        return False

    chains = {}
    for port in sorted(p for p in design.pins if p.startswith("scan_in")):
        segments, current, net, seen, ends = [], [], port, set(), False
        while net and net not in seen:
            seen.add(net)
            if reaches_scan_out(net):
                ends = True
                break
            found = step(net)
            if not found:
                break
            _, inst, kind, net = found
            if kind == "partition":
                segments.append(current)
                current = []
            else:
                current.append(inst)
        segments.append(current)
        chains[port] = (segments, ends)
    return chains


def check_chains(design, level, sizes, partition_lengths=None):
    chains = scan_chains(design)
    if chains is None:
        print(f"NOTE {level} scan chains: not stitched yet, so lengths and hops are not judged")
        return None
    lengths = {}
    for port, (segments, ends) in chains.items():
        result(f"{level} chain {port}", ends, "reaches a scan_out port" if ends else "stops before any scan_out port")
        flops = sum(1 for segment in segments for inst in segment
                    if design.components[inst][0].startswith(("SDF", "DFFASR")))
        # A top chain passes segment k of each partition it meets
        crossings = len(segments) - 1
        lengths[port] = flops + crossings * (partition_lengths or {}).get(port, 0)
        longest = 0.0
        for segment in segments:
            for a, b in zip(segment, segment[1:]):
                ax0, ay0, ax1, ay1 = box_of(design.components[a], sizes)
                bx0, by0, bx1, by1 = box_of(design.components[b], sizes)
                hop = abs(ax0 + ax1 - bx0 - bx1) / 2 + abs(ay0 + ay1 - by0 - by1) / 2
                longest = max(longest, hop)
        result(f"{level} hops {port}", longest <= HOP_MAX_UM, f"longest {longest:.1f} um (at most {HOP_MAX_UM:.0f})")
    spread = max(lengths.values()) - min(lengths.values()) if lengths else CHAIN_SPREAD_MAX + 1
    result(f"{level} chain lengths", bool(lengths) and spread <= CHAIN_SPREAD_MAX,
           f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops (spread at most {CHAIN_SPREAD_MAX})")
    return lengths


# Checks of the partition

def core_box(design):
    x0 = min(row[0] for row in design.rows)
    x1 = max(row[2] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + 0.27
    return x0, y0, x1, y1


def check_partition(floorplan, placed, sizes, settings, die_script):
    # Core as floorplanned: the outline frozen in the floorplan script
    x0, y0, x1, y1 = core_box(floorplan)
    width = re.search(r"^set\s+width\s+([\d.]+)", die_script, re.M)
    height = re.search(r"^set\s+height\s+([\d.]+)", die_script, re.M)
    if width and height:
        frozen = (float(width.group(1)), float(height.group(1)))
        result("partition core", abs(x1 - x0 - frozen[0]) < 0.06 and abs(y1 - y0 - frozen[1]) < 0.06,
               f"{x1 - x0:.2f} x {y1 - y0:.2f} um (the floorplan script's {frozen[0]:.2f} x {frozen[1]:.2f})")
    else:
        result("partition core", False, "no 'set width' and 'set height' in the partition's floorplan script")

    # Utilization of the placed (or routed) partition: every cell but taps and fillers, and
    # both SRAMs, over the core, against the target within its 3 points
    px0, py0, px1, py1 = core_box(placed)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _, _, _ in placed.components.values()
                    if m in sizes and not PHYSICAL_ONLY.match(m))
    utilization = cell_area / ((px1 - px0) * (py1 - py0))
    result("partition utilization", abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of the {px1 - px0:.2f} x {py1 - py0:.2f} um core "
           f"(target {100 * PARTITION_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points)")
    result("partition signal layer", settings.get("MAX_ROUTING_LAYER") == LAYERS["partition_signal"],
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (wanted {LAYERS['partition_signal']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-config", default="flow/moorea_rob/config.mk")
    parser.add_argument("--top-pdn", default="flow/moorea_rob/pdn.tcl")
    parser.add_argument("--partition-def", required=True, help="the placed or routed partition, for its chains and utilization")
    parser.add_argument("--partition-floorplan-def", required=True, help="the floorplanned partition, for its core")
    parser.add_argument("--partition-config", default="flow/rob_bank/config.mk")
    parser.add_argument("--partition-die-script", default="flow/rob_bank/die_area.tcl")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    for path in [args.top_def, args.top_config, args.top_pdn, args.partition_def, args.partition_floorplan_def,
                 args.partition_config, args.partition_die_script]:
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 1

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    if not lefs:
        print("FAIL input: no LEF found")
        return 1
    sizes, lef_pins = read_lef_sizes(lefs)
    top = Def(args.top_def)

    check_top(top, sizes, lef_pins, read_make_settings(args.top_config), open(args.top_pdn).read())
    partition = Def(args.partition_def)
    check_partition(Def(args.partition_floorplan_def), partition, sizes, read_make_settings(args.partition_config),
                    open(args.partition_die_script).read())
    partition_lengths = check_chains(partition, "partition", sizes)
    check_chains(top, "top", sizes, partition_lengths)

    print(f"{'FAIL' if failures else 'PASS'} floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
