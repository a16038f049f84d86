#!/usr/bin/env python3
"""Attempt figures at global route"""

# Run as:
#   attempt_figures.py route-log 5_1_grt.log OUTPUT
#   attempt_figures.py congestion-report congestion.rpt OUTPUT
#   attempt_figures.py tables OUTPUT route.guide
# OUTPUT holds attempt_summary.txt and the files that attempt_report.tcl writes there.

import bisect
import collections
import csv
import os
import re
import sys

import numpy

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")


def fail(message):
    sys.exit(f"attempt_figures: {message}")


def note(output, text):
    print(text)
    with open(os.path.join(output, "attempt_summary.txt"), "a") as summary:
        summary.write(text + "\n")


def read_csv(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        return list(csv.DictReader(source))


def route_log(path, output):
    """Layer table, wire and routed nets of the last GRT-0096 report"""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()

    # Take the last complete congestion table
    tables = re.findall(r"\[INFO GRT-0096\] Final congestion report:\n(.*?)\n(?=\[|\Z)", text, re.S)
    if not tables:
        fail(f"no GRT-0096 congestion report in {path}")
    row = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", re.M)
    layers = {match.group(1): match.groups()[1:] for match in row.finditer(tables[-1])}
    missing = [name for name in SIGNAL_LAYERS + ("Total",) if name not in layers]
    if missing:
        fail(f"GRT-0096 report in {path} has no row for {', '.join(missing)}")
    layer_sum = sum(int(layers[name][5]) for name in layers if name != "Total")
    if layer_sum != int(layers["Total"][5]):
        fail(f"GRT-0096 layer overflows add to {layer_sum}, not the total {layers['Total'][5]}")

    wire = re.findall(r"\[INFO GRT-0018\] Total wirelength: (\d+) um", text)
    nets = re.findall(r"\[INFO GRT-0014\] Routed nets: (\d+)", text)
    if not wire or not nets:
        fail(f"no GRT-0018 wire length or GRT-0014 net count in {path}")
    if not re.search(r"^write_db \S*5_1_grt\.odb$", text, re.M):
        fail(f"{path} does not show 5_1_grt.odb written, so the step did not finish")

    with open(os.path.join(output, "layers.csv"), "w") as target:
        target.write("layer,resource,demand,usage_pct,overflow\n")
        for name in SIGNAL_LAYERS + ("Total",):
            resource, demand, usage, _, _, overflow = layers[name]
            target.write(f"{name},{resource},{demand},{usage},{overflow}\n")
    # Incremental rounds of the repair after the last full route change the guides but print no totals
    last_total = max(match.end() for match in re.finditer(r"\[INFO GRT-0014\] Routed nets: \d+", text))
    incremental = int("global_route -end_incremental" in text[last_total:])
    with open(os.path.join(output, "route_totals.csv"), "w") as target:
        target.write(f"wire_um,nets,incremental\n{int(wire[-1])},{int(nets[-1])},{incremental}\n")
    note(output, f"route log: {path} ({len(tables)} GRT-0096 report(s), the last one read)")
    note(output, f"overflow total: {int(layers['Total'][5])}")
    for name in SIGNAL_LAYERS:
        note(output, f"overflow {name}: {int(layers[name][5])}")
    for name in SIGNAL_LAYERS + ("Total",):
        resource, demand, usage = layers[name][:3]
        label = name if name != "Total" else "all layers"
        note(output, f"track use {label}: {usage}%")
        note(output, f"track demand {label}: {int(demand)}")
        note(output, f"track resource {label}: {int(resource)}")
    note(output, f"routed wire total (GRT-0018): {int(wire[-1])} um")
    note(output, f"routed nets (GRT-0014): {int(nets[-1])}")


def congestion_report(path, output):
    """Markers of the congestion report, against the log's total"""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    marker = re.compile(r"violation type: (\w+) congestion\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                        r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = list(marker.finditer(text))
    if len(markers) != text.count("violation type:"):
        fail(f"{path}: {text.count('violation type:')} markers, {len(markers)} of them readable")
    total = int({row["layer"]: row for row in read_csv(os.path.join(output, "layers.csv"))}["Total"]["overflow"])
    if total > 0 and not markers:
        fail(f"{path} lists no overflow, but the log gives {total}")
    directions = collections.Counter()
    amounts = collections.Counter()
    for match in markers:
        directions[match.group(1)] += 1
        amounts[match.group(1)] += int(match.group(4))
    listed = sum(amounts.values())
    note(output, f"congestion report markers, horizontal: {directions['Horizontal']}")
    note(output, f"congestion report markers, vertical: {directions['Vertical']}")
    note(output, f"congestion report overflow listed: {listed} of {total}")
    if listed < total:
        note(output, "congestion report: incomplete, so the tiles below come from the router's gcell grid in the database")


class Plan:
    """Channels of the core less the macros, named by position"""

    def __init__(self, core, macros):
        self.core = core
        self.macros = macros
        self.rows = self.cluster(1, 3, reverse=True)
        self.columns = self.cluster(0, 2, reverse=False)
        x1, y1, x2, y2 = core
        self.xs = sorted({x1, x2} | {min(max(m[k], x1), x2) for m in macros for k in (0, 2)})
        self.ys = sorted({y1, y2} | {min(max(m[k], y1), y2) for m in macros for k in (1, 3)})
        self.names = {}
        for i in range(len(self.xs) - 1):
            for j in range(len(self.ys) - 1):
                if self.xs[i + 1] - self.xs[i] > 1e-3 and self.ys[j + 1] - self.ys[j] > 1e-3:
                    self.names[i, j] = self.classify((self.xs[i] + self.xs[i + 1]) / 2, (self.ys[j] + self.ys[j + 1]) / 2)
        self.channels = self.merge()

    def cluster(self, low, high, reverse):
        """Groups of macros whose extents overlap along one axis, as (low, high, members)"""
        groups = []
        for macro in sorted(self.macros, key=lambda m: m[low]):
            if groups and macro[low] < groups[-1][1]:
                groups[-1] = (groups[-1][0], max(groups[-1][1], macro[high]), groups[-1][2] + [macro])
            else:
                groups.append((macro[low], macro[high], [macro]))
        return sorted(groups, key=lambda g: g[0], reverse=reverse)

    def column_of(self, macro):
        return next(index + 1 for index, column in enumerate(self.columns) if macro in column[2])

    def classify(self, x, y):
        for macro in self.macros:
            if macro[0] < x < macro[2] and macro[1] < y < macro[3]:
                return None
        left = min(m[0] for m in self.macros)
        right = max(m[2] for m in self.macros)
        bottom = min(m[1] for m in self.macros)
        top = max(m[3] for m in self.macros)
        if x < left:
            return "west"
        if x > right:
            return "east"
        if y > top:
            return "north"
        if y < bottom:
            return "south"
        for index, (row_low, row_high, members) in enumerate(self.rows):
            row = index + 1
            if not row_low < y < row_high:
                continue
            members = sorted(members, key=lambda m: m[0])
            beside = [m for m in members if m[0] < x < m[2]]
            if beside:
                # A short macro in a row of taller ones leaves room above or below it
                macro = beside[0]
                if y > macro[3]:
                    return "north" if row == 1 else f"band {row - 1}|{row}"
                return "south" if row == len(self.rows) else f"band {row}|{row + 1}"
            west = [m for m in members if m[2] <= x]
            east = [m for m in members if m[0] >= x]
            west_column = self.column_of(west[-1]) if west else 0
            east_column = self.column_of(east[0]) if east else len(self.columns) + 1
            empty = list(range(west_column + 1, east_column))
            if empty:
                span = f"c{empty[0]}" if len(empty) == 1 else f"c{empty[0]}-c{empty[-1]}"
                return f"slot r{row} {span}"
            return f"gap r{row} c{west_column}|c{east_column}"
        above = max(index for index, entry in enumerate(self.rows) if entry[0] > y)
        return f"band {above + 1}|{above + 2}"

    def merge(self):
        """Rectangles of each channel: runs along x, then runs of equal runs along y"""
        runs = []
        for j in range(len(self.ys) - 1):
            i = 0
            while i < len(self.xs) - 1:
                name = self.names.get((i, j))
                if name is None:
                    i += 1
                    continue
                start = i
                while i + 1 < len(self.xs) - 1 and self.names.get((i + 1, j)) == name:
                    i += 1
                runs.append([name, self.xs[start], self.ys[j], self.xs[i + 1], self.ys[j + 1]])
                i += 1
        merged = []
        for run in runs:
            for box in merged:
                if box[0] == run[0] and box[1] == run[1] and box[3] == run[3] and abs(box[4] - run[2]) < 1e-6:
                    box[4] = run[4]
                    break
            else:
                merged.append(list(run))
        channels = collections.OrderedDict()
        for name, x1, y1, x2, y2 in sorted(merged, key=lambda box: self.order(box[0])):
            channels.setdefault(name, []).append((x1, y1, x2, y2))
        return channels

    @staticmethod
    def order(name):
        kind = name.split()[0]
        return ({"west": 0, "north": 1, "band": 2, "gap": 3, "slot": 3, "south": 4, "east": 5}[kind],
                [int(part) for part in re.findall(r"\d+", name)], name)

    def lookup(self, x, y):
        """Channel at a point, None over a macro; points outside the core are moved onto its edge"""
        x = min(max(x, self.xs[0] + 1e-6), self.xs[-1] - 1e-6)
        y = min(max(y, self.ys[0] + 1e-6), self.ys[-1] - 1e-6)
        i = bisect.bisect_right(self.xs, x) - 1
        j = bisect.bisect_right(self.ys, y) - 1
        return self.names.get((i, j))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_guides(path, layers):
    """Guide boxes in um as a numpy array (net index, x1, y1, x2, y2) and the net names"""
    names = []
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                names.append(fields[0])
            elif len(fields) == 5 and fields[4] in layers:
                boxes.append((len(names) - 1, *(int(value) for value in fields[:4])))
    if not boxes:
        fail(f"no guides on {', '.join(layers)} in {path}")
    array = numpy.array(boxes, dtype=float)
    array[:, 1:] /= 1000.0
    return array, names


def crossings(channels, guides, pitch_x, pitch_y):
    """Nets that cross each gcell boundary along every channel, from the guides' segment ends"""
    net = guides[:, 0].astype(int)
    x1, y1, x2, y2 = (guides[:, k] for k in range(1, 5))
    vertical = (y2 - y1) > pitch_y * 1.5
    horizontal = (x2 - x1) > pitch_x * 1.5
    results = {}
    for name, boxes in channels.items():
        bx1 = min(b[0] for b in boxes)
        by1 = min(b[1] for b in boxes)
        bx2 = max(b[2] for b in boxes)
        by2 = max(b[3] for b in boxes)
        along_y = (by2 - by1) >= (bx2 - bx1)
        # A segment's wire runs between the centres of its end gcells
        if along_y:
            centre = (x1 + x2) / 2
            chosen = vertical & (centre > bx1) & (centre < bx2)
            pitch = pitch_y
            low, high, start, end = y1[chosen] + pitch / 2, y2[chosen] - pitch / 2, by1, by2
        else:
            centre = (y1 + y2) / 2
            chosen = horizontal & (centre > by1) & (centre < by2)
            pitch = pitch_x
            low, high, start, end = x1[chosen] + pitch / 2, x2[chosen] - pitch / 2, bx1, bx2
        owners = net[chosen]
        cuts = numpy.arange(numpy.ceil(start / pitch) * pitch, end, pitch)
        if len(cuts) == 0:
            cuts = numpy.array([(start + end) / 2])
        counts = numpy.array([len(numpy.unique(owners[(low < cut) & (high > cut)])) for cut in cuts])
        middle = int(numpy.argmin(numpy.abs(cuts - (start + end) / 2)))
        peak = int(numpy.argmax(counts))
        results[name] = ("y" if along_y else "x", cuts[middle], int(counts[middle]), cuts[peak], int(counts[peak]))
    return results


def tables(output, guide_path):
    """Channels, their density, overflow and crossings, and wire by unit"""
    layout = read_csv(os.path.join(output, "layout.csv"))
    box = lambda row: tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
    core = next(box(row) for row in layout if row["kind"] == "core")
    die = next(box(row) for row in layout if row["kind"] == "die")
    pitch_x, pitch_y = next((float(row["x2"]), float(row["y2"])) for row in layout if row["kind"] == "gcell")
    macro_rows = [row for row in layout if row["kind"] == "macro"]
    if not macro_rows:
        fail("no macros in the database")
    macros = [box(row) for row in macro_rows]
    plan = Plan(core, macros)

    note(output, f"macros: {len(macros)} in {len(plan.rows)} rows and {len(plan.columns)} columns")
    for row in macro_rows:
        name, orient = row["name"].rsplit(" ", 1)
        x1, y1 = box(row)[:2]
        note(output, f"macro {name}: {orient} at ({x1:.2f}, {y1:.2f}) um")
    note(output, f"channels: {len(plan.channels)}")
    with open(os.path.join(output, "channels.csv"), "w") as target:
        target.write("channel,x1,y1,x2,y2\n")
        for name, boxes in plan.channels.items():
            for x1, y1, x2, y2 in boxes:
                target.write(f"{name},{x1:.2f},{y1:.2f},{x2:.2f},{y2:.2f}\n")
    with open(os.path.join(output, "macros.csv"), "w") as target:
        for x1, y1, x2, y2 in macros:
            target.write(f"{x1},{y1},{x2},{y2}\n")

    # Row area and cell area of each channel, cells placed by their centre
    row_area = collections.Counter()
    for row in layout:
        if row["kind"] == "row":
            for name, boxes in plan.channels.items():
                row_area[name] += sum(overlap(box(row), part) for part in boxes)
    cell_area = collections.Counter()
    unit_area = collections.defaultdict(collections.Counter)
    outside = 0
    for row in layout:
        if row["kind"] not in ("cell", "tap"):
            continue
        x1, y1, x2, y2 = box(row)
        name = plan.lookup((x1 + x2) / 2, (y1 + y2) / 2)
        if name is None:
            outside += 1
            continue
        area = (x2 - x1) * (y2 - y1)
        cell_area[name] += area
        unit_area[name]["taps" if row["kind"] == "tap" else row["name"]] += area
    note(output, f"cells over a macro: {outside}")

    # Overflow of each channel by layer; tiles whose centre lies on a macro count as over the macros
    overflow = collections.defaultdict(collections.Counter)
    tile_sum = collections.Counter()
    for row in read_csv(os.path.join(output, "gcells.csv")):
        x1, y1, x2, y2 = box(row)
        amount = float(row["usage"]) - float(row["capacity"])
        name = plan.lookup((x1 + x2) / 2, (y1 + y2) / 2) or "over macros"
        overflow[name][row["layer"]] += amount
        tile_sum[(x1, y1, x2, y2)] += amount
    with open(os.path.join(output, "overflow_tiles.csv"), "w") as target:
        for (x1, y1, x2, y2), amount in tile_sum.items():
            target.write(f"{x1},{y1},{x2},{y2},{amount:g}\n")
    # Hold the database to the log, so a log of another run fails; the incremental route after power recovery
    # leaves a few tens of difference
    logged = {row["layer"]: int(row["overflow"]) for row in read_csv(os.path.join(output, "layers.csv"))}
    for layer in SIGNAL_LAYERS + ("Total",):
        stored = sum(sum(c.values()) if layer == "Total" else c[layer] for c in overflow.values())
        note(output, f"overflow in the gcell grid, {layer if layer != 'Total' else 'all layers'}: {stored:.0f}")
        if abs(stored - logged[layer]) > max(0.01 * logged[layer], 100):
            fail(f"the database's {layer} overflow {stored:.0f} is not the log's {logged[layer]}")
    # Track use of each channel by layer, from the router's stored capacity and usage of every tile
    capacity = collections.defaultdict(collections.Counter)
    usage = collections.defaultdict(collections.Counter)
    for row in read_csv(os.path.join(output, "gcell_use.csv")):
        name = plan.lookup(float(row["x"]), float(row["y"]))
        if name is None:
            continue
        capacity[name][row["layer"]] += float(row["capacity"])
        usage[name][row["layer"]] += float(row["usage"])
    if not capacity:
        fail("no tile of gcell_use.csv lies in a channel")
    with open(os.path.join(output, "channel_tracks.csv"), "w") as target:
        target.write("channel," + ",".join(f"{layer}_use_pct" for layer in SIGNAL_LAYERS) + "\n")
        for name in plan.channels:
            shares = [100 * usage[name][layer] / capacity[name][layer] if capacity[name][layer] else 0.0
                      for layer in SIGNAL_LAYERS]
            target.write(f"{name}," + ",".join(f"{share:.1f}" for share in shares) + "\n")
    for layer in SIGNAL_LAYERS:
        fullest = max((name for name in capacity if capacity[name][layer]),
                      key=lambda name: usage[name][layer] / capacity[name][layer])
        note(output, f"track use {layer}, fullest channel: {fullest} "
                     f"{100 * usage[fullest][layer] / capacity[fullest][layer]:.1f}%")
    note(output, f"overflow over macros: {sum(overflow['over macros'].values()):.0f}")
    for layer in SIGNAL_LAYERS:
        note(output, f"overflow over macros, {layer}: {overflow['over macros'][layer]:.0f}")

    # Crossing nets along each channel
    guides, guide_nets = read_guides(guide_path, SIGNAL_LAYERS)
    crossing = crossings(plan.channels, guides, pitch_x, pitch_y)

    with open(os.path.join(output, "channel_table.csv"), "w") as target:
        target.write("channel,x1,y1,x2,y2,row_area_um2,cell_area_um2,density_pct,overflow,"
                     + ",".join(f"overflow_{layer}" for layer in SIGNAL_LAYERS)
                     + ",along,crossing_mid,mid_at_um,crossing_max,max_at_um\n")
        for name, boxes in plan.channels.items():
            bbox = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            rows = row_area[name]
            density = 100.0 * cell_area[name] / rows if rows > 0 else float("nan")
            layers = overflow[name]
            along, mid_at, mid, peak_at, peak = crossing[name]
            target.write(f"{name},{bbox[0]:.2f},{bbox[1]:.2f},{bbox[2]:.2f},{bbox[3]:.2f},{rows:.0f},"
                         f"{cell_area[name]:.0f},{density:.1f},{sum(layers.values()):.0f},"
                         + ",".join(f"{layers[layer]:.0f}" for layer in SIGNAL_LAYERS)
                         + f",{along},{mid},{mid_at:.1f},{peak},{peak_at:.1f}\n")
            note(output, f"channel {name}: {bbox[2] - bbox[0]:.1f} x {bbox[3] - bbox[1]:.1f} um at "
                         f"({bbox[0]:.1f}, {bbox[1]:.1f}), {len(boxes)} rectangle(s)")
            note(output, f"row area, {name}: {rows:.0f} um2")
            note(output, f"cell area, {name}: {cell_area[name]:.0f} um2")
            note(output, f"density after scan, {name}: " + (f"{density:.1f}%" if rows > 0 else "no rows"))
            note(output, f"overflow, {name}: {sum(layers.values()):.0f}")
            for layer in SIGNAL_LAYERS:
                note(output, f"overflow {layer}, {name}: {layers[layer]:.0f}")
            note(output, f"crossing nets at the middle, {name}: {mid} (cut at {along} = {mid_at:.1f} um)")
            note(output, f"crossing nets at most, {name}: {peak} (cut at {along} = {peak_at:.1f} um)")
    with open(os.path.join(output, "channel_units.csv"), "w") as target:
        target.write("channel,unit,cell_area_um2\n")
        for name in plan.channels:
            for unit, area in sorted(unit_area[name].items(), key=lambda item: -item[1]):
                target.write(f"{name},{unit},{area:.0f}\n")

    # Wire by the driver's unit
    routed = {}
    with open(os.path.join(output, "routed.txt")) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "grt:":
                routed[fields[1]] = float(fields[2])
    if not routed:
        fail(f"no routed wire lengths in {output}/routed.txt")
    routed_total = sum(routed.values())
    routed_nets = len(routed)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    unrouted = 0
    for row in read_csv(os.path.join(output, "nets.csv")):
        entry = units[row["unit"]]
        entry[0] += 1
        entry[1] += float(row["hpwl_um"])
        if row["net"] in routed:
            entry[2] += routed.pop(row["net"])
        else:
            unrouted += 1
    if routed:
        fail(f"{len(routed)} routed nets are not in the net list, first {next(iter(routed))}")
    totals = read_csv(os.path.join(output, "route_totals.csv"))[0]
    if totals["incremental"] == "1":
        # The repair's rounds added buffers and diodes after the log's totals, so the guides can only hold more
        note(output, f"routed after the repair's incremental rounds: {routed_nets} nets, {routed_total:.0f} um "
                     f"(first route in the log: {totals['nets']} nets, {totals['wire_um']} um)")
        if routed_nets < int(totals["nets"]):
            fail(f"the database's guides route {routed_nets} nets, fewer than the log's first route {totals['nets']}")
    else:
        if abs(routed_total - float(totals["wire_um"])) > 0.01 * float(totals["wire_um"]):
            fail(f"the database's guides give {routed_total:.0f} um, the log {totals['wire_um']} um")
        if routed_nets != int(totals["nets"]):
            fail(f"the database's guides route {routed_nets} nets, the log {totals['nets']}")
    note(output, f"nets with two or more pins and no global route: {unrouted}")
    with open(os.path.join(output, "unit_wire.csv"), "w") as target:
        target.write("unit,nets,hpwl_um,routed_um,routed_over_hpwl\n")
        for unit in sorted(units, key=lambda name: -units[name][2]):
            nets, hpwl, wire = units[unit]
            target.write(f"{unit},{nets},{hpwl:.0f},{wire:.0f},{wire / hpwl if hpwl else float('nan'):.2f}\n")
    for unit in sorted(units, key=lambda name: -units[name][2]):
        nets, hpwl, wire = units[unit]
        note(output, f"nets, {unit}: {nets}")
        note(output, f"half-perimeter wire, {unit}: {hpwl:.0f} um")
        note(output, f"routed wire, {unit}: {wire:.0f} um")
    note(output, f"half-perimeter wire, all units: {sum(e[1] for e in units.values()):.0f} um")
    note(output, f"routed wire, all units: {sum(e[2] for e in units.values()):.0f} um")

    # Box list of the placement picture
    with open(os.path.join(output, "placement_boxes.csv"), "w") as target:
        target.write("kind,name,x1,y1,x2,y2\n")
        for row in layout:
            kind = {"cell": row["name"], "macro": "macro", "pin": "pin", "die": "die"}.get(row["kind"])
            if kind:
                target.write(f"{kind},{row['master'] or row['name']},{row['x1']},{row['y1']},{row['x2']},{row['y2']}\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "route-log":
        route_log(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "congestion-report":
        congestion_report(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "tables":
        tables(sys.argv[2], sys.argv[3])
    else:
        fail("usage: route-log LOG OUTPUT | congestion-report REPORT OUTPUT | tables OUTPUT GUIDES")


if __name__ == "__main__":
    main()
