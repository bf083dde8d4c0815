#!/usr/bin/env python3
"""Current of each bump and the highest current per um of strap width on M8 and M9, from the
per-segment currents that the sign-off command's ir check writes for one bump map. ASAP7 gives no
current-density limit, so nothing is judged here."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import read_straps  # noqa: E402

def pads_of(config, net, layer):
    """Feed points of each pad as written by the bump scripts: one line of the list per pad."""
    text = Path(config).read_text()
    block = re.search(rf"^sources\.{net} = \[\n(.*?)^\]", text, re.M | re.S)
    if not block:
        sys.exit(f"{config}: no sources.{net}")
    pads = []
    for line in block[1].splitlines():
        points = [(float(x), float(y)) for x, y in re.findall(rf'\["{layer}", ([\d.]+), ([\d.]+)\]', line)]
        if points:
            pads.append(points)
    # the same points as the sign-off command reads them
    check = tomllib.loads(text)["power"]["sources"][net]
    if sum(len(points) for points in pads) != len(check):
        sys.exit(f"{config}: could not read sources.{net} pad by pad")
    return pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="the sign-off run's folder, holding ir/NET.current.csv")
    parser.add_argument("--config", required=True, help="the configuration that the run read")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    widths = {}
    for layer in ("M8", "M9"):
        boxes = [box for net_boxes in read_straps(args.def_file, layer).values() for box in net_boxes]
        found = {round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes}
        if len(found) != 1:
            sys.exit(f"{args.def_file}: {layer} straps of widths {sorted(found)}; one width expected")
        widths[layer] = found.pop()

    for net in ("VDD", "VSS"):
        path = Path(args.case) / "ir" / f"{net}.current.csv"
        if not path.exists():
            sys.exit(f"no {path}")
        pads = pads_of(args.config, net, args.layer)
        # each point is held over a square as wide as its strap, moved along the strap to lie on it
        straps = read_straps(args.def_file, args.layer)[net]
        owner = {}
        for index, points in enumerate(pads):
            for x, y in points:
                under = [box for box in straps if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
                if not under:
                    sys.exit(f"feed point ({x}, {y}) lies on no {args.layer} strap of {net}")
                left, low, right, high = under[0]
                side = min(right - left, high - low)
                x0 = min(max(x - side / 2, left), right - side)
                y0 = min(max(y - side / 2, low), high - side)
                owner[(x0 + side / 2, y0 + side / 2)] = (index, side / 2)


        # index the feed points by coarse position so that each node is looked up quickly
        buckets = {}
        for (px, py), (index, half) in owner.items():
            buckets.setdefault((int(px // 4), int(py // 4)), []).append((px, py, index, half))

        def fast_pad_of(layer, x, y):
            if layer != args.layer:
                return None
            for bx in (int(x // 4) - 1, int(x // 4), int(x // 4) + 1):
                for by in (int(y // 4) - 1, int(y // 4), int(y // 4) + 1):
                    for px, py, index, half in buckets.get((bx, by), ()):
                        if abs(x - px) <= half + 1e-6 and abs(y - py) <= half + 1e-6:
                            return index
            return None

        currents = [0.0] * len(pads)
        densest = {"M8": (0.0, None), "M9": (0.0, None)}
        with open(path) as stream:
            rows = csv.reader(stream)
            next(rows)
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
                if layer0 == layer1 and layer0 in densest:
                    density = amps / widths[layer0]
                    if density > densest[layer0][0]:
                        densest[layer0] = (density, ((x0 + x1) / 2, (y0 + y1) / 2))
                inside0 = fast_pad_of(layer0, x0, y0)
                inside1 = fast_pad_of(layer1, x1, y1)
                if (inside0 is None) != (inside1 is None):
                    currents[inside0 if inside0 is not None else inside1] += amps
        heaviest = max(range(len(pads)), key=lambda index: currents[index])
        cx = sum(x for x, _ in pads[heaviest]) / len(pads[heaviest])
        cy = sum(y for _, y in pads[heaviest]) / len(pads[heaviest])
        print(f"{net}: {len(pads)} pads, {1000 * sum(currents):.1f} mA in all, most loaded pad "
              f"{1000 * currents[heaviest]:.2f} mA (feed points around {cx:.1f}, {cy:.1f})")
        for layer in ("M8", "M9"):
            density, where = densest[layer]
            place = f" at ({where[0]:.1f}, {where[1]:.1f})" if where else ""
            print(f"{net}: highest current on {layer} {1000 * density:.2f} mA/um of width "
                  f"({widths[layer]:g} um straps){place}")
    print("ASAP7 gives no current-density limit; nothing is judged from these figures.")


if __name__ == "__main__":
    main()
