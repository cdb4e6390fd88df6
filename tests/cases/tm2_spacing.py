#!/usr/bin/env python3
# TopMetal2 spacing cases for the TM2.bR check

import sys

import klayout.db as db

# Each case is a wide line at y = 0 and a second line above it, as
# (name, wide line width, neighbour width, gap, parallel run, neighbour
# datatype, markers expected), in um. Three cases break the rule, so the check
# must report exactly three markers.
CASES = [
    ("gap 3 um over 100 um", 6.0, 2.0, 3.0, 100.0, 0, 1),
    ("fill 3 um away over 60 um", 6.0, 2.0, 3.0, 60.0, 22, 1),
    ("gap 3 um over 40 um", 6.0, 2.0, 3.0, 40.0, 0, 0),
    ("gap 5 um over 100 um", 6.0, 2.0, 5.0, 100.0, 0, 0),
    ("both 4.8 um wide, gap 3 um", 4.8, 4.8, 3.0, 100.0, 0, 0),
    ("both 5.0 um wide, gap 3 um", 5.0, 5.0, 3.0, 100.0, 0, 0),
    ("both 6 um wide, gap 3 um", 6.0, 6.0, 3.0, 100.0, 0, 1),
]

output = sys.argv[1] if len(sys.argv) > 1 else "build/metal/tm2_spacing.gds"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing")
drawn = layout.layer(134, 0)

# Draw each case in its own row
for row, (name, wide, narrow, gap, run, datatype, expected) in enumerate(CASES):
    y = row * 100.0
    top.shapes(drawn).insert(db.DBox(0.0, y, 200.0, y + wide))
    start = 20.0
    top.shapes(layout.layer(134, datatype)).insert(db.DBox(start, y + wide + gap, start + run, y + wide + gap + narrow))
    print(f"tm2 case: row {row}, {name}, {expected} marker expected")

layout.write(output)
print(f"tm2 case: wrote {output} with {sum(case[-1] for case in CASES)} markers expected")
