#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design"""

# Run as: openroad -python flow/check_targets.py [placed.odb]

import csv
import fnmatch
import os
import re
import sys

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build", "flow", "results", "sky130hd", "ollerton_eca", "base")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
OUTLINES = ("derivative", "spec")
UTILIZATION = 0.46
UTILIZATION_KEY = "outline_utilization_46"
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
HALO_X = 4.6
HALO_Y = 2.72
BANNED = ["*__a2111o_*", "*__a2111oi_*", "*__o2111a_*", "*__o2111ai_*", "*__dlygate4sd*", "*__dlymetal6s*", "*__clkbuf_1"]

# Orientation and place (column 1 west, row 1 north) of each macro in each arrangement of the plan's floorplan
MACRO_SLOTS = {
    "grid": {
        "lane0_i": ("MX", 1, 1), "lane1_i": ("MX", 2, 1), "lane2_i": ("MX", 3, 1),
        "lane0_q": ("R0", 1, 2), "lane1_q": ("R0", 2, 2), "lane2_q": ("R0", 3, 2),
        "coef": ("MY", 1, 3), "lane3_i": ("R0", 2, 3), "lane3_q": ("R0", 3, 3),
    },
    "turned": {
        "coef": ("MYR90", 1, 2),
        "lane0_i": ("R270", 2, 1), "lane1_i": ("R270", 3, 1), "lane2_i": ("R270", 4, 1), "lane3_i": ("R270", 5, 1),
        "lane0_q": ("MXR90", 2, 2), "lane1_q": ("MXR90", 3, 2), "lane2_q": ("MXR90", 4, 2), "lane3_q": ("MXR90", 5, 2),
    },
    "paired": {
        "coef": ("MYR90", 1, 2),
        "lane0_i": ("R270", 2, 1), "lane0_q": ("MYR90", 3, 1), "lane1_i": ("R270", 4, 1), "lane1_q": ("MYR90", 5, 1),
        "lane2_i": ("MXR90", 2, 2), "lane2_q": ("R90", 3, 2), "lane3_i": ("MXR90", 4, 2), "lane3_q": ("R90", 5, 2),
    },
}
ARRANGEMENT = os.environ.get("ECA_ARRANGEMENT", "grid")

# Outline that the flow builds, its include and feed points, and the open items; an outline trial names its own include
OUTLINE_NAME = os.environ.get("ECA_OUTLINE", "derivative")
OUTLINE = os.environ.get("ECA_OUTLINE_MK") or os.path.join(PROJECT, "flow", f"outline_{OUTLINE_NAME}.mk")
POWER_TOML = os.environ.get("CHECK_POWER_TOML") or os.path.join(PROJECT, "signoff", f"ollerton_eca.power.{OUTLINE_NAME}.toml")
PENDING = os.environ.get("CHECK_PENDING") or os.path.join(PROJECT, "signoff", "pending")

failures = []
misses = []


def check(condition, text):
    print(("check_targets: pass " if condition else "check_targets: FAIL ") + text, flush=True)
    if not condition:
        failures.append(text)


def miss(text):
    print("check_targets: MISS " + text, flush=True)
    misses.append(text)


def pending_reason(key):
    """Reason of the open item listed under key, or None"""
    for line in open(PENDING):
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else ""
    return None


def relative(path):
    return os.path.relpath(path, PROJECT) if os.path.abspath(path).startswith(PROJECT + os.sep) else path


def microns(value):
    return value / 1000.0


def synthesized_area(database):
    # The synthesis report of the run that placed this database
    stat = os.path.join(os.path.dirname(database).replace("/results/", "/reports/"), "synth_stat.txt")
    whole = open(stat).read().split("=== design hierarchy ===")[-1]
    return sum(float(area) for count, area, master in
               re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(sky130_\S+)\s*$", whole, re.M) if master != SRAM)


def outline_settings(path):
    """Die and core boxes of the flow's outline include, in um"""
    text = open(path).read()
    die = re.search(r"^export DIE_AREA = (.+)$", text, re.M)
    core = re.search(r"^export CORE_AREA = (.+)$", text, re.M)
    if die is None or core is None:
        raise ValueError(f"no DIE_AREA or CORE_AREA in {path}")
    return tuple(float(value) for value in die.group(1).split()), tuple(float(value) for value in core.group(1).split())


def macro_role(name):
    if "coef" in name:
        return "coef"
    match = re.search(r"lane[^0-9/]*([0-9]+).*acc_([iq])", name)
    return f"lane{match.group(1)}_{match.group(2)}" if match else None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs if len(inputs) == 1 else None


def scan_successors(net, depth=0):
    """SCD pins and ports reached from a net through buffers and inverters only"""
    found = []
    for bterm in net.getBTerms():
        found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif depth < 8 and single_input(inst) and not inst.findITerm("SCD"):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_successors(output.getNet(), depth + 1))
    return found


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(RESULTS, "3_place.odb")
    print(f"check_targets: {database}", flush=True)
    print(f"check_targets: outline {OUTLINE_NAME} ({relative(OUTLINE)}), feed points {relative(POWER_TOML)}", flush=True)
    check(OUTLINE_NAME in OUTLINES, f"ECA_OUTLINE {OUTLINE_NAME} is one of {', '.join(OUTLINES)}")
    db = odb.read_db(odb.dbDatabase.create(), database)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = microns(core.xMax() - core.xMin()), microns(core.yMax() - core.yMin())

    # Utilization and outline
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(microns(inst.getBBox().xMax() - inst.getBBox().xMin()) * microns(inst.getBBox().yMax() - inst.getBBox().yMin()) for inst in macros)
    utilization = synthesized_area(database) / (core_width * core_height - macro_area)

    # Hold the database to the selected outline, and name the include that it matches instead
    die_box = tuple(microns(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    core_box = tuple(microns(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    def matches(path):
        wanted_die, wanted_core = outline_settings(path)
        return all(abs(a - b) < 0.005 for a, b in zip(die_box + core_box, wanted_die + wanted_core))

    matched = matches(OUTLINE)
    others = [] if matched else [relative(path) for path in
                                 (os.path.join(PROJECT, "flow", f"outline_{name}.mk") for name in OUTLINES)
                                 if os.path.exists(path) and path != OUTLINE and matches(path)]
    check(matched, f"die {' '.join(f'{v:.2f}' for v in die_box)} and core {' '.join(f'{v:.2f}' for v in core_box)} um "
          f"are those of {relative(OUTLINE)}" + (f" (they are those of {others[0]})" if others else ""))

    # The specification's 46% within half a point. At the derivative it is a miss, and must be listed as one.
    rule = f"utilization {100 * utilization:.2f}% is {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} point"
    met = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    if OUTLINE_NAME == "spec":
        check(met, rule)
    else:
        listed = pending_reason(UTILIZATION_KEY)
        check(listed, f"{UTILIZATION_KEY} is listed in {relative(PENDING)} with a reason")
        if met:
            check(False, f"{rule} at the {OUTLINE_NAME} outline, so {UTILIZATION_KEY} is stale")
        else:
            miss(f"utilization {100 * utilization:.2f}% against the specification's {100 * UTILIZATION:.0f}% "
                 f"(within {100 * UTILIZATION_TOLERANCE:.1f} point)"
                 + (f", listed in {relative(PENDING)} as {UTILIZATION_KEY}" if listed else ""))

    # Core aspect
    check(abs(core_width / core_height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"core {core_width:.2f} x {core_height:.2f} um is 3:2 within {100 * ASPECT_TOLERANCE:.1f}% ({core_width / core_height:.4f})")

    # Sign-off's supply feed points: the committed list must be the one the flow wrote for this outline
    feed_csv = os.path.join(os.path.dirname(database).replace("/results/", "/reports/"), "power_sources.csv")
    with open(feed_csv) as source:
        flow_points = {(row["net"], row["layer"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))
                       for row in csv.DictReader(source)}
    committed = set()
    net = None
    for line in open(POWER_TOML):
        header = re.match(r"^sources\.(\w+) = \[", line)
        if header:
            net = header.group(1)
        point = re.match(r'^\s+\["(\w+)", ([\d.]+), ([\d.]+)\],', line)
        if point:
            committed.add((net, point.group(1), round(float(point.group(2)), 3), round(float(point.group(3)), 3)))
    check(flow_points and committed == flow_points,
          f"{len(committed)} feed points in {relative(POWER_TOML)} against {len(flow_points)} "
          f"in the flow's power_sources.csv ({len(committed - flow_points)} stale, {len(flow_points - committed)} missing)")

    # Feed points at the strap ends, 1.7 um inside the west and east edges of the die
    edges = (round(die_box[0] + 1.7, 3), round(die_box[2] - 1.7, 3))
    off_die = [point for point in committed if point[2] not in edges or not die_box[1] < point[3] < die_box[3]]
    check(committed and not off_die, f"{len(off_die)} feed points in {relative(POWER_TOML)} off the west and east "
          f"edges of the die" + (f" (first {off_die[0][2]:.3f}, {off_die[0][3]:.3f})" if off_die else ""))

    # Macros: orientation and place in the arrangement, and cells kept out of the halo
    slots = MACRO_SLOTS.get(ARRANGEMENT)
    check(slots is not None, f"arrangement {ARRANGEMENT} is one of {', '.join(MACRO_SLOTS)}")
    slots = slots or {}
    roles = {macro_role(inst.getName()): inst for inst in macros}
    check(sorted(roles) == sorted(slots), f"macros found: {', '.join(sorted(str(role) for role in roles))}")
    columns = sorted({inst.getBBox().xMin() for inst in macros})
    rows = sorted({inst.getBBox().yMin() for inst in macros}, reverse=True)
    for role, (orient, column, row) in slots.items():
        inst = roles.get(role)
        if inst is None:
            continue
        box = inst.getBBox()
        placed = (columns.index(box.xMin()) + 1, rows.index(box.yMin()) + 1)
        check(inst.getOrient() == orient and placed == (column, row),
              f"{role} is {inst.getOrient()} at column {placed[0]}, row {placed[1]} ({ARRANGEMENT}: {orient} at {column}, {row})")
    halo_x, halo_y = int(HALO_X * 1000), int(HALO_Y * 1000)
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if (box.xMin() < keep.xMax() + halo_x and keep.xMin() - halo_x < box.xMax()
                    and box.yMin() < keep.yMax() + halo_y and keep.yMin() - halo_y < box.yMax()):
                intruders += 1
    check(intruders == 0, f"{intruders} cells inside the macro halos of {HALO_X} x {HALO_Y} um")

    # Pin sides
    sides = {"west": re.compile(r"^(lnk_|clk$|rst_n$)"), "north": re.compile(r"^ctl_"),
             "south": re.compile(r"^(scan_|test_mode$)")}
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBPins()[0].getBBox()
        edge = {box.xMin() == die.xMin(): "west", box.yMax() == die.yMax(): "north",
                box.yMin() == die.yMin(): "south", box.xMax() == die.xMax(): "east"}.get(True)
        wanted = [side for side, pattern in sides.items() if pattern.match(bterm.getName())]
        if wanted != [edge]:
            misplaced.append(f"{bterm.getName()} on {edge}")
    check(not misplaced, "pin sides" + (": " + ", ".join(misplaced[:10]) if misplaced else ""))

    # Scan: every flop a scan flop, nine chains from scan_in to scan_out, one clock each
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__df", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops without scan" + (f" ({plain[0]})" if plain else ""))
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD")}
    chained = set()
    for chain in range(9):
        wanted_clock = "ctl_clk" if chain == 8 else "clk"
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        clocks, length, last, end = set(), 0, None, None
        while True:
            successors = scan_successors(net)
            flops = [inst for kind, inst in successors if kind == "flop"]
            ports = [name for kind, name in successors if kind == "port" and name.startswith("scan_out[")]
            if len(flops) == 1 and flops[0].getName() not in chained:
                inst = flops[0]
                chained.add(inst.getName())
                clocks.add(clock_source(inst.findITerm("CLK")))
                last, length = inst, length + 1
                net = inst.findITerm("Q").getNet()
                if net is None:
                    break
                continue
            end = ports[0] if len(ports) == 1 and not flops else None
            break
        check(end == f"scan_out[{chain}]" and length > 0,
              f"chain {chain}: {length} flops from scan_in[{chain}] to {end}")
        check(clocks == {wanted_clock}, f"chain {chain} clocks {sorted(str(clock) for clock in clocks)}")
        if last is not None:
            check("stage1" not in last.getName(), f"chain {chain} ends on {last.getName()}")
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on the chains")

    # Routing layers: met1 to met4 for signals in the flow settings and in the design
    settings = open(os.path.join(PROJECT, "flow", "config.mk")).read()
    check(re.search(r"^export MIN_ROUTING_LAYER = met1$", settings, re.M) is not None
          and re.search(r"^export MAX_ROUTING_LAYER = met4$", settings, re.M) is not None,
          "flow routes signals on met1 to met4")
    met5 = db.getTech().findLayer("met5")
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() >= met5.getRoutingLevel():
                high += 1
                break
    check(high == 0, f"{high} signal nets with wires on met5")

    # Cells that the later kit update bans
    banned = [inst.getName() for inst in block.getInsts()
              if any(fnmatch.fnmatch(inst.getMaster().getName(), pattern) for pattern in BANNED)]
    check(not banned, f"{len(banned)} banned cells")

    verdict = f"FAILED ({len(failures)})" if failures else "PASSED"
    if misses:
        verdict += f" with {len(misses)} listed miss{'es' if len(misses) > 1 else ''}"
    print(f"check_targets: {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"check_targets: FAIL the check stopped: {type(error).__name__}: {error}", flush=True)
        code = 1
    sys.stdout.flush()
    os._exit(code)
