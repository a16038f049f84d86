"""Routing window cut from a placed database"""

# Run as: openroad -python -exit flow/track_window.py, with TRACK_SOURCE (placed database), TRACK_GUIDES (its
# global-route guides), TRACK_WINDOW ("x0 y0 x1 y1" in um), TRACK_THROUGH (1 keeps nets that only pass through),
# TRACK_SHARE (share of the leaving nets that keep their pins, 1 by default) and TRACK_OUTPUT (window database)

import os
import zlib
import odb

source = os.environ["TRACK_SOURCE"]
guides_path = os.environ["TRACK_GUIDES"]
output = os.environ["TRACK_OUTPUT"]
keep_through = os.environ.get("TRACK_THROUGH", "1") == "1"
share = float(os.environ.get("TRACK_SHARE", "1"))

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
x0, y0, x1, y1 = (int(round(float(value) * dbu)) for value in os.environ["TRACK_WINDOW"].split())
window = odb.Rect(x0, y0, x1, y1)
print(f"track_window: {source}, window {x0 / dbu} {y0 / dbu} {x1 / dbu} {y1 / dbu} um")

# Pin layers: a horizontal wire leaves through the west or east edge, a vertical one through the south or north edge
EDGE_LAYERS = {"W": ("met1", "met3"), "E": ("met1", "met3"), "S": ("met2", "met4"), "N": ("met2", "met4")}
PIN_LAYER = {"met1": "met3", "met2": "met2", "met3": "met3", "met4": "met4"}
PIN_SIZE = {"met1": (140, 600), "met2": (140, 500), "met3": (300, 800), "met4": (300, 800)}
SPILL = {"met3": "met1", "met2": "met4", "met4": "met2"}
TILE = 6900


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(box):
    return box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# Find where each net's global route leaves the window.
# A guide counts only if it runs at least one tile beyond the edge, since a single tile on the edge
# is often a pin access box of a cell just inside.
def guide_crossings(box, layer):
    bx0, by0, bx1, by1 = box
    crossings = []
    if layer in ("met1", "met3") and y0 < (by0 + by1) // 2 < y1:
        for edge, x in (("W", x0), ("E", x1)):
            if bx0 < x < bx1 and bx1 - bx0 > TILE:
                crossings.append((edge, (by0 + by1) // 2, PIN_LAYER[layer]))
    if layer in ("met2", "met4") and x0 < (bx0 + bx1) // 2 < x1:
        for edge, y in (("S", y0), ("N", y1)):
            if by0 < y < by1 and by1 - by0 > TILE:
                crossings.append((edge, (bx0 + bx1) // 2, PIN_LAYER[layer]))
    return crossings


crossings = {}
with open(guides_path) as guides:
    name = None
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
        elif len(fields) == 5:
            box = tuple(int(value) for value in fields[:4])
            for crossing in guide_crossings(box, fields[4]):
                crossings.setdefault(name, []).append(crossing)

# Find the window edges that a macro pin touches, with its span along each
def edge_spans(box):
    spans = []
    if x0 <= box[0] and box[2] <= x1:
        spans += [(edge, box[0], box[2]) for edge, y in (("S", y0), ("N", y1)) if box[1] <= y <= box[3]]
    if y0 <= box[1] and box[3] <= y1:
        spans += [(edge, box[1], box[3]) for edge, x in (("W", x0), ("E", x1)) if box[0] <= x <= box[2]]
    return spans


# Draw a pin box from a window edge inwards
def edge_box(edge, low, high, depth):
    if edge == "W":
        return (x0, low, x0 + depth, high)
    if edge == "E":
        return (x1 - depth, low, x1, high)
    if edge == "S":
        return (low, y0, high, y0 + depth)
    return (low, y1 - depth, high, y1)


# Sort the terminals of every signal net into those inside the window and those outside
kept_insts = {inst.getName() for inst in block.getInsts() if inside(rect(inst.getBBox()))}
macro_pins = {}
outside_points = {}
inside_count = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    count = 0
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName() in kept_insts:
            count += 1
            continue
        box = iterm.getBBox()
        outside_points.setdefault(net.getName(), []).append(((box.xMin() + box.xMax()) // 2,
                                                             (box.yMin() + box.yMax()) // 2))
        # Take a macro pin on a window edge as it stands
        if inst.getMaster().isBlock():
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
            for edge, low, high in edge_spans(rect(box)):
                macro_pins.setdefault(net.getName(), []).append((edge, low, high, layer))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        outside_points.setdefault(net.getName(), []).append(((box.xMin() + box.xMax()) // 2,
                                                             (box.yMin() + box.yMax()) // 2))
    inside_count[net.getName()] = count


# Fall back to the window edge nearest an outside terminal where no guide leaves the window
def nearest_edge(x, y):
    cx = min(max(x, x0), x1)
    cy = min(max(y, y0), y1)
    distances = {"W": abs(x - x0) + abs(cy - y), "E": abs(x - x1) + abs(cy - y),
                 "S": abs(y - y0) + abs(cx - x), "N": abs(y - y1) + abs(cx - x)}
    edge = min(distances, key=distances.get)
    return (edge, cy, "met3") if edge in "WE" else (edge, cx, "met2")


# Merge the crossings of one net that fall within a tile of each other on one edge
def merged(points):
    result = []
    for edge, position, layer in sorted(points):
        if result and result[-1][0] == edge and position - result[-1][1] < TILE:
            continue
        result.append((edge, position, layer))
    return result


# Remove the cells outside the window and the block's own pins
for inst in list(block.getInsts()):
    if inst.getName() not in kept_insts:
        odb.dbInst_destroy(inst)
for bterm in list(block.getBTerms()):
    odb.dbBTerm_destroy(bterm)

# Keep the supply grid's shapes inside the window: wires cut at the edge, vias whole
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in list(net.getSWires()):
        shapes = [(box.isVia(), box.getTechVia(), box.getBlockVia(), box.getViaXY(), box.getTechLayer(),
                   rect(box), box.getWireShapeType(), box.getDirection()) for box in swire.getWires()]
        wire_type = swire.getWireType()
        odb.dbSWire_destroy(swire)
        swire = odb.dbSWire_create(net, wire_type)
        for is_via, tech_via, block_via, (vx, vy), layer, box, shape_type, direction in shapes:
            if is_via:
                if inside(box):
                    odb.dbSBox_create(swire, tech_via if tech_via else block_via, vx, vy, shape_type)
            else:
                cut = (max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1))
                if cut[2] > cut[0] and cut[3] > cut[1]:
                    odb.dbSBox_create(swire, layer, *cut, shape_type, direction)

# Collect the supply shapes and macro pins, so that no pin lands on them
blocked = {}
for pins in macro_pins.values():
    for edge, low, high, layer in pins:
        blocked.setdefault(layer, []).append(edge_box(edge, low, high, PIN_SIZE[layer][1]))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    blocked.setdefault(box.getTechLayer().getName(), []).append(rect(box))


# Place one pin, on the nearest free track of its layer
used = set()


def pin_box(edge, layer, position):
    width, depth = PIN_SIZE[layer]
    return edge_box(edge, position - width // 2, position + width // 2, depth)



def place_pin(net, edge, layer, position):
    tech_layer = tech.findLayer(layer)
    grid = block.findTrackGrid(tech_layer)
    origin, count, step = grid.getGridPatternY(0) if edge in "WE" else grid.getGridPatternX(0)
    low, high = (y0, y1) if edge in "WE" else (x0, x1)
    spacing = tech_layer.getSpacing()
    nearest = round((position - origin) / step)
    for offset in range(0, 400):
        for index in (nearest + offset, nearest - offset):
            track = origin + index * step
            if (edge, layer, index) in used or not low + 2 * step <= track <= high - 2 * step:
                continue
            box = pin_box(edge, layer, track)
            halo = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
            if any(overlap(halo, other) for other in blocked.get(layer, [])):
                continue
            used.add((edge, layer, index))
            blocked.setdefault(layer, []).append(box)
            return make_pin(net, tech_layer, box)
    return None


def make_pin(net, tech_layer, box):
    bterm = odb.dbBTerm_create(net, f"{net.getName()}.pin{len(list(net.getBTerms()))}")
    bterm.setIoType("INOUT")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, tech_layer, *box)
    bpin.setPlacementStatus("FIRM")
    return bterm


# Give every net that leaves the window a pin where it leaves, and drop the nets with no part inside
counts = {"kept": 0, "through": 0, "dropped": 0, "fallback": 0, "macro pins": 0, "cut off": 0}
pins_by_side = {}
for net in list(block.getNets()):
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    macros = macro_pins.get(name, [])
    guided = [crossing for crossing in merged(crossings.get(name, []))
              if not any(crossing[0] == edge and low - TILE <= crossing[1] <= high + TILE
                         for edge, low, high, _ in macros)]
    # Pick the leaving nets to keep by a hash of the name, so that every share keeps the same nets first
    if zlib.crc32(name.encode()) % 1000 >= share * 1000 and (guided or name in outside_points):
        guided = []
        outside_points.pop(name, None)
        counts["cut off"] += inside_count.get(name, 0) > 0
    if inside_count.get(name, 0) == 0:
        if not keep_through or len(guided) + len(macros) < 2:
            odb.dbNet_destroy(net)
            counts["dropped"] += 1
            continue
        counts["through"] += 1
    else:
        counts["kept"] += 1
        if not guided and not macros and name in outside_points:
            guided = merged([nearest_edge(x, y) for x, y in outside_points[name]])
            counts["fallback"] += 1
    for edge, low, high, layer in macros:
        make_pin(net, tech.findLayer(layer), edge_box(edge, low, high, PIN_SIZE[layer][1]))
        counts["macro pins"] += 1
        pins_by_side[(edge, layer)] = pins_by_side.get((edge, layer), 0) + 1
    for edge, position, layer in guided:
        if place_pin(net, edge, layer, position) is None:
            layer = SPILL[layer]
            if place_pin(net, edge, layer, position) is None:
                raise RuntimeError(f"track_window: no free track on edge {edge} for {name}")
        pins_by_side[(edge, layer)] = pins_by_side.get((edge, layer), 0) + 1

# Cut the rows and the track grids to the window, keeping every track where it was
cell_rows = []
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() < y0 or box.yMax() > y1 or box.xMax() <= x0 or box.xMin() >= x1:
        odb.dbRow_destroy(row)
        continue
    site = row.getSite()
    first = max(0, -(-(x0 - box.xMin()) // site.getWidth()))
    last = min(row.getSiteCount(), (x1 - box.xMin()) // site.getWidth())
    cell_rows.append((row.getName(), site, box.xMin() + first * site.getWidth(), box.yMin(), row.getOrient(),
                      last - first))
    odb.dbRow_destroy(row)
for name, site, x, y, orient, sites in cell_rows:
    if sites > 0:
        odb.dbRow_create(block, name, site, x, y, orient, "HORIZONTAL", sites, site.getWidth())

for grid in list(block.getTrackGrids()):
    layer = grid.getTechLayer()
    patterns = [("X", grid.getGridPatternX(i), x0, x1) for i in range(grid.getNumGridPatternsX())]
    patterns += [("Y", grid.getGridPatternY(i), y0, y1) for i in range(grid.getNumGridPatternsY())]
    odb.dbTrackGrid_destroy(grid)
    grid = odb.dbTrackGrid_create(block, layer)
    for axis, (origin, count, step), low, high in patterns:
        first = max(0, -(-(low - origin) // step))
        last = min(count - 1, (high - origin) // step)
        add = grid.addGridPatternX if axis == "X" else grid.addGridPatternY
        add(origin + first * step, last - first + 1, step)

block.setDieArea(window)
rows = [row.getBBox() for row in block.getRows()]
core = odb.Rect(min(r.xMin() for r in rows), min(r.yMin() for r in rows),
                max(r.xMax() for r in rows), max(r.yMax() for r in rows))
block.setCoreArea(core)

# Report the window
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__tap"))
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
print(f"track_window: {len(list(block.getInsts()))} cells, density {100.0 * cell_area / row_area:.1f}% "
      f"of {len(rows)} rows ({row_area / dbu / dbu:.0f} um2), taps excluded")
print("track_window: nets " + ", ".join(f"{key} {value}" for key, value in counts.items()))
print("track_window: pins " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count
                                         in sorted(pins_by_side.items())))
odb.write_db(database, output)
print(f"track_window: wrote {output}")
