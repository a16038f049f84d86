#!/usr/bin/env python3
"""Block outline and channel plan"""

# Run as: python3 flow/outline.py SYNTH_STAT [--solver-cells N] [--write flow/outline.mk]

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_LEF = os.path.join(PROJECT, "build", "views", MACRO + ".lef")
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                        "sky130_fd_sc_hd_merged.lef")

# Outline rule and the die cap of the locked limits
UTILIZATION = 0.46
ASPECT = 1.5
DIE_CAP = 3750222.0

# Site, rows and die margins
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 5.52
MARGIN_Y = 5.44

# Halos and the shortest row that tapcell keeps, as in tapcell.tcl
HALO_X = 4.6
HALO_Y = 2.72
ROW_MIN = 14.0

# Put each macro top edge 0.8 um above a multiple of the 6.9 um route tile, because 2.5 and 3.6 overflowed
TILE = 6.9
TOP_RESIDUE = 0.8
TOP_TOLERANCE = 0.8

# Channel limits: every channel holds rows with taps, and macros stand 60 um apart where the area allows
EDGE_MIN = 14.0 + HALO_Y
GAP_MIN = 40.0
GAP_WANTED = 60.0
DENSITY_LIMIT = 0.65
TRAFFIC_LIMIT = 0.7


def layer_adjustments(path=os.path.join(PROJECT, "flow", "grt_layers.tcl")):
    """Global-route adjustment of met1 to met4, as grt_layers.tcl sets them"""
    pattern = r"^\s*set_global_routing_layer_adjustment\s+(met[1-4])\s+([0-9.]+)\s*$"
    found = {layer: float(value) for layer, value in re.findall(pattern, open(path).read(), re.M)}
    missing = [layer for layer in ("met1", "met2", "met3", "met4") if layer not in found]
    if missing:
        sys.exit(f"outline: {path} sets no global-route adjustment for {', '.join(missing)}")
    return found


# Routing: pitch and direction of met1 to met4, global-route adjustment (grt_layers.tcl), share taken by the grid.
# Met4 straps are pairs of 1.6 um at 27.14 um, each blocking about three met4 tracks and four met2 tracks with
# its via stacks down to the rails.
ADJUSTMENTS = layer_adjustments()
LAYERS = {
    "met1": {"pitch": 0.34, "direction": "horizontal", "adjustment": ADJUSTMENTS["met1"], "grid": 0.30},
    "met2": {"pitch": 0.46, "direction": "vertical", "adjustment": ADJUSTMENTS["met2"], "grid": 8 / 59.0},
    "met3": {"pitch": 0.68, "direction": "horizontal", "adjustment": ADJUSTMENTS["met3"], "grid": 0.0},
    "met4": {"pitch": 0.92, "direction": "vertical", "adjustment": ADJUSTMENTS["met4"], "grid": 6 / 29.5},
}

# Crossing traffic in signals: each macro's write wrap (din0, wmask0, addr0, csb0, web0 and addr1[8:7]),
# the solver's shared lane bus, the controller pins from their flops at the north end of the west strip to
# the controller logic beside band B, core control's idle and saturation signals from the lanes, and the
# regressor broadcast from ingest to the lanes
WRAP = 47
SOLVER_BUS = 80
CONTROLLER_PINS = 22
LANE_STATUS = 28
BROADCAST = 29
COEF_WRITE = 47


def master_areas(path):
    text = open(path).read()
    return {name: float(width) * float(height) for name, width, height in
            re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)}


def plan_units(stat, areas, solver_cells):
    """Area at synthesis and after scan of each unit of the plan"""
    groups = {
        "ingest": ["u_ingest"], "coefficient store": ["u_coef_store"], "core control": ["u_core_ctrl"],
        "controller port": ["u_ctl_port", "u_ctl_cdc", "u_ctl_reset_sync", "u_ctl_reset_core_sync"],
        "top and resets": ["(top level)", "u_core_reset_sync", "u_core_reset_ctl_sync"],
        "solver": ["u_solver"],
    }
    for lane in range(4):
        groups[f"lane {lane}"] = [f"g_lane[{lane}].u_lane"]
    owner = {path: group for group, paths in groups.items() for path in paths}
    table = unit_cells.unit_table(stat)
    units = {group: {"cells": 0, "area": 0.0, "scan": 0.0, "estimate": False} for group in groups}
    for path, entry in table.items():
        if path not in owner:
            sys.exit(f"outline: unit {path} has no place in the plan")
        unit = units[owner[path]]
        unit["cells"] += entry["cells"]
        unit["area"] += entry["area"]
        for master, count in entry["masters"].items():
            flop = re.match(r"sky130_fd_sc_hd__(df\w+_\d+)$", master)
            if flop:
                unit["scan"] += count * (areas["sky130_fd_sc_hd__s" + flop.group(1)] - areas[master])

    # Take the solver as an estimate of cells at the mean area of the other units' cells, scan share included
    if solver_cells:
        others = [unit for name, unit in units.items() if name != "solver"]
        per_cell = sum(unit["area"] for unit in others) / sum(unit["cells"] for unit in others)
        scan_share = sum(unit["scan"] for unit in others) / sum(unit["area"] for unit in others)
        area = solver_cells * per_cell
        units["solver"] = {"cells": solver_cells, "area": area, "scan": area * scan_share, "estimate": True}
    return units


def outline(cell_area, macro_area):
    core = cell_area / UTILIZATION + macro_area
    height = math.sqrt(core / ASPECT)

    # Snap to sites and rows, keeping the utilization nearest 46%
    best = None
    for rows in (math.floor(height / ROW_HEIGHT), math.ceil(height / ROW_HEIGHT)):
        core_height = rows * ROW_HEIGHT
        for sites in (math.floor(core_height * ASPECT / SITE_WIDTH), math.ceil(core_height * ASPECT / SITE_WIDTH)):
            core_width = sites * SITE_WIDTH
            utilization = cell_area / (core_width * core_height - macro_area)
            if best is None or abs(utilization - UTILIZATION) < abs(best[2] - UTILIZATION):
                best = (core_width, core_height, utilization)
    return best


class Floorplan:
    """Macro grid and channels for given channel widths, in um"""

    def __init__(self, core_width, core_height, macro, widths):
        self.core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
        self.macro = macro
        width, height = macro
        x1, y1, x2, y2 = self.core

        # Pack the columns from the east edge on the site grid
        east = x2 - widths["V3"]
        self.columns = []
        for gap in ("V2", "V1", None):
            x = east - width
            x = x1 + math.floor((x - x1) / SITE_WIDTH + 1e-6) * SITE_WIDTH
            self.columns.insert(0, x)
            if gap:
                east = x - widths[gap]

        # Hang rows 1 and 2 from the north edge and stand row 3 on the south channel, each top edge on its
        # route-tile offset; band B takes what is left
        row_1 = self.snap_row(y2 - widths["N"] - height, -1)
        row_2 = self.snap_row(row_1 - widths["H1"] - height, -1)
        row_3 = self.snap_row(y1 + widths["S"], 1)
        self.rows = [row_1, row_2, row_3]
        self.valid = self.columns[0] >= x1 and row_2 - row_3 - height >= GAP_MIN

    def snap_row(self, target, direction):
        """Nearest row at or beyond target in the given direction whose macro top is on its tile offset"""
        x1, y1, x2, y2 = self.core
        rows = (math.floor if direction < 0 else math.ceil)((target - y1) / ROW_HEIGHT - direction * 1e-6)
        for step in range(40):
            bottom = y1 + (rows + direction * step) * ROW_HEIGHT
            residue = math.fmod(bottom + self.macro[1], TILE)
            if abs(residue - TOP_RESIDUE) <= TOP_TOLERANCE:
                return bottom
        raise SystemExit(f"outline: no row near {target:.2f} puts a macro top on its tile offset")

    def channels(self):
        """Channel rectangles: the west strip, four bands and the gaps beside each row"""
        width, height = self.macro
        x1, y1, x2, y2 = self.core
        grid_x1 = self.columns[0]
        tops = [row + height for row in self.rows]
        boxes = {
            "W": (x1, y1, grid_x1, y2),
            "N": (grid_x1, tops[0], x2, y2),
            "H1": (grid_x1, tops[1], x2, self.rows[0]),
            "B": (grid_x1, tops[2], x2, self.rows[1]),
            "S": (grid_x1, y1, x2, self.rows[2]),
        }
        edges = [column + width for column in self.columns] + [x2]
        starts = self.columns[1:] + [None]
        for index, name in enumerate(("V1", "V2", "V3")):
            right = starts[index] if starts[index] is not None else x2
            for row in range(3):
                boxes[f"{name}.{row + 1}"] = (edges[index], self.rows[row], right, tops[row])
        return boxes

    def placeable(self, name, box):
        """Row area in a channel less the macro halos, or nothing where rows would be too short"""
        bx1, by1, bx2, by2 = box
        width, height = bx2 - bx1, by2 - by1
        if name.startswith("V"):
            width -= 2 * HALO_X
            if width < ROW_MIN:
                return 0.0
        elif name == "W":
            width -= HALO_X
        else:
            height -= HALO_Y if name in ("N", "S") else 2 * HALO_Y
        return max(width, 0.0) * max(height, 0.0)


def free_tracks(length, direction):
    """Signal tracks across a channel of the given length, after adjustment and grid"""
    total = 0.0
    for layer in LAYERS.values():
        if layer["direction"] == direction:
            total += length / layer["pitch"] * (1 - layer["adjustment"]) * (1 - layer["grid"])
    return total


def traffic():
    """Signals that cross each channel, by what they carry"""
    wraps = {
        "W.1": [("lane 0 I write wrap", WRAP), ("controller pins", CONTROLLER_PINS)],
        "W.2": [("lane 0 Q write wrap", WRAP), ("controller pins", CONTROLLER_PINS),
                ("regressor broadcast", BROADCAST), ("lane status to core control", LANE_STATUS)],
        "W.3": [],
        "V1.1": [("lane 1 I write wrap", WRAP)],
        "V1.2": [("lane 1 Q write wrap", WRAP), ("solver lane bus, reads", SOLVER_BUS // 2)],
        "V1.3": [("lane 3 I write wrap", WRAP), ("coefficient write wrap", COEF_WRITE)],
        "V2.1": [("lane 2 I write wrap", WRAP)],
        "V2.2": [("lane 2 Q write wrap", WRAP), ("solver lane bus, writes", SOLVER_BUS - SOLVER_BUS // 2)],
        "V2.3": [("lane 3 Q write wrap", WRAP)],
        "V3.1": [], "V3.2": [], "V3.3": [],
        "N": [("one row-1 write wrap at a time", WRAP)],
        "H1": [("solver lane bus", SOLVER_BUS), ("regressor broadcast", BROADCAST)],
        "B": [("solver lane bus to lane 3", SOLVER_BUS), ("regressor broadcast to lane 3", BROADCAST)],
        "S": [("one row-3 write wrap at a time", WRAP)],
    }
    return wraps


def pools(units, write_stage):
    """Area after scan that each pool of channels holds, and the channels of each pool"""
    def after_scan(name):
        return units[name]["area"] + units[name]["scan"]

    lanes_0_2 = sum(after_scan(f"lane {lane}") for lane in range(3))
    return {
        "west": (["W"], [("ingest", after_scan("ingest")), ("controller port", after_scan("controller port")),
                         ("coefficient store", after_scan("coefficient store") - write_stage),
                         ("top and resets", after_scan("top and resets"))]),
        "north": (["N"], [("lanes 0-2 I write stages", 3 * write_stage)]),
        "lanes": (["H1", "V1.1", "V1.2", "V2.1", "V2.2", "V3.1", "V3.2"],
                  [("lanes 0-2 less write stages", lanes_0_2 - 6 * write_stage)]),
        "band B": (["B", "V1.3", "V2.3", "V3.3"],
                   [("solver", after_scan("solver")), ("core control", after_scan("core control")),
                    ("lane 3 less write stages", after_scan("lane 3") - 2 * write_stage),
                    ("lanes 0-2 Q write stages", 3 * write_stage)]),
        "south": (["S"], [("lane 3 and coefficient write stages", 3 * write_stage)]),
    }


def evaluate(plan, units, write_stage):
    """Density of each pool and traffic ratio of each channel"""
    boxes = plan.channels()
    placeable = {name: plan.placeable(name, box) for name, box in boxes.items()}
    rows = []
    ratios_all = []
    flows = traffic()
    for pool, (names, contents) in pools(units, write_stage).items():
        area = sum(value for _, value in contents)
        room = sum(placeable[name] for name in names)
        density = area / room if room > 0 else float("inf")
        ratios_all.append(density / DENSITY_LIMIT)
        for name in names:
            rows.append({"channel": name, "pool": pool, "box": boxes[name], "placeable": placeable[name],
                         "density": density, "contents": contents if name == names[0] else []})

    # Vertical channels: the west strip in three pieces beside the rows, then the gaps
    width, height = plan.macro
    tops = [row + height for row in plan.rows]
    ratios = {}
    for name, box in boxes.items():
        bx1, by1, bx2, by2 = box
        if name == "W":
            for row in range(3):
                piece = f"W.{row + 1}"
                crossing = sum(count for _, count in flows[piece])
                ratios[piece] = (crossing, free_tracks(bx2 - bx1, "vertical"))
        elif name.startswith("V"):
            crossing = sum(count for _, count in flows[name])
            ratios[name] = (crossing, free_tracks(bx2 - bx1, "vertical"))
        else:
            crossing = sum(count for _, count in flows[name])
            ratios[name] = (crossing, free_tracks(by2 - by1, "horizontal"))
    for crossing, tracks in ratios.values():
        ratios_all.append((crossing / tracks if tracks > 0 else float("inf")) / TRAFFIC_LIMIT)

    # Score every limit at once, so that one channel over its limit does not hide the others
    score = sum(max(0.0, ratio - 1.0) ** 2 for ratio in ratios_all) + 0.01 * max(ratios_all)
    return score, rows, ratios


def search(core_width, core_height, macro, units, write_stage):
    """Channel widths with the lowest worst density or traffic ratio against its limit"""
    width, height = macro
    spare_x = core_width - 3 * width
    spare_y = core_height - 3 * height
    best = None
    steps = [EDGE_MIN + ROW_HEIGHT * step for step in range(0, 16)]
    for north in steps:
        for south in steps:
            for h1 in [GAP_MIN + ROW_HEIGHT * step for step in range(int((spare_y - north - south - 2 * GAP_MIN) / ROW_HEIGHT) + 1)]:
                for east in [EDGE_MIN + 4.6 * step for step in range(6)]:
                    for gap in [GAP_MIN + 2.3 * step for step in range(16)]:
                        west = spare_x - east - 2 * gap
                        if west < EDGE_MIN + HALO_X:
                            continue
                        widths = {"N": north, "H1": h1, "S": south, "V1": gap, "V2": gap, "V3": east}
                        plan = Floorplan(core_width, core_height, macro, widths)
                        if not plan.valid:
                            continue
                        score, _, _ = evaluate(plan, units, write_stage)
                        # Prefer 60 um gaps where the score allows
                        key = (round(score, 4), -min(gap, GAP_WANTED))
                        if best is None or key < best[0]:
                            best = (key, widths, plan)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="synth_stat.txt of the flow's synthesis")
    parser.add_argument("--solver-cells", type=int, default=0,
                        help="take the solver as this many cells (an estimate) instead of its synthesized area")
    parser.add_argument("--write", help="write the outline and macro grid as a make include")
    parser.add_argument("--rst", help="write the channel table as reStructuredText")
    args = parser.parse_args()

    areas = master_areas(CELL_LEF)
    macro_text = open(MACRO_LEF).read()
    size = re.search(rf"MACRO {MACRO}.*?SIZE ([\d.]+) BY ([\d.]+) ;", macro_text, re.S)
    macro = (float(size.group(1)), float(size.group(2)))
    units = plan_units(args.stat, areas, args.solver_cells)

    # Outline from the area at synthesis, as the utilization rule counts it
    cell_area = sum(unit["area"] for unit in units.values())
    scan_area = sum(unit["scan"] for unit in units.values())
    macro_area = 9 * macro[0] * macro[1]
    core_width, core_height, utilization = outline(cell_area, macro_area)
    die = (core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    estimate = " (solver estimated)" if args.solver_cells else ""
    print(f"outline: standard cells {cell_area:.0f} um2 at synthesis, {cell_area + scan_area:.0f} um2 after scan{estimate}")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.2f}%, "
          f"aspect {core_width / core_height:.4f}")
    print(f"outline: die {die[0]:.2f} x {die[1]:.2f} um, {die[0] * die[1]:.0f} um2 against the cap of {DIE_CAP:.0f}")
    if die[0] * die[1] > DIE_CAP:
        sys.exit("outline: the die exceeds the cap")

    # One write stage a macro: a scan flop for every wrapped signal
    write_stage = WRAP * areas["sky130_fd_sc_hd__sdfxtp_1"]
    found = search(core_width, core_height, macro, units, write_stage)
    if found is None:
        sys.exit("outline: no channel widths fit")
    key, widths, plan = found
    score, rows, ratios = evaluate(plan, units, write_stage)

    print("outline: units (um2)")
    for name, unit in units.items():
        mark = " estimate" if unit["estimate"] else ""
        print(f"  {name:<20} {unit['cells']:>7} cells {unit['area']:>10.0f} at synthesis {unit['area'] + unit['scan']:>10.0f} after scan{mark}")
    print("outline: channels (um, um2)")
    print(f"  {'channel':<8} {'x1':>8} {'y1':>8} {'width':>8} {'height':>8} {'placeable':>10} {'density':>8}  pool")
    for row in rows:
        x1, y1, x2, y2 = row["box"]
        print(f"  {row['channel']:<8} {x1:>8.2f} {y1:>8.2f} {x2 - x1:>8.2f} {y2 - y1:>8.2f} {row['placeable']:>10.0f} "
              f"{100 * row['density']:>7.1f}%  {row['pool']}")
        for content, area in row["contents"]:
            print(f"  {'':<8} holds {content}: {area:.0f} um2")
    print("outline: crossing signals against free tracks")
    flows = traffic()
    for name, (crossing, tracks) in ratios.items():
        what = ", ".join(f"{label} {count}" for label, count in flows[name]) or "none"
        print(f"  {name:<6} {crossing:>4} of {tracks:>6.0f} tracks ({100 * crossing / tracks if tracks else 0:5.1f}%): {what}")
    failing = [row["channel"] for row in rows if row["density"] > DENSITY_LIMIT]
    failing += [name for name, (crossing, tracks) in ratios.items() if tracks <= 0 or crossing / tracks > TRAFFIC_LIMIT]
    print(f"outline: columns at x {' '.join(f'{x:.2f}' for x in plan.columns)}, rows at y {' '.join(f'{y:.2f}' for y in plan.rows)}")
    print(f"outline: {'channels over their limits: ' + ', '.join(failing) if failing else 'every channel within its limits'}")

    if args.write:
        core = plan.core
        with open(args.write, "w") as include:
            include.write("# Outline and macro grid, written by flow/outline.py from the synthesized netlist\n")
            arguments = [os.path.relpath(word, PROJECT) if word.startswith(PROJECT + os.sep) else word
                         for word in sys.argv[1:]]
            include.write(f"# python3 flow/outline.py {' '.join(arguments)}\n")
            include.write(f"# {cell_area:.0f} um2 of cells at synthesis{estimate}, utilization {100 * utilization:.2f}%\n")
            include.write(f"export DIE_AREA = 0 0 {die[0]:.2f} {die[1]:.2f}\n")
            include.write(f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n")
            include.write(f"export ECA_MACRO_COLUMNS = {' '.join(f'{x:.2f}' for x in plan.columns)}\n")
            include.write(f"export ECA_MACRO_ROWS = {' '.join(f'{y:.2f}' for y in plan.rows)}\n")
        print(f"outline: wrote {args.write}")
    if args.rst:
        write_table(args.rst, rows, ratios, flows, units, widths)
        print(f"outline: wrote {args.rst}")
    return 1 if failing else 0


def write_table(path, rows, ratios, flows, units, widths):
    """Channel table for the plan, in reStructuredText"""
    def cell(text):
        return f"     - {text}\n"

    with open(path, "w") as table:
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        table.write("   * - Channel\n" + cell("Size (um)") + cell("Placeable (um2)") + cell("Units") +
                    cell("Density after scan") + cell("Crossing signals / free tracks"))
        contents = {}
        for row in rows:
            contents.setdefault(row["pool"], [])
            contents[row["pool"]].extend(label for label, _ in row["contents"])
        for row in rows:
            x1, y1, x2, y2 = row["box"]
            name = row["channel"]
            if name == "W":
                pieces = [f"{piece}: {ratios[piece][0]} / {ratios[piece][1]:.0f}" for piece in ratios if piece.startswith("W.")]
            else:
                pieces = [f"{ratios[name][0]} / {ratios[name][1]:.0f}"]
            table.write(f"   * - {name}\n" + cell(f"{x2 - x1:.1f} x {y2 - y1:.1f}") + cell(f"{row['placeable']:,.0f}") +
                        cell(", ".join(label + (" (estimate)" if label == "solver" and units["solver"]["estimate"] else "")
                             for label, _ in row["contents"]) or f"shares {row['pool']}") +
                        cell(f"{100 * row['density']:.1f}%") + cell(", ".join(pieces) or "none"))


if __name__ == "__main__":
    sys.exit(main())
