#!/usr/bin/env python3
"""List the top's spare cells with their kind and place, and how far the logic is from a group."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

PREFIX = "eco_spare_"
BUSY = re.compile(r"^(u_accept|u_issue|u_regfile|u_status|u_ws|u_ra|u_return)\.")


def read_components(path):
    """(name, master, x_um, y_um) of every placed component."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    components = []
    for body in section[0].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.S)
        if match:
            name = match[1].replace("\\", "")
            components.append((name, match[2], int(match[3]) / units, int(match[4]) / units))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--list", required=True, help="file for the list of spare cells")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, whose cells are the logic")
    parser.add_argument("--reach", type=float, default=20.0, help="distance that a fix may reach, um")
    args = parser.parse_args()

    components = read_components(args.def_file)
    spares = [c for c in components if c[0].startswith(PREFIX)]
    if not spares:
        sys.exit(f"{args.def_file}: no cell named {PREFIX}*")

    groups = defaultdict(list)
    for name, master, x, y in spares:
        match = re.match(rf"{PREFIX}(\d+)_\d+$", name)
        if match:
            groups[int(match[1])].append((x, y))
    centres = {group: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for group, places in groups.items()}

    with open(args.list, "w") as out:
        out.write(f"# spare cells of the top, written by scripts/spare_cells.py from {args.def_file}\n")
        out.write(f"{'instance':24s} {'cell':24s} {'x_um':>9s} {'y_um':>9s}\n")
        for name, master, x, y in sorted(spares, key=lambda c: (len(c[0]), c[0])):
            out.write(f"{name:24s} {master:24s} {x:9.3f} {y:9.3f}\n")

    kinds = Counter(master for _, master, _, _ in spares)
    print(f"spare cells: {len(spares)} in {len(groups)} groups, with "
          f"{sum(n for m, n in kinds.items() if m.startswith('TIE'))} tie cells")
    for master, count in sorted(kinds.items()):
        print(f"  {master:24s} {count:5d}")

    # distance from each logic cell to the nearest group
    def nearest(x, y):
        return min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
    # the design's own logic: the cells of the synthesized netlist, without the macros
    with open(args.netlist) as stream:
        synthesized = {match[1].lstrip("\\") for match in
                       re.finditer(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", stream.read(), re.M)}
    logic = [(n, x, y) for n, m, x, y in components
             if n in synthesized and m not in ("fakeregfile_128x64", "mbr_chan")]
    busy = [(n, x, y) for n, x, y in logic if BUSY.match(n)]
    for label, cells in (("logic cells", logic), ("control registers", busy)):
        distances = sorted(nearest(x, y) for _, x, y in cells)
        if not distances:
            sys.exit(f"no {label} found")
        within = sum(1 for d in distances if d <= args.reach)
        print(f"{label}: {len(distances)}, nearest group at most {distances[-1]:.1f} um, "
              f"95% within {distances[int(0.95 * (len(distances) - 1))]:.1f} um, "
              f"{100.0 * within / len(distances):.1f}% within {args.reach:g} um")


if __name__ == "__main__":
    main()
