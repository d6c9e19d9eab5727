#!/usr/bin/env python3
"""Cells added after synthesis on the top's partition-pin paths and in all, by group, stage and cell kind,
and the hold cells among them."""
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from check_spares import read_def  # noqa: E402
from spares_plan import read_netlist_names  # noqa: E402

SPARE = re.compile(r"^spare_\d+_")
# Hold cells are every cell added from the clock tree on, whatever its name, but for those that the
# design-rule and setup repairs name as theirs, and a delay cell counts under any name.
HOLD_NAME = re.compile(r"^hold\d+$")
OTHER_REPAIR_NAME = re.compile(r"^(load_slew|wire|max_length|rebuffer|remap|split|clone)\d+$")
DELAY_MASTER = re.compile(r"^(HB|DLY)")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
OUTPUT_FAMILIES = (("freelist", "freelist_*"), ("dispatch_ready", "dispatch_ready"), ("window", "window_*"))
KINDS = ("top_register", "sram_macro", "top_output", "other")
# Added buffering cells that are neither hold nor repair cells of a data path
SET_ASIDE = ("clock_tree", "unused_spare")
FIELDS = {"cell": 4, "master": 3, "pin": 5, "port": 4, "budget": 3, "instances": 2}


class Failure(Exception):
    pass


def read_dump(path):
    """Cells, master pins, ports and budget groups that scripts/hold_buffers.tcl wrote"""
    dump = {"cells": {}, "masters": {}, "pins": {}, "ports": {}, "budgets": [], "instances": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields) or dump["instances"] is not None:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        kind = fields[0]
        if kind == "cell":
            # The database escapes brackets in names, the DEF reader and netlist reader drop the escapes
            dump["cells"][fields[1].replace("\\", "")] = (fields[2], fields[3])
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
    if dump["instances"] != len(dump["cells"]):
        raise Failure(f"{path} lists {len(dump['cells'])} cells of {dump['instances']}")
    return dump


def buffering_masters(dump):
    """Input and output pin of every master with exactly one signal input and one signal output"""
    signals = collections.defaultdict(list)
    for (master, pin), (io, use) in dump["pins"].items():
        if use not in ("POWER", "GROUND"):
            signals[master].append((pin, io))
    buffers = {}
    for master, pins in signals.items():
        inputs = [pin for pin, io in pins if io == "INPUT"]
        outputs = [pin for pin, io in pins if io == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and len(pins) == 2:
            buffers[master] = (inputs[0], outputs[0])
    return buffers


def added_buffering(dump, synthesized):
    """Cells of a stage that synthesis did not make and that have one input and one output"""
    buffers = buffering_masters(dump)
    return {name: master for name, (master, _) in dump["cells"].items()
            if name not in synthesized and master in buffers}


class Netlist:
    """Drivers and loads of a DEF's signal nets, with pin directions from its database dump"""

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
        self.buffers = buffering_masters(dump)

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

    def drives_clock(self, instance):
        return self.dump["cells"][instance][1] == "clock"

    def net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise Failure(f"{instance}/{pin} is on no net")
        if net in self.inouts:
            raise Failure(f"net {net} of {instance}/{pin} has a bidirectional pin")
        return net

    def output(self, instance):
        return self.net_of.get((instance, self.buffers[self.master(instance)][1]))

    def sinks(self, instance, seen):
        """Pins behind the cell, through buffering cells"""
        net = self.net(instance, self.buffers[self.master(instance)][1])
        if not self.loads[net]:
            raise Failure(f"{instance} drives nothing (net {net})")
        found = []
        for term in self.loads[net]:
            if not self.is_buffer(term):
                found.append(term)
                continue
            if term[0] in seen:
                raise Failure(f"buffering loops at {term[0]}")
            seen.add(term[0])
            found += self.sinks(term[0], seen)
        return found

    def source(self, instance):
        """Driver ahead of the cell, back through buffering cells"""
        seen = {instance}
        while True:
            net = self.net(instance, self.buffers[self.master(instance)][0])
            if len(self.drivers[net]) != 1:
                raise Failure(f"net {net} ahead of {instance} has {len(self.drivers[net])} drivers")
            term = self.drivers[net][0]
            if not self.is_buffer(term):
                return term
            if term[0] in seen:
                raise Failure(f"buffering loops at {term[0]}")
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


def top_group(netlist, name, budgets, columns, arguments):
    """Group of one added cell of the top, and whether its sinks fall in more than one group.
    A cell that reaches any partition pin counts under the partition groups, the one of most sinks."""
    if netlist.drives_clock(name):
        return "clock_tree", False
    if SPARE.match(name) and not netlist.loads.get(netlist.output(name)):
        return "unused_spare", False
    source = netlist.source(name)
    counts = collections.Counter(classify(netlist, term, source, budgets, arguments.partition, arguments.sram)
                                 for term in netlist.sinks(name, {name}))
    boundary = [group for group in counts if group.startswith("partition_")]
    choices = boundary or list(counts)
    return max(choices, key=lambda group: (counts[group], -columns.index(group))), len(counts) > 1


def partition_cells(arguments, budgets):
    """Added cells of the partition between each port and its first cell that does not buffer,
    under the port's group, inputs first"""
    dump = read_dump(arguments.bank_dump)
    synthesized = read_names(arguments.bank_netlist)
    netlist = Netlist(arguments.bank_def, dump)
    if set(netlist.components) != set(dump["cells"]):
        raise Failure(f"{arguments.bank_def} and the partition's final database hold different cells")
    ports = sorted(dump["ports"].items(), key=lambda item: (item[1][0] != "INPUT", item[0]))
    group_of, ports_of = {}, collections.Counter()
    for port, (direction, use) in ports:
        if use in ("POWER", "GROUND"):
            continue
        if direction == "INPUT":
            group = "partition_in:" + budget_group(port, budgets)
        elif direction == "OUTPUT":
            group = "partition_out:" + output_family(port)
        else:
            raise Failure(f"partition port {port} is {direction}")
        net = netlist.net_of.get(("PIN", port))
        if net is None:
            raise Failure(f"partition port {port} is on no net")
        chain = []
        if direction == "INPUT":
            pending = [net]
            while pending:
                for term in netlist.loads[pending.pop()]:
                    if netlist.is_buffer(term) and not netlist.drives_clock(term[0]) and term[0] not in chain:
                        chain.append(term[0])
                        pending.append(netlist.net(term[0], netlist.buffers[netlist.master(term[0])][1]))
        else:
            while len(netlist.drivers[net]) == 1 and netlist.is_buffer(netlist.drivers[net][0]):
                instance = netlist.drivers[net][0][0]
                if instance in chain:
                    raise Failure(f"buffering loops at {instance}")
                chain.append(instance)
                net = netlist.net(instance, netlist.buffers[netlist.master(instance)][0])
        for instance in chain:
            if instance not in synthesized:
                ports_of[instance] += 1
                group_of.setdefault(instance, group)
    shared = sum(count > 1 for count in ports_of.values())
    return {name: (netlist.master(name), group) for name, group in group_of.items()}, shared


def read_names(path):
    try:
        names = read_netlist_names(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not names:
        raise Failure(f"{path} has no cells")
    return names


def table_text(rows):
    width = max(len(str(row[0])) for row in rows)
    lines = []
    for row in rows:
        lines.append(str(row[0]).ljust(width) + "".join(str(cell).rjust(max(8, len(str(column)) + 2))
                                                       for cell, column in zip(row[1:], rows[0][1:])))
    return lines


def write_table(path, rows):
    with open(path, "w") as table:
        for row in rows:
            table.write("\t".join(str(cell) for cell in row) + "\n")


def report(arguments):
    folder = pathlib.Path(arguments.folder)
    synthesized = read_names(arguments.netlist)
    stages = [(label, read_dump(folder / f"{label}.tsv")) for label in arguments.stages]
    final = stages[-1][1]
    for label in arguments.copies:
        copied = read_dump(folder / f"copy_{label}.tsv")
        original = dict(stages).get(label)
        if original is None:
            raise Failure(f"the copy of {label} names no stage")
        differ = set(copied["cells"].items()) ^ set(original["cells"].items())
        if differ:
            raise Failure(f"the next stage's copy of {label} differs in {len(differ)} cells")
    if not final["budgets"]:
        raise Failure(f"{folder / (stages[-1][0] + '.tsv')} has no budget groups")

    # Same cells in the DEF and the final database, and the synthesized ones under their names
    netlist = Netlist(arguments.def_file, final)
    if set(netlist.components) != set(final["cells"]):
        raise Failure(f"{arguments.def_file} has {len(netlist.components)} cells, the final database "
                      f"{len(final['cells'])} ({len(set(netlist.components) ^ set(final['cells']))} differ)")
    lost = synthesized - set(netlist.components)
    masters = {name: master for name, (master, _) in final["cells"].items()}
    swapped = sum(1 for name in synthesized - lost if masters[name].startswith("SDF"))

    # Group of every added buffering cell of the final top
    budgets = final["budgets"]
    columns = ([f"partition_in:{group}" for group, _ in budgets] + ["partition_in:none"]
               + [f"partition_out:{family}" for family, _ in OUTPUT_FAMILIES] + ["partition_out:other"] + list(KINDS))
    boundary = [group for group in columns if group.startswith("partition_")]
    added = added_buffering(final, synthesized)
    group_of = {}
    shared = 0
    for name in sorted(added):
        group_of[name], several = top_group(netlist, name, budgets, columns, arguments)
        shared += several
    bank, bank_shared = partition_cells(arguments, budgets)
    copies = sum(1 for master, _, _, _ in netlist.components.values() if master == arguments.partition)

    # New and removed by name; a cell that comes back after removal counts at the stage where it came last
    labels = [label for label, _ in stages]
    new, removed, present = {}, {}, {}
    last_new = {}
    previous = set()
    for label, dump in stages:
        names = set(added_buffering(dump, synthesized))
        new[label], removed[label], present[label] = names - previous, previous - names, len(names)
        for name in new[label]:
            last_new[name] = label
        previous = names
    cells = collections.Counter()
    stage_of = {}
    for label in labels:
        for name in new[label]:
            if name in group_of and last_new[name] == label:
                cells[(group_of[name], label)] += 1
                stage_of[name] = label
            else:
                cells[("gone_before_final", label)] += 1

    # Balance
    rows_groups = columns + list(SET_ASIDE) + ["gone_before_final"]
    for label in labels:
        column = sum(cells[(group, label)] for group in rows_groups)
        if column != len(new[label]):
            raise Failure(f"{label}: {column} cells by group, {len(new[label])} new")
    grown = sum(len(new[label]) for label in labels) - sum(len(removed[label]) for label in labels)
    grouped = sum(cells[(group, label)] for group in columns + list(SET_ASIDE) for label in labels)
    if not grouped == grown == len(added) == len(group_of):
        raise Failure(f"unbalanced: {grouped} by group, {grown} added less removed, {len(added)} in the final DEF")

    # Table by group and stage, with the partition's cells once and four times
    bank_count = collections.Counter(group for _, group in bank.values())
    for group in bank_count:
        if group not in boundary:
            raise Failure(f"partition cells in group {group}, which the top does not have")
    header = ["group"] + labels + ["top", arguments.partition, f"x{copies}", "total"]
    rows = []
    for group in rows_groups:
        counts = [cells[(group, label)] for label in labels]
        inside = bank_count[group]
        rows.append([group] + counts + [sum(counts), inside, copies * inside, sum(counts) + copies * inside])
    for title, values in (("new", [len(new[label]) for label in labels]),
                          ("removed", [len(removed[label]) for label in labels])):
        rows.append([title] + values + [sum(values), "", "", ""])
    rows.append(["in_database"] + [present[label] for label in labels] + [len(added), "", "", ""])

    # Totals and targets
    top_pins = sum(1 for group in group_of.values() if group in boundary)
    top_all = sum(1 for group in group_of.values() if group in columns)
    pins = top_pins + copies * len(bank)
    total = top_all + copies * len(bank)
    aside = collections.Counter(group for group in group_of.values() if group in SET_ASIDE)

    # Table by cell kind
    kinds = collections.defaultdict(lambda: [0, 0, 0])
    for name, group in group_of.items():
        if group in columns:
            kinds[masters[name]][0 if group in boundary else 1] += 1
    for master, _ in bank.values():
        kinds[master][2] += 1
    kind_rows = [["master", "top_pins", "top_other", arguments.partition, "total"]]
    for master, (at_pins, other, inside) in kinds.items():
        kind_rows.append([master, at_pins, other, inside, at_pins + other + copies * inside])
    kind_rows[1:] = sorted(kind_rows[1:], key=lambda row: (-row[-1], row[0]))
    kind_rows.append(["all", top_pins, top_all - top_pins, len(bank), total])

    write_table(arguments.table, [header] + rows)
    write_table(arguments.kinds, kind_rows)
    with open(arguments.cells, "w") as listing:
        listing.write("level\tinstance\tmaster\tgroup\tstage\n")
        for name in sorted(group_of):
            listing.write(f"{arguments.title}\t{name}\t{masters[name]}\t{group_of[name]}\t{stage_of[name]}\n")
        for name, (master, group) in sorted(bank.items()):
            listing.write(f"{arguments.partition}\t{name}\t{master}\t{group}\tfinal\n")

    title = f"hold buffers of {arguments.title}"
    print(f"{title}: {len(synthesized)} synthesized cells, {swapped} of them now scan flops under their own names, "
          f"{len(lost)} removed by the layout")
    print(f"{title}: {len(added)} added cells with one input and one output in {arguments.def_file}, "
          + ", ".join(f"{len(new[label])} new at {label}" for label in labels if new[label]))
    for line in table_text([header] + rows):
        print(line)
    print(f"{title}: by cell kind ({arguments.partition} counted once a column, {copies} times in the total)")
    for line in table_text(kind_rows):
        print(line)
    print(f"{title}: {shared} cells reach sinks of more than one group; one that reaches a partition pin counts under "
          "the partition group of most sinks, any other under the group of most sinks (a tie under the group listed first)")
    print(f"{title}: {arguments.partition} has {len(bank)} added cells on its port paths ({bank_shared} on the paths of "
          f"more than one port, under the first input, else the first output), each counted {copies} times")
    print(f"{title}: set aside, {aside['clock_tree']} on clock nets and {aside['unused_spare']} unused spare cells")
    print(f"{title}: tables in {arguments.table}, {arguments.kinds} and {arguments.cells}")

    # Every added cell, the figure that the moved schedule is compared by
    for what, top, count in (("partition pins", top_pins, pins), ("all", top_all, total)):
        print(f"added cells {what}: {count} (top {top}, {arguments.partition} {len(bank)} x {copies})")

    # Hold cells of the top from the clock tree on
    if "cts" not in labels:
        raise Failure("no clock-tree stage among the stages, so the hold cells cannot be told")
    after_tree = set(labels[labels.index("cts"):])
    later = {name for name, group in group_of.items() if group in columns and stage_of[name] in after_tree}
    hold = {name for name in later if DELAY_MASTER.match(masters[name]) or not OTHER_REPAIR_NAME.match(name)}
    unnamed = sorted(name for name in hold if not HOLD_NAME.match(name))
    repairs = collections.Counter(re.sub(r"\d+$", "", name) for name in later - hold)
    hold_pins = sum(1 for name in hold if group_of[name] in boundary)
    bank_hold = sum(1 for name, (master, _) in bank.items() if HOLD_NAME.match(name) or DELAY_MASTER.match(master))
    print(f"{title}: hold cells of the top from the clock tree on, {len(hold)}, of which {len(unnamed)} not named "
          f"by the hold repair{(': ' + ' '.join(unnamed[:10])) if unnamed else ''}; left to the design-rule and setup "
          f"repairs, " + (", ".join(f"{count} {kind}" for kind, count in sorted(repairs.items())) or "none"))
    print(f"{title}: the partition's own hold and delay cells on its port paths, {bank_hold}, serve its sign-off at "
          "every schedule and count in the added cells above")
    with open(arguments.summary, "w") as summary:
        summary.write(f"added_partition_pins\t{pins}\nadded_all\t{total}\nhold_partition_pins\t{hold_pins}\n"
                      f"hold_all\t{len(hold)}\n")

    missed = []
    for what, count, target in (("partition pins", hold_pins, arguments.target_pins), ("all", len(hold), arguments.target_all)):
        verdict = "met" if count <= target else "missed"
        print(f"hold cells {what}: {count}, target at most {target}, {verdict}")
        if count > target:
            missed.append(f"hold cells at {what} {count} over {target}")
    if missed and arguments.fail_on_target:
        raise Failure(", ".join(missed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the dumps, LABEL.tsv and copy_LABEL.tsv")
    parser.add_argument("--stages", nargs="+", required=True, help="stage labels in flow order, the final one last")
    parser.add_argument("--copies", nargs="*", default=[], help="stages whose copy in the next stage's folder must match")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--bank-def", required=True, help="final DEF of the partition")
    parser.add_argument("--bank-dump", required=True, help="dump of the partition's final database")
    parser.add_argument("--bank-netlist", required=True, help="synthesized netlist of the partition")
    parser.add_argument("--partition", default="rob_bank")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--title", default="moorea_rob")
    parser.add_argument("--target-pins", type=int, default=300)
    parser.add_argument("--target-all", type=int, default=1200)
    parser.add_argument("--fail-on-target", action="store_true", help="a missed target fails the check")
    parser.add_argument("--table", required=True, help="TSV by group and stage, written")
    parser.add_argument("--kinds", required=True, help="TSV by cell kind, written")
    parser.add_argument("--cells", required=True, help="TSV of the counted cells, written")
    parser.add_argument("--summary", required=True, help="totals, written")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Failure as failure:
        sys.exit(f"hold buffers: FAIL ({failure})")


if __name__ == "__main__":
    main()
