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


def read_used(path):
    """Cell, role and joined instance of each spare cell that a metal-only change uses."""
    used = {}
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "instance":
            continue
        group = re.match(rf"{PREFIX}(?:(\d+)_\d+|tie\d+)$", fields[0])
        if len(fields) != 6 or not group or fields[2] != (group[1] or fields[2]) or fields[3] not in ("logic", "hold"):
            sys.exit(f"{path} line {number}: cannot read '{line.strip()}'")
        if fields[0] in used:
            sys.exit(f"{path} line {number}: {fields[0]} is listed twice")
        used[fields[0]] = (fields[1], fields[3], fields[5].replace("\\", ""))
    if not used:
        sys.exit(f"{path} lists no spare cell")
    return used


def read_nets(path):
    """Instances on each signal net, with PIN for a port."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = []
    for body in section[0].split(";")[1:]:
        head = body.split("+", 1)[0]
        nets.append({match[1].replace("\\", "") for match in re.finditer(r"\(\s*(\S+)\s+\S+\s*\)", head)})
    return nets


def check_used(used, spares, components, def_file):
    """The list against the DEF's connections: every spare cell that reaches the design's own cells
    or ports is listed, and each listed one reaches the instance that it joins, through spare cells
    alone."""
    placed = {name: master for name, master, _, _ in spares}
    design = {name for name, _, _, _ in components if not name.startswith(PREFIX)} | {"PIN"}
    neighbours = defaultdict(set)
    for members in read_nets(def_file):
        ties = {name for name in members if name.startswith(f"{PREFIX}tie")}
        # a tie net joins the spares that it holds to nothing but itself
        for name in ties:
            neighbours[name] |= members & (design | set(used))
        if ties:
            continue
        for name in members:
            if name.startswith(PREFIX):
                neighbours[name] |= members - {name}
    faults = []
    for name, (cell, role, joins) in sorted(used.items()):
        if name not in placed:
            faults.append(f"{name} is not a spare cell of {def_file}")
        elif placed[name] != cell:
            faults.append(f"{name} is {cell} in the list, and {placed[name]} in {def_file}")
    reached = {}
    for name in placed:
        seen, frontier, found = {name}, [name], set()
        while frontier:
            for other in neighbours[frontier.pop()]:
                # the change's other spare cells are logic of the design once used
                if other in design or (other in used and other != name and name in used):
                    found.add(other)
                elif other not in seen:
                    seen.add(other)
                    frontier.append(other)
        reached[name] = found
    for name in sorted(placed, key=lambda n: (len(n), n)):
        if reached[name] and name not in used:
            faults.append(f"{name} reaches {len(reached[name])} of the design's cells and ports "
                          f"({sorted(reached[name])[0]} among them) and is not in the list")
    # a spare that is wired to the design joins one of the cells on its own nets, and one wired
    # only to other spares joins a cell that they reach
    for name, (cell, role, joins) in sorted(used.items()):
        direct = neighbours[name] & design
        if name in placed and not reached[name]:
            faults.append(f"{name} is in the list and reaches none of the design's cells")
        elif name in placed and joins not in (direct or reached[name]):
            faults.append(f"{name} does not reach {joins}, which the list says it joins")
    if faults:
        sys.exit("spare cells used:\n  " + "\n  ".join(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--list", required=True, help="file for the list of spare cells")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, whose cells are the logic")
    parser.add_argument("--reach", type=float, default=20.0, help="distance that a fix may reach, um")
    parser.add_argument("--used", help="list of the spare cells that a metal-only change uses, to be marked")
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

    used = {}
    if args.used:
        used = read_used(args.used)
        check_used(used, spares, components, args.def_file)

    with open(args.list, "w") as out:
        if used:
            out.write(f"# spare cells of the top, written by scripts/spare_cells.py from {args.def_file}, "
                      f"those in use as {args.used} lists\n")
            out.write(f"{'instance':24s} {'cell':24s} {'x_um':>9s} {'y_um':>9s}  use\n")
        else:
            out.write(f"# spare cells of the top, written by scripts/spare_cells.py from {args.def_file}\n")
            out.write(f"{'instance':24s} {'cell':24s} {'x_um':>9s} {'y_um':>9s}\n")
        for name, master, x, y in sorted(spares, key=lambda c: (len(c[0]), c[0])):
            mark = f"  {used[name][1] if name in used else '-'}" if used else ""
            out.write(f"{name:24s} {master:24s} {x:9.3f} {y:9.3f}{mark}\n")

    kinds = Counter(master for _, master, _, _ in spares)
    print(f"spare cells: {len(spares)} in {len(groups)} groups, with "
          f"{sum(n for m, n in kinds.items() if m.startswith('TIE'))} tie cells")
    for master, count in sorted(kinds.items()):
        print(f"  {master:24s} {count:5d}")
    if used:
        roles = Counter(role for _, role, _ in used.values())
        print(f"used by the change: {len(used)}, {roles['logic']} as logic and {roles['hold']} as hold delay")
        for master, count in sorted(Counter(cell for cell, _, _ in used.values()).items()):
            print(f"  {master:24s} {count:5d}")
        touched = {int(match[1]) for match in (re.match(rf"{PREFIX}(\d+)_", name) for name in used) if match}
        whole = sorted(set(groups) - touched)
        print(f"groups used: {' '.join(str(g) for g in sorted(touched))}; left whole: {len(whole)} of {len(groups)}")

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
