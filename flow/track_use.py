"""Track use of a routed window"""

# Run as: openroad -python -exit flow/track_use.py, with TRACK_ROUTED (routed window database)

import os
import odb

TILE = 6900
LAYERS = ("met1", "met2", "met3", "met4")

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["TRACK_ROUTED"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = (die.xMax() - die.xMin()) // TILE
rows = (die.yMax() - die.yMin()) // TILE


# Find the tile of a position, the last tile taking the remainder as global route's grid does
def tile_of(position, low, tiles):
    return min((position - low) // TILE, tiles - 1)


def tile_length(index, tiles, span):
    return span - (tiles - 1) * TILE if index == tiles - 1 else TILE


# Count the tracks of each layer that run through each tile row or column
def tracks_per_tile(layer):
    grid = block.findTrackGrid(tech.findLayer(layer))
    horizontal = tech.findLayer(layer).getDirection() == "HORIZONTAL"
    origin, count, step = grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0)
    low = die.yMin() if horizontal else die.xMin()
    tiles = rows if horizontal else columns
    result = [0] * tiles
    for index in range(count):
        position = origin + index * step
        if position >= low:
            result[tile_of(position, low, tiles)] += 1
    return horizontal, result


# Add a wire's length to the tiles that it runs through, split at tile edges
def add_wire(lengths, box, along_x):
    x0, y0, x1, y1 = box
    start, end = (x0, x1) if along_x else (y0, y1)
    fixed = (y0 + y1) // 2 if along_x else (x0 + x1) // 2
    origin = die.xMin() if along_x else die.yMin()
    tiles = columns if along_x else rows
    position = start
    while position < end:
        tile = tile_of(position, origin, tiles)
        stop = end if tile == tiles - 1 else min(end, origin + (tile + 1) * TILE)
        if along_x:
            column, row = tile, tile_of(fixed, die.yMin(), rows)
        else:
            column, row = tile_of(fixed, die.xMin(), columns), tile
        lengths[(column, row)] = lengths.get((column, row), 0) + stop - position
        position = stop


# Walk the signal wires. Only wires in the layer's own direction are counted, as global route counts them;
# the short wrong-way stubs of pin access are left out.
lengths = {layer: {} for layer in LAYERS}
horizontal_layers = {layer for layer in LAYERS if tech.findLayer(layer).getDirection() == "HORIZONTAL"}
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            name = shape.layer.getName()
            if item.isVia() or name not in LAYERS:
                continue
            box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            along_x = box[2] - box[0] > box[3] - box[1]
            if along_x == (name in horizontal_layers):
                add_wire(lengths[name], box, along_x)

# Report each layer's use of its tracks over the window and in its densest tiles
print(f"track_use: {os.environ['TRACK_ROUTED']}, {columns} x {rows} tiles of {TILE / dbu} um")
# Global route counts the tracks crossing each edge between tiles, so its raw capacity is given in those units
print(f"track_use: {'layer':6} {'edges':>7} {'wire um':>10} {'window':>7} {'p50':>6} {'p90':>6} {'p98':>6} {'max':>6}")
for layer in LAYERS:
    horizontal, tracks = tracks_per_tile(layer)
    shares = []
    for column in range(columns):
        for row in range(rows):
            if horizontal:
                capacity = tracks[row] * tile_length(column, columns, die.dx())
            else:
                capacity = tracks[column] * tile_length(row, rows, die.dy())
            shares.append(lengths[layer].get((column, row), 0) / capacity)
    shares.sort()
    total = sum(lengths[layer].values())
    capacity = sum(tracks) * (die.dx() if horizontal else die.dy())
    picks = [shares[min(len(shares) - 1, int(fraction * len(shares)))] for fraction in (0.5, 0.9, 0.98)]
    edges = sum(tracks) * ((columns if horizontal else rows) - 1)
    print(f"track_use: {layer:6} {edges:7} {total / dbu:10.0f} {100 * total / capacity:6.1f}%"
          + "".join(f" {100 * value:5.1f}%" for value in picks + [shares[-1]]))
