#!/usr/bin/env python3
# Bad voltage files for the IR drop check

# The check must fail both folders. In overdrop/ one VDD pin sits 20 mV below
# the supply, 1.67% of 1.2 V, which is under the limit as solved and over it
# at 1.25 times, and the log's worst drop says so too. In garbled/ one VDD row
# has a voltage that is not a number.
import argparse
import csv
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default="build/signoff/ats_chip/ir", help="signoff's ir folder to start from")
parser.add_argument("--out", default="build/power/ir_cases")
parser.add_argument("--drop", type=float, default=0.020, help="drop of the loaded pin in V")
arguments = parser.parse_args()


def copy_rail(folder, net):
    for suffix in (".tcl", ".log", ".voltage.csv"):
        source = os.path.join(arguments.ir, net + suffix)
        if not os.path.isfile(source):
            raise SystemExit(f"ir case: {source} not found")
        shutil.copy(source, os.path.join(folder, net + suffix))


def read_rows(folder):
    with open(os.path.join(folder, "VDD.voltage.csv"), newline="") as table:
        return list(csv.reader(table))


def write_rows(folder, rows):
    with open(os.path.join(folder, "VDD.voltage.csv"), "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)


# Copy both rails into each case
cases = {name: os.path.join(arguments.out, name) for name in ("overdrop", "garbled")}
for folder in cases.values():
    os.makedirs(folder, exist_ok=True)
    copy_rail(folder, "VDD")
    copy_rail(folder, "VSS")

# Lower one standard cell's pin in the middle of the file
folder = cases["overdrop"]
with open(os.path.join(folder, "VDD.log")) as text:
    report = text.read()
supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", report, re.MULTILINE)
if supply is None:
    raise SystemExit("ir case: no supply voltage in VDD.log")
rows = read_rows(folder)
row = rows[len(rows) // 2]
row[5] = f"{float(supply.group(1)) - arguments.drop:.6f}"
print(f"ir case: {row[0]}/{row[1]} at ({row[3]}, {row[4]}) um now {1000 * arguments.drop:.1f} mV below the supply")
write_rows(folder, rows)
report = re.sub(r"^(Worstcase IR drop\s*:\s*)\S+ V", rf"\g<1>{arguments.drop:.2e} V", report, flags=re.MULTILINE)
with open(os.path.join(folder, "VDD.log"), "w") as text:
    text.write(report)
with open(os.path.join(folder, "loaded_pin.txt"), "w") as text:
    text.write(f"{row[0]}/{row[1]}\n")

# Spoil one voltage
folder = cases["garbled"]
rows = read_rows(folder)
row = rows[len(rows) // 3]
row[5] = "1.19x"
print(f"ir case: {row[0]}/{row[1]} now reads voltage {row[5]}")
write_rows(folder, rows)
print(f"ir case: wrote {arguments.out}")
