# Supply electromigration check

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The IR solver merges nodes that lie within half its node pitch of each
# other, and that pitch is ten routing pitches, at most 10 um
NODE_PITCHES = 10
NODE_PITCH_UM = 10.0
BUCKET_UM = 20.0

# Reach of the places reported apart, on the ring and strap layers: a pad's
# junction runs from the pad over the ring to this far inside the core and
# this far to either side of the pad, and the straps beside the keep-out lie
# within one strap pitch of it
JUNCTION_DEPTH_UM = 50.0
JUNCTION_SIDE_UM = 50.0
KEEPOUT_REACH_UM = 100.0
SUPPLY_LAYERS = ("TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def log(message):
    print(f"em: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/ats_chip/final/ats_chip.odb")
parser.add_argument("--ir", default="build/signoff/ats_chip/ir", help="signoff's ir folder")
parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                  "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
parser.add_argument("--limit", type=float, default=0.42, help="share of the LEF's DC current density")
parser.add_argument("--list", type=int, default=5, help="worst items to print")
arguments = parser.parse_args()

# Read the DC current density of each layer from the technology LEF, in mA
# per um of width or per cut
log(f"reading {arguments.lef}")
if not os.path.isfile(arguments.lef):
    fail(f"{arguments.lef} not found")
density = {}
layer = None
with open(arguments.lef) as lef:
    for number, line in enumerate(lef, 1):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[:1] == ["DCCURRENTDENSITY"]:
            match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;", " ".join(words))
            if layer is None or match is None:
                fail(f"{arguments.lef}:{number}: current density not understood: {line.strip()}")
            density[layer] = float(match.group(1))
log("DC current density: " + ", ".join(f"{name} {value:g}" for name, value in density.items()))

# Read the database
log(f"reading {arguments.odb}")
if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} not found")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getName(): layer for layer in tech.getLayers()}


# Find the core supply pads, which are the pads under the net's ports, and
# the keep-out, which blocks the two top supply layers
def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


core = box_of(block.getCoreArea())
regions = []
for net_name in arguments.nets:
    net = block.findNet(net_name)
    if net is None:
        fail(f"net {net_name} not in the database")
    ports = [box_of(box) for port in net.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
    for inst in block.getInsts():
        if not inst.getMaster().isPad():
            continue
        pad = box_of(inst.getBBox())
        if not any(touches(pad, port) for port in ports):
            continue
        depth = int(JUNCTION_DEPTH_UM * dbu)
        side = int(JUNCTION_SIDE_UM * dbu)
        if pad[1] >= core[3]:
            area = (pad[0] - side, core[3] - depth, pad[2] + side, pad[3])
        elif pad[3] <= core[1]:
            area = (pad[0] - side, pad[1], pad[2] + side, core[1] + depth)
        elif pad[0] >= core[2]:
            area = (core[2] - depth, pad[1] - side, pad[2], pad[3] + side)
        else:
            area = (pad[0], pad[1] - side, core[0] + depth, pad[3] + side)
        regions.append((f"pad {inst.getName()}", net_name, area))
pads = len(regions)
if pads == 0:
    fail("no core supply pad lies under a supply port")
keepout = {box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer() is not None
           and obstruction.getBBox().getTechLayer().getName() in ("TopMetal1", "TopMetal2")}
if not keepout:
    fail("no obstruction on TopMetal1 or TopMetal2 marks the keep-out")
reach = int(KEEPOUT_REACH_UM * dbu)
for box in sorted(keepout):
    for net_name in arguments.nets:
        regions.append(("beside the keep-out", net_name, (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)))
log(f"{pads} core supply pad junctions, {len(keepout)} keep-out at "
    + ", ".join(f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) to ({box[2] / dbu:.2f}, {box[3] / dbu:.2f}) um" for box in sorted(keepout)))


def merge_radius(layer):
    pitch = max(1, layer.getPitch())
    return min(NODE_PITCH_UM * dbu, NODE_PITCHES * pitch) / 2


class Index:
    """Rectangles in square buckets, for point queries"""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.size = int(BUCKET_UM * dbu)

    def add(self, rect, value):
        x0, y0, x1, y1 = rect
        for i in range(x0 // self.size, x1 // self.size + 1):
            for j in range(y0 // self.size, y1 // self.size + 1):
                self.buckets[(i, j)].append((rect, value))

    def near(self, x, y, reach=0):
        seen = set()
        for i in range((x - reach) // self.size, (x + reach) // self.size + 1):
            for j in range((y - reach) // self.size, (y + reach) // self.size + 1):
                for rect, value in self.buckets.get((i, j), ()):
                    if id(value) not in seen:
                        seen.add(id(value))
                        yield rect, value

    def containing(self, x, y):
        return [(rect, value) for rect, value in self.near(x, y)
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


def via_shapes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


# Collect each net's metal (its special wires, via enclosures, cell and
# macro pins and ports) and its via cuts
def collect(net):
    metal = defaultdict(Index)
    cuts = defaultdict(list)
    counts = defaultdict(int)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for layer, rect in via_shapes(via, x, y):
                    if layer.getType() == "CUT":
                        cuts[layer.getName()].append([rect, 0.0])
                        counts["cut"] += 1
                    else:
                        metal[layer.getName()].add(rect, ["via enclosure", "grid"])
            else:
                metal[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), ["wire", "grid"])
                counts["wire"] += 1
    for iterm in net.getITerms():
        owner = "cell" if iterm.getInst().getMaster().isCore() else "grid"
        for layer, rect in iterm.getGeometries():
            metal[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                       [f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}", owner])
            counts["pin"] += 1
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    metal[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), ["port", "grid"])
                    counts["port"] += 1
    cut_index = {}
    for name, entries in cuts.items():
        index = Index()
        for entry in entries:
            index.add(entry[0], entry)
        cut_index[name] = index
    log(f"{net.getName()}: {counts['wire']} wires, {counts['cut']} via cuts, {counts['pin']} pin shapes, {counts['port']} port shapes")
    return metal, cuts, cut_index


def width_at(index, x, y, horizontal):
    best = None
    for rect, value in index.containing(x, y):
        width = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
        if best is None or width > best[0]:
            best = (width, value[0], value[1])
    return best


def to_dbu(text):
    return int(round(float(text) * dbu))


# Judge every segment and via of each net
worst = {}
regional = {}
unmatched = []
rows_read = 0
over = 0
for net_name in arguments.nets:
    net = block.findNet(net_name)
    if net is None:
        fail(f"net {net_name} not in the database")
    path = os.path.join(arguments.ir, f"{net_name}.current.csv")
    log(f"reading {path}")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    metal, cuts, cut_index = collect(net)
    items = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)
                current = abs(float(current)) * arguments.scale * 1000.0
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: row not understood: {','.join(row)}")
            rows_read += 1
            place = f"{net_name} {path}:{number}"
            if layer0 not in layers or layer1 not in layers:
                unmatched.append(f"{place}: unknown layer")
                continue

            # A segment carries its current across the widest shape that
            # holds it, or else across the narrower of its two ends
            if layer0 == layer1:
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                index = metal[layer0]
                width = None
                for rect, value in index.containing(x0, y0):
                    if rect[0] <= x1 <= rect[2] and rect[1] <= y1 <= rect[3]:
                        candidate = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
                        if width is None or candidate > width[0]:
                            width = (candidate, value[0], value[1])
                if width is None:
                    ends = [width_at(index, x0, y0, horizontal), width_at(index, x1, y1, horizontal)]
                    if None in ends:
                        unmatched.append(f"{place}: segment on {layer0} outside the net's shapes")
                        continue
                    width = min(ends)
                if width[0] <= 0:
                    unmatched.append(f"{place}: segment on {layer0} in a shape without width")
                    continue
                items.append((layer0, current / (width[0] / dbu), (x0 + x1) / 2, (y0 + y1) / 2,
                              f"{current:.3f} mA over {width[0] / dbu:.2f} um of {width[1]}", width[2]))
                continue

            # A via's current is shared by the cuts that lie within the
            # solver's merge radius of its lower node
            lower, upper = sorted([(layers[layer0], x0, y0), (layers[layer1], x1, y1)],
                                  key=lambda node: node[0].getRoutingLevel())
            cut_layer = lower[0].getUpperLayer()
            if cut_layer is None or cut_layer.getUpperLayer() != upper[0]:
                unmatched.append(f"{place}: via between {layer0} and {layer1}, which are not neighbours")
                continue
            reach = int(merge_radius(lower[0]))
            index = cut_index.get(cut_layer.getName())
            shared = []
            if index is not None:
                for rect, entry in index.near(lower[1], lower[2], reach):
                    center_x, center_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
                    if abs(center_x - lower[1]) <= reach and abs(center_y - lower[2]) <= reach:
                        shared.append(entry)
            if not shared:
                unmatched.append(f"{place}: no {cut_layer.getName()} cut within {reach / dbu:.2f} um")
                continue
            for entry in shared:
                entry[1] += current / len(shared)

    # Cuts carry the sum of their shares
    for cut_name, entries in cuts.items():
        for rect, current in entries:
            if current > 0:
                items.append((cut_name, current, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2,
                              f"{current:.3f} mA in one cut", "grid"))

    # Keep the worst items of each layer. Metal that only a standard cell's
    # own pin holds carries that cell's current, and its layout is the
    # kit's, so it is reported apart and not held to the limit.
    for layer_name, value, x, y, text, owner in items:
        if layer_name not in density:
            unmatched.append(f"{net_name}: {layer_name} has no current density in the LEF")
            continue
        use = value / density[layer_name]
        if use > arguments.limit and owner == "grid":
            over += 1
        entry = worst.setdefault((owner, layer_name), [])
        entry.append((use, net_name, x / dbu, y / dbu, text))
        entry.sort(reverse=True)
        del entry[arguments.list:]

        # Keep the worst item of each layer at each pad junction and beside the keep-out
        if owner != "grid" or layer_name not in SUPPLY_LAYERS:
            continue
        for label, region_net, area in regions:
            if region_net == net_name and area[0] <= x <= area[2] and area[1] <= y <= area[3]:
                key = (label, net_name, layer_name)
                if key not in regional or use > regional[key][0]:
                    regional[key] = (use, x / dbu, y / dbu, text)

log(f"{rows_read} rows read, currents scaled by {arguments.scale:g}, limit {100 * arguments.limit:.0f}% of the LEF")

# Report each layer's worst items, bottom up, and then those inside cells
order = [layer.getName() for layer in tech.getLayers()]
for owner in ("grid", "cell"):
    keys = sorted((key for key in worst if key[0] == owner), key=lambda key: order.index(key[1]))
    if owner == "cell" and keys:
        log("inside standard cells, not held to the limit:")
    for key in keys:
        for rank, (use, net_name, x, y, text) in enumerate(worst[key]):
            status = "cell" if owner == "cell" else ("MISS" if use > arguments.limit else "pass")
            label = f"{status}  {key[1]:10}" if rank == 0 else f"      {'':10}"
            log(f"{label} {100 * use:6.1f}%  {net_name} at ({x:.2f}, {y:.2f}) um, {text}")

# Report the places where current crowds, each layer's worst item there
for title, kind in (("where the core pads meet the ring and straps:", "pad"),
                    (f"within {KEEPOUT_REACH_UM:g} um of the keep-out:", "beside")):
    log(title)
    labels = []
    for label, net_name, _ in regions:
        if label.startswith(kind) and (label, net_name) not in labels:
            labels.append((label, net_name))
    for label, net_name in labels:
        keys = sorted((key for key in regional if key[:2] == (label, net_name)), key=lambda key: order.index(key[2]))
        if not keys:
            log(f"  {net_name} {label}: no grid item")
        for key in keys:
            use, x, y, text = regional[key]
            status = "MISS" if use > arguments.limit else "pass"
            log(f"  {status}  {net_name} {label:24} {key[2]:10} {100 * use:6.1f}%  at ({x:.2f}, {y:.2f}) um, {text}")

# State the margin left on the grid's worst item
grid_worst = max((items[0] + (key[1],) for key, items in worst.items() if key[0] == "grid" and items), default=None)
if grid_worst is not None:
    use, net_name, x, y, text, layer_name = grid_worst
    place = f"the worst grid item, {net_name} {layer_name} at ({x:.2f}, {y:.2f}) um, uses {100 * use:.1f}% of the LEF"
    if use > arguments.limit:
        log(f"margin: none, {place}, {100 * (use - arguments.limit):.1f} points over {100 * arguments.limit:.0f}%")
    else:
        log(f"margin: {place} against {100 * arguments.limit:.0f}%, {100 * (arguments.limit - use):.1f} points below it, "
            f"so its current can grow {arguments.limit / use:.2f} times beyond {arguments.scale:g} times the workload")

if unmatched:
    log(f"{len(unmatched)} rows could not be matched to a wire or via:")
    for text in unmatched[:10]:
        log(f"  {text}")
if rows_read == 0:
    fail("no current was read")
if unmatched or over:
    fail(f"{over} items over the limit, {len(unmatched)} rows unmatched")
log("PASS")
