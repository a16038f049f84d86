#!/usr/bin/env python3
"""Synthesized cells per unit"""

import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TOP = "ollerton_eca"


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "macros": 0, "masters": {}}
            continue
        if name is None or name == "design hierarchy":
            continue
        cell = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(sky130_\S+)\s*$", line)
        if cell:
            count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            if master == MACRO:
                modules[name]["macros"] += count
            else:
                modules[name]["cells"] += count
                modules[name]["area"] += area
                modules[name]["masters"][master] = modules[name]["masters"].get(master, 0) + count
        exact = re.match(r"\s+Chip area for module '\\(\S+)': ([\d.]+)", line)
        if exact and exact.group(1) == name:
            modules[name]["chip_area"] = float(exact.group(2))
    return modules


def unit_paths(modules):
    # Uniquified modules carry their instance path: eca_lane$ollerton_eca.g_lane[0].u_lane
    paths = {}
    for module in modules:
        if "$" in module:
            kind, path = module.split("$", 1)
            paths[module] = (kind, path)
    units = {}
    for module, (kind, path) in paths.items():
        owners = [other for other in paths.values()
                  if path == other[1] or path.startswith(other[1] + ".")]
        owner = min(owners, key=lambda entry: len(entry[1]))
        units[module] = (owner[1][len(TOP) + 1:], owner[0])
    return units


def unit_table(path):
    """Cells, area and cell counts by master of each unit, from a synthesis report"""
    modules = read_modules(path)
    if not modules:
        sys.exit("unit_cells: no module statistics in " + path)
    owners = unit_paths(modules)
    units = {}
    for module, figures in modules.items():
        if module == "design hierarchy":
            continue
        unit, kind = owners.get(module, ("(top level)", module))
        entry = units.setdefault(unit, {"module": kind, "cells": 0, "area": 0.0, "macros": 0, "masters": {}})
        for key in ("cells", "area", "macros"):
            entry[key] += figures[key]
        for master, count in figures["masters"].items():
            entry["masters"][master] = entry["masters"].get(master, 0) + count
    return units


def main():
    units = unit_table(sys.argv[1])

    total_cells = sum(entry["cells"] for entry in units.values())
    total_area = sum(entry["area"] for entry in units.values())
    print(f"{'unit':<24} {'module':<20} {'cells':>8} {'area_um2':>11} {'macros':>6}")
    for unit in sorted(units):
        entry = units[unit]
        print(f"{unit:<24} {entry['module']:<20} {entry['cells']:>8} {entry['area']:>11.1f} {entry['macros']:>6}")
    print(f"{'total':<24} {'':<20} {total_cells:>8} {total_area:>11.1f} {sum(e['macros'] for e in units.values()):>6}")


if __name__ == "__main__":
    main()
