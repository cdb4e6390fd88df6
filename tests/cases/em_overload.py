#!/usr/bin/env python3
# Overloaded supply currents for the electromigration check

# The check must fail these files twice over: one TopMetal1 segment of VDD
# carries 1 A, and one Metal3 segment lies where the die has no metal. No
# cell has a pin on TopMetal1, so the segment is part of the grid.
import argparse
import csv
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default="build/signoff/ats_chip/ir", help="signoff's ir folder to start from")
parser.add_argument("--out", default="build/metal/em_overload")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for name in ("VDD.current.csv", "VSS.current.csv"):
    source = os.path.join(arguments.ir, name)
    if not os.path.isfile(source):
        raise SystemExit(f"em case: {source} not found")
    if name != "VDD.current.csv":
        shutil.copy(source, os.path.join(arguments.out, name))
        continue

    # Load one TopMetal1 segment and add a segment off the metal
    with open(source, newline="") as table:
        rows = list(csv.reader(table))
    for row in rows[1:]:
        if row[0] == row[3] == "TopMetal1":
            print(f"em case: {','.join(row[:6])} now carries 1 A")
            row[6] = "1.000e+00"
            break
    else:
        raise SystemExit("em case: no TopMetal1 segment in VDD")
    rows.append(["Metal3", "1.0000", "1.0000", "Metal3", "2.0000", "1.0000", "1.000e-03"])
    print("em case: added a Metal3 segment at (1, 1) um, where the die has no metal")
    with open(os.path.join(arguments.out, name), "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
print(f"em case: wrote {arguments.out}")
