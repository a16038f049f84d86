"""Signal groups across the channels at global route"""

# Run as: openroad -python -no_init -exit flow/crossing_groups.py, with TRAFFIC_DB (a 5_1_grt.odb with its guides),
# TRAFFIC_ATTEMPT (that database's attempt report) and TRAFFIC_DIR (output folder) set.

import collections
import csv
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import attempt_figures  # noqa: E402
import outline  # noqa: E402

SIGNAL_LAYERS = attempt_figures.SIGNAL_LAYERS
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufinv|clkbuf|clkdlybuf4s\d+|clkinv|clkinvlp|inv|dlygate4sd\d|dlymetal6s\dd)_\d+$")
MACRO_PORT = {"u_acc_i": "I", "u_acc_q": "Q", "u_coef": "coef"}

# Families that the channel table is summed into, by the group's signal or pin
FAMILIES = (
    ("lane bus", r"^bus_(read|write)_"),
    ("lane return", r"^(lane_return|bus_return|return_rows_1_2)"),
    ("broadcast", r"^broadcast_"),
    ("write wraps", r" (din0|wmask0|addr0|csb0|web0)"),
    ("read address", r" (addr1|csb1)"),
    ("read data", r" dout1"),
    ("own nets", r" own nets"),
    ("clock and scan", r"^(clock tree|scan|clk$|ctl_clk$)"),
)


def fail(message):
    sys.exit(f"crossing_groups: {message}")


def setting(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def unit_name(instance_name):
    """Top-level unit of an instance, lanes shortened to their index"""
    if re.match(r"^(clkbuf_|clkload|delaybuf_)", instance_name):
        return "clock tree"
    path = instance_name.replace("\\", "").split("/")
    if len(path) == 1:
        return "top level"
    lane = re.match(r"^g_lane\[(\d+)\]\.u_lane$", path[0])
    return f"lane {lane.group(1)}" if lane else path[0]


def bare(name):
    return name.replace("\\", "")


def unit_list(units):
    """Units as a short phrase, lanes run together"""
    lanes = sorted(int(unit.split()[1]) for unit in units if unit.startswith("lane "))
    others = sorted(unit for unit in units if not unit.startswith("lane "))
    if len(lanes) > 2 and lanes == list(range(lanes[0], lanes[-1] + 1)):
        others.insert(0, f"lanes {lanes[0]}-{lanes[-1]}")
    elif lanes:
        others.insert(0, "lane " + ", ".join(str(lane) for lane in lanes) if len(lanes) == 1 else
                      "lanes " + ", ".join(str(lane) for lane in lanes))
    return ", ".join(others) if others else "nothing"


def is_buffer(instance):
    return bool(BUFFER.match(instance.getMaster().getName()))


def pin_base(iterm):
    return re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())


def subunit(instance_name):
    """Second level of a solver path (u_cmac, u_rsqrt, u_norm, u_seq), empty for the unit's own registers"""
    path = bare(instance_name).split("/")
    return path[1] if len(path) > 2 and path[1].startswith("u_") else ""


def stage_pins(instance):
    """Macro pins that a register drives through buffers, as 'I din0' and the like"""
    pins = set()
    if not instance.getMaster().isSequential():
        return pins
    pending = [iterm.getNet() for iterm in instance.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            if iterm.getInst().getMaster().isBlock():
                macro = bare(iterm.getInst().getName()).split("/")[-2]
                pins.add(f"{MACRO_PORT.get(macro, macro)} {pin_base(iterm)}")
            elif is_buffer(iterm.getInst()):
                output = driver_of_instance(iterm.getInst())
                if output is not None:
                    pending.append(output)
    return pins


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def signal_name(name):
    """Top-level signal of a net name, or None for a unit's own net or one the flow made"""
    name = bare(name)
    if "/" in name or re.match(r"^(net\d+|clknet_|delaynet_|scan_enable|scan_chain)", name):
        return None
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return name
    return match.group(1)


def classify(net):
    """Group of a net's logical signal, tracing buffers back to its driver and forward to its loads"""
    name = bare(net.getName())
    if re.match(r"^(clknet_|delaynet_)", name):
        return "clock tree", "clock tree", ""
    if name.startswith("scan_enable"):
        return "scan enable tree", "port", ""

    # Walk back through buffers and inverters to the driving cell, macro or port
    root = net
    seen = {root.getName()}
    while True:
        driver = driver_of(root)
        if driver is None or not is_buffer(driver.getInst()):
            break
        source = next((iterm.getNet() for iterm in driver.getInst().getITerms()
                       if iterm.getIoType() == "INPUT" and iterm.getNet() is not None
                       and iterm.getNet().getSigType() not in ("POWER", "GROUND")), None)
        if source is None or source.getName() in seen:
            break
        root = source
        seen.add(root.getName())
    names = [root.getName()]
    if driver is None:
        source_unit = "port" if root.getBTerms() else "undriven"
        macro_source = None
    else:
        source_unit = unit_name(driver.getInst().getName())
        macro_source = driver if driver.getInst().getMaster().isBlock() else None

    # Walk forward to the receiving cells, macro pins and ports
    sinks = set()
    macro_pins = set()
    stage = set()
    scan_only = set()
    pending = [root]
    visited = {root.getName()}
    while pending:
        current = pending.pop()
        if current.getBTerms() and any(bterm.getIoType() == "OUTPUT" for bterm in current.getBTerms()):
            sinks.add("port")
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            instance = iterm.getInst()
            if is_buffer(instance):
                output = driver_of_instance(instance)
                if output is not None and output.getName() not in visited:
                    visited.add(output.getName())
                    names.append(output.getName())
                    pending.append(output)
                continue
            unit = unit_name(instance.getName())
            if instance.getMaster().isBlock():
                macro = bare(instance.getName()).split("/")[-2]
                macro_pins.add(f"{MACRO_PORT.get(macro, macro)} {pin_base(iterm)}")
            if iterm.getMTerm().getName() == "SCD":
                scan_only.add(unit)
            else:
                sinks.add(unit)
                stage |= stage_pins(instance)
    scan_only -= sinks
    names += sorted(seen - {root.getName()})

    # Name the group by the first top-level signal in the buffer tree, else by its macro pins or units
    signal = next((signal_name(candidate) for candidate in names if signal_name(candidate)), None)
    receivers = unit_list(sinks - {source_unit}) if sinks - {source_unit} else unit_list(sinks)
    if macro_source is not None:
        macro = bare(macro_source.getInst().getName()).split("/")[-2]
        group = f"{source_unit} {MACRO_PORT.get(macro, macro)} {pin_base(macro_source)}"
    elif signal == "lane_return":
        group = f"lane_return of {source_unit}"
    elif signal is not None:
        group = signal
    elif macro_pins:
        group = f"{source_unit} " + "/".join(sorted(macro_pins))
    elif stage and sinks <= {source_unit}:
        group = f"{source_unit} to " + "/".join(sorted(stage)) + " registers"
    elif sinks <= {source_unit}:
        inner = subunit(driver.getInst().getName()) if driver is not None else ""
        label = f"{source_unit} own nets" + (f" ({inner})" if inner else "")
        group = label if sinks or not scan_only else "scan chain"
    else:
        group = f"{source_unit} to {receivers}"
    return group, source_unit, receivers


def driver_of_instance(instance):
    for iterm in instance.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def family(group):
    for label, pattern in FAMILIES:
        if re.search(pattern, group):
            return label
    return "other"


def cut_nets(boxes, guides, pitch_x, pitch_y, at=None):
    """Net indices across one cut of a channel, by the attempt report's rule (its middle cut unless given)"""
    net = guides[:, 0].astype(int)
    x1, y1, x2, y2 = (guides[:, k] for k in range(1, 5))
    bx1 = min(b[0] for b in boxes)
    by1 = min(b[1] for b in boxes)
    bx2 = max(b[2] for b in boxes)
    by2 = max(b[3] for b in boxes)
    along_y = (by2 - by1) >= (bx2 - bx1)
    if along_y:
        centre = (x1 + x2) / 2
        chosen = ((y2 - y1) > pitch_y * 1.5) & (centre > bx1) & (centre < bx2)
        pitch = pitch_y
        low, high, start, end = y1[chosen] + pitch / 2, y2[chosen] - pitch / 2, by1, by2
    else:
        centre = (y1 + y2) / 2
        chosen = ((x2 - x1) > pitch_x * 1.5) & (centre > by1) & (centre < by2)
        pitch = pitch_x
        low, high, start, end = x1[chosen] + pitch / 2, x2[chosen] - pitch / 2, bx1, bx2
    cuts = numpy.arange(numpy.ceil(start / pitch) * pitch, end, pitch)
    if len(cuts) == 0:
        cuts = numpy.array([(start + end) / 2])
    if at is None:
        at = cuts[int(numpy.argmin(numpy.abs(cuts - (start + end) / 2)))]
    owners = numpy.unique(net[chosen][(low < at) & (high > at)])
    length = (bx2 - bx1) if along_y else (by2 - by1)
    tracks = outline.free_tracks(length, "vertical" if along_y else "horizontal")
    return ("y" if along_y else "x"), float(at), owners, tracks


def main():
    database = setting("TRAFFIC_DB")
    attempt = setting("TRAFFIC_ATTEMPT")
    output = setting("TRAFFIC_DIR")
    for path in [database] + [os.path.join(attempt, name) for name in ("channels.csv", "channel_table.csv", "layout.csv")]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(output, exist_ok=True)

    # Load the database read only
    print(f"crossing_groups: reading {database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        fail(f"cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        fail(f"no gcell grid in {database}")

    # Rebuild the attempt report's channels from the macros and hold them to its channels.csv
    core = block.getCoreArea()
    core = tuple(value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    macros = {}
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            box = instance.getBBox()
            macros[bare(instance.getName())] = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    plan = attempt_figures.Plan(core, list(macros.values()))
    reported = collections.defaultdict(list)
    for row in attempt_figures.read_csv(os.path.join(attempt, "channels.csv")):
        reported[row["channel"]].append(tuple(round(float(row[key]), 2) for key in ("x1", "y1", "x2", "y2")))
    rebuilt = {name: [tuple(round(value, 2) for value in box) for box in boxes] for name, boxes in plan.channels.items()}
    if rebuilt != dict(reported):
        fail(f"the database's channels are not those of {attempt}/channels.csv")
    print(f"crossing_groups: {len(rebuilt)} channels, as the attempt report drew them")

    # Read the route guides on the signal layers
    names = []
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        guides = [guide for guide in net.getGuides() if guide.getLayer().getName() in SIGNAL_LAYERS]
        if not guides:
            continue
        names.append(net)
        for guide in guides:
            box = guide.getBox()
            rows.append((len(names) - 1, box.xMin(), box.yMin(), box.xMax(), box.yMax(), int(guide.getLayer().getName()[3])))
    if not rows:
        fail(f"no route guides in {database}")
    guides = numpy.array(rows, dtype=float)
    guides[:, 1:5] /= dbu
    print(f"crossing_groups: {len(rows)} guide boxes on {len(names)} nets")
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    pitch_x = (grid_x[1] - grid_x[0]) / dbu
    pitch_y = (grid_y[1] - grid_y[0]) / dbu

    # Name every crossing net's group, cut at the middle and the densest point of each channel
    groups = {}
    table = {row["channel"]: row for row in attempt_figures.read_csv(os.path.join(attempt, "channel_table.csv"))}
    crossing_rows = []
    for channel, boxes in plan.channels.items():
        for cut, at in (("middle", None), ("densest", float(table[channel]["max_at_um"]))):
            along, position, owners, tracks = cut_nets(boxes, guides, pitch_x, pitch_y, at)
            expected = int(table[channel]["crossing_mid" if cut == "middle" else "crossing_max"])
            if len(owners) != expected:
                fail(f"{channel}, {cut} cut: {len(owners)} nets, the attempt report counts {expected}")
            for index in owners:
                if index not in groups:
                    groups[index] = classify(names[index])
                crossing_rows.append((channel, cut, along, position, tracks, bare(names[index].getName())) + groups[index])
            print(f"crossing_groups: {channel}, {cut} cut at {along} = {position:.1f} um: {len(owners)} nets, "
                  f"{tracks:.0f} free tracks")
    with open(os.path.join(output, "crossing_nets.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["channel", "cut", "along", "at_um", "free_tracks", "net", "group", "driver", "receivers"])
        writer.writerows((c, k, a, f"{p:.1f}", f"{t:.0f}", n, g, d, r) for c, k, a, p, t, n, g, d, r in crossing_rows)

    # Sum each channel's crossings by group and by family
    counts = collections.Counter()
    sources = {}
    cut_tracks = {}
    for channel, cut, along, position, tracks, net, group, driver, receivers in crossing_rows:
        counts[channel, cut, group] += 1
        sources[group] = (driver, receivers)
        cut_tracks[channel, cut] = (along, position, tracks)
    with open(os.path.join(output, "crossing_groups.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["channel", "cut", "along", "at_um", "free_tracks", "group", "family", "driver", "receivers",
                         "nets", "share_of_free_tracks_pct"])
        for (channel, cut, group), count in sorted(counts.items(), key=lambda item: (item[0][:2], -item[1])):
            along, position, tracks = cut_tracks[channel, cut]
            writer.writerow([channel, cut, along, f"{position:.1f}", f"{tracks:.0f}", group, family(group),
                             *sources[group], count, f"{100 * count / tracks:.1f}"])

    # Sum the groups into families, one line per cut
    names_of_families = [label for label, _ in FAMILIES] + ["other"]
    family_counts = collections.Counter()
    for (channel, cut, group), count in counts.items():
        family_counts[channel, cut, family(group)] += count
    with open(os.path.join(output, "crossing_families.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["channel", "cut", "along", "at_um", "free_tracks", "nets"] + names_of_families)
        for channel, cut in cut_tracks:
            along, position, tracks = cut_tracks[channel, cut]
            total = sum(family_counts[channel, cut, label] for label in names_of_families)
            writer.writerow([channel, cut, along, f"{position:.1f}", f"{tracks:.0f}", total]
                            + [family_counts[channel, cut, label] for label in names_of_families])

    # Share the overflow of every tile over a macro among the nets whose guides use that tile and layer
    tech = db.getTech()
    over = {}
    for layer_index, layer_name in enumerate(SIGNAL_LAYERS, start=1):
        layer = tech.findLayer(layer_name)
        for column in range(len(grid_x)):
            for row in range(len(grid_y)):
                excess = grid.getUsage(layer, column, row) - grid.getCapacity(layer, column, row)
                if excess <= 0:
                    continue
                x = (grid_x[column] / dbu) + pitch_x / 2
                y = (grid_y[row] / dbu) + pitch_y / 2
                macro = next((name for name, (x1, y1, x2, y2) in macros.items() if x1 < x < x2 and y1 < y < y2), None)
                if macro:
                    over[layer_index, column, row] = [macro, excess, []]
    if not over:
        fail(f"no overflow over the macros in {database}'s gcell grid")
    print(f"crossing_groups: {len(over)} overflowing tiles over macros, {sum(entry[1] for entry in over.values()):.0f} overflow")
    origin_x = grid_x[0] / dbu
    origin_y = grid_y[0] / dbu
    for index, x1, y1, x2, y2, layer_index in guides:
        first_column = int((x1 - origin_x) // pitch_x)
        last_column = int((x2 - origin_x - 1e-3) // pitch_x)
        first_row = int((y1 - origin_y) // pitch_y)
        last_row = int((y2 - origin_y - 1e-3) // pitch_y)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                entry = over.get((int(layer_index), column, row))
                if entry is not None:
                    entry[2].append(int(index))
    shares = collections.defaultdict(collections.Counter)
    macro_nets = collections.defaultdict(lambda: collections.defaultdict(set))
    unexplained = 0.0
    for macro, excess, owners in over.values():
        owners = set(owners)
        if not owners:
            unexplained += excess
            continue
        for index in owners:
            if index not in groups:
                groups[index] = classify(names[index])
            shares[macro][groups[index][0]] += excess / len(owners)
            macro_nets[macro][groups[index][0]].add(index)
    with open(os.path.join(output, "macro_groups.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["macro", "group", "family", "driver", "receivers", "nets", "overflow_share", "share_pct"])
        for macro in sorted(shares):
            total = sum(shares[macro].values())
            for group, amount in shares[macro].most_common():
                driver, receivers = next(groups[index][1:] for index in macro_nets[macro][group])
                writer.writerow([macro, group, family(group), driver, receivers, len(macro_nets[macro][group]),
                                 f"{amount:.1f}", f"{100 * amount / total:.1f}"])
            print(f"crossing_groups: {macro}: {total:.0f} overflow over it, first group {shares[macro].most_common(1)[0][0]}")
    with open(os.path.join(output, "macro_families.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["macro", "overflow"] + names_of_families)
        for macro in sorted(shares):
            amounts = collections.Counter()
            for group, amount in shares[macro].items():
                amounts[family(group)] += amount
            writer.writerow([macro, f"{sum(amounts.values()):.0f}"] + [f"{amounts[label]:.0f}" for label in names_of_families])
    print(f"crossing_groups: overflow over macros with no guide in its tile: {unexplained:.0f}")
    print(f"crossing_groups: wrote crossing_nets.csv, crossing_groups.csv, crossing_families.csv, macro_groups.csv and macro_families.csv in {output}")


main()
