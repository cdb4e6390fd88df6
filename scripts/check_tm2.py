#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

# TM2.bR from the kit's layout rules
SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

# GDS layers of TopMetal2
DRAWN = (134, 0)
FILL = (134, 22)
SLIT = (134, 24)


def log(message):
    print(f"tm2: {message}", flush=True)


def parallel_run(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return max(0, high - low)
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return max(0, high - low)
    return min(first.length(), second.length())


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--report", help="marker database (.lyrdb) to write")
parser.add_argument("--list", type=int, default=20, help="markers to print")
arguments = parser.parse_args()

# Read the layout
log(f"reading {arguments.gds}")
if not os.path.isfile(arguments.gds):
    log(f"FAIL, {arguments.gds} not found")
    sys.exit(2)
layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    log(f"FAIL, the layout has {len(tops)} top cells")
    sys.exit(2)
top = tops[0]
dbu = layout.dbu


def layer_region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Collect the metal, fill included, less any slits
drawn = layer_region(DRAWN)
fill = layer_region(FILL)
slits = layer_region(SLIT)
log(f"top cell {top.name}, {drawn.count()} drawn, {fill.count()} fill and {slits.count()} slit shapes on TopMetal2")
if drawn.is_empty():
    log(f"FAIL, no TopMetal2 shape on {DRAWN[0]}/{DRAWN[1]}")
    sys.exit(2)
metal = (drawn + fill).merged() - slits

# Find the lines wider than the rule's width
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal
log(f"{metal.count()} TopMetal2 polygons, {wide.count()} of them wider than {WIDE_UM:g} um")

# Measure the space from each wide line to the narrow lines and to the
# other wide lines. The two are checked apart because a wide line's own
# edge, taken from the merged metal, would shield it from its neighbours.
log(f"checking {SPACING_UM:g} um beside wide lines over a run of more than {RUN_UM:g} um")
space = int(round(SPACING_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
narrow = metal - wide
markers = wide.separation_check(narrow, space, False, db.Region.Projection, None, run, None, True)
markers += wide.space_check(space, False, db.Region.Projection, None, run, None, True)

# Report each marker with what lies beside the wide line
fill_only = fill - drawn
rows = []
for pair in markers.each():
    box = pair.bbox()
    beside = db.Region(pair.second.bbox().enlarged(1, 1))
    kind = "fill" if not (beside & fill_only).is_empty() else "drawn"
    cells = set()
    for layer in (DRAWN, FILL):
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box.enlarged(1, 1))
        while not shapes.at_end():
            cells.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
    rows.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                 parallel_run(pair) * dbu, kind, " ".join(sorted(cells))))
rows.sort()
for x, y, gap, length, kind, cells in rows[: arguments.list]:
    log(f"  marker at ({x:.2f}, {y:.2f}) um: {gap:.3f} um to {kind} metal over {length:.1f} um, metal of {cells}")
if len(rows) > arguments.list:
    log(f"  and {len(rows) - arguments.list} more")

# Write the markers for the layout viewer
if arguments.report:
    report = rdb.ReportDatabase("TM2.bR")
    category = report.create_category("TM2.bR")
    category.description = f"space under {SPACING_UM:g} um beside TopMetal2 wider than {WIDE_UM:g} um, run over {RUN_UM:g} um"
    report_cell = report.create_cell(top.name)
    report.top_cell_name = top.name
    for pair in markers.each():
        report.create_item(report_cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
    report.save(arguments.report)
    log(f"wrote {arguments.report}")

log(f"{len(rows)} markers")
if rows:
    log("FAIL")
    sys.exit(1)
log("PASS")
