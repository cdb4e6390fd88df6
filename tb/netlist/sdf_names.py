#!/usr/bin/env python3
"""Dot-free names for SDF annotation in Icarus."""

# Icarus splits every SDF path at a dot, escaped or not, so it cannot find
# the flat netlist's instances (u_core.u_regs.x_reg). This writes a copy of
# the netlist and of the SDF with each dot inside a name replaced by two
# underscores, and stops if that makes two names equal.
#
# Two parts of the SDF are left out. The SRAM cells go because Icarus
# rejects an IOPATH to one bit of a bus (A_DOUT[0]) as a syntax error and
# then annotates nothing after it. The top cell's INTERCONNECT entries go
# because Icarus took over a second for each on this netlist, which is more
# than a day for all of them.

import re
import sys

ESCAPED = re.compile(r"\\(\S+)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def rename(match):
    return "\\" + match.group(1).replace(".", "__")


def main():
    if len(sys.argv) != 5:
        print("usage: sdf_names.py NETLIST SDF OUT_NETLIST OUT_SDF")
        return 2
    netlist_path, sdf_path, netlist_out, sdf_out = sys.argv[1:]

    # Rename the netlist and check that every name stays distinct
    with open(netlist_path) as handle:
        text = handle.read()
    before = {name.lstrip("\\") for name in IDENTIFIER.findall(text)}
    renamed = ESCAPED.sub(rename, text)
    after = {name.lstrip("\\") for name in IDENTIFIER.findall(renamed)}
    if len(after) != len(before):
        print(f"sdf names: FAIL, {len(before) - len(after)} names collide once their dots are replaced")
        return 1
    with open(netlist_out, "w") as handle:
        handle.write(renamed)
    print(f"sdf names: {len(before)} names in {netlist_out}, none colliding")

    # Rename the SDF paths the same way and drop the SRAM cells
    count = 0
    dropped = 0
    wires = 0
    block = []
    depth = 0
    with open(sdf_path) as source, open(sdf_out, "w") as target:
        for line in source:
            count += line.count("\\.")
            line = line.replace("\\.", "__")
            if not block and line.strip() == "(CELL":
                depth = 0
            if block or line.strip() == "(CELL":
                block.append(line)
                depth += line.count("(") - line.count(")")
                if depth == 0:
                    head = "".join(block[:3])
                    if 'CELLTYPE "RM_IHPSG13_' in head:
                        dropped += 1
                    elif 'CELLTYPE "ats_chip"' in head:
                        wires += sum("(INTERCONNECT" in entry for entry in block)
                    else:
                        target.writelines(block)
                    block = []
                continue
            target.write(line)
    print(f"sdf names: {count} escaped dots replaced in {sdf_out}, {dropped} SRAM cells and {wires} interconnects left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
