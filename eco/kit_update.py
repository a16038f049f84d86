#!/usr/bin/env python3
"""Late kit update views"""

import argparse
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RULES = os.path.join(PDK_ROOT, "sky130A", "libs.tech", "openlane", "rules.openrcx.sky130A.{rc}.calibre")
LAYER_RC = os.path.join(FLOW_HOME, "platforms", "sky130hd", "setRC.tcl")
LIBERTY = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__{corner}.lib")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

SCALE = 1.12
SCALED_LAYERS = ("met1", "met2", "met3")

# OpenRCX numbers the routing layers from li1, so met1 to met3 are its metals 2 to 4
SCALED_METALS = {"2", "3", "4"}

# Banned families: a2111o, a2111oi, o2111a, o2111ai, every dlygate4sd and dlymetal6s, and clkbuf_1
BANNED = re.compile(r"sky130_fd_sc_hd__(?:(?:a2111oi?|o2111ai?)_\d+|dlygate4sd\d+_\d+|dlymetal6s\d+s_\d+|clkbuf_1)")


def write(target, text):
    with open(target, "w") as output:
        output.write(text)


def scale_rules(source, target):
    scaled = 0
    metal = None
    table = None
    lines = []
    for line in open(source):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            metal = words[1]
            table = words[2]
        elif words[:1] == ["END"]:
            pass
        elif (metal in SCALED_METALS and table != "RESOVER" and len(words) == 4
              and all(re.fullmatch(r"[-+.\deE]+", word) for word in words)):
            # Columns: distance, coupling, fringe, resistance. Scale both capacitances, keep the resistance
            distance, coupling, fringe, resistance = words
            line = f"{distance} {float(coupling) * SCALE:.6g} {float(fringe) * SCALE:.6g} {resistance}\n"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        sys.exit(f"kit_update: no capacitance row of metals 2 to 4 found in {source}")
    write(target, "".join(lines))
    print(f"kit_update: {target}: {scaled} capacitance rows of met1 to met3 scaled by {SCALE}")


def scale_layer_rc(source, target):
    found = set()
    lines = []
    pattern = re.compile(r"^(set_layer_rc -layer (\S+) -capacitance )(\S+)( .*)$")
    for line in open(source):
        match = pattern.match(line.rstrip("\n"))
        if match and match[2] in SCALED_LAYERS:
            line = f"{match[1]}{float(match[3]) * SCALE:.6g}{match[4]}\n"
            found.add(match[2])
        lines.append(line)
    if found != set(SCALED_LAYERS):
        sys.exit(f"kit_update: {source} sets no capacitance for {sorted(set(SCALED_LAYERS) - found)}")
    write(target, "".join(lines))
    print(f"kit_update: {target}: capacitance of {', '.join(SCALED_LAYERS)} scaled by {SCALE}")


def banned_cells(target):
    every = None
    for corner in CORNERS:
        path = LIBERTY.format(corner=corner)
        names = set(re.findall(r'(?m)^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', open(path).read()))
        if not names:
            sys.exit(f"kit_update: no cell found in {path}")
        found = {name for name in names if BANNED.fullmatch(name)}
        print(f"kit_update: {path}: {len(found)} banned of {len(names)} cells")
        if every is not None and found != every:
            sys.exit(f"kit_update: the corners disagree on the banned cells: {sorted(found ^ every)}")
        every = found

    # Expect every family, so a renamed kit cell cannot drop a family silently
    for family in ("a2111o_", "a2111oi_", "o2111a_", "o2111ai_", "dlygate4sd", "dlymetal6s", "clkbuf_1"):
        if not any(f"__{family}" in name for name in every):
            sys.exit(f"kit_update: no cell of the banned family {family} in the kit's Liberty")
    write(target, "".join(f"{name}\n" for name in sorted(every)))
    print(f"kit_update: {target}: {len(every)} banned cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the run-time views")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    for rc in ("min", "nom", "max"):
        scale_rules(RULES.format(rc=rc), os.path.join(args.output, f"rules.openrcx.sky130A_late.{rc}.calibre"))
    scale_layer_rc(LAYER_RC, os.path.join(args.output, "layer_rc.tcl"))
    banned_cells(os.path.join(args.output, "banned_cells.txt"))


if __name__ == "__main__":
    main()
