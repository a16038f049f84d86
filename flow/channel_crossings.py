#!/usr/bin/env python3
"""Nets crossing each channel, from global-route guides"""

# Run as: python3 flow/channel_crossings.py channels.csv route.guide crossings.csv

import csv
import sys


def read_guides(path):
    """Guide boxes of each net, in um"""
    nets = {}
    name = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                name = fields[0]
                nets[name] = []
            elif len(fields) == 5 and name is not None:
                nets[name].append(tuple(int(value) / 1000.0 for value in fields[:4]))
    return nets


def main():
    channels = {}
    with open(sys.argv[1]) as source:
        for row in csv.DictReader(source):
            channels[row["channel"]] = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
    nets = read_guides(sys.argv[2])
    if not nets:
        sys.exit(f"channel_crossings: no guides in {sys.argv[2]}")

    # Cut each vertical channel across its middle, the west strip beside each row, and each band at both gaps
    cuts = []
    for name, (x1, y1, x2, y2) in channels.items():
        if name.startswith("V"):
            cuts.append((name, "horizontal", (y1 + y2) / 2, x1, x2))
    west = "west" if "west" in channels else "W"
    if west in channels:
        x1, y1, x2, y2 = channels[west]
        for row in (1, 2, 3):
            beside = channels.get(f"V1.{row}")
            if beside:
                cuts.append((f"W.{row}", "horizontal", (beside[1] + beside[3]) / 2, x1, x2))
    for band in ("N", "H1", "B", "S"):
        if band not in channels:
            continue
        x1, y1, x2, y2 = channels[band]
        for gap in ("V1", "V2"):
            beside = channels.get(f"{gap}.1")
            if beside:
                cuts.append((f"{band} at {gap}", "vertical", (beside[0] + beside[2]) / 2, y1, y2))

    # Count a net once for each cut that one of its guides spans
    counts = {cut[0]: 0 for cut in cuts}
    for boxes in nets.values():
        for name, direction, position, low, high in cuts:
            for bx1, by1, bx2, by2 in boxes:
                if direction == "horizontal" and by1 < position < by2 and bx1 < high and bx2 > low:
                    counts[name] += 1
                    break
                if direction == "vertical" and bx1 < position < bx2 and by1 < high and by2 > low:
                    counts[name] += 1
                    break

    with open(sys.argv[3], "w") as target:
        target.write("cut,nets\n")
        for name, direction, position, low, high in cuts:
            target.write(f"{name},{counts[name]}\n")
            print(f"crossings: {name:<10} {counts[name]:>6} nets across the {direction} cut at {position:.1f} um")


if __name__ == "__main__":
    main()
