#!/usr/bin/env python3
"""Via current on the SRAM supply bars"""
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
import numpy  # noqa: E402

# Bars are cut into pieces no longer than this, each drawing its share of the macro's current
PIECE_UM = 2.0
# A via whose cuts spread further than this along its bar can't be given one current a cut
ARRAY_SPAN_UM = 20.0
# Resistance of a join between two shapes of one macro pin, as the analysis joins a pin's shapes
JOIN_OHMS = 1e-3


def fail(message):
    print(f"grid_em: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"grid_em: {message}", flush=True)


def read_config(path):
    """Merge the [power] tables of a sign-off configuration and the files it includes."""
    power = {}
    variables = {}
    pending = [Path(path)]
    while pending:
        name = pending.pop(0)
        if not name.is_file():
            fail(f"no sign-off configuration {name}")
        with open(name, "rb") as handle:
            data = tomllib.load(handle)

        # Include paths may name [vars] entries; ECA_OUTLINE selects the outline as sign-off's -D does
        variables.update(data.get("vars", {}))
        if "outline" in variables and os.environ.get("ECA_OUTLINE"):
            variables["outline"] = os.environ["ECA_OUTLINE"]
        include = data.get("include", [])
        for item in ([include] if isinstance(include, str) else include):
            for key, value in variables.items():
                item = item.replace(f"${key}", str(value))
            if "$" in item:
                fail(f"include {item} names an unknown variable")
            pending.append(Path(item))
        for key, value in data.get("power", {}).items():
            if isinstance(value, dict):
                power.setdefault(key, {}).update(value)
            else:
                power[key] = value
    return power


def read_tech_lef(path):
    """Layers in order, with their resistance and average current limit."""
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1]}
            elif current is not None and words[:2] == ["END", current["name"]]:
                layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1]
            elif current is not None and words[0] == "RESISTANCE":
                current["ohms"] = float(words[2] if words[1] == "RPERSQ" else words[1])
            elif current is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                try:
                    current["limit_ma"] = float(words[2])
                except ValueError:
                    current["limit_ma"] = None
    return layers


def read_nom_voltage(corner):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{corner}.lib"
    if not liberty.is_file():
        fail(f"no Liberty file for the sign-off corner {corner} ({liberty})")
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"no nom_voltage in {liberty}")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def node_point(name):
    """Layer and position of an analysis node, from its name."""
    kind, rest = name.split("_", 1)
    layer, x, y = rest.rsplit("_", 2)
    return layer, int(x), int(y)


def read_spice(path):
    edges = []
    sources = {}
    sinks = defaultdict(float)
    sink_owner = {}
    owner = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("R"):
                _, first, second, value = line.split()
                edges.append((first, second, float(value[2:])))
            elif line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].strip()
            elif line.startswith("I"):
                _, node, _, _, amps = line.split()
                sinks[node] += float(amps)
                sink_owner[owner] = node
            elif line.startswith("V"):
                _, node, _, _, volts = line.split()
                sources[node] = float(volts)
    if not edges or not sources:
        fail(f"{path} holds no network or no source")
    return edges, sources, sinks, sink_owner


def solve(edges, sources, sinks, label, pins=True):
    """Drop below the rail at every node. Nodes with three neighbours or fewer are eliminated exactly,
    which folds the rails' long chains away, and the rest is solved by conjugate gradients."""
    names = {}
    for first, second, _ in edges:
        names.setdefault(first, len(names))
        names.setdefault(second, len(names))
    for node in sinks:
        if node not in names and sinks[node] != 0.0:
            fail(f"{label}: a sink of {sinks[node]:.3e} A at {node} is on no wire")
    count = len(names)
    fixed = [name in sources or pins and name.startswith("BPinNode_") for name in names]
    if not any(fixed):
        fail(f"{label}: no source on the network")
    load = [0.0] * count
    for node, amps in sinks.items():
        if node in names:
            load[names[node]] += amps
    neighbours = [dict() for _ in range(count)]
    for first, second, ohms in edges:
        a, b = names[first], names[second]
        if a != b:
            neighbours[a][b] = neighbours[a].get(b, 0.0) + 1.0 / ohms
            neighbours[b][a] = neighbours[b].get(a, 0.0) + 1.0 / ohms

    # Check that every node reaches a source
    reached = [False] * count
    stack = [index for index in range(count) if fixed[index]]
    for index in stack:
        reached[index] = True
    while stack:
        index = stack.pop()
        for other in neighbours[index]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    if not all(reached):
        stray = [name for name, index in names.items() if not reached[index]]
        fail(f"{label}: {len(stray)} nodes reach no source, e.g. {', '.join(stray[:3])}")

    # Eliminate the nodes of three neighbours or fewer, keeping each step for the way back
    steps = []
    done = [False] * count
    queue = [index for index in range(count) if not fixed[index] and len(neighbours[index]) <= 3]
    while queue:
        index = queue.pop()
        links = neighbours[index]
        if done[index] or len(links) > 3:
            continue
        total = sum(links.values())
        items = list(links.items())
        for other, conductance in items:
            del neighbours[other][index]
            load[other] += load[index] * conductance / total
        for position, (a, ga) in enumerate(items):
            for b, gb in items[position + 1:]:
                conductance = ga * gb / total
                neighbours[a][b] = neighbours[a].get(b, 0.0) + conductance
                neighbours[b][a] = neighbours[b].get(a, 0.0) + conductance
        steps.append((index, items, load[index], total))
        done[index] = True
        neighbours[index] = {}
        queue += [other for other, _ in items if not fixed[other] and len(neighbours[other]) <= 3]

    # Solve the rest with a diagonal preconditioner; sources hold zero drop
    rest = [index for index in range(count) if not done[index] and not fixed[index]]
    position = {index: place for place, index in enumerate(rest)}
    size = len(rest)
    first, second, values = [], [], []
    diagonal = numpy.zeros(size)
    for place, index in enumerate(rest):
        for other, conductance in neighbours[index].items():
            diagonal[place] += conductance
            if other in position and position[other] > place:
                first.append(place)
                second.append(position[other])
                values.append(conductance)
    first, second, values = numpy.array(first, dtype=int), numpy.array(second, dtype=int), numpy.array(values)
    right = numpy.array([load[index] for index in rest])

    def apply(vector):
        return diagonal * vector - numpy.bincount(first, values * vector[second], size) \
            - numpy.bincount(second, values * vector[first], size)

    solution = numpy.zeros(size)
    residual = right.copy()
    inverse = 1.0 / diagonal
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    target = 1e-12 * sum(abs(value) for value in sinks.values())
    iteration = 0
    while size and numpy.abs(residual).max() >= target:
        iteration += 1
        if iteration > 100000:
            fail(f"{label}: the solve did not converge (residual {numpy.abs(residual).max():.3e} A)")
        applied = apply(direction)
        alpha = product / (direction @ applied)
        solution += alpha * direction
        residual -= alpha * applied
        step = inverse * residual
        product, previous = residual @ step, product
        direction = step + (product / previous) * direction

    # Recover the eliminated nodes in reverse order
    drop = numpy.zeros(count)
    drop[rest] = solution
    for index, items, amps, total in reversed(steps):
        drop[index] = (sum(conductance * drop[other] for other, conductance in items) + amps) / total
    worst = list(names)[int(drop.argmax())]
    say(f"{label}: {count} nodes, {len(edges)} resistors, {size} left after elimination, {iteration} iterations, "
        f"{sum(sinks.values()) * 1e3:.2f} mA drawn, worst drop {drop.max() * 1e3:.3f} mV at {worst}")
    return names, drop


def via_currents(names, drop, edges, bar_nodes, top_layer):
    """Current through each resistor from a bar node up to the layer above."""
    result = []
    for first, second, ohms in edges:
        if first in bar_nodes and node_point(second)[0] == top_layer:
            bar, above = first, second
        elif second in bar_nodes and node_point(first)[0] == top_layer:
            bar, above = second, first
        else:
            continue
        amps = (drop[names[bar]] - drop[names[above]]) / ohms
        result.append((bar, above, ohms, amps))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database (6_final.odb), read only")
    parser.add_argument("output", help="folder for the networks, the report and the CSV")
    parser.add_argument("--config", default="signoff/ollerton_eca.toml", help="sign-off configuration")
    parser.add_argument("--power", default="build/signoff/ollerton_eca/power/instances.tsv",
                        help="sign-off's power of each instance")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"),
                        help="the kit's technology LEF, for resistances and current limits")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--scale-unmatched", action="store_true",
                        help="scale the placed logic to the table's total (a placed database)")
    args = parser.parse_args()
    output = Path(args.output)
    work = output / "network"
    work.mkdir(parents=True, exist_ok=True)
    for stale in list(work.iterdir()) + [output / "grid_em.csv", output / "grid_em.txt"]:
        if stale.is_file():
            stale.unlink()
    for path in (args.database, args.power, args.tech_lef):
        if not Path(path).is_file():
            fail(f"no file {path}")

    # Read sign-off's power setup and the kit's rules
    power = read_config(args.config)
    if "corner" not in power:
        fail(f"{args.config} names no power corner")
    volts = read_nom_voltage(power["corner"])
    macro_mw = power.get("macro_mw", {})
    sources = power.get("sources", {})
    layers = read_tech_lef(args.tech_lef)
    order = [layer["name"] for layer in layers]
    ohms = {layer["name"]: layer["ohms"] for layer in layers if "ohms" in layer}
    say(f"corner {power['corner']} at {volts:.2f} V; macro power added: "
        + (", ".join(f"{cell} {value} mW" for cell, value in macro_mw.items()) or "none"))

    # Write the settings and build each net's network in OpenROAD
    with open(work / "settings.tcl", "w") as out:
        out.write(f"set grid_em(db) {{{Path(args.database).resolve()}}}\n")
        out.write(f"set grid_em(power) {{{Path(args.power).resolve()}}}\n")
        out.write(f"set grid_em(volts) {volts}\n")
        out.write(f"set grid_em(scale_unmatched) {int(args.scale_unmatched)}\n")
        out.write("set grid_em(ohms) " + tcl_list(f"{name} {value}" for name, value in ohms.items()) + "\n")
        out.write("set grid_em(macro_mw) " + tcl_list(f"{name} {value}" for name, value in macro_mw.items()) + "\n")
        out.write("set grid_em(sources) " + tcl_list(
            f"{net} " + tcl_list(tcl_list([layer, str(x), str(y)]) for layer, x, y in points)
            for net, points in sources.items()) + "\n")
    log_path = output / "openroad.log"
    command = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
               str(Path(__file__).resolve().with_suffix(".tcl"))]
    say(f"building the networks ({log_path})")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=dict(os.environ, GRID_EM_WORK=str(work.resolve())))
        finished = False
        for line in process.stdout:
            log.write(line)
            finished |= line.startswith("grid_em: networks written")
            if line.startswith("grid_em:") or line.startswith("Error") or "[ERROR" in line:
                print("  " + line.rstrip(), flush=True)
        if process.wait() != 0 or not finished:
            fail(f"OpenROAD stopped (exit {process.returncode}); see {log_path}")

    # Read the macros' supply pin shapes and the supply vias
    pins = defaultdict(list)
    with open(work / "pins.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            pins[(row["instance"], row["net"], row["pin"])].append(row)
    if not pins:
        fail(f"no macro supply pin in {args.database}")
    vias = defaultdict(list)
    with open(work / "vias.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            vias[(row["net"], row["bottom"])].append(row)

    rows = []
    drops = {}
    failures = []
    nets = sorted({key[1] for key in pins})
    for net in nets:
        edges, net_sources, sinks, sink_owner = read_spice(work / f"{net}.sp")
        if len(set(net_sources.values())) != 1:
            fail(f"{net}: sources at more than one voltage")

        # Find each macro pin's bars on its top layer, and the analysis nodes on them
        points = defaultdict(list)
        for first, second, _ in edges:
            for node in (first, second):
                if node.startswith("Node_"):
                    points[node_point(node)[0]].append(node)
        bars = []
        for (instance, pin_net, pin), shapes in pins.items():
            if pin_net != net:
                continue
            top = max(order.index(shape["layer"]) for shape in shapes)
            cut_layer, above = order[top + 1], order[top + 2]
            owner = f"{instance}/{pin}"
            if owner not in sink_owner:
                fail(f"{net}: the analysis draws no current at {owner}")
            for shape in shapes:
                box = [round(float(shape[key]) * 1000) for key in ("x1", "y1", "x2", "y2")]
                shape["box"] = box
                shape["top"] = order.index(shape["layer"]) == top
                shape["nodes"] = [node for node in points[shape["layer"]]
                                  if box[0] <= node_point(node)[1] <= box[2] and box[1] <= node_point(node)[2] <= box[3]]
            bars.append((instance, pin, shapes, cut_layer, above, sink_owner[owner]))
        if not bars:
            fail(f"{net}: no macro pin on this net")
        cut_layers = {bar[3] for bar in bars}
        above_layers = {bar[4] for bar in bars}
        if len(cut_layers) != 1:
            fail(f"{net}: macro pins end on different layers")
        cut_layer, above = cut_layers.pop(), above_layers.pop()
        limit = next((layer.get("limit_ma") for layer in layers if layer["name"] == cut_layer), None)
        if limit is None:
            fail(f"no DCCURRENTDENSITY AVERAGE figure for {cut_layer} in {args.tech_lef}")
        cut_ohms = ohms.get(cut_layer)
        if cut_ohms is None:
            fail(f"no RESISTANCE for {cut_layer} in {args.tech_lef}")

        # Solve the analysis's own network: each macro drawn at one point of each pin
        bar_nodes = {node for bar in bars for shape in bar[2] if shape["top"] for node in shape["nodes"]}
        names, drop = solve(edges, net_sources, sinks, f"{net} one point")
        drops[(net, "one point")] = drop.max()
        one_point = via_currents(names, drop, edges, bar_nodes, above)

        # Check this solve against the analysis's own currents. The analysis feeds only the pins that
        # hold a node of its grid, so it is solved again on those alone for the comparison.
        em = {}
        with open(work / f"{net}.em.csv", newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                key = frozenset([(row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                                 (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))])
                em[key] = abs(float(row[6]))
        names_check, drop_check = solve(edges, net_sources, sinks, f"{net} one point, the analysis's feed", pins=False)
        worst_gap = 0.0
        checked = via_currents(names_check, drop_check, edges, bar_nodes, above)
        for bar, top_node, _, amps in checked:
            key = frozenset([node_point(bar), node_point(top_node)])
            if key not in em:
                fail(f"{net}: via {bar} to {top_node} is not in the analysis's current file")
            worst_gap = max(worst_gap, abs(abs(amps) - em[key]))
        largest = max(abs(item[3]) for item in checked)
        say(f"{net}: the analysis's own via currents agree within {worst_gap * 1e3:.4f} mA "
            f"(largest {largest * 1e3:.3f} mA)")
        if worst_gap > 0.01 * largest:
            fail(f"{net}: this solve and the analysis's differ by {worst_gap * 1e3:.4f} mA on a via")

        # Replace each macro's one-point draw: its pin shapes become wires, drawing along the bars
        removed = set()
        spread_edges = []
        spread_sinks = defaultdict(float, sinks)
        for instance, pin, shapes, _, _, item_node in bars:
            amps = spread_sinks.pop(item_node, 0.0)
            watts = float(shapes[0]["watts"])
            if abs(amps - watts / volts) > 1e-3 * amps:
                fail(f"{net}: {instance} draws {amps * 1e3:.3f} mA in the analysis against {watts / volts * 1e3:.3f} mA")
            removed.add(item_node)
            top_length = sum(max(s["box"][2] - s["box"][0], s["box"][3] - s["box"][1]) for s in shapes if s["top"])
            joins = defaultdict(list)
            for index, shape in enumerate(shapes):
                for other in shapes[index + 1:]:
                    if shape["layer"] == other["layer"]:
                        continue
                    x1, y1 = max(shape["box"][0], other["box"][0]), max(shape["box"][1], other["box"][1])
                    x2, y2 = min(shape["box"][2], other["box"][2]), min(shape["box"][3], other["box"][3])
                    if x1 <= x2 and y1 <= y2:
                        centre = ((x1 + x2) // 2, (y1 + y2) // 2)
                        joins[id(shape)].append(centre)
                        joins[id(other)].append(centre)
                        spread_edges.append((f"Node_{shape['layer']}_{centre[0]}_{centre[1]}",
                                             f"Node_{other['layer']}_{centre[0]}_{centre[1]}", JOIN_OHMS))
            for shape in shapes:
                x1, y1, x2, y2 = shape["box"]
                along_y = y2 - y1 >= x2 - x1
                width = (x2 - x1) if along_y else (y2 - y1)
                middle = (x1 + x2) // 2 if along_y else (y1 + y2) // 2
                marks = {node_point(node)[2] if along_y else node_point(node)[1] for node in shape["nodes"]}
                marks |= {point[1] if along_y else point[0] for point in joins[id(shape)]}
                if shape["top"]:
                    low, high = (y1, y2) if along_y else (x1, x2)
                    pieces = max(1, math.ceil((high - low) / (PIECE_UM * 1000)))
                    marks |= {low + (high - low) * piece // pieces for piece in range(pieces + 1)}
                named = {(node_point(node)[2] if along_y else node_point(node)[1]): node for node in shape["nodes"]}
                named.update({(point[1] if along_y else point[0]): f"Node_{shape['layer']}_{point[0]}_{point[1]}"
                              for point in joins[id(shape)]})
                marks = sorted(marks)
                chain = [named.get(mark, f"Node_{shape['layer']}_{middle}_{mark}" if along_y
                                   else f"Node_{shape['layer']}_{mark}_{middle}") for mark in marks]
                for index in range(len(marks) - 1):
                    length = marks[index + 1] - marks[index]
                    if length == 0:
                        continue
                    spread_edges.append((chain[index], chain[index + 1], ohms[shape["layer"]] * length / width))
                    if shape["top"]:
                        share = amps * length / top_length / 2
                        spread_sinks[chain[index]] += share
                        spread_sinks[chain[index + 1]] += share
        kept = [edge for edge in edges if edge[0] not in removed and edge[1] not in removed
                and not (edge[0] in bar_nodes and edge[1] in bar_nodes)]
        kept += spread_edges
        names, drop = solve(kept, net_sources, spread_sinks, f"{net} spread")
        drops[(net, "spread")] = drop.max()
        spread = via_currents(names, drop, kept, bar_nodes, above)

        # Give each via its cut count from the database, and check it against the analysis's resistance
        landings = vias[(net, order[order.index(cut_layer) - 1])]
        on_bars = set()
        for index, row in enumerate(landings):
            x1, y1, x2, y2 = (round(float(row[key]) * 1000) for key in ("cut_x1", "cut_y1", "cut_x2", "cut_y2"))
            if any(shape["top"] and x1 < shape["box"][2] and x2 > shape["box"][0] and y1 < shape["box"][3]
                   and y2 > shape["box"][1] for bar in bars for shape in bar[2]):
                on_bars.add(index)
        for model, currents in (("one point", one_point), ("spread", spread)):
            found = set()
            for bar, top_node, resistance, amps in currents:
                _, x, y = node_point(bar)
                via = next((row for row in landings
                            if round(float(row["cut_x1"]) * 1000) - 1000 <= x <= round(float(row["cut_x2"]) * 1000) + 1000
                            and round(float(row["cut_y1"]) * 1000) - 1000 <= y <= round(float(row["cut_y2"]) * 1000) + 1000),
                           None)
                if via is None:
                    fail(f"{net}: no {cut_layer} via in the database at ({x / 1000:.3f}, {y / 1000:.3f})")
                found.add(landings.index(via))
                cuts = int(via["cuts"])
                if abs(resistance * cuts - cut_ohms) > 0.01 * cut_ohms:
                    fail(f"{net}: the via at ({x / 1000:.3f}, {y / 1000:.3f}) has {cuts} cuts but "
                         f"{resistance:.4f} ohm in the analysis")
                span = max(float(via["cut_x2"]) - float(via["cut_x1"]), float(via["cut_y2"]) - float(via["cut_y1"]))
                if span > ARRAY_SPAN_UM:
                    fail(f"{net}: the via at ({x / 1000:.3f}, {y / 1000:.3f}) spreads its {cuts} cuts over {span:.1f} um, "
                         "so one current a cut can't be given")
                owner = next(b for b in bars if any(bar in s["nodes"] for s in b[2] if s["top"]))
                rows.append({"model": model, "instance": owner[0].replace("\\", ""), "net": net, "pin": owner[1],
                             "x_um": f"{x / 1000:.3f}", "y_um": f"{y / 1000:.3f}", "cuts": cuts,
                             "current_ma": f"{abs(amps) * 1e3:.4f}", "per_cut_ma": f"{abs(amps) * 1e3 / cuts:.4f}",
                             "limit_ma": limit, "share_pct": f"{100.0 * abs(amps) * 1e3 / cuts / limit:.1f}"})
            if on_bars - found:
                row = landings[min(on_bars - found)]
                fail(f"{net}: {len(on_bars - found)} {cut_layer} vias on the bars have no current in the {model} solve, "
                     f"e.g. at ({row['x']}, {row['y']})")
        say(f"{net}: {cut_layer} limit {limit} mA a cut, {len(spread)} vias on {len(bars)} macro pins")

    # Write the table and report the worst cut of each macro and of the block
    with open(output / "grid_em.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    lines = []
    for model in ("spread", "one point"):
        chosen = [row for row in rows if row["model"] == model]
        lines.append(f"{model}: worst cut of each macro")
        for instance in sorted({row["instance"] for row in chosen}):
            worst = max((row for row in chosen if row["instance"] == instance), key=lambda row: float(row["share_pct"]))
            lines.append(f"  {instance:36s} {worst['net']:4s} ({worst['x_um']}, {worst['y_um']}) {worst['cuts']} cuts "
                         f"{worst['per_cut_ma']} mA a cut, {worst['share_pct']}%")
        worst = max(chosen, key=lambda row: float(row["share_pct"]))
        lines.append(f"{model}: worst cut {worst['per_cut_ma']} mA ({worst['share_pct']}% of {worst['limit_ma']} mA) "
                     f"at {worst['instance']} {worst['net']} ({worst['x_um']}, {worst['y_um']})")
        if model == "spread" and float(worst["share_pct"]) > 100.0:
            failures.append(f"{sum(float(row['share_pct']) > 100.0 for row in chosen)} vias over the limit")
    for (net, model), value in sorted(drops.items()):
        lines.append(f"static drop {net} {model}: {value * 1e3:.2f} mV ({100.0 * value / volts:.2f}%)")
    with open(output / "grid_em.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    if failures:
        fail("; ".join(failures))
    say(f"PASS every cut within its limit ({output / 'grid_em.csv'})")


if __name__ == "__main__":
    main()
