#!/usr/bin/env python3
"""Which of the top's spare-cell groups lie in a window that the sign-off command's drc draws
have judged. Reads the window count that scripts/drc_windows.py wrote (its list of windows never
judged) and the spare-cell list that scripts/spare_cells.py wrote; a group is placed by the mean of
its cells' places, and each window that one of its cells stands in is listed."""

import argparse
import math
import re
import sys
from collections import defaultdict



def never_judged(path):
    """The windows (column, row) that the count lists as never judged, and the grid: the die divided
    evenly into columns and rows, as sign-off draws its windows."""
    never, size, reading = set(), None, False
    with open(path) as stream:
        for line in stream:
            found = re.match(r"die ([\d.]+) x ([\d.]+) um, (\d+) x (\d+) = \d+ windows", line)
            if found:
                size = (float(found.group(1)), float(found.group(2)), int(found.group(3)), int(found.group(4)))
            if line.startswith("windows never judged"):
                reading = True
                continue
            if reading:
                if not line.startswith("  "):
                    break
                for item in line.split():
                    column, row = item.split(",")
                    never.add((int(column), int(row)))
    if size is None or not reading:
        raise ValueError(f"{path}: no window grid or no list of windows never judged")
    return never, size


def spare_groups(path):
    """Cells of each spare group: {group: [(x, y), ...]} from the list's instance names; tie cells,
    numbered over the die, join the group of the nearest spare cell."""
    groups, ties = defaultdict(list), []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or not fields[0].startswith("eco_spare_"):
                continue
            place = (float(fields[2]), float(fields[3]))
            if re.match(r"eco_spare_tie\d+$", fields[0]):
                ties.append(place)
                continue
            found = re.match(r"eco_spare_(\d+)_\d+$", fields[0])
            if not found:
                raise ValueError(f"{path}: unexpected spare name {fields[0]}")
            groups[int(found.group(1))].append(place)
    if not groups:
        raise ValueError(f"{path}: no spare cells")
    cells = [(group, place) for group, places in groups.items() for place in places]
    for tie in ties:
        group = min(cells, key=lambda item: math.dist(item[1], tie))[0]
        groups[group].append(tie)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("windows", help="report of scripts/drc_windows.py")
    parser.add_argument("spares", help="spare-cell list of scripts/spare_cells.py")
    args = parser.parse_args()

    never, (width, height, columns, lines) = never_judged(args.windows)
    groups = spare_groups(args.spares)
    print(f"{'group':>5}  {'x_um':>8}  {'y_um':>8}  windows (column,row; * judged)")
    covered = 0
    for group in sorted(groups):
        cells = groups[group]
        windows = sorted({(min(int(x / width * columns), columns - 1), min(int(y / height * lines), lines - 1))
                          for x, y in cells})
        judged = [window not in never for window in windows]
        covered += all(judged)
        x = sum(c[0] for c in cells) / len(cells)
        y = sum(c[1] for c in cells) / len(cells)
        marks = " ".join(f"{c},{r}{'*' if j else ''}" for (c, r), j in zip(windows, judged))
        print(f"{group:>5}  {x:8.3f}  {y:8.3f}  {marks}")
    print(f"groups whose every window was judged: {covered} of {len(groups)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
