# Static IR drop of each rail at 1.25 times peak

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def log(message):
    print(f"ir: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--ir", default="build/signoff/ats_chip/ir", help="signoff's ir folder")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
parser.add_argument("--limit", type=float, default=2.0, help="drop in percent of the supply")
parser.add_argument("--slow-volts", type=float, default=1.08, help="supply of the slow corner")
parser.add_argument("--list", type=int, default=10, help="worst instances to print")
parser.add_argument("--odb", help="layout for the core, SRAM and keep-out outlines (OpenROAD Python)")
parser.add_argument("--images", help="folder for ir_NET.png")
parser.add_argument("--pixels", type=int, default=400)
arguments = parser.parse_args()


def read_number(path, pattern):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as text:
        for line in text:
            match = re.match(pattern, line)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    break
    fail(f"{path} has no line matching {pattern}")


# Read the outlines from the layout
outlines = {"die": None, "core": None, "macros": [], "keepout": [], "ports": []}
if arguments.odb:
    import odb

    log(f"reading {arguments.odb}")
    if not os.path.isfile(arguments.odb):
        fail(f"{arguments.odb} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    outlines["die"] = microns(block.getDieArea())
    outlines["core"] = microns(block.getCoreArea())
    outlines["macros"] = [microns(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]

    # The keep-out is what blocks the two top supply layers
    keepout = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in ("TopMetal1", "TopMetal2"):
            keepout.add(microns(box))
    outlines["keepout"] = sorted(keepout)
    for name in arguments.nets:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} not in {arguments.odb}")
        for port in net.getBTerms():
            for pin in port.getBPins():
                outlines["ports"] += [microns(box) for box in pin.getBoxes()]
    log(f"{len(outlines['macros'])} macros, {len(outlines['keepout'])} keep-out, {len(outlines['ports'])} supply port shapes")

# Take the solver's supply from its script, and its power and worst drop from its log
supply = None
results = {}
for net in arguments.nets:
    script = os.path.join(arguments.ir, f"{net}.tcl")
    report = os.path.join(arguments.ir, f"{net}.log")
    volts = read_number(script, r'^set ::so::volts "([^"]+)"')
    if supply is not None and volts != supply:
        fail(f"{script} sets {volts} V, another rail {supply} V")
    supply = volts
    rail = read_number(report, r"^Supply voltage\s*:\s*(\S+) V")
    power = read_number(report, r"^Total power\s*:\s*(\S+) W")
    solver_drop = read_number(report, r"^Worstcase IR drop\s*:\s*(\S+) V")
    log(f"{net}: solver supply {volts:g} V, rail at {rail:g} V, {1000 * power:.2f} mW, worst drop {1000 * solver_drop:.3f} mV in {report}")
    if volts <= 0:
        fail(f"{script}: supply of {volts} V")

    # Read every pin's voltage
    path = os.path.join(arguments.ir, f"{net}.voltage.csv")
    log(f"reading {path}")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    names, terminals, layers, places, drops = [], [], [], [], []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, layer, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: row not understood: {','.join(row)}")
            names.append(instance)
            terminals.append(terminal)
            layers.append(layer)
            places.append((x, y))
            drops.append(abs(rail - voltage))
    if not drops:
        fail(f"{path} holds no pin")
    drops = numpy.array(drops)
    places = numpy.array(places)

    # The file and the log must come from one solve
    worst = float(drops.max())
    if abs(worst - solver_drop) > 5e-6 + 0.005 * solver_drop:
        fail(f"{path}: worst drop {1000 * worst:.3f} mV, but {report} gives {1000 * solver_drop:.3f} mV")
    results[net] = (names, terminals, layers, places, drops, power)
    log(f"{net}: {len(drops)} pins read")

# The grid is a linear resistor network fed at fixed voltages, so every drop
# scales with the current drawn, and 1.25 times the power gives 1.25 times the drop
log(f"drops scaled by {arguments.scale:g}, limit {arguments.limit:g}% of the supply, judged against {arguments.slow_volts:g} V "
    f"and shown against the solver's {supply:g} V as well")
missed = []
for net, (names, terminals, layers, places, drops, power) in results.items():
    scaled = drops * arguments.scale
    worst = float(scaled.max())
    percent = 100 * worst / supply
    percent_slow = 100 * worst / arguments.slow_volts
    status = "pass" if percent_slow <= arguments.limit else "MISS"
    log(f"{status}  {net}: {1000 * worst:.3f} mV at {arguments.scale:g} times {1000 * power:.2f} mW, "
        f"{percent:.3f}% of {supply:g} V, {percent_slow:.3f}% of {arguments.slow_volts:g} V, "
        f"margin {arguments.limit - percent_slow:.3f} points")
    if status == "MISS":
        missed.append(net)

    # List the worst pin of each of the worst instances
    order = numpy.argsort(-scaled, kind="stable")
    seen = set()
    for index in order:
        if names[index] in seen:
            continue
        seen.add(names[index])
        x, y = places[index]
        log(f"  {net} {1000 * scaled[index]:7.3f} mV  {names[index]}/{terminals[index]} on {layers[index]} at ({x:.2f}, {y:.2f}) um")
        if len(seen) >= arguments.list:
            break


# Write a PNG of RGB rows
def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), pixels.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        image.write(chunk(b"IEND", b""))


# Blue through green and yellow to red
def colours(values):
    stops = numpy.array([[0, 40, 160], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 30, 20]], float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def draw_box(pixels, box, to_pixel, colour, filled=False):
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    left, right = sorted((x0, x1))
    top, bottom = sorted((y0, y1))
    if filled:
        pixels[top:bottom + 1, left:right + 1] = colour
        return
    pixels[top:bottom + 1, left] = colour
    pixels[top:bottom + 1, right] = colour
    pixels[top, left:right + 1] = colour
    pixels[bottom, left:right + 1] = colour


# Draw each rail's drop over the die, on a scale from none to its own worst
if arguments.images:
    os.makedirs(arguments.images, exist_ok=True)
    for net, (names, terminals, layers, places, drops, power) in results.items():
        scaled = drops * arguments.scale
        if outlines["die"]:
            area = outlines["die"]
        else:
            area = (places[:, 0].min(), places[:, 1].min(), places[:, 0].max(), places[:, 1].max())
        size = arguments.pixels
        step = max(area[2] - area[0], area[3] - area[1]) / size

        def to_pixel(x, y):
            column = int(min(size - 1, max(0, (x - area[0]) / step)))
            row = int(min(size - 1, max(0, (area[3] - y) / step)))
            return column, row

        # Keep the worst pin in each pixel
        columns = numpy.clip(((places[:, 0] - area[0]) / step).astype(int), 0, size - 1)
        rows = numpy.clip(((area[3] - places[:, 1]) / step).astype(int), 0, size - 1)
        grid = numpy.full((size, size), -1.0)
        numpy.maximum.at(grid, (rows, columns), scaled)

        # Close the gaps between rails, which lie closer than a pixel in one direction only
        for _ in range(2):
            neighbours = numpy.full((4, size, size), -1.0)
            neighbours[0, 1:, :] = grid[:-1, :]
            neighbours[1, :-1, :] = grid[1:, :]
            neighbours[2, :, 1:] = grid[:, :-1]
            neighbours[3, :, :-1] = grid[:, 1:]
            grid = numpy.where(grid >= 0, grid, neighbours.max(axis=0))
        top = max(float(scaled.max()), 1e-9)
        pixels = numpy.full((size, size, 3), 235, numpy.uint8)
        covered = grid >= 0
        pixels[covered] = colours(grid[covered] / top)
        if outlines["core"]:
            draw_box(pixels, outlines["core"], to_pixel, (90, 90, 90))
        for box in outlines["macros"]:
            draw_box(pixels, box, to_pixel, (0, 0, 0))
        for box in outlines["keepout"]:
            draw_box(pixels, box, to_pixel, (200, 0, 200))
            x0, y0 = to_pixel(box[0], box[3])
            x1, y1 = to_pixel(box[2], box[1])
            for offset in range(min(x1 - x0, y1 - y0) + 1):
                pixels[y0 + offset, x0 + offset] = (200, 0, 200)
                pixels[y0 + offset, x1 - offset] = (200, 0, 200)
        for box in outlines["ports"]:
            draw_box(pixels, box, to_pixel, (0, 0, 0), filled=True)

        # Add a colour bar from no drop to the worst along the bottom
        bar = colours(numpy.linspace(0.0, 1.0, size))
        pixels = numpy.concatenate([pixels, numpy.full((4, size, 3), 255, numpy.uint8),
                                    numpy.repeat(bar[None, :, :], 12, axis=0)])
        path = os.path.join(arguments.images, f"ir_{net}.png")
        write_png(path, pixels)
        log(f"wrote {path}, {size} px over {area[2] - area[0]:.0f} um, colour bar 0 to {1000 * top:.3f} mV")

if missed:
    fail(f"drop over {arguments.limit:g}% on {', '.join(missed)}")
log("PASS")
