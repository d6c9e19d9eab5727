#!/usr/bin/env python3
"""Bad input of the layer comparison: one standard cell instance of the top cell moved by one site."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--cell", default="INVx1_ASAP7_75t_R")
parser.add_argument("--site-um", type=float, default=0.054)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
placed = [inst for inst in top.each_inst() if inst.cell.name == arguments.cell and not inst.is_regular_array()]
if not placed:
    sys.exit(f"FAIL no instance of {arguments.cell} in {top.name}")

# The lowest, then leftmost, so that the same instance moves every time
inst = min(placed, key=lambda inst: (inst.dcplx_trans.disp.y, inst.dcplx_trans.disp.x))
before = inst.dcplx_trans
inst.transform(db.DCplxTrans(arguments.site_um, 0))
print(f"moved {arguments.cell} in {top.name} from {before} to {inst.dcplx_trans}")
layout.write(arguments.output)
