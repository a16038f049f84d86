#!/usr/bin/env python3
"""Block outline and channel plan"""

# Run as: python3 flow/outline.py SYNTH_STAT [--solver-cells N] [--utilization U] [--write flow/outline_NAME.mk]
#
# At the specification's 46% the grid keeps the channel widths of the second freeze and the die stays under the
# locked cap (flow/outline_spec.mk). Any other utilization lays out a derivative outline: no die cap, and the
# grid's channel widths are searched against the cells after scan, the tree and repair (flow/outline_derivative.mk).

import argparse
import itertools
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

# Standard-cell area after scan, the clock tree and repair, measured on attempt 05 (runs/attempt_05.rst) for the
# third freeze's netlist; the pools of a derivative outline are scored with each unit's area after scan scaled
# up to it, since the tree's and repair's cells sit where the units' cells are
AFTER_REPAIR = 682427.0

# Site, rows and die margins
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 5.52
MARGIN_Y = 5.44

# Halos and the shortest row that tapcell keeps, as in tapcell.tcl
HALO_X = 4.6
HALO_Y = 2.72
ROW_MIN = 14.0

# Put each macro top edge 0.3 to 0.8 um above a multiple of the 6.9 um route tile. At 2.5 and 3.6 um the global
# route overflowed, and on the 28% outline trial every one of its 124 overflows lay in the tiles along row 2's top
# edge at 1.16 um, where the SRAM's met4 pins of port 1 end, while rows 1 and 3 at 0.46 and 0.48 um had none.
# The specification's outline (flow/outline_spec.mk) was laid out with the earlier window of 0 to 1.6 um.
# A turned macro is 683.1 um, exactly 99 tiles, tall, so its bottom edge lands on the same offset.
TILE = 6.9
TOP_RESIDUE = 0.55
TOP_TOLERANCE = 0.25

# Put each turned macro's west edge 5.3 to 6.0 um above a tile line, so both long faces, which the lanes use,
# cut their outer tiles with at least 5.3 um of the tile left free
WEST_RESIDUE = (5.3, 6.0)

# Channel limits: every channel holds rows with taps, and macros stand 60 um apart where the area allows
EDGE_MIN = 14.0 + HALO_Y
GAP_MIN = 40.0
GAP_WANTED = 60.0
WEST_MIN = 23.2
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


# Routing layers: pitch and preferred direction
LAYERS = {
    "met1": (0.34, "horizontal"),
    "met2": (0.46, "vertical"),
    "met3": (0.68, "horizontal"),
    "met4": (0.92, "vertical"),
}

# Global-route layer adjustments, as the track trial set them in grt_layers.tcl
ADJUSTMENTS = layer_adjustments()

# Share of each layer's tracks that the power grid takes along a channel: the met1 rails, the met2 strap pairs
# in the vertical channels and the strap stacks, as grid_tracks.tcl measured them (runs/grid_01.rst)
GRID_SHARE = {"met1": 0.30, "met2": 0.059, "met3": 0.001, "met4": 0.006}

# Crossing traffic in signals: each macro's write wrap (din0, wmask0, addr0, csb0, web0 and addr1[8:7]),
# the solver's shared lane bus, the controller pins from their flops at the north end of the west strip to
# the controller logic beside band B, core control's idle and saturation signals from the lanes, and the
# regressor broadcast from ingest to the lanes.
# The lane bus by its parts, as the RTL's widths give them: reads (valid, lane, address, shift: 1 + 2 + 9 + 6),
# writes (valid, lane, address, data: 1 + 2 + 9 + 36) and the return of the lane that was read (42).
WRAP = 47
SOLVER_READ = 18
SOLVER_WRITE = 48
LANE_RETURN = 42
SOLVER_BUS = SOLVER_READ + SOLVER_WRITE + LANE_RETURN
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
        "top and resets": ["(top level)", "u_core_reset_sync", "u_core_reset_ctl_sync", "u_return_rows_1_2"],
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


def outline(cell_area, macro_area, target=UTILIZATION):
    core = cell_area / target + macro_area
    height = math.sqrt(core / ASPECT)

    # Snap to sites and rows, keeping the utilization nearest the target
    best = None
    for rows in (math.floor(height / ROW_HEIGHT), math.ceil(height / ROW_HEIGHT)):
        core_height = rows * ROW_HEIGHT
        for sites in (math.floor(core_height * ASPECT / SITE_WIDTH), math.ceil(core_height * ASPECT / SITE_WIDTH)):
            core_width = sites * SITE_WIDTH
            utilization = cell_area / (core_width * core_height - macro_area)
            if best is None or abs(utilization - target) < abs(best[2] - target):
                best = (core_width, core_height, utilization)
    return best


# Where the lanes' returns merge (grid): at one place beside row 2, where three of the four lanes are, so that
# lane 3's return crosses row 2 to the merge and the merged bus crosses back (second freeze), or lanes 0 to 2
# among themselves and lane 3 beside the solver in band B, so that one merged bus crosses row 2 (third freeze).
# Either way the returns run along H1 to their merge and lane 3's runs along band B.
RETURN_MERGES = {
    "together": [("lane 3 return up to the merge", LANE_RETURN), ("merged return down", LANE_RETURN)],
    "by-row": [("merged return of lanes 0-2 down", LANE_RETURN)],
}
RETURN_MERGE = "by-row"


def gap_beside_row_2(merge):
    """Traffic of the grid's gap between columns 1 and 2 beside row 2, with the returns merged as given"""
    return [("lane 1 Q write wrap", WRAP), ("solver lane bus, reads", SOLVER_READ), *RETURN_MERGES[merge]]


def lane_traffic(first, last, solver_bus=True):
    """Signals along the middle band to the lanes first..last: the shared solver bus, the broadcast, their status"""
    lanes = last - first + 1
    if lanes <= 0:
        return []
    flows = [("regressor broadcast", BROADCAST), (f"status of lanes {first}-{last}", LANE_STATUS * lanes // 4)]
    if solver_bus:
        flows.insert(0, ("solver lane bus", SOLVER_BUS))
    return flows


# Arrangements. Slots give each macro's column (1 west) and row (1 north); an empty slot holds logic.
# Bands run north to south, and the one between the last two rows takes the height that is left.
# Band segments (turned arrangements) are named by the column they start at and run to the next column.
# Pools are channels that share one density; contents are (label, units, write stages added).
ARRANGEMENTS = {
    "grid": {
        "title": "3 by 3 grid of the second freeze, R0, MX and MY, solver along band B",
        "turned": False,
        "columns": 3,
        "rows": 3,
        "bands": ["N", "H1", "B", "S"],
        "segments": False,
        "slots": {
            "lane0_i": (1, 1), "lane1_i": (2, 1), "lane2_i": (3, 1),
            "lane0_q": (1, 2), "lane1_q": (2, 2), "lane2_q": (3, 2),
            "coef": (1, 3), "lane3_i": (2, 3), "lane3_q": (3, 3),
        },
        "empty": [],
        # The split of the second freeze, kept so that the frozen grid stays where it is at the specification's
        # outline; a derivative outline searches the gaps, the east strip and the bands N, H1 and S
        "widths": [{"N": 37.70, "H1": 81.22, "S": 27.20, "V1": 74.52, "V2": 74.52, "V3": 40.02}],
        "gap_classes": {"gaps": ["V1", "V2"], "east strip": ["V3"]},
        "inner_bands": ["H1"],
        "pools": {
            "west": (["W"], [("ingest", ["ingest"], 0), ("controller port", ["controller port"], 0),
                             ("coefficient store", ["coefficient store"], -1), ("top and resets", ["top and resets"], 0)]),
            "north": (["N"], [("lanes 0-2 I write stages", [], 3)]),
            "lanes": (["H1", "V1.1", "V1.2", "V2.1", "V2.2", "V3.1", "V3.2"],
                      [("lanes 0-2 less write stages", ["lane 0", "lane 1", "lane 2"], -6)]),
            "band B": (["B", "V1.3", "V2.3", "V3.3"],
                       [("solver", ["solver"], 0), ("core control", ["core control"], 0),
                        ("lane 3 less write stages", ["lane 3"], -2), ("lanes 0-2 Q write stages", [], 3)]),
            "south": (["S"], [("lane 3 and coefficient write stages", [], 3)]),
        },
        "traffic": {
            "W.1": [("lane 0 I write wrap", WRAP), ("controller pins", CONTROLLER_PINS)],
            "W.2": [("lane 0 Q write wrap", WRAP), ("controller pins", CONTROLLER_PINS),
                    ("regressor broadcast", BROADCAST), ("lane status to core control", LANE_STATUS)],
            "V1.1": [("lane 1 I write wrap", WRAP)],
            "V1.2": gap_beside_row_2(RETURN_MERGE),
            "V1.3": [("lane 3 I write wrap", WRAP), ("coefficient write wrap", COEF_WRITE)],
            "V2.1": [("lane 2 I write wrap", WRAP)],
            "V2.2": [("lane 2 Q write wrap", WRAP), ("solver lane bus, writes", SOLVER_WRITE)],
            "V2.3": [("lane 3 Q write wrap", WRAP)],
            "N": [("one row-1 write wrap at a time", WRAP)],
            "H1": [("solver lane bus", SOLVER_BUS), ("regressor broadcast", BROADCAST)],
            "B": [("solver lane bus to lane 3", SOLVER_BUS), ("regressor broadcast to lane 3", BROADCAST)],
            "S": [("one row-3 write wrap at a time", WRAP)],
        },
    },
    "turned": {
        "title": "five turned columns by two rows, a lane in each column, solver in the west slot",
        "turned": True,
        "columns": 5,
        "rows": 2,
        "bands": ["N", "H", "S"],
        "segments": True,
        "slots": {
            "coef": (1, 2),
            "lane0_i": (2, 1), "lane1_i": (3, 1), "lane2_i": (4, 1), "lane3_i": (5, 1),
            "lane0_q": (2, 2), "lane1_q": (3, 2), "lane2_q": (4, 2), "lane3_q": (5, 2),
        },
        "empty": [(1, 1)],
        # Each lane reads into the gap east of its column; the gap east of the coefficient store holds solver cells
        "gap_classes": {"west gap": ["V1"], "lane gaps": ["V2", "V3", "V4"], "east strip": ["V5"]},
        "pools": {
            "west": (["W", "S.1"], [("ingest", ["ingest"], 0), ("controller port", ["controller port"], 0),
                                    ("coefficient store", ["coefficient store"], -1),
                                    ("top and resets", ["top and resets"], 0)]),
            "solver": (["slot", "N.1", "H.1", "V1.1", "V1.2"],
                       [("solver", ["solver"], 0), ("core control", ["core control"], 0),
                        ("coefficient write stage", [], 1)]),
            "lane 0": (["V2.1", "V2.2", "H.2"], [("lane 0 less write stages", ["lane 0"], -2)]),
            "lane 1": (["V3.1", "V3.2", "H.3"], [("lane 1 less write stages", ["lane 1"], -2)]),
            "lane 2": (["V4.1", "V4.2", "H.4"], [("lane 2 less write stages", ["lane 2"], -2)]),
            "lane 3": (["V5.1", "V5.2", "H.5"], [("lane 3 less write stages", ["lane 3"], -2)]),
            "north": (["N.2", "N.3", "N.4", "N.5"], [("lanes 0-3 I write stages", [], 4)]),
            "south": (["S.2", "S.3", "S.4", "S.5"], [("lanes 0-3 Q write stages", [], 4)]),
        },
        "traffic": {
            "H.1": lane_traffic(0, 3), "H.2": lane_traffic(1, 3), "H.3": lane_traffic(2, 3), "H.4": lane_traffic(3, 3),
            **{f"N.{column}": [(f"lane {column - 2} I write wrap", WRAP)] for column in range(2, 6)},
            **{f"S.{column}": [(f"lane {column - 2} Q write wrap", WRAP)] for column in range(2, 6)},
            **{f"V{column}.1": [(f"lane {column - 2} I write wrap", WRAP)] for column in range(2, 6)},
            **{f"V{column}.2": [(f"lane {column - 2} Q write wrap", WRAP)] for column in range(2, 6)},
        },
    },
    "paired": {
        "title": "five turned columns by two rows, each lane's two macros facing one gap, solver in the west slot",
        "turned": True,
        "columns": 5,
        "rows": 2,
        "bands": ["N", "H", "S"],
        "segments": True,
        "slots": {
            "coef": (1, 2),
            "lane0_i": (2, 1), "lane0_q": (3, 1), "lane1_i": (4, 1), "lane1_q": (5, 1),
            "lane2_i": (2, 2), "lane2_q": (3, 2), "lane3_i": (4, 2), "lane3_q": (5, 2),
        },
        "empty": [(1, 1)],
        "gap_classes": {"west gap": ["V1"], "read gaps": ["V2", "V4"], "write gap": ["V3"], "east strip": ["V5"]},
        "pools": {
            "west": (["W", "S.1"], [("ingest", ["ingest"], 0), ("controller port", ["controller port"], 0),
                                    ("coefficient store", ["coefficient store"], -1),
                                    ("top and resets", ["top and resets"], 0)]),
            "solver": (["slot", "N.1", "H.1", "V1.1", "V1.2"],
                       [("solver", ["solver"], 0), ("core control", ["core control"], 0),
                        ("coefficient write stage", [], 1)]),
            "lanes 0 and 2": (["V2.1", "V2.2", "H.2", "H.3"],
                              [("lanes 0 and 2 less write stages", ["lane 0", "lane 2"], -4)]),
            "lanes 1 and 3": (["V4.1", "V4.2", "H.4", "H.5"],
                              [("lanes 1 and 3 less write stages", ["lane 1", "lane 3"], -4)]),
            "north": (["N.2", "N.3", "N.4", "N.5", "V3.1", "V5.1"], [("lanes 0 and 1 write stages", [], 4)]),
            "south": (["S.2", "S.3", "S.4", "S.5", "V3.2", "V5.2"], [("lanes 2 and 3 write stages", [], 4)]),
        },
        "traffic": {
            "H.1": lane_traffic(0, 3), "H.2": lane_traffic(1, 3), "H.3": lane_traffic(1, 3),
            **{f"N.{column}": [("one row-1 write wrap", WRAP)] for column in range(2, 6)},
            **{f"S.{column}": [("one row-2 write wrap", WRAP)] for column in range(2, 6)},
            "V2.1": [("lane 0 I and Q write wraps", 2 * WRAP)], "V2.2": [("lane 2 I and Q write wraps", 2 * WRAP)],
            "V4.1": [("lane 1 I and Q write wraps", 2 * WRAP)], "V4.2": [("lane 3 I and Q write wraps", 2 * WRAP)],
        },
    },
}


class Floorplan:
    """Macro columns, rows and channels of an arrangement for given channel widths, in um"""

    def __init__(self, arrangement, core_width, core_height, macro, widths):
        self.arrangement = arrangement
        self.core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
        self.macro = (macro[1], macro[0]) if arrangement["turned"] else macro
        width, height = self.macro
        x1, y1, x2, y2 = self.core
        count = arrangement["columns"]
        bands = arrangement["bands"]

        # Pack the columns from the east edge on the site grid; the west strip takes what is left
        east = x2 - widths[f"V{count}"]
        self.columns = []
        for gap in [f"V{index}" for index in range(count - 1, 0, -1)] + [None]:
            self.columns.insert(0, self.snap_column(east - width))
            if gap:
                east = self.columns[0] - widths[gap]

        # Hang the rows but the last from the north edge and stand the last on the south band, each top edge on
        # its route-tile offset; the band above the last row takes what is left
        self.rows = []
        top = y2
        for band in bands[:-2]:
            self.rows.append(self.snap_row(top - widths[band] - height, -1))
            top = self.rows[-1]
        self.rows.append(self.snap_row(y1 + widths[bands[-1]], 1))
        self.valid = (self.columns[0] - x1 >= WEST_MIN and self.rows[-2] - self.rows[-1] - height >= GAP_MIN)
        self.slot_boxes = None

    def snap_column(self, target):
        """Nearest site at or west of target, with a turned macro's west edge on its tile offset"""
        x1 = self.core[0]
        sites = math.floor((target - x1) / SITE_WIDTH + 1e-6)
        for step in range(40):
            x = x1 + (sites - step) * SITE_WIDTH
            residue = math.fmod(x, TILE)
            if not self.arrangement["turned"] or WEST_RESIDUE[0] <= residue <= WEST_RESIDUE[1]:
                return x
        raise SystemExit(f"outline: no site near {target:.2f} puts a macro's west edge on its tile offset")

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

    def slots(self):
        """Box of each macro slot by role, and of each empty slot"""
        if self.slot_boxes:
            return self.slot_boxes
        width, height = self.macro
        boxes = {}
        for role, (column, row) in self.arrangement["slots"].items():
            x, y = self.columns[column - 1], self.rows[row - 1]
            boxes[role] = (x, y, x + width, y + height)
        empty = []
        for column, row in self.arrangement["empty"]:
            x, y = self.columns[column - 1], self.rows[row - 1]
            empty.append((x, y, x + width, y + height))
        self.slot_boxes = (boxes, empty)
        return self.slot_boxes

    def channels(self):
        """Channel rectangles: the west strip, the bands (whole or by column), the gaps beside each row, the empty slot"""
        width, height = self.macro
        x1, y1, x2, y2 = self.core
        grid_x1 = self.columns[0]
        bands = self.arrangement["bands"]
        tops = [row + height for row in self.rows]
        spans = [(tops[0], y2)] + [(tops[index + 1], self.rows[index]) for index in range(len(self.rows) - 1)]
        spans.append((y1, self.rows[-1]))
        boxes = {"W": (x1, y1, grid_x1, y2)}
        starts = self.columns + [x2]
        for band, (bottom, top) in zip(bands, spans):
            if self.arrangement["segments"]:
                for index in range(len(self.columns)):
                    boxes[f"{band}.{index + 1}"] = (starts[index], bottom, starts[index + 1], top)
            else:
                boxes[band] = (grid_x1, bottom, x2, top)
        for index in range(len(self.columns)):
            right = starts[index + 1] if index + 1 < len(self.columns) else x2
            for row in range(len(self.rows)):
                boxes[f"V{index + 1}.{row + 1}"] = (self.columns[index] + width, self.rows[row], right, tops[row])
        for number, box in enumerate(self.slots()[1]):
            boxes["slot" if number == 0 else f"slot{number + 1}"] = box
        return boxes

    def placeable(self, name, box):
        """Row area in a channel less the macro halos, or nothing where rows would be too short"""
        bx1, by1, bx2, by2 = box
        width, height = bx2 - bx1, by2 - by1
        macros, empty = self.slots()
        occupied = list(macros.values())

        def faces_macro(x):
            return any(abs(x - mx1) < 1e-3 or abs(x - mx2) < 1e-3 for mx1, my1, mx2, my2 in occupied
                       if my1 < by2 and by1 < my2)

        if name.startswith("slot"):
            return width * height
        if name.startswith("V"):
            width -= HALO_X * (faces_macro(bx1) + faces_macro(bx2))
            if width < ROW_MIN:
                return 0.0
            return width * height
        if name == "W":
            beside = sum(min(by2, my2) - max(by1, my1) for mx1, my1, mx2, my2 in occupied if abs(mx1 - bx2) < 1e-3)
            return max(width, 0.0) * height - HALO_X * beside
        edge = name.split(".")[0] in (self.arrangement["bands"][0], self.arrangement["bands"][-1])
        height -= HALO_Y if edge else 2 * HALO_Y
        return max(width, 0.0) * max(height, 0.0)


def free_tracks(length, direction):
    """Signal tracks across a channel of the given length, after adjustment and grid"""
    total = 0.0
    for layer, (pitch, heading) in LAYERS.items():
        if heading == direction:
            total += length / pitch * (1 - ADJUSTMENTS[layer]) * (1 - GRID_SHARE[layer])
    return total


def pools(arrangement, units, write_stage):
    """Area after scan, the tree and repair that each pool of channels holds, and the channels of each pool"""
    result = {}
    for pool, (names, contents) in arrangement["pools"].items():
        held = []
        for label, members, stages in contents:
            area = sum(units[member]["area"] + units[member]["scan"] + units[member].get("repair", 0.0)
                       for member in members)
            held.append((label, area + stages * write_stage))
        result[pool] = (names, held)
    return result


def evaluate(arrangement, plan, units, write_stage):
    """Density of each pool and traffic ratio of each channel"""
    boxes = plan.channels()
    placeable = {name: plan.placeable(name, box) for name, box in boxes.items()}
    rows = []
    ratios_all = []
    flows = arrangement["traffic"]
    pooled = set()
    for pool, (names, contents) in pools(arrangement, units, write_stage).items():
        area = sum(value for _, value in contents)
        room = sum(placeable[name] for name in names)
        density = area / room if room > 0 else float("inf")
        ratios_all.append(density / DENSITY_LIMIT)
        for name in names:
            pooled.add(name)
            rows.append({"channel": name, "pool": pool, "box": boxes[name], "placeable": placeable[name],
                         "density": density, "contents": contents if name == names[0] else []})
    for name in boxes:
        if name not in pooled:
            rows.append({"channel": name, "pool": "none", "box": boxes[name], "placeable": placeable[name],
                         "density": 0.0, "contents": []})

    # Vertical channels: the west strip in pieces beside the rows, then the gaps; bands across their height
    width, height = plan.macro
    ratios = {}
    for name, box in boxes.items():
        bx1, by1, bx2, by2 = box
        if name.startswith("slot"):
            continue
        if name == "W":
            for row in range(len(plan.rows)):
                piece = f"W.{row + 1}"
                crossing = sum(count for _, count in flows.get(piece, []))
                ratios[piece] = (crossing, free_tracks(bx2 - bx1, "vertical"))
        elif name.startswith("V"):
            crossing = sum(count for _, count in flows.get(name, []))
            ratios[name] = (crossing, free_tracks(bx2 - bx1, "vertical"))
        else:
            crossing = sum(count for _, count in flows.get(name, []))
            ratios[name] = (crossing, free_tracks(by2 - by1, "horizontal"))
    for crossing, tracks in ratios.values():
        if crossing:
            ratios_all.append((crossing / tracks if tracks > 0 else float("inf")) / TRAFFIC_LIMIT)

    # Score every limit at once, so that one channel over its limit does not hide the others
    score = sum(max(0.0, ratio - 1.0) ** 2 for ratio in ratios_all) + 0.01 * max(ratios_all)
    return score, rows, ratios


def candidates(arrangement, core_width, core_height, macro, derivative=False):
    """Channel widths to try: the arrangement's own at the specification's outline, or a grid of band heights and
    gap widths. A derivative outline searches the grid's widths too: its gaps and east strip, and the bands north
    of row 1 (N), between rows 1 and 2 (H1) and south of row 3 (S); band B between rows 2 and 3 and the west strip
    take what is left."""
    if "widths" in arrangement and not derivative:
        yield from arrangement["widths"]
        return
    width = macro[1] if arrangement["turned"] else macro[0]
    spare_x = core_width - arrangement["columns"] * width
    edges = [EDGE_MIN + ROW_HEIGHT * step for step in range(0, 12, 2)]
    if derivative:
        # Column pitches on the route tile, from a 14 um gap up to 200 um
        first = math.ceil((width + 14.0) / TILE)
        gaps = [round(TILE * step - width, 2) for step in range(first, first + 28)]
    else:
        gaps = [round(TILE * step - width, 2) for step in range(61, 76)]
    gaps = [gap for gap in gaps if gap >= 14.0]
    classes = list(arrangement["gap_classes"].items())
    inner = [(band, [2 * HALO_Y + ROW_HEIGHT * step for step in range(16, 88, 4)])
             for band in arrangement.get("inner_bands", [])]
    for north in edges:
        for south in edges:
            for heights in itertools.product(*[values for _, values in inner]):
                for choice in itertools.product(gaps, repeat=len(classes)):
                    widths = {"N": north, "S": south}
                    widths.update({band: height for (band, _), height in zip(inner, heights)})
                    for (_, members), gap in zip(classes, choice):
                        for member in members:
                            widths[member] = gap
                    if sum(widths[f"V{index}"] for index in range(1, arrangement["columns"] + 1)) > spare_x - WEST_MIN:
                        continue
                    # The east strip carries no crossing traffic: keep it no wider than the gaps, so that the
                    # lanes' area goes where their wraps and the solver's bus cross
                    if derivative and widths.get("V3", 0.0) > widths.get("V1", 0.0) and "inner_bands" in arrangement:
                        continue
                    yield widths


def search(arrangement, core_width, core_height, macro, units, write_stage, derivative=False):
    """Channel widths with the lowest score against the limits"""
    best = None
    for widths in candidates(arrangement, core_width, core_height, macro, derivative):
        plan = Floorplan(arrangement, core_width, core_height, macro, widths)
        if not plan.valid:
            continue
        score, _, _ = evaluate(arrangement, plan, units, write_stage)
        gaps = [widths[f"V{index}"] for index in range(1, arrangement["columns"])]
        key = (round(score, 4), -min(min(gaps), GAP_WANTED))
        if best is None or key < best[0]:
            best = (key, widths, plan)
    return best


def report(name, arrangement, plan, units, write_stage):
    """Print the channel table of one arrangement and return its rows, ratios and failing channels"""
    score, rows, ratios = evaluate(arrangement, plan, units, write_stage)
    flows = arrangement["traffic"]
    print(f"outline: arrangement {name}: {arrangement['title']}")
    print("outline: channels (um, um2)")
    print(f"  {'channel':<8} {'x1':>8} {'y1':>8} {'width':>8} {'height':>8} {'placeable':>10} {'density':>8}  pool")
    for row in rows:
        x1, y1, x2, y2 = row["box"]
        print(f"  {row['channel']:<8} {x1:>8.2f} {y1:>8.2f} {x2 - x1:>8.2f} {y2 - y1:>8.2f} {row['placeable']:>10.0f} "
              f"{100 * row['density']:>7.1f}%  {row['pool']}")
        for content, area in row["contents"]:
            print(f"  {'':<8} holds {content}: {area:.0f} um2")
    print("outline: crossing signals against free tracks")
    for channel, (crossing, tracks) in ratios.items():
        what = ", ".join(f"{label} {count}" for label, count in flows.get(channel, [])) or "none"
        print(f"  {channel:<6} {crossing:>4} of {tracks:>6.0f} tracks ({100 * crossing / tracks if tracks else 0:5.1f}%): {what}")
    failing = [row["channel"] for row in rows if row["density"] > DENSITY_LIMIT]
    failing += [channel for channel, (crossing, tracks) in ratios.items()
                if crossing and (tracks <= 0 or crossing / tracks > TRAFFIC_LIMIT) and channel not in failing]
    print(f"outline: {name} columns at x {' '.join(f'{x:.2f}' for x in plan.columns)}, "
          f"rows at y {' '.join(f'{y:.2f}' for y in plan.rows)}")
    print(f"outline: {name} {'over the limits in ' + ', '.join(failing) if failing else 'within the limits in every channel'}"
          f" (score {score:.4f})")
    return rows, ratios, failing


def parse_layers(text, option):
    values = [float(value) for value in text.split(",")]
    if len(values) != len(LAYERS):
        sys.exit(f"outline: {option} takes {len(LAYERS)} figures, met1 to met4")
    return dict(zip(LAYERS, values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="synth_stat.txt of the flow's synthesis")
    parser.add_argument("--solver-cells", type=int, default=0,
                        help="take the solver as this many cells (an estimate) instead of its synthesized area")
    parser.add_argument("--arrangement", action="append", choices=sorted(ARRANGEMENTS),
                        help="plan only this arrangement (repeatable); every one by default")
    parser.add_argument("--adjustments", help="global-route adjustments of met1 to met4, comma separated")
    parser.add_argument("--grid-share", help="share of the tracks of met1 to met4 that the grid takes, comma separated")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization of the core less the macros; other than 0.46 lays out a derivative "
                             "outline with no die cap and searched channel widths")
    parser.add_argument("--after-repair", type=float, default=AFTER_REPAIR,
                        help="standard-cell area after scan, the tree and repair (um2), to which the pools are scaled")
    parser.add_argument("--return-merge", choices=sorted(RETURN_MERGES), default=RETURN_MERGE,
                        help="where the lanes' returns merge in the grid arrangement (by-row since the third freeze)")
    parser.add_argument("--write", help="write the outline and each arrangement's macro places as a make include")
    parser.add_argument("--rst", help="write the channel tables as reStructuredText")
    parser.add_argument("--channels", help="write each arrangement's channel boxes to DIR/channels_NAME.csv")
    args = parser.parse_args()
    ARRANGEMENTS["grid"]["traffic"]["V1.2"] = gap_beside_row_2(args.return_merge)
    if args.adjustments:
        ADJUSTMENTS.update(parse_layers(args.adjustments, "--adjustments"))
    if args.grid_share:
        GRID_SHARE.update(parse_layers(args.grid_share, "--grid-share"))

    areas = master_areas(CELL_LEF)
    macro_text = open(MACRO_LEF).read()
    size = re.search(rf"MACRO {MACRO}.*?SIZE ([\d.]+) BY ([\d.]+) ;", macro_text, re.S)
    macro = (float(size.group(1)), float(size.group(2)))
    units = plan_units(args.stat, areas, args.solver_cells)

    # Outline from the area at synthesis, as the utilization rule counts it
    cell_area = sum(unit["area"] for unit in units.values())
    scan_area = sum(unit["scan"] for unit in units.values())
    macro_area = 9 * macro[0] * macro[1]
    derivative = abs(args.utilization - UTILIZATION) > 1e-9
    core_width, core_height, utilization = outline(cell_area, macro_area, args.utilization)
    die = (core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    estimate = " (solver estimated)" if args.solver_cells else ""
    share = args.after_repair / (cell_area + scan_area)
    for unit in units.values():
        unit["repair"] = (unit["area"] + unit["scan"]) * (share - 1.0)
    print(f"outline: standard cells {cell_area:.0f} um2 at synthesis, {cell_area + scan_area:.0f} um2 after scan{estimate}, "
          f"{args.after_repair:.0f} um2 after the tree and repair (x{share:.4f} on each unit)")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.2f}%, "
          f"aspect {core_width / core_height:.4f}")
    if derivative:
        print(f"outline: die {die[0]:.2f} x {die[1]:.2f} um, {die[0] * die[1]:.0f} um2, a derivative outline "
              f"({100 * (die[0] * die[1] / DIE_CAP - 1):+.1f}% against the cap of {DIE_CAP:.0f}, which it does not hold)")
    else:
        print(f"outline: die {die[0]:.2f} x {die[1]:.2f} um, {die[0] * die[1]:.0f} um2 against the cap of {DIE_CAP:.0f}")
        if die[0] * die[1] > DIE_CAP:
            sys.exit("outline: the die exceeds the cap")
    print("outline: adjustments " + ", ".join(f"{layer} {value:.2f}" for layer, value in ADJUSTMENTS.items()) +
          "; grid share " + ", ".join(f"{layer} {value:.3f}" for layer, value in GRID_SHARE.items()))
    print("outline: units (um2)")
    for name, unit in units.items():
        mark = " estimate" if unit["estimate"] else ""
        print(f"  {name:<20} {unit['cells']:>7} cells {unit['area']:>10.0f} at synthesis {unit['area'] + unit['scan']:>10.0f} "
              f"after scan {unit['area'] + unit['scan'] + unit['repair']:>10.0f} after repair{mark}")

    # One write stage a macro: a scan flop for every wrapped signal
    write_stage = WRAP * areas["sky130_fd_sc_hd__sdfxtp_1"]
    planned = {}
    for name in args.arrangement or list(ARRANGEMENTS):
        arrangement = ARRANGEMENTS[name]
        found = search(arrangement, core_width, core_height, macro, units, write_stage, derivative)
        if found is None:
            sys.exit(f"outline: no channel widths fit the {name} arrangement")
        _, widths, plan = found
        rows, ratios, failing = report(name, arrangement, plan, units, write_stage)
        planned[name] = (plan, rows, ratios, failing)

    if args.write:
        core = next(iter(planned.values()))[0].core
        with open(args.write, "w") as include:
            include.write("# Outline and macro places, written by flow/outline.py from the synthesized netlist\n")
            arguments = [os.path.relpath(word, PROJECT) if word.startswith(PROJECT + os.sep) else word
                         for word in sys.argv[1:]]
            include.write(f"# python3 flow/outline.py {' '.join(arguments)}\n")
            include.write(f"# {cell_area:.0f} um2 of cells at synthesis{estimate}, utilization {100 * utilization:.2f}%\n")
            include.write(f"export DIE_AREA = 0 0 {die[0]:.2f} {die[1]:.2f}\n")
            include.write(f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n")
            for name, (plan, _, _, failing) in planned.items():
                include.write(f"# {name}: {ARRANGEMENTS[name]['title']}"
                              f"{', over the limits in ' + ', '.join(failing) if failing else ''}\n")
                include.write(f"ECA_MACRO_COLUMNS_{name} = {' '.join(f'{x:.2f}' for x in plan.columns)}\n")
                include.write(f"ECA_MACRO_ROWS_{name} = {' '.join(f'{y:.2f}' for y in plan.rows)}\n")
            include.write("export ECA_MACRO_COLUMNS = $(ECA_MACRO_COLUMNS_$(ECA_ARRANGEMENT))\n")
            include.write("export ECA_MACRO_ROWS = $(ECA_MACRO_ROWS_$(ECA_ARRANGEMENT))\n")
        print(f"outline: wrote {args.write}")
    if args.channels:
        os.makedirs(args.channels, exist_ok=True)
        for name, (plan, rows, _, _) in planned.items():
            path = os.path.join(args.channels, f"channels_{name}.csv")
            with open(path, "w") as target:
                target.write("channel,pool,x1,y1,x2,y2,placeable_um2,density_pct\n")
                for row in rows:
                    target.write(f"{row['channel']},{row['pool']},{','.join(f'{value:.2f}' for value in row['box'])},"
                                 f"{row['placeable']:.0f},{100 * row['density']:.1f}\n")
            print(f"outline: wrote {path}")
    if args.rst:
        with open(args.rst, "w") as table:
            for name, (plan, rows, ratios, failing) in planned.items():
                write_table(table, name, rows, ratios, ARRANGEMENTS[name], units)
        print(f"outline: wrote {args.rst}")
    return 1 if any(entry[3] for entry in planned.values()) else 0


def simple_table(table, header, lines):
    """One reStructuredText simple table"""
    widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table.write(rule + "\n" + "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    table.write(rule + "\n")
    for row in lines:
        table.write("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    table.write(rule + "\n\n")


def write_table(table, name, rows, ratios, arrangement, units):
    """Pool and channel tables of one arrangement, in reStructuredText"""
    table.write(f"{arrangement['title'][0].upper() + arrangement['title'][1:]} (``{name}``):\n\n")
    pools_seen = {}
    for row in rows:
        if row["pool"] == "none":
            continue
        entry = pools_seen.setdefault(row["pool"], {"channels": [], "placeable": 0.0, "density": row["density"],
                                                    "contents": []})
        entry["channels"].append(row["channel"])
        entry["placeable"] += row["placeable"]
        entry["contents"].extend(row["contents"])
    lines = []
    for pool, entry in pools_seen.items():
        area = sum(value for _, value in entry["contents"])
        held = ", ".join(label + (" (estimate)" if label == "solver" and units["solver"]["estimate"] else "")
                         for label, _ in entry["contents"])
        lines.append([pool, " ".join(entry["channels"]), held, f"{area:,.0f}", f"{entry['placeable']:,.0f}",
                      f"{100 * entry['density']:.1f}%"])
    simple_table(table, ["Pool", "Channels", "Units", "After scan and repair (um2)", "Placeable (um2)", "Density"], lines)
    lines = []
    for row in rows:
        x1, y1, x2, y2 = row["box"]
        channel = row["channel"]
        if channel == "W":
            crossing = ", ".join(f"{piece} {ratios[piece][0]} / {ratios[piece][1]:.0f}" for piece in ratios
                                 if piece.startswith("W."))
        elif channel in ratios and ratios[channel][0]:
            count, tracks = ratios[channel]
            crossing = f"{count} / {tracks:.0f} ({100 * count / tracks:.0f}%)"
        else:
            crossing = ""
        lines.append([channel, f"{x2 - x1:.1f} x {y2 - y1:.1f}", f"{row['placeable']:,.0f}", row["pool"], crossing])
    simple_table(table, ["Channel", "Size (um)", "Placeable (um2)", "Pool", "Crossing / free tracks"], lines)


if __name__ == "__main__":
    sys.exit(main())
