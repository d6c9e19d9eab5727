#!/usr/bin/env python3
"""Layers of two GDS files compared cell by cell, each cell's shapes and the instances it places."""
import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metals and vias from M1 up. Every other layer of the map lies below M1 or is an implant or
# outline layer of the cells, and counts as base.
INTERCONNECT = re.compile(r"^[MV][1-9][0-9]*$", re.I)


def read_layer_map(path):
    """Title of each layer/datatype ("M1 drawing") from a KLayout layer properties file"""
    titles = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL cannot read the layer map {path}: {error}")
    for element in tree.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", element.findtext("source") or "")
        title = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S.*)$", element.findtext("name") or "")
        if source and title:
            titles.setdefault((int(source.group(1)), int(source.group(2))), title.group(1).strip())
    if not titles:
        sys.exit(f"FAIL no layer in the layer map {path}")
    return titles


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instance_keys(layout, cell):
    """Instances of a cell as (child name, transformation, array) with their counts"""
    names = {index: layout.cell(index).name for index in cell.each_child_cell()}
    keys = collections.Counter()
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else None
        keys[(names[inst.cell_index], str(inst.cplx_trans), array)] += 1
    return keys


def content(layout, cell, layers, memo):
    """Layers that a cell draws on, its own and those of every cell below it"""
    if cell.cell_index() not in memo:
        found = {key for key, index in layers.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= content(layout, layout.cell(child), layers, memo)
        memo[cell.cell_index()] = found
    return memo[cell.cell_index()]


def flat_counts(layout, top, layers, instances):
    """Shapes of each layer as placed in the top cell, counted through the hierarchy"""
    by_name = {cell.name: cell for cell in layout.each_cell()}
    memo = {}

    def count(cell):
        if cell.name not in memo:
            total = collections.Counter({key: cell.shapes(index).size() for key, index in layers.items()})
            copies = collections.Counter()
            for (child, _, array), number in instances[cell.name].items():
                copies[child] += number * (array[2] * array[3] if array else 1)
            for child, number in copies.items():
                for key, value in count(by_name[child]).items():
                    total[key] += value * number
            memo[cell.name] = total
        return memo[cell.name]

    return count(top)


def same_shapes(shapes_before, shapes_after):
    """Same drawn area and the same texts"""
    if shapes_before.is_empty() and shapes_after.is_empty():
        return True
    if (db.Region(shapes_before) ^ db.Region(shapes_after)).is_empty():
        texts = [sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
                 for shapes in (shapes_before, shapes_after)]
        return texts[0] == texts[1]
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the release")
    parser.add_argument("after", help="GDS of the revision")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--unchanged", nargs="*", default=[],
                        help="layers that must be unchanged: names of the map (M8), layer/datatype (80/0) or base, "
                             "which is every layer of the map outside M1 to M9 and V1 to V9 (the device layers, "
                             "LIG, LISD and V0 below M1, and the cells' implant, threshold and outline layers)")
    arguments = parser.parse_args()
    start = time.time()

    titles = read_layer_map(arguments.layer_map)
    before, top_before = read_gds(arguments.before)
    after, top_after = read_gds(arguments.after)
    if before.dbu != after.dbu:
        sys.exit(f"FAIL database units differ: {before.dbu} and {after.dbu}")
    if top_before.name != top_after.name:
        sys.exit(f"FAIL top cells differ: {top_before.name} and {top_after.name}")
    layers_before, layers_after = layer_indexes(before), layer_indexes(after)
    keys = sorted(set(layers_before) | set(layers_after))
    for key in set(keys) - set(layers_before):
        layers_before[key] = before.layer(*key)
    for key in set(keys) - set(layers_after):
        layers_after[key] = after.layer(*key)

    # Layers named on the command line
    def name_of(key):
        return titles.get(key, "").split(" ")[0]

    base = sorted({key for key in titles if not INTERCONNECT.match(name_of(key))})
    required = set()
    for token in arguments.unchanged:
        if token == "base":
            found = set(base)
        elif re.match(r"^\d+/\d+$", token):
            found = {tuple(int(part) for part in token.split("/"))}
        else:
            found = {key for key in set(titles) | set(keys) if name_of(key).lower() == token.lower()}
        if not found:
            sys.exit(f"FAIL {token} is not a layer of the layer map {arguments.layer_map}")
        required |= found

    # Cells placed under each top
    cells_before = {before.cell(index).name: before.cell(index) for index in top_before.called_cells()}
    cells_before[top_before.name] = top_before
    cells_after = {after.cell(index).name: after.cell(index) for index in top_after.called_cells()}
    cells_after[top_after.name] = top_after
    instances_before = {name: instance_keys(before, cell) for name, cell in cells_before.items()}
    instances_after = {name: instance_keys(after, cell) for name, cell in cells_after.items()}

    # Changes of each layer
    # An instance placed, removed or moved counts on every layer of the placed cell's content, so a
    # moved standard cell shows on its base layers and not only at the top's own shapes.
    where = collections.defaultdict(list)
    memo_before, memo_after = {}, {}
    for name in sorted(set(cells_before) & set(cells_after)):
        for key in keys:
            if not same_shapes(cells_before[name].shapes(layers_before[key]), cells_after[name].shapes(layers_after[key])):
                where[key].append(f"shapes of {name}")
        differ = collections.defaultdict(lambda: [0, 0])
        for side, (layout, cells, layers, memo, extra) in enumerate((
                (before, cells_before, layers_before, memo_before, instances_before[name] - instances_after[name]),
                (after, cells_after, layers_after, memo_after, instances_after[name] - instances_before[name]))):
            for (child, _, _), number in extra.items():
                differ[child][side] += number
                for key in content(layout, cells[child], layers, memo):
                    where[key].append(f"instances of {child} in {name}")
        for child, (number_before, number_after) in sorted(differ.items()):
            print(f"NOTE {name}: instances of {child} differ, {number_before} placed only in the release "
                  f"and {number_after} only in the revision")
    for name in sorted(set(cells_before) ^ set(cells_after)):
        print(f"NOTE cell {name} is placed only in {'the release' if name in cells_before else 'the revision'}")

    # Table
    counts_before = flat_counts(before, top_before, layers_before, instances_before)
    counts_after = flat_counts(after, top_after, layers_after, instances_after)
    print(f"{'layer':<18} {'layer/dt':>9} {'shapes before':>14} {'shapes after':>14}  {'kept':<5} {'status':<10} where")
    failures = []
    for key in keys:
        changed = key in where
        title = titles.get(key, "(not in the map)")
        print(f"{title:<18} {'%d/%d' % key:>9} {counts_before[key]:>14} {counts_after[key]:>14}  "
              f"{'yes' if key in required else '':<5} {'changed' if changed else 'unchanged':<10} "
              f"{', '.join(sorted(set(where[key]))[:2]) if changed else ''}")
        if changed and key in required:
            failures.append(f"{title} ({key[0]}/{key[1]})")

    base_names = sorted({(key[0], name_of(key)) for key in base})
    print("base, every layer of the map outside M1 to M9 and V1 to V9: "
          + ", ".join(f"{name} ({number})" for number, name in base_names))
    print("kept (must be unchanged): " + (" ".join(arguments.unchanged) or "none"))
    print(f"NOTE {len(keys)} layers, {len(where)} changed, {len(cells_before)} and {len(cells_after)} cells, "
          f"{time.time() - start:.1f} s")
    if failures:
        print(f"FAIL layers that must be unchanged differ: {', '.join(failures)}")
    print(f"layers {arguments.after} against {arguments.before}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
