#!/usr/bin/env python3
"""Block outline from the synthesized netlist"""

import argparse
import math
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_COUNT = 9
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 5.52
MARGIN_Y = 5.44


def cell_area(stat_path):
    # The last per-cell listing is the whole design's, after the hierarchy table
    text = open(stat_path).read()
    whole = text.split("=== design hierarchy ===")[-1]
    area = 0.0
    for count, cell_area, master in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(sky130_\S+)\s*$", whole, re.M):
        if master != MACRO:
            area += float(cell_area)
    if area == 0.0:
        sys.exit(f"outline: no cell areas in {stat_path}")
    return area


def macro_size(lef_path):
    text = open(lef_path).read()
    size = re.search(rf"MACRO {MACRO}.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="synth_stat.txt of the first synthesis")
    parser.add_argument("lef", help="SRAM LEF")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    args = parser.parse_args()

    cells = cell_area(args.stat)
    width, height = macro_size(args.lef)
    macros = MACRO_COUNT * width * height
    core = cells / args.utilization + macros
    core_height = math.sqrt(core / args.aspect)
    core_width = core_height * args.aspect

    # Snap to whole sites and rows, rounding up
    core_width = math.ceil(core_width / SITE_WIDTH) * SITE_WIDTH
    core_height = math.ceil(core_height / ROW_HEIGHT) * ROW_HEIGHT
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    utilization = cells / (core_width * core_height - macros)

    print(f"outline: standard cells {cells:.1f} um2, macros {macros:.1f} um2")
    print(f"outline: core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.2f}%")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")


if __name__ == "__main__":
    main()
