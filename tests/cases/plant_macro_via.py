#!/usr/bin/env python3
"""Writes a copy of a GDS with one via3 cut over a via3 of the first SRAM, 0.08 um off its pitch."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
via3 = layout.layer(70, 44)

for instance in top.each_inst():
    if not instance.cell.name.startswith("sky130_sram_"):
        continue
    shapes = instance.cell.begin_shapes_rec(via3)
    if shapes.at_end():
        continue
    cut = shapes.shape().dbbox().transformed(shapes.dtrans()).transformed(instance.dcplx_trans)
    planted = cut.moved(0.08, 0.08)
    break
else:
    sys.exit("no SRAM with a via3 found")

top.shapes(via3).insert(planted)
layout.update()
layout.write(target)
print(f"damage: via3 {planted} planted over {instance.cell.name} cut {cut}")
