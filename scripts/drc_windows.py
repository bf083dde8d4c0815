#!/usr/bin/env python3
"""Which of a die's 10 um windows the sign-off command's drc draws have judged, and every marker
that they left. Reads each run's drc folder (window*.gds and violations.txt); run with a Python
that has the klayout module."""

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6


def window_of(path, left, bottom, width, height, columns, lines):
    """The window whose zone (the window and its margin) the most shapes of the file touch. Every
    shape that the command cut for a window touches its zone, except those of the nearest tap,
    which it adds and which may stand outside; long wires and straps touch their neighbours too."""
    layout = db.Layout()
    layout.read(str(path))
    boxes = []
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        return None
    boxes = np.array(boxes)
    step_x, step_y = width / columns, height / lines
    best, best_count = None, 0
    for column in range(columns):
        x0, x1 = left + column * step_x - MARGIN_UM, left + (column + 1) * step_x + MARGIN_UM
        across = (boxes[:, 0] <= x1) & (boxes[:, 2] >= x0)
        if not across.any():
            continue
        for line in range(lines):
            y0, y1 = bottom + line * step_y - MARGIN_UM, bottom + (line + 1) * step_y + MARGIN_UM
            count = int((across & (boxes[:, 1] <= y1) & (boxes[:, 3] >= y0)).sum())
            if count > best_count:
                best, best_count = (column, line), count
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--outline", required=True, help="left,bottom,right,top of the die in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    left, bottom, right, top = (float(value) for value in args.outline.split(","))
    width, height = right - left, top - bottom
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    judged, unplaced, markers, lines_out = set(), 0, [], []
    failed = False
    for run in args.runs:
        folder = Path(run) / "drc"
        files = sorted(folder.glob("window*.gds"))
        violations = folder / "violations.txt"
        if not files or not violations.exists():
            lines_out.append(f"{run}: FAIL no drc windows or no violations.txt")
            failed = True
            continue
        found = set()
        for path in files:
            place = window_of(path, left, bottom, width, height, columns, lines)
            if place is None:
                unplaced += 1
            else:
                found.add(place)
        new = found - judged
        judged |= found
        report = Path(run) / "report.json"
        if not report.exists():
            lines_out.append(f"{run}: FAIL no report.json")
            failed = True
            continue
        check = json.loads(report.read_text())["checks"].get("drc", {})
        judged_rules = {item["name"][5:] for item in check.get("items", []) if item["name"].startswith("rule/")}
        all_markers = [line.split() for line in violations.read_text().splitlines() if line.strip()]
        run_markers = [marker for marker in all_markers if marker[0] in judged_rules]
        markers += [(run, *marker) for marker in run_markers]
        lines_out.append(f"{run}: {len(files)} windows, {len(new)} not judged before, drc {check.get('status')}, "
                         f"{len(run_markers)} judged markers ({len(all_markers) - len(run_markers)} in stock rules)")
    total = columns * lines
    with open(args.report, "w") as stream:
        stream.write(f"die {width:.3f} x {height:.3f} um, {columns} x {lines} = {total} windows\n")
        for line in lines_out:
            stream.write(line + "\n")
        stream.write(f"windows judged at least once: at least {len(judged)} of {total}")
        stream.write(f" ({unplaced} window files held no shape; a sparse window is placed by the wires that cross it,"
                     f" and two sparse files may be taken for one window)\n")
        stream.write(f"judged markers: {len(markers)}\n")
        for marker in markers:
            stream.write("  " + " ".join(marker) + "\n")
        stream.write("windows never judged (column, row from the south-west):\n")
        never = sorted(set((i, j) for i in range(columns) for j in range(lines)) - judged)
        for start in range(0, len(never), 12):
            stream.write("  " + " ".join(f"{i},{j}" for i, j in never[start:start + 12]) + "\n")
    print(open(args.report).read().split("judged markers:")[0], end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
