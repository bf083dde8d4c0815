#!/usr/bin/env python3
"""Print signoff [power] sources for the assumed bumps, as feed points on the M9 straps under each pad."""

import argparse
import re
import sys
from collections import defaultdict


def read_bumps(path):
    bumps = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3 or fields[0] == "net":
                continue
            bumps.append((fields[0], float(fields[1]), float(fields[2])))
    return bumps


def read_straps(path, layer):
    """{net: [(x_min, y_min, x_max, y_max) in um]} of the net's special wires on the layer."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)[0]
    straps = defaultdict(list)
    for body in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", body)
        if name:
            net = name[1]
        for width, x1, y1, x2, y2 in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps[net].append(tuple(value / units for value in box))
    return straps


def points_under_pad(x, y, pad, box):
    """Centres of strap-wide squares along the strap, over the length that the pad covers."""
    left, low, right, high = box
    vertical = high - low >= right - left
    width = right - left if vertical else high - low
    start, end = (max(y - pad / 2, low), min(y + pad / 2, high)) if vertical else \
        (max(x - pad / 2, left), min(x + pad / 2, right))
    if end - start <= 0:
        return []
    count = max(1, round((end - start) / width))
    step = (end - start) / count
    along = [start + step * (index + 0.5) for index in range(count)]
    middle = (left + right) / 2 if vertical else (low + high) / 2
    return [(middle, value) if vertical else (value, middle) for value in along]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bump list: net x_um y_um per line")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose SPECIALNETS hold the straps")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    sources = defaultdict(list)
    for net, x, y in read_bumps(args.bumps):
        half = args.pad / 2
        under = [box for box in straps.get(net, [])
                 if box[0] < x + half and box[2] > x - half and box[1] < y + half and box[3] > y - half]
        if not under:
            sys.exit(f"bump {net} at ({x:g}, {y:g}) has no {args.layer} strap of its net under its pad")
        points = [point for box in under for point in points_under_pad(x, y, args.pad, box)]
        sources[net].append(points)

    for net, bumps in sources.items():
        print(f"sources.{net} = [")
        for points in bumps:
            print("  " + " ".join(f'["{args.layer}", {px:.3f}, {py:.3f}],' for px, py in points))
        print("]")


if __name__ == "__main__":
    main()
