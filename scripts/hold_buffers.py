#!/usr/bin/env python3
"""Hold buffers of the top by the stage that added them and by where their chains end."""
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_spares import read_def  # noqa: E402

HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
OUTPUT_FAMILIES = (("freelist", "freelist_*"), ("dispatch_ready", "dispatch_ready"), ("window", "window_*"))
KINDS = ("top_register", "sram_macro", "top_output", "other")
FIELDS = {"hold": 3, "master": 3, "pin": 5, "port": 4, "budget": 3, "instances": 2}


class Failure(Exception):
    pass


def read_dump(path):
    """Hold buffers, cell pins, ports and budget groups that scripts/hold_buffers.tcl wrote"""
    dump = {"holds": {}, "masters": {}, "pins": {}, "ports": {}, "budgets": [], "instances": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields) or dump["instances"] is not None:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        kind = fields[0]
        if kind == "hold":
            dump["holds"][fields[1]] = fields[2]
        elif kind == "master":
            dump["masters"][fields[1]] = fields[2]
        elif kind == "pin":
            dump["pins"][(fields[1], fields[2])] = (fields[3], fields[4])
        elif kind == "port":
            dump["ports"][fields[1]] = (fields[2], fields[3])
        elif kind == "budget":
            dump["budgets"].append((fields[1], fields[2].split()))
        else:
            dump["instances"] = int(fields[1])
    if dump["instances"] is None:
        raise Failure(f"{path} is cut short (no instance count)")
    return dump


class Netlist:
    """Drivers and loads of the final DEF's signal nets, with pin directions from the final database"""

    def __init__(self, path, dump):
        self.components, nets = read_def(path)
        self.dump = dump
        self.net_of = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inouts = set()
        for net, terms in nets.items():
            for term in terms:
                direction, use = self.direction(term)
                if use in ("POWER", "GROUND"):
                    continue
                self.net_of[term] = net
                if direction == "INOUT":
                    self.inouts.add(net)
                elif (direction == "INPUT") == (term[0] == "PIN"):
                    self.drivers[net].append(term)
                else:
                    self.loads[net].append(term)

        self.buffers = {}
        for master in dump["masters"]:
            if not BUFFER.match(master):
                continue
            signals = [(pin, io) for (name, pin), (io, use) in dump["pins"].items()
                       if name == master and use not in ("POWER", "GROUND")]
            inputs = [pin for pin, io in signals if io == "INPUT"]
            outputs = [pin for pin, io in signals if io == "OUTPUT"]
            if len(inputs) != 1 or len(outputs) != 1 or len(signals) != 2:
                raise Failure(f"{master} is named as a buffer but has the pins {signals}")
            self.buffers[master] = (inputs[0], outputs[0])

    def master(self, instance):
        if instance not in self.components:
            raise Failure(f"{instance} is in a net of the DEF but not among its components")
        return self.components[instance][0]

    def direction(self, term):
        instance, pin = term
        if instance == "PIN":
            if pin not in self.dump["ports"]:
                raise Failure(f"port {pin} of the DEF is not in the final database")
            return self.dump["ports"][pin]
        master = self.master(instance)
        if (master, pin) not in self.dump["pins"]:
            raise Failure(f"{instance}/{pin}: {master} has no pin {pin} in the final database")
        return self.dump["pins"][(master, pin)]

    def is_buffer(self, term):
        return term[0] != "PIN" and self.master(term[0]) in self.buffers

    def net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise Failure(f"{instance}/{pin} is on no net")
        if net in self.inouts:
            raise Failure(f"net {net} of {instance}/{pin} has a bidirectional pin")
        return net

    def sinks(self, instance, seen):
        """Pins behind the buffer, through buffers and inverters"""
        net = self.net(instance, self.buffers[self.master(instance)][1])
        if not self.loads[net]:
            raise Failure(f"{instance} drives nothing (net {net})")
        found = []
        for term in self.loads[net]:
            if not self.is_buffer(term):
                found.append(term)
                continue
            if term[0] in seen:
                raise Failure(f"buffers loop at {term[0]}")
            seen.add(term[0])
            found += self.sinks(term[0], seen)
        return found

    def source(self, instance):
        """Driver ahead of the buffer, back through buffers and inverters"""
        seen = {instance}
        while True:
            net = self.net(instance, self.buffers[self.master(instance)][0])
            if len(self.drivers[net]) != 1:
                raise Failure(f"net {net} ahead of {instance} has {len(self.drivers[net])} drivers")
            term = self.drivers[net][0]
            if not self.is_buffer(term):
                return term
            if term[0] in seen:
                raise Failure(f"buffers loop at {term[0]}")
            seen.add(term[0])
            instance = term[0]


def budget_group(port, budgets):
    groups = [group for group, patterns in budgets if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    if len(groups) > 1:
        raise Failure(f"partition port {port} is in the budget groups {', '.join(groups)}")
    return groups[0] if groups else "none"


def output_family(port):
    for family, pattern in OUTPUT_FAMILIES:
        if fnmatch.fnmatchcase(port, pattern):
            return family
    return "other"


def classify(netlist, term, source, budgets, partition, sram):
    """Group of one sink: partition inputs first, then chains from a partition output, then the sink's kind"""
    instance, pin = term
    master = None if instance == "PIN" else netlist.master(instance)
    kind = netlist.dump["masters"].get(master)
    if kind == "BLOCK" and master not in (partition, sram):
        raise Failure(f"{instance}/{pin}: macro {master} is neither the partition nor an SRAM")
    if master == partition:
        return "partition_in:" + budget_group(pin, budgets)
    if source[0] != "PIN" and netlist.master(source[0]) == partition:
        return "partition_out:" + output_family(source[1])
    if instance == "PIN":
        return "top_output"
    if master == sram:
        return "sram_macro"
    if REGISTER.match(master):
        return "top_register"
    return "other"


def table_text(rows, columns):
    width = max(len(row[0]) for row in rows)
    lines = []
    for row in rows:
        lines.append(row[0].ljust(width) + "".join(str(cell).rjust(max(8, len(column) + 2))
                                                   for cell, column in zip(row[1:], columns)))
    return lines


def report(arguments):
    folder = pathlib.Path(arguments.folder)
    stages = [(label, read_dump(folder / f"{label}.tsv")) for label in arguments.stages]
    final = stages[-1][1]
    for label in arguments.copies:
        copied = read_dump(folder / f"copy_{label}.tsv")
        original = dict(stages).get(label)
        if original is None:
            raise Failure(f"the copy of {label} names no stage")
        if set(copied["holds"]) != set(original["holds"]):
            raise Failure(f"the next stage's copy of {label} has {len(copied['holds'])} hold buffers, "
                          f"the stage {len(original['holds'])}")
    if not final["budgets"]:
        raise Failure(f"{folder / (stages[-1][0] + '.tsv')} has no budget groups")

    netlist = Netlist(arguments.def_file, final)
    in_def = {name for name in netlist.components if HOLD.match(name)}
    if in_def != set(final["holds"]):
        raise Failure(f"{arguments.def_file} has {len(in_def)} hold buffers, the final database "
                      f"{len(final['holds'])} ({len(in_def ^ set(final['holds']))} differ)")

    # Group of every final hold buffer
    budgets = final["budgets"]
    columns = ([f"partition_in:{group}" for group, _ in budgets] + ["partition_in:none"]
               + [f"partition_out:{family}" for family, _ in OUTPUT_FAMILIES] + ["partition_out:other"] + list(KINDS))
    group_of = {}
    shared = 0
    for name in sorted(in_def):
        if netlist.master(name) not in netlist.buffers:
            raise Failure(f"{name} is a {netlist.master(name)}, not a buffer")
        source = netlist.source(name)
        counts = collections.Counter(classify(netlist, term, source, budgets, arguments.partition, arguments.sram)
                                     for term in netlist.sinks(name, {name}))
        shared += len(counts) > 1
        group_of[name] = max(counts, key=lambda group: (counts[group], -columns.index(group)))

    # New and removed by name; a buffer that comes back after removal counts at the stage where it came last
    labels = [label for label, _ in stages]
    new, removed, present = {}, {}, {}
    last_new = {}
    previous = set()
    for label, dump in stages:
        names = set(dump["holds"])
        new[label], removed[label], present[label] = names - previous, previous - names, len(names)
        for name in new[label]:
            last_new[name] = label
        previous = names
    cells = collections.Counter()
    for label in labels:
        for name in new[label]:
            if name in group_of and last_new[name] == label:
                cells[(group_of[name], label)] += 1
            else:
                cells[("gone_before_final", label)] += 1

    rows = []
    for group in columns + ["gone_before_final"]:
        counts = [cells[(group, label)] for label in labels]
        rows.append([group] + counts + [sum(counts)])
    for title, values in (("new", [len(new[label]) for label in labels]),
                          ("removed", [len(removed[label]) for label in labels])):
        rows.append([title] + values + [sum(values)])
    rows.append(["in_database"] + [present[label] for label in labels] + [len(in_def)])

    # Balance
    grouped = sum(row[-1] for row in rows[:len(columns)])
    for label in labels:
        column = sum(cells[(group, label)] for group in columns + ["gone_before_final"])
        if column != len(new[label]):
            raise Failure(f"{label}: {column} hold buffers by group, {len(new[label])} new")
    added = sum(len(new[label]) for label in labels) - sum(len(removed[label]) for label in labels)
    if not grouped == added == len(in_def) == len(group_of):
        raise Failure(f"unbalanced: {grouped} by group, {added} added less removed, {len(in_def)} in the final DEF")

    header = ["group"] + labels + ["total"]
    with open(arguments.table, "w") as table:
        for row in [header] + rows:
            table.write("\t".join(str(cell) for cell in row) + "\n")
    print(f"hold buffers of {arguments.title}: {len(in_def)} in {arguments.def_file}, "
          + ", ".join(f"{len(new[label])} new at {label}" for label in labels if new[label]))
    for line in table_text([header] + rows, header[1:]):
        print(line)
    print(f"hold buffers of {arguments.title}: {shared} reach sinks of more than one group and count under "
          "the group of most sinks (a tie under the group listed first)")
    print(f"hold buffers of {arguments.title}: table in {arguments.table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the dumps, LABEL.tsv and copy_LABEL.tsv")
    parser.add_argument("--stages", nargs="+", required=True, help="stage labels in flow order, the final one last")
    parser.add_argument("--copies", nargs="*", default=[], help="stages whose copy in the next stage's folder must match")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--partition", default="rob_bank")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--title", default="moorea_rob")
    parser.add_argument("--table", required=True, help="TSV written")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Failure as failure:
        sys.exit(f"hold buffers: FAIL ({failure})")


if __name__ == "__main__":
    main()
