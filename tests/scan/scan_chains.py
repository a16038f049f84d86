#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["ctl_clk"]

# Cells without logic, left out of the simulation netlist
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)_?\w*$")

# Cells that pass a scan bit or a clock unchanged or inverted
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|dlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
PLAIN_FLOP = re.compile(r"__(df|edf|dl[xr])\w*_\d+$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def parse(path):
    with open(path) as handle:
        source = handle.read()
    body = source[source.index(";") + 1:source.rindex("endmodule")]

    instances = {}
    assigns = []
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    inst_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    spans = []
    start = 0
    for match in re.finditer(r";", body):
        statement = body[start:match.start()]
        spans.append((start, match.end(), statement))
        start = match.end()

    for first, last, statement in spans:
        stripped = statement.strip()
        if not stripped or stripped.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if stripped.startswith("assign"):
            target, value = stripped[len("assign"):].split("=", 1)
            assigns.append((net_name(target), net_name(value)))
            continue
        found = inst_pattern.match(statement)
        if not found:
            sys.exit(f"scan_chains: cannot read statement: {stripped[:120]}")
        master, name, connections = found.groups()
        pins = {}
        for pin, net in pin_pattern.findall(connections):
            pins[pin] = net
        instances[net_name(name)] = (master, pins, first, last)
    return source, body, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--simulation-netlist", help="write the netlist without physical-only cells here")
    parser.add_argument("--plusargs", help="write the chain lengths and inversions as plusargs here")
    options = parser.parse_args()

    source, body, instances, assigns = parse(options.netlist)
    print(f"scan_chains: read {len(instances)} instances from {options.netlist}")

    # Index every pin by net
    loads = defaultdict(list)
    drivers = {}
    physical = []
    plain_flops = []
    scan_flops = []
    for name, (master, pins, _, _) in instances.items():
        if PHYSICAL.search(master):
            physical.append(name)
            continue
        if PLAIN_FLOP.search(master):
            plain_flops.append(name)
        if "SCD" in pins:
            scan_flops.append(name)
        for pin, net in pins.items():
            if net.startswith("{"):
                continue
            net = net_name(net)
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for target, value in assigns:
        loads[value].append((None, target))
        drivers[target] = (None, value)
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(physical)} physical-only cells left out")

    errors = []
    for name in plain_flops:
        errors.append(f"flop {name} ({instances[name][0]}) has no scan input")

    # Follow a net through buffers and inverters to every scan input or port it reaches
    def endpoints(net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for inst, pin in loads.get(current, []):
                if inst is None:
                    pending.append((pin, parity))
                    continue
                master, pins, _, _ = instances[inst]
                if pin == "SCD":
                    found.append(("flop", inst, parity))
                elif pin == "A" and BUFFER.search(master) and "X" in pins:
                    pending.append((net_name(pins["X"]), parity))
                elif pin == "A" and INVERTER.search(master) and "Y" in pins:
                    pending.append((net_name(pins["Y"]), not parity))
        return found

    # Trace a clock pin back to its port
    def clock_port(net):
        for _ in range(64):
            if net in ("clk", "ctl_clk"):
                return net
            if net not in drivers:
                return net
            inst, pin = drivers[net]
            if inst is None:
                net = pin
                continue
            master, pins, _, _ = instances[inst]
            if CLOCK_GATE.search(master):
                net = net_name(pins["CLK"])
            elif BUFFER.search(master) or INVERTER.search(master):
                net = net_name(pins["A"])
            else:
                return f"{inst} ({master})"
        return "a loop"

    # Walk every chain from its scan_in port
    lengths = []
    inversions = []
    on_chain = set()
    last_flops = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        parity = False
        length = 0
        clocks = set()
        last = "-"
        while True:
            reached = endpoints(net, parity)
            if len(reached) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _ in reached[:4]) or "nothing"
                errors.append(f"chain {chain}: after {length} flops the scan path from {net} reaches {places}")
                length = -1
                break
            kind, name, parity = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is reached twice")
                length = -1
                break
            on_chain.add(name)
            last = name
            length += 1
            master, pins, _, _ = instances[name]
            clocks.add(clock_port(net_name(pins["CLK"])))
            if "Q" not in pins:
                errors.append(f"chain {chain}: {name} has no Q connection")
                length = -1
                break
            net = net_name(pins["Q"])
        if length >= 0 and clocks != {CHAIN_CLOCKS[chain]}:
            errors.append(f"chain {chain}: clocked from {', '.join(sorted(clocks))}, "
                          f"expected {CHAIN_CLOCKS[chain]}")
        lengths.append(length)
        inversions.append(int(parity))
        shown = "broken" if length < 0 else f"{length} flops"
        print(f"scan_chains: chain {chain}: {shown}, clock {', '.join(sorted(clocks)) or '-'}, "
              f"{'inverting' if parity else 'non-inverting'}, last flop {last}")

    missing = [name for name in scan_flops if name not in on_chain]
    for name in missing[:10]:
        errors.append(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more scan flops are on no chain")
    print(f"scan_chains: {sum(max(length, 0) for length in lengths)} flops on chains, {len(missing)} left off")

    if options.simulation_netlist:
        with open(options.simulation_netlist, "w") as handle:
            cursor = 0
            header = source.index(";") + 1
            spans = sorted((instances[name][2], instances[name][3]) for name in physical)
            handle.write(source[:header])
            for first, last in spans:
                handle.write(body[cursor:first])
                cursor = last
            handle.write(body[cursor:])
            handle.write(source[header + len(body):])

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            for chain in range(CHAINS):
                handle.write(f"+length{chain}={lengths[chain]} +inverted{chain}={inversions[chain]}\n")

    for error in errors:
        print(f"scan_chains: ERROR {error}")
    if errors:
        print(f"scan_chains: FAIL, {len(errors)} errors")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
