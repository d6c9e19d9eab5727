#!/usr/bin/env python3
"""Windows of a die that sign-off's sampled DRC read, over one or more runs.

Each run folder holds the clipped GDS of every window it read (drc/window*.gds). A window
is named by the lower-left corner of its clipped shapes, the median over the layers, and
the union over all runs is counted against the die's number of windows.
"""
import argparse
import glob
import statistics
import sys

import klayout.db as db


def window_corner(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lefts, bottoms = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # The die outline is not clipped
        if box.left <= 0 and box.bottom <= 0 and box.width() >= top.dbbox().width():
            continue
        lefts.append(box.left)
        bottoms.append(box.bottom)
    if not lefts:
        return None
    return (round(statistics.median(lefts) * 2) / 2, round(statistics.median(bottoms) * 2) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            print(f"drc windows: FAIL, {run} holds no window GDS")
            return 1
        corners = set()
        for path in files:
            corner = window_corner(path)
            if corner is None:
                print(f"drc windows: FAIL, {path} holds no clipped shapes")
                return 1
            corners.add(corner)
        if len(corners) != len(files):
            print(f"drc windows: FAIL, {run}: {len(files)} windows but {len(corners)} distinct corners")
            return 1
        new = len(corners - union)
        union |= corners
        print(f"drc windows: {run}: {len(files)} windows, {new} not read before, {len(union)} of {args.total} so far")
    print(f"drc windows: {len(union)} of {args.total} windows read ({100.0 * len(union) / args.total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
