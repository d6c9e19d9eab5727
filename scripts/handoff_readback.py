#!/usr/bin/env python3
"""Read-back of the hand-off views, each once in a clean session."""
import argparse
import glob
import os
import re
import subprocess
import sys

LEVELS = ["rob_bank", "moorea_rob"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture", "mbist"]
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "readback_views.tcl")
# Pins on the notch edges stop this far short of the edge (the top's pin placement)
PIN_SETBACK_UM = 0.08


class Readback:
    def __init__(self, args):
        self.args = args
        self.results = []
        platform = args.platform
        self.tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
        self.cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        self.sram_lef = os.path.join(platform, "lef", "fakeregfile_128x64.lef")
        self.sram_lib = os.path.join(platform, "lib", "NLDM", "fakeregfile_128x64.lib")

    def view(self, *parts):
        return os.path.join(self.args.views, *parts)

    def kit_libs(self, corner):
        libs = []
        for vt in ("RVT", "LVT", "SLVT"):
            libs += [path for path in sorted(glob.glob(os.path.join(self.args.platform, "lib", "NLDM",
                                                                      f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))
                     if "_250407" not in path]
        return libs + [self.sram_lib]

    def record(self, name, faults, detail):
        self.results.append((name, not faults))
        if faults:
            print(f"readback {name}: FAIL ({'; '.join(faults[:5])})")
        else:
            print(f"readback {name}: PASS ({detail})")

    def session(self, name, check, design, netlist, view_lefs, view_libs, corner="SS", **extra):
        """An OpenROAD session; every warning or error after the kit's files is a fault"""
        log = os.path.join(self.args.folder, f"{name.replace('/', '_')}.log")
        environment = dict(os.environ, CHECK=check, DESIGN=design, NETLIST=netlist,
                           KIT_LEFS=" ".join([self.tech_lef] + self.cell_lefs + [self.sram_lef]),
                           KIT_LIBS=" ".join(self.kit_libs(corner)),
                           VIEW_LEFS=" ".join(view_lefs), VIEW_LIBS=" ".join(view_libs), **extra)
        missing = [path for path in [netlist] + view_lefs + view_libs + [extra.get("SPEF", ""), extra.get("SDC", "")]
                   if path and not os.path.exists(path)]
        if missing:
            return None, [f"missing {path}" for path in missing]
        try:
            with open(log, "w") as output:
                status = subprocess.run(["openroad", "-threads", str(self.args.threads), "-no_init", "-exit", SESSION],
                                        stdout=output, stderr=subprocess.STDOUT, env=environment,
                                        timeout=self.args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, [f"no answer in {self.args.timeout} s, see {log}"]
        text = open(log).read()
        faults = []
        if "readback: views" not in text:
            faults.append(f"stopped before the views, see {log}")
        else:
            after = text.split("readback: views", 1)[1]
            faults += [line.strip() for line in after.splitlines()
                       if re.match(r"\s*\[(WARNING|ERROR) ", line) or line.startswith("Error")]
            faults += [line[len("readback-fault: "):] for line in after.splitlines() if line.startswith("readback-fault: ")]
        if status != 0:
            faults.append(f"exit {status}, see {log}")
        return text, faults

    # Netlists and parasitics, with the partition's LEF and Liberty at every corner
    def netlists(self):
        text, faults = self.session("netlist/rob_bank", "netlist", "rob_bank", self.view("netlist", "rob_bank.v"),
                                    [], [], SPEF=self.view("spef", "rob_bank.spef"))
        self.record("netlist+spef/rob_bank", faults + annotation_faults(text), cells_detail(text))
        for corner in CORNERS:
            text, faults = self.session(f"netlist/moorea_rob_{corner}", "netlist", "moorea_rob",
                                        self.view("netlist", "moorea_rob.v"), [self.view("lef", "rob_bank.lef")],
                                        [self.view("lib", f"rob_bank_{corner}.lib")], corner,
                                        SPEF=self.view("spef", "moorea_rob.spef"))
            self.record(f"netlist+spef/moorea_rob with rob_bank.lef and rob_bank_{corner}.lib",
                        faults + annotation_faults(text), cells_detail(text))

    # The top as a block: its LEF and each corner's Liberty in a host that instantiates it
    def block(self):
        lef = self.args.lef or self.view("lef", "moorea_rob.lef")
        host = os.path.join(self.args.folder, "moorea_rob_host.v")
        try:
            write_host(self.view("netlist", "moorea_rob.v"), "moorea_rob", host)
        except (OSError, ValueError) as error:
            self.record("lef+lib/moorea_rob", [str(error)], "")
            return
        for corner in CORNERS:
            text, faults = self.session(f"block/moorea_rob_{corner}", "block", "moorea_rob_host", host, [lef],
                                        [self.view("lib", f"moorea_rob_{corner}.lib")], corner, BLOCK="moorea_rob")
            detail = re.search(r"readback: (\d+ ports, .*)", text or "")
            self.record(f"lef+lib/moorea_rob_{corner}", faults, detail.group(1) if detail else "")

    # The LEF's shapes against the die of the final layout
    def outline(self):
        import klayout.db as kdb
        lef = self.args.lef or self.view("lef", "moorea_rob.lef")
        faults = []
        try:
            scale, points = die_area(self.args.die_def)
            macro = read_macro(lef, "moorea_rob")
        except (OSError, ValueError) as error:
            self.record("lef outline/moorea_rob", [str(error)], "")
            return
        to_dbu = lambda value: int(round(value * scale))
        die = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in points]))
        box = die.bbox()
        if (to_dbu(macro["size"][0]), to_dbu(macro["size"][1])) != (box.width(), box.height()):
            faults.append(f"SIZE {macro['size']} is not the die's box {box.width() / scale} x {box.height() / scale}")

        def region(rects):
            return kdb.Region([kdb.Box(*(to_dbu(value) for value in rect)) for rect in rects])

        for layer, rects in macro["obs"].items():
            outside = region(rects) - die
            if not outside.is_empty():
                faults.append(f"obstruction on {layer} reaches {outside.area() / scale ** 2:.1f} um2 outside the die, "
                              f"at {outside.bbox()}")
        for layer in [f"M{index}" for index in range(1, 10)]:
            uncovered = die - region(macro["obs"].get(layer, []))
            if not uncovered.is_empty():
                faults.append(f"{layer} leaves {uncovered.area() / scale ** 2:.1f} um2 of the die without obstruction")
        reach = to_dbu(PIN_SETBACK_UM) + 1
        far = []
        for name, pin in macro["pins"].items():
            shapes = region([rect for _, rect in pin["rects"]])
            if not (shapes - die).is_empty():
                faults.append(f"pin {name} lies outside the die")
            elif pin["use"] == "SIGNAL" and (shapes.sized(reach) - die).is_empty():
                far.append(name)
        if far:
            faults.append(f"{len(far)} pins farther than {PIN_SETBACK_UM} um from an edge, such as {far[0]}")
        supply = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        if sorted(supply) != ["VDD", "VSS"]:
            faults.append(f"supply pins {supply}")
        notch = kdb.Region(box) - die
        self.record("lef outline/moorea_rob", faults,
                    f"{len(macro['pins'])} pins inside the die, obstructions on {len(macro['obs'])} layers clear of "
                    f"the notch ({notch.area() / scale ** 2:.0f} um2)")

    # Each mode's constraints on the netlist of its level, or only the files given in their place
    def constraints(self):
        for level in LEVELS:
            view_lefs = [self.view("lef", "rob_bank.lef")] if level == "moorea_rob" else []
            view_libs = [self.view("lib", "rob_bank_SS.lib")] if level == "moorea_rob" else []
            for mode in MODES:
                sdc = self.args.sdc.get(f"{level}_{mode}", self.view("sdc", f"{level}_{mode}.sdc"))
                if self.args.sdc and f"{level}_{mode}" not in self.args.sdc:
                    continue
                text, faults = self.session(f"sdc/{level}_{mode}", "sdc", level, self.view("netlist", f"{level}.v"),
                                            view_lefs, view_libs, SDC=sdc)
                clocks = re.findall(r"readback: clock (\S+) period", text or "")
                if text is not None and not clocks:
                    faults.append("no clock")
                self.record(f"sdc/{level}_{mode}", faults, f"clocks {' '.join(clocks)}")

    # Each corner's Liberty from a session of its own: with several corners loaded, the fast
    # view takes the slow clock-to-output and would hide hold misses at the level above
    def corners(self):
        for level in LEVELS:
            views = {corner: self.args.lib.get(f"{level}_{corner}", self.view("lib", f"{level}_{corner}.lib"))
                     for corner in CORNERS}
            try:
                arcs = {corner: clock_arcs(path) for corner, path in views.items()}
            except (OSError, ValueError) as error:
                self.record(f"lib corners/{level}", [str(error)], "")
                continue
            faults = []
            shared = set.intersection(*(set(table) for table in arcs.values()))
            if not shared:
                faults.append("no clock-to-output arc in all three corners")
            for slower, faster in zip(CORNERS, CORNERS[1:]):
                out_of_order = sorted(arc for arc in shared if arcs[faster][arc] >= arcs[slower][arc])
                if out_of_order:
                    pin, kind = out_of_order[0]
                    faults.append(f"{len(out_of_order)} of {len(shared)} arcs not faster at {faster} than at {slower}, "
                                  f"such as {pin} {kind} {arcs[faster][(pin, kind)]:.1f} ps against "
                                  f"{arcs[slower][(pin, kind)]:.1f} ps")
            ratio = sorted(arcs["FF"][arc] / arcs["SS"][arc] for arc in shared) if shared else [0]
            self.record(f"lib corners/{level}", faults,
                        f"{len(shared)} clock-to-output arcs, each faster at TT than SS and at FF than TT, "
                        f"FF at {ratio[len(ratio) // 2]:.2f} of SS (median)")

    # GDS of both levels in KLayout
    def gds(self):
        import klayout.db as kdb
        for level in LEVELS:
            path = self.view("gds", f"{level}.gds")
            faults = []
            layout = kdb.Layout()
            try:
                layout.read(path)
            except (RuntimeError, OSError) as error:
                self.record(f"gds/{level}", [f"unreadable: {error}"], "")
                continue
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [level]:
                faults.append(f"top cells {tops}")
                self.record(f"gds/{level}", faults, "")
                continue
            top = layout.top_cell()
            empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                            if layout.cell(index).bbox().empty() and not layout.cell(index).name.startswith("fakeregfile")})
            if empty:
                faults.append(f"empty cells {empty[:5]}")
            detail = f"top cell {level}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um"
            if level == "moorea_rob":
                bank = layout.cell("rob_bank")
                placed = sum(1 for instance in top.each_inst() if instance.cell_index == bank.cell_index()) if bank else 0
                if bank is None or bank.bbox().empty() or placed != 4:
                    faults.append(f"rob_bank merged {placed} times, {'empty' if bank is None or bank.bbox().empty() else 'drawn'}")
                scale, points = die_area(self.args.die_def)
                die = kdb.Polygon([kdb.Point(x, y) for x, y in points]).bbox()
                if abs(top.dbbox().width() - die.width() / scale) > 0.01 or abs(top.dbbox().height() - die.height() / scale) > 0.01:
                    faults.append(f"box {top.dbbox()} is not the die's")
                detail += f", rob_bank merged {placed} times"
            self.record(f"gds/{level}", faults, detail)


def clock_arcs(path):
    """Smallest clock-to-output delay of each output pin and table kind in a timing view, in its units"""
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)', text, re.S | re.M):
        if not re.search(r"direction\s*:\s*output", pin.group(2)):
            continue
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)(?=timing\s*\(\s*\)|\Z)", pin.group(2), re.S):
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", timing.group(1)):
                continue
            for kind, values in re.findall(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;",
                                           timing.group(1), re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                if not numbers:
                    raise ValueError(f"{path}: {pin.group(1)} {kind} has no values")
                arcs[(pin.group(1), kind)] = min(numbers + [arcs.get((pin.group(1), kind), float("inf"))])
    if not arcs:
        raise ValueError(f"{path}: no clock-to-output arc")
    return arcs


def annotation_faults(text):
    if text is None:
        return []
    if not re.search(r"readback: \d+ drivers without parasitics", text):
        return ["no parasitic annotation report"]
    return []


def cells_detail(text):
    cells = re.search(r"readback: (\d+ cells, \d+ without a Liberty cell)", text or "")
    drivers = re.search(r"readback: (\d+ drivers without parasitics, \d+ of them with no load)", text or "")
    return f"{cells.group(1)}, {drivers.group(1)}" if cells and drivers else ""


def die_area(def_path):
    scale = None
    for line in open(def_path):
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            scale = int(units.group(1))
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            if scale is None:
                raise ValueError(f"no UNITS DISTANCE before DIEAREA in {def_path}")
            return scale, points
    raise ValueError(f"no DIEAREA in {def_path}")


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {name}\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {name} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError(f"MACRO {name} has no SIZE")
    macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obs": {}}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin.group(2))
        macro["pins"][pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": shapes(pin.group(2))}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        for layer, rect in shapes(obs.group(1)):
            macro["obs"].setdefault(layer, []).append(rect)
    return macro


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        rect = re.match(r"\s*RECT\s+(?:MASK \d+\s+)?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if rect:
            found.append((layer, tuple(float(value) for value in rect.groups())))
        elif re.match(r"\s*POLYGON", line):
            raise ValueError("a POLYGON shape, which this read-back does not take")
    return found


def write_host(netlist, module, path):
    """A host netlist that instantiates the block on ports of the same names"""
    text = open(netlist).read()
    match = re.search(rf"module\s+{module}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise ValueError(f"no module {module} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(2), re.M)
    names = [name.strip() for _, _, names in declarations for name in names.split(",")]
    with open(path, "w") as host:
        host.write(f"// generated by scripts/handoff_readback.py from {os.path.basename(netlist)}\n")
        host.write(f"module {module}_host ({', '.join(names)});\n")
        for direction, width, names_text in declarations:
            host.write(f"  {direction} {width or ''}{names_text.strip()};\n")
        host.write(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        host.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--die-def", required=True, help="the top's final DEF, for the die polygon")
    parser.add_argument("--folder", required=True, help="folder for the sessions' logs")
    parser.add_argument("--only", default="netlist,block,outline,sdc,corners,gds", help="checks to run, comma-separated")
    parser.add_argument("--lef", help="a LEF of moorea_rob in place of the hand-off's")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL_MODE=FILE",
                        help="constraints to read in place of the hand-off's, which are then left out, "
                             "such as moorea_rob_func=FILE")
    parser.add_argument("--lib", action="append", default=[], metavar="LEVEL_CORNER=FILE",
                        help="a timing view in place of the hand-off's, such as rob_bank_FF=FILE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.sdc = dict(item.split("=", 1) for item in args.sdc)
    args.lib = dict(item.split("=", 1) for item in args.lib)
    os.makedirs(args.folder, exist_ok=True)

    readback = Readback(args)
    checks = {"netlist": readback.netlists, "block": readback.block, "outline": readback.outline,
              "sdc": readback.constraints, "corners": readback.corners, "gds": readback.gds}
    for name in args.only.split(","):
        if name not in checks:
            sys.exit(f"handoff readback: no check named {name}")
        checks[name]()
    passed = sum(1 for _, ok in readback.results if ok)
    failed = len(readback.results) - passed
    print(f"handoff readback: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not readback.results else 0)


if __name__ == "__main__":
    main()
