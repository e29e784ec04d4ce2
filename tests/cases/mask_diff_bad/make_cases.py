#!/usr/bin/env python3
"""Writes base.gds, good_eco.gds and bad_eco.gds of the mask-diff-case.

usage: make_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


# The good revision draws the M1 of both cells in the top instead of in the
# cell, so that only a flat comparison finds its M1 unchanged.
def write(name, revision):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("eider_xbar")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    box(cell, layout, GATE, 0.081, 0.0, 0.099, 0.27)
    box(cell, layout, ACTIVE, 0.054, 0.036, 0.126, 0.234)
    if revision == "base":
        box(cell, layout, M1, 0.018, 0.009, 0.162, 0.027)
    for x in (0.0, 0.216):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
        if revision != "base":
            box(top, layout, M1, x + 0.018, 0.009, x + 0.162, 0.027)
    box(top, layout, M2, 0.0, 0.126, 0.432, 0.144)
    box(top, layout, V1, 0.072, 0.126, 0.090, 0.144)
    if revision != "base":
        box(top, layout, M2, 0.0, 0.198, 0.432, 0.216)
        box(top, layout, V1, 0.288, 0.126, 0.306, 0.144)
    if revision == "bad":
        box(top, layout, GATE, 0.189, 0.0, 0.207, 0.27)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(sys.argv[1], name), options)


write("base.gds", "base")
write("good_eco.gds", "good")
write("bad_eco.gds", "bad")
