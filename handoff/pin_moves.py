#!/usr/bin/env python3
"""Pin moves between two outlines"""

import argparse
import csv


def read_order(path):
    with open(path) as source:
        rows = list(csv.DictReader(source))
    if not rows:
        raise SystemExit(f"pin_moves: no pins in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="pin_order.csv of the specification's outline")
    parser.add_argument("after", help="pin_order.csv of the derivative outline")
    parser.add_argument("output", help="reStructuredText table")
    args = parser.parse_args()
    before = read_order(args.before)
    after = read_order(args.after)

    # Both outlines must list the same pins in the same order on the same edges
    if [(row["edge"], row["pin"], row["layer"]) for row in before] != \
            [(row["edge"], row["pin"], row["layer"]) for row in after]:
        raise SystemExit("pin_moves: the two pin orders differ in edge, name, order or layer")
    print(f"pin_moves: {len(after)} pins in the same order, edges and layers")

    # Group consecutive pins of an edge that move by the same amount
    groups = []
    for old, new in zip(before, after):
        move = (round(float(new["x_um"]) - float(old["x_um"]), 3), round(float(new["y_um"]) - float(old["y_um"]), 3))
        if groups and groups[-1]["edge"] == new["edge"] and groups[-1]["move"] == move:
            groups[-1]["pins"].append((old, new))
        else:
            groups.append({"edge": new["edge"], "move": move, "pins": [(old, new)]})

    def place(row):
        return f"({float(row['x_um']):.2f}, {float(row['y_um']):.2f})"

    lines = []
    for group in groups:
        first, last = group["pins"][0], group["pins"][-1]
        names = first[1]["pin"] if len(group["pins"]) == 1 else f"{first[1]['pin']} to {last[1]['pin']}"
        dx, dy = group["move"]
        lines.append([group["edge"], names, str(len(group["pins"])), f"{place(first[0])} to {place(last[0])}",
                      f"{place(first[1])} to {place(last[1])}", f"{dx:+.2f}, {dy:+.2f}"])
    header = ["Edge", "Pins", "Count", "Specification's outline (um)", "Derivative (um)", "Move x, y (um)"]
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.output, "w") as table:
        table.write(rule + "\n" + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        table.write(rule + "\n")
        for row in lines:
            table.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        table.write(rule + "\n")
    print(f"pin_moves: {len(groups)} groups written to {args.output}")


if __name__ == "__main__":
    main()
