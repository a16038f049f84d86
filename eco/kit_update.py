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


def scale_rules(source, target, scale):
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
            if scale != 1:
                line = f"{distance} {float(coupling) * scale:.6g} {float(fringe) * scale:.6g} {resistance}\n"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        sys.exit(f"kit_update: no capacitance row of metals 2 to 4 found in {source}")
    write(target, "".join(lines))
    print(f"kit_update: {target}: {scaled} capacitance rows of met1 to met3 scaled by {scale}")


def scale_layer_rc(source, target, scale):
    found = set()
    lines = []
    pattern = re.compile(r"^(set_layer_rc -layer (\S+) -capacitance )(\S+)( .*)$")
    for line in open(source):
        match = pattern.match(line.rstrip("\n"))
        if match and match[2] in SCALED_LAYERS:
            if scale != 1:
                line = f"{match[1]}{float(match[3]) * scale:.6g}{match[4]}\n"
            found.add(match[2])
        lines.append(line)
    if found != set(SCALED_LAYERS):
        sys.exit(f"kit_update: {source} sets no capacitance for {sorted(set(SCALED_LAYERS) - found)}")
    write(target, "".join(lines))
    print(f"kit_update: {target}: capacitance of {', '.join(SCALED_LAYERS)} scaled by {scale}")


def liberty_cells(path):
    """{cell: (area, {input pins}, {output pin: function}, mean delay at a middle slew and light load)}"""
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r'(?m)^\s*cell\s*\(', text)] + [len(text)]
    cells = {}
    for begin, end in zip(starts, starts[1:]):
        body = text[begin:end]
        name = re.match(r'\s*cell\s*\(\s*"?(\w+)', body)[1]
        area = float(re.search(r"\barea\s*:\s*([\d.]+)", body)[1])
        inputs = set()
        outputs = {}
        for pin, pin_body in re.findall(r'(?s)\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction and direction[1] == "input":
                inputs.add(pin)
            elif direction and direction[1] == "output":
                outputs[pin] = function[1].replace(" ", "") if function else None
        delays = []
        for table in re.findall(r'(?s)cell_(?:rise|fall)\s*\(\s*"?\w+"?\s*\)\s*\{.*?values\s*\((.*?)\);', body):
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table)]
            # Take a light load, as a delay cell drives one or two pins
            delays.append(rows[len(rows) // 2][1])
        cells[name] = (area, inputs, outputs, sum(delays) / len(delays) if delays else None)
    return cells


def replacements(path, banned, target):
    # Take a single cell of the same pins and function, nearest in delay, and its own family first
    cells = liberty_cells(path)
    lines = []
    for name in sorted(banned):
        area, inputs, outputs, delay = cells[name]
        candidates = [other for other, (_, other_inputs, other_outputs, other_delay) in cells.items()
                      if other not in banned and "lpflow" not in other and "probe" not in other
                      and other_inputs == inputs and other_outputs == outputs and other_delay is not None]
        family = name.rsplit("_", 1)[0]
        own = [other for other in candidates if other.rsplit("_", 1)[0] == family]
        pool = own or candidates
        if pool:
            # Count delays within 50 ps as equal, and take the smaller cell then
            choice = min(pool, key=lambda other: (round(abs(cells[other][3] - delay) / 0.05), cells[other][0]))
            lines.append(f"{name} {choice}\n")
        else:
            lines.append(f"{name} split\n")
        print(f"kit_update: {name} ({delay:.3f} ns) -> {lines[-1].split()[1]}")
    write(target, "".join(lines))
    print(f"kit_update: {target}: {len(lines)} replacements")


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
    return every


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the run-time views")
    parser.add_argument("--own", action="store_true",
                        help="the kit's own views: RC unscaled, no banned cell and no replacement")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    # Keep the kit's file names for its own rules, so they are never taken for the late ones
    scale = 1 if args.own else SCALE
    name = "sky130A" if args.own else "sky130A_late"
    for rc in ("min", "nom", "max"):
        scale_rules(RULES.format(rc=rc), os.path.join(args.output, f"rules.openrcx.{name}.{rc}.calibre"), scale)
    scale_layer_rc(LAYER_RC, os.path.join(args.output, "layer_rc.tcl"), scale)
    if args.own:
        write(os.path.join(args.output, "banned_cells.txt"), "")
        write(os.path.join(args.output, "replacements.txt"), "")
        print(f"kit_update: {args.output}: no banned cell, no replacement")
        return
    banned = banned_cells(os.path.join(args.output, "banned_cells.txt"))
    replacements(LIBERTY.format(corner=CORNERS[0]), banned, os.path.join(args.output, "replacements.txt"))


if __name__ == "__main__":
    main()
