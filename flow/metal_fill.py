# Core metal fill between routed wires

import time

import pya

# The kit's filler rules (MFil.a1, a2, b, c, d) and the layers that steer fill
FILL_SPACE = 0.42
FILL_WIDTH = 1.0
TRANS_SPACE = 1.0
MANUFACTURING_GRID = 0.005
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
LAYERS = (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))

# Fill is cut into 4.58 um squares on a 5 um grid, which keeps every piece
# under the kit's 5 um maximum filler width and 0.42 um from its neighbours.
# Windows are whole multiples of the grid, so that their edges fall in the
# gaps between squares.
GRID = 5.0
WINDOW = 100.0
CONTEXT = 2.0

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def um_box(text):
    return pya.DBox(*[float(value) for value in text.split(",")])


def shapes(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box))


def opened(region):
    return region.sized(-to_dbu(FILL_WIDTH / 2)).sized(to_dbu(FILL_WIDTH / 2))


# Take the core less the macros. The SRAMs' own layout holds about 40% of
# Metal2 to Metal4, and the kit's squares already cover Metal5 over them.
core = um_box(core_box)
zone = pya.Region(core.to_itype(dbu))
for text in filter(None, macros.split(";")):
    zone -= pya.Region(um_box(text).to_itype(dbu))
if zone.is_empty():
    raise RuntimeError("metal fill: nothing to fill in the core")

# Build one window of fill squares
window = to_dbu(WINDOW)
squares = pya.Region()
steps = int(round(WINDOW / GRID))
for column in range(steps):
    for row in range(steps):
        x0 = column * GRID + FILL_SPACE / 2
        y0 = row * GRID + FILL_SPACE / 2
        squares.insert(pya.DBox(x0, y0, x0 + GRID - FILL_SPACE, y0 + GRID - FILL_SPACE).to_itype(dbu))

# Walk the core window by window on every layer
fill_cell = layout.create_cell("ats_core_metal_fill")
x_start = to_dbu(core.left // GRID * GRID)
y_start = to_dbu(core.bottom // GRID * GRID)
context = to_dbu(CONTEXT)
for name, layer in LAYERS:
    print(f"metal fill: {name}", flush=True)
    started = time.time()
    target = fill_cell.shapes(layout.layer(layer, 22))
    placed = 0
    area = 0
    dropped = 0
    y = y_start
    while y < to_dbu(core.top):
        x = x_start
        while x < to_dbu(core.right):
            box = pya.Box(x, y, x + window, y + window)
            free = zone & pya.Region(box)
            x += window
            if free.is_empty():
                continue

            # Keep clear of wires, the kit's fill and the marked areas
            around = box.enlarged(context, context)
            blocked = shapes(layer, 0, around).sized(to_dbu(FILL_SPACE))
            blocked += shapes(layer, 22, around).sized(to_dbu(FILL_SPACE))
            blocked += shapes(layer, 23, around) + shapes(layer, 24, around)
            blocked += shapes(*NO_METAL_FILL, around)
            blocked += shapes(*TRANS, around).sized(to_dbu(TRANS_SPACE))
            free = opened(free - blocked)

            # Cut the free area into squares and drop what breaks a filler rule
            pieces = opened(free & squares.moved(box.left, box.bottom))
            grid = to_dbu(MANUFACTURING_GRID)
            markers = pieces.grid_check(grid, grid)
            markers += pieces.space_check(to_dbu(FILL_SPACE))
            markers += pieces.width_check(to_dbu(FILL_WIDTH))
            bad = pieces.non_rectilinear() + pieces.interacting(markers.polygons(1))
            if not bad.is_empty():
                dropped += bad.count()
                pieces -= bad
            target.insert(pieces)
            placed += pieces.count()
            area += pieces.area()
        y += window
    if placed == 0:
        raise RuntimeError(f"metal fill: no {name} fill placed in the core")
    print(f"metal fill: {name} {placed} pieces, {area * dbu * dbu:.0f} um2, {dropped} dropped, "
          f"{time.time() - started:.0f} s", flush=True)

top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
layout.write(output_gds)
print(f"metal fill: wrote {output_gds}")
