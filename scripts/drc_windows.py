#!/usr/bin/env python3
"""Windows of a die that sign-off's sampled DRC read, over one or more runs.

Each run folder holds the clipped GDS of every window it read (drc/window*.gds). A window
is known by the extent of its clipped shapes on each layer, and the union over all runs is
counted against the die's number of windows.
"""
import argparse
import collections
import glob
import sys

import klayout.db as db


def window_key(path):
    """The bounding box of each layer's clipped shapes. A window is clipped the same way in
    every run, so two runs that read it give the same key, and no two windows share one."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        info = layout.get_info(index)
        boxes.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                      round(box.right, 3), round(box.top, 3)))
    return tuple(sorted(boxes)) or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()
    # Windows over the notch hold at most a sliver of the cell row at its edge, and some
    # of them clip to the same shapes, so the same key may stand for several windows. The
    # union counts each key as often as one run read it, which is a lower bound.
    union = collections.Counter()
    for run in args.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            print(f"drc windows: FAIL, {run} holds no window GDS")
            return 1
        keys = collections.Counter()
        for path in files:
            key = window_key(path)
            if key is None:
                print(f"drc windows: FAIL, {path} holds no shapes")
                return 1
            keys[key] += 1
        before = sum(union.values())
        union |= keys
        total = sum(union.values())
        print(f"drc windows: {run}: {len(files)} windows, {total - before} not read before, "
              f"{total} of {args.total} so far")
    total = sum(union.values())
    print(f"drc windows: at least {total} of {args.total} windows read ({100.0 * total / args.total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
