#!/usr/bin/env python3
"""Runs the kit's DRC deck over each SRAM of the final GDS, with the macro's own layout in place.

The sign-off command takes the kit's macros as black boxes, so a shape of the block that breaks a
rule only against the layout inside a macro (such as a via array over a via array of the macro's
supply pins) is not seen there. Each macro's area, widened by a margin, is cut out of the GDS, pin
and fill shapes are counted as drawn metal, and the deck runs on the cut.
"""

import argparse
import os
import subprocess
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

METALS = range(67, 73)
PIN_DATATYPE = 16
FILL_DATATYPE = 28
DRAWN_DATATYPE = 20

# a marker this close to a cut's edge comes from a shape that the cut has split
EDGE = 3.0


def macro_boxes(layout, top, prefix, margin):
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefix):
            boxes.append((instance.cell.name, instance.dbbox().enlarged(margin, margin)))
    return boxes


def write_cut(gds, cut_file, prefix, margin):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boxes = macro_boxes(layout, top, prefix, margin)
    if not boxes:
        sys.exit(f"FAIL macro rules: no instance of a cell named {prefix}* in {gds}")

    # the cut keeps the hierarchy, since the deck takes hours over flattened macros
    cut = db.Layout()
    cut.dbu = layout.dbu
    cut_top = cut.create_cell(top.name)
    for name, box in boxes:
        clip = layout.cell(layout.clip(top.cell_index(), box))
        cut_top.copy_tree(clip)

    # pin and fill shapes count as metal
    for cell in cut.each_cell():
        for metal in METALS:
            drawn = cut.layer(metal, DRAWN_DATATYPE)
            for datatype in (PIN_DATATYPE, FILL_DATATYPE):
                source = cut.find_layer(metal, datatype)
                if source is not None:
                    cell.shapes(drawn).insert(cell.shapes(source))

    cut.write(cut_file)
    for name, box in boxes:
        print(f"cut {name} at {box}")
    return boxes


def marker_boxes(report, item):
    """The marker's box in the top cell, once for each placement of the cell that holds it."""
    shapes = []
    for value in item.each_value():
        if value.is_box():
            shapes.append(value.box())
        elif value.is_polygon():
            shapes.append(value.polygon().bbox())
        elif value.is_edge_pair():
            shapes.append(value.edge_pair().bbox())
        elif value.is_edge():
            shapes.append(value.edge().bbox())
    places = []
    pending = [(report.cell_by_id(item.cell_id()), db.DCplxTrans())]
    while pending:
        cell, trans = pending.pop()
        references = list(cell.each_reference())
        if not references:
            places.extend(trans * shape for shape in shapes)
        for reference in references:
            pending.append((report.cell_by_id(reference.parent_cell_id), reference.trans * trans))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prefix", default="sky130_sram_")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    # the deck takes a relative report path from the input's folder
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cut_file = os.path.join(work, "macro_cut.gds")
    report_file = os.path.join(work, "macro_rules.lyrdb")
    if os.path.exists(report_file):
        os.remove(report_file)
    boxes = write_cut(args.gds, cut_file, args.prefix, args.margin)

    deck = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/drc/sky130A_mr.drc")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={cut_file}", "-rd", f"report={report_file}",
               "-rd", "feol=true", "-rd", "beol=true", "-rd", "offgrid=true", "-rd", f"thr={args.threads}"]
    with open(os.path.join(work, "deck.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report_file):
        sys.exit(f"FAIL macro rules: the deck exited {result.returncode} without a report, see {work}/deck.log")

    report = rdb.ReportDatabase("macro rules")
    report.load(report_file)
    inner = [box.enlarged(-EDGE, -EDGE) for name, box in boxes]
    markers = Counter()
    at_edge = Counter()
    places = {}
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        found = marker_boxes(report, item)
        if not found:
            markers[rule] += 1
            places.setdefault(rule, []).append("a marker without a shape")
        for place in found:
            if any(box.contains(place.p1) and box.contains(place.p2) for box in inner):
                markers[rule] += 1
                places.setdefault(rule, []).append(str(place))
            else:
                at_edge[rule] += 1

    print(f"macros cut: {len(boxes)}, margin {args.margin} um")
    for rule, number in sorted(at_edge.items()):
        print(f"cut edge {rule}: {number} markers within {EDGE} um of a cut's edge, not counted")
    for rule, number in sorted(markers.items()):
        print(f"rule {rule}: {number} markers, such as {'; '.join(places[rule][:3])}")
    if markers:
        print(f"FAIL macro rules: {sum(markers.values())} markers of {len(markers)} rules over the macros")
        sys.exit(1)
    print("PASS macro rules: no marker over the macros")


if __name__ == "__main__":
    main()
