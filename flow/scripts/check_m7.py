#!/usr/bin/env python3
"""Fail when any M7 shape of a layout lies in a reserved M7 band.

usage: $PYTHON_EXE check_m7.py LAYOUT.gds BANDS [PLANT]

BANDS is the file that cluster_abstract.tcl writes. Every M7 drawing shape of the layout,
signal, clock, supply or via pad, of the top cell and the cells below it, is compared
with every band over the full height. With PLANT, a 0.032 um M7 wire is first added in
the middle of the first band, to show that the check sees one.
"""

import sys

import klayout.db as db

M7_DRAWING = (70, 0)


def fail(message):
    sys.exit(f"check_m7: FAIL {message}")


gds_path, band_path = sys.argv[1], sys.argv[2]
plant = len(sys.argv) > 3 and sys.argv[3] == "PLANT"

bands = []
for line in open(band_path):
    words = line.split()
    if not words or words[0].startswith("#") or words[0] == "spacing":
        continue
    if words[0] != "band" or len(words) != 3:
        fail(f"unparsed line in {band_path}: {line.strip()}")
    bands.append((float(words[1]), float(words[2])))
if not bands:
    fail(f"no bands in {band_path}")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
layer = layout.find_layer(*M7_DRAWING)
if layer is None:
    fail(f"no M7 drawing layer in {gds_path}")
shapes = db.Region(top.begin_shapes_rec(layer))
box = top.dbbox()
if plant:
    middle = (bands[0][0] + bands[0][1]) / 2
    shapes.insert(db.DBox(middle - 0.016, box.bottom, middle + 0.016, box.bottom + 5.0).to_itype(layout.dbu))
if shapes.is_empty():
    fail(f"no M7 shapes in {gds_path}")

reserved = db.Region()
for x0, x1 in bands:
    reserved.insert(db.DBox(x0, box.bottom, x1, box.top).to_itype(layout.dbu))
inside = shapes & reserved
if not inside.is_empty():
    for polygon in list(inside.each())[:5]:
        print(f"check_m7: M7 shape in a reserved band at {polygon.to_dtype(layout.dbu).bbox()}")
    fail(f"{inside.count()} M7 shapes in the {len(bands)} reserved bands")
print(f"check_m7: pass, no M7 shape in the {len(bands)} reserved bands ({shapes.count()} M7 shapes)")
