#!/usr/bin/env python3
"""Hand-off view read-back"""

import argparse
import fnmatch
import os
import re
import sys

TOP = "ollerton_eca"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func", "shift")
TOLERANCE = 0.0015
AREA_TOLERANCE = 0.01
SPEED_RATIO = 1.25

failures = []


def note(text):
    print(f"check_views: {text}", flush=True)


def verdict(passed, text):
    note(("pass " if passed else "FAIL ") + text)
    if not passed:
        failures.append(text)


def compare(what, reference, other, reference_name="database"):
    """Compare two {pin: direction} maps and report the first differences."""
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} pins missing ({missing[0]})")
    if extra:
        problems.append(f"{len(extra)} pins not in the {reference_name} ({extra[0]})")
    if turned:
        problems.append(f"{len(turned)} directions differ ({turned[0]}: {reference[turned[0]]} against {other[turned[0]]})")
    verdict(not problems, f"{what}: {len(other)} pins against the {reference_name}'s {len(reference)}" + (": " + "; ".join(problems) if problems else ""))


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def edge_order(shapes, die):
    """{edge: [pin names by position]} from {name: [(layer, box)]}, each pin on the edge its first shape touches."""
    edges = {}
    for name, boxes in shapes.items():
        box = boxes[0][1]
        if abs(box[0] - die[0]) < TOLERANCE:
            edges.setdefault("west", []).append(((box[1] + box[3]) / 2, name))
        elif abs(box[2] - die[2]) < TOLERANCE:
            edges.setdefault("east", []).append(((box[1] + box[3]) / 2, name))
        elif abs(box[1] - die[1]) < TOLERANCE:
            edges.setdefault("south", []).append(((box[0] + box[2]) / 2, name))
        elif abs(box[3] - die[3]) < TOLERANCE:
            edges.setdefault("north", []).append(((box[0] + box[2]) / 2, name))
        else:
            edges.setdefault("inside", []).append((0.0, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def compare_order(what, reference, other):
    differ = [edge for edge in sorted(set(reference) | set(other)) if reference.get(edge) != other.get(edge)]
    counts = ", ".join(f"{edge} {len(reference[edge])}" for edge in sorted(reference))
    verdict(not differ and "inside" not in reference, f"{what}: pin order along each edge equals the database's ({counts})"
            + (f", differs on the {differ[0]} edge" if differ else "") + (", a pin is off the edges" if "inside" in reference else ""))


def read_pins(path):
    """Database pins: {name: direction}, {name: [(layer, box)]}, die box."""
    directions = {}
    shapes = {}
    die = None
    for line in open(path):
        name, direction, layer, *box = line.rstrip("\n").split("\t")
        box = tuple(float(value) for value in box)
        if name == "die":
            die = box
            continue
        directions[name] = direction
        shapes.setdefault(name, []).append((layer, box))
    if die is None or not directions:
        raise ValueError(f"{path} has no die or no pins")
    return directions, shapes, die


def read_lef(path):
    text = open(path).read()
    macro = re.search(rf"(?s)MACRO {TOP}\b(.*?)END {TOP}\b", text)
    if not macro:
        raise ValueError(f"{path} has no macro {TOP}")
    body = macro[1]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
    directions = {}
    uses = {}
    shapes = {}
    for name, pin in re.findall(r"(?s)\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", body):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        uses[name] = use[1].lower() if use else "signal"
        if uses[name] in ("power", "ground"):
            continue
        directions[name] = direction[1].lower() if direction else "none"
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(name, []).append((layer, tuple(float(value) for value in words[1:5])))
    return (float(size[1]), float(size[2])), (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0), directions, uses, shapes


def read_verilog(path):
    text = open(path).read()
    module = re.search(rf"(?s)\bmodule\s+{TOP}\s*\((.*?)\);(.*?)\bendmodule", text)
    if not module:
        raise ValueError(f"{path} has no module {TOP}")
    order = [name.strip().lstrip("\\") for name in module[1].split(",") if name.strip()]
    directions = {}
    ranges = {}
    for direction, first, last, names in re.findall(r"(?m)^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module[2]):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if first:
                ranges[name] = (int(first), int(last))
                for bit in bits(name, int(first), int(last)):
                    directions[bit] = direction
            else:
                directions[name] = direction
    return order, ranges, directions


def read_liberty(path):
    text = open(path).read()
    bus_types = {name: (int(first), int(last)) for name, first, last in re.findall(
        r"(?s)type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", text)}
    cell = re.search(rf"(?s)cell\s*\(\s*\"?{TOP}\"?\s*\)(.*)", text)
    if not cell:
        raise ValueError(f"{path} has no cell {TOP}")
    body = cell[1]
    area = re.search(r"\barea\s*:\s*([\d.]+)", body)
    order = []
    ranges = {}
    directions = {}
    # Walk the cell's top-level groups in order: pins and buses
    group_end = 0
    for match in re.finditer(r"(?m)^\s{4}(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
        # Skip the bit pins inside a bus group, which the writer indents like the groups themselves
        if match.start() < group_end:
            continue
        kind, name = match[1], match[2].replace("\\", "")
        depth = 1
        position = match.end()
        while depth and position < len(body):
            character = body[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        group = body[match.end():position]
        group_end = position
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        direction = direction[1] if direction else "none"
        order.append(name)
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", group)
            if not bus_type or bus_type[1] not in bus_types:
                raise ValueError(f"{path}: bus {name} has no known bus_type")
            ranges[name] = bus_types[bus_type[1]]
            for bit in bits(name, *ranges[name]):
                directions[bit] = direction
        else:
            directions[name] = direction
    return order, ranges, directions, float(area[1]) if area else None


LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n|/\*.*?\*/)
  | (?P<open>(?P<open_kind>\w+)\s*\((?P<open_name>[^)]*)\)\s*\{)
  | (?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_value>[^)]*)\)\s*;)
  | (?P<simple>(?P<simple_name>\w+)\s*:\s*(?P<simple_value>[^;\n]*?)\s*(?:;|(?=\n)))
  | (?P<close>\})
""", re.S | re.X)


def liberty_groups(path):
    """Liberty as nested {kind, name, attributes, groups}; anything unreadable stops the check."""
    text = open(path).read()
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: unparsed Liberty {text[position:position + 40]!r}")
        position = token.end()
        if token["open"]:
            group = {"kind": token["open_kind"], "name": token["open_name"].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token["complex"]:
            stack[-1]["attributes"][token["complex_name"]] = token["complex_value"]
        elif token["simple"]:
            stack[-1]["attributes"][token["simple_name"]] = token["simple_value"].strip('"')
        elif token["close"]:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root["groups"]


def numbers(value):
    return [float(number) for number in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", value)]


def delay_arcs(path):
    """{arc: (load index, delays)} of every cell_rise and cell_fall table of the block."""
    library = liberty_groups(path)[0]
    templates = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "lu_table_template"}
    cell = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == TOP]
    if not cell:
        raise ValueError(f"{path} has no cell {TOP}")
    pins = []
    for group in cell[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [member for member in group["groups"] if member["kind"] == "pin"]
    arcs = {}
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            related = timing["attributes"].get("related_pin")
            kind = timing["attributes"].get("timing_type", "combinational")
            for table in (group for group in timing["groups"] if group["kind"] in ("cell_rise", "cell_fall")):
                template = templates.get(table["name"], {})
                if "index_2" in table["attributes"] or "index_2" in template:
                    raise ValueError(f"{path}: {pin['name']} has a two-dimensional delay table")
                index = numbers(table["attributes"].get("index_1", template.get("index_1", "")))
                values = numbers(table["attributes"].get("values", ""))
                if len(values) != max(len(index), 1):
                    raise ValueError(f"{path}: {pin['name']} {table['kind']} has {len(values)} values for {len(index)} loads")
                arc = " ".join(filter(None, [related and f"{related} to", pin["name"], kind, table["kind"]]))
                if arc in arcs:
                    raise ValueError(f"{path}: {arc} appears twice")
                arcs[arc] = (index, values)
    return arcs


def interpolate(index, values, load):
    for number in range(1, len(index)):
        if load <= index[number]:
            share = (load - index[number - 1]) / (index[number] - index[number - 1])
            return values[number - 1] + share * (values[number] - values[number - 1])
    return values[-1]


def arc_ratios(slow, fast):
    """{arc: least ratio of slow to fast delay}, at the slow table's loads within the fast table's range."""
    ratios = {}
    for arc, (slow_index, slow_values) in slow.items():
        fast_index, fast_values = fast[arc]
        if not slow_index or not fast_index:
            pairs = list(zip(slow_values, fast_values)) if len(slow_index) == len(fast_index) else []
        else:
            pairs = [(value, interpolate(fast_index, fast_values, load)) for load, value in zip(slow_index, slow_values)
                     if fast_index[0] <= load <= fast_index[-1]]
        ratios[arc] = min((value / other if other > 0 else 0.0 for value, other in pairs), default=0.0)
    return ratios


def read_spef(path):
    names = {}
    directions = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            words = line.split()
            if not words:
                continue
            if section == "map" and words[0].startswith("*"):
                names[words[0]] = words[1].replace("\\", "")
            elif section == "ports" and words[0].startswith("*") or section == "ports" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                directions[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    return directions


def glob_escape(pattern):
    """An SDC pattern as a glob in which brackets are literal."""
    return re.sub(r"([\[\]])", r"[\1]", pattern)


def sdc_ports(path):
    found = []
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", open(path).read()):
        for name in group.strip("{}").split():
            found.append(name.replace("\\", ""))
    return found


def check_gds(path, pins, die):
    try:
        import klayout.db as layout_db
    except ImportError:
        verdict(False, f"GDS: the klayout module is not available to {sys.executable}")
        return
    layout = layout_db.Layout()
    layout.read(path)
    top = [cell for cell in layout.top_cells() if cell.name == TOP]
    if not top:
        verdict(False, f"GDS: no top cell {TOP} in {path}")
        return
    box = top[0].dbbox()
    size = (box.width(), box.height())
    verdict(abs(size[0] - (die[2] - die[0])) < TOLERANCE and abs(size[1] - (die[3] - die[1])) < TOLERANCE,
            f"GDS: top cell {TOP} is {size[0]:.3f} x {size[1]:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Every pin label inside a shape of its pin
    labels = {}
    for layer_index in layout.layer_indexes():
        shapes = top[0].shapes(layer_index)
        for shape in shapes.each(layout_db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((text.x, text.y))
    unlabelled = []
    astray = []
    for name, boxes in pins.items():
        boxes = [box for _, box in boxes]
        if name not in labels:
            unlabelled.append(name)
            continue
        if not any(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                   for x, y in labels[name] for box in boxes):
            astray.append(name)
    verdict(not unlabelled and not astray, f"GDS: {len(pins) - len(unlabelled)} of {len(pins)} pins labelled, {len(astray)} labels outside their pin"
            + (f", first unlabelled {unlabelled[0]}" if unlabelled else "") + (f", first astray {astray[0]}" if astray else ""))



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="views of one database")
    args = parser.parse_args()
    folder = args.folder

    def view(name):
        return os.path.join(folder, name)

    try:
        note(f"views in {folder}")
        directions, shapes, die = read_pins(view("pins.tsv"))
        note(f"database: {len(directions)} signal pins, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

        # Abstract LEF: size, pins, directions and every pin shape
        size, origin, lef_directions, uses, lef_shapes = read_lef(view(f"{TOP}.lef"))
        verdict(abs(size[0] - (die[2] - die[0])) < TOLERANCE and abs(size[1] - (die[3] - die[1])) < TOLERANCE and origin == (0.0, 0.0),
                f"LEF: size {size[0]:.3f} x {size[1]:.3f} um at origin {origin}")
        compare("LEF", directions, lef_directions)
        moved = [name for name in directions if name in lef_shapes and sorted(
            (layer, tuple(round(value, 3) for value in box)) for layer, box in lef_shapes[name]) != sorted(
            (layer, tuple(round(value, 3) for value in box)) for layer, box in shapes[name])]
        verdict(not moved, f"LEF: pin shapes equal the database's, {len(moved)} differ" + (f" ({moved[0]})" if moved else ""))
        database_order = edge_order(shapes, die)
        compare_order("LEF", database_order, edge_order(lef_shapes, die))
        supplies = sorted(name for name, use in uses.items() if use in ("power", "ground"))
        verdict(supplies == ["VDD", "VSS"], f"LEF: supply pins {supplies}")

        # Netlist: pins, directions and bus ranges
        verilog_order, verilog_ranges, verilog_directions = read_verilog(view(f"{TOP}.v"))
        compare("netlist", directions, verilog_directions)

        # Liberty at each corner: pins, directions and bus ranges against the netlist, order and area between corners
        views = {}
        for corner in CORNERS:
            order, ranges, liberty_directions, area = read_liberty(view(f"{TOP}_{corner}.lib"))
            views[corner] = (order, area)
            supplies_seen = sorted(name for name in liberty_directions if name in supplies)
            verdict(supplies_seen == supplies, f"Liberty {corner}: supply pins {supplies_seen}")
            compare(f"Liberty {corner}", directions, {name: direction for name, direction in liberty_directions.items() if name not in supplies})
            verdict(ranges == verilog_ranges, f"Liberty {corner}: {len(ranges)} buses with the netlist's ranges"
                    + ("" if ranges == verilog_ranges else f", differ on {sorted(set(ranges.items()) ^ set(verilog_ranges.items()))[:2]}"))
        (slow_order, slow_area), (fast_order, fast_area) = (views[corner] for corner in CORNERS)
        verdict(slow_order == fast_order, f"Liberty: {len(slow_order)} pins and buses in the same order at both corners")

        # Compare each delay arc at every load. A fast model written with both corners loaded carries the
        # slow clock latency, which a figure over all arcs together can hide.
        slow_arcs, fast_arcs = (delay_arcs(view(f"{TOP}_{corner}.lib")) for corner in CORNERS)
        unmatched = sorted(set(slow_arcs) ^ set(fast_arcs))
        verdict(slow_arcs and not unmatched, f"Liberty: {len(slow_arcs)} and {len(fast_arcs)} delay arcs at the two corners, {len(unmatched)} in one only"
                + (f" ({unmatched[0]})" if unmatched else ""))
        ratios = arc_ratios(slow_arcs, fast_arcs) if slow_arcs and not unmatched else {}
        slowest = sorted(ratios, key=ratios.get)
        short = [arc for arc in slowest if ratios[arc] <= SPEED_RATIO]
        verdict(slowest and not short, f"Liberty: {len(ratios)} delay arcs, {len(short)} with the slow delay at most {SPEED_RATIO} times the fast one"
                + (f", least ratio {ratios[slowest[0]]:.2f} ({slowest[0]})" if slowest else ""))
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        verdict(slow_area is not None and slow_area == fast_area and abs(slow_area - die_area) < AREA_TOLERANCE,
                f"Liberty: area {slow_area} and {fast_area} um2 at the two corners, outline {die_area:.3f} um2")

        # SPEF at each corner: ports and directions
        for corner in CORNERS:
            compare(f"SPEF {corner}", directions, read_spef(view(f"{TOP}.{corner}.spef")))

        # SDC of each mode: every port it names exists
        for mode in MODES:
            names = sdc_ports(view(f"{TOP}.{mode}.sdc"))
            unknown = sorted({name for name in names if name not in directions and not fnmatch.filter(directions, glob_escape(name))})
            verdict(names and not unknown, f"SDC {mode}: {len(names)} port references, {len(unknown)} match no pin" + (f" ({unknown[0]})" if unknown else ""))

        # GDS: size and pin labels
        check_gds(view(f"{TOP}.gds"), shapes, die)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        verdict(False, f"the check stopped: {error!r}")

    if failures:
        note(f"FAILED ({len(failures)})")
        sys.exit(1)
    note("PASSED")


if __name__ == "__main__":
    main()
