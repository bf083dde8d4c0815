#!/usr/bin/env python3
"""Copies of the top's GDS and of a drc window count, most of them with one fault, for the tests of the
metal-only change's layout checks. Run with a Python that has the klayout module."""

import argparse
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0

# north-east corner of the top, clear of the partitions and the register file
CORNER = (195.0, 230.0, 213.246, 250.02)
ADDED = {
    (30, 0): [(205.5, 236.0, 205.518, 244.0)],
    (40, 0): [(199.0, 242.0, 207.0, 242.024)],
    (35, 0): [(205.5, 242.0, 205.518, 242.018)],
}
LAYERS = {"M1": (19, 0), "M7": (70, 0), "M8": (80, 0)}


def grid(outline):
    left, bottom, right, top = outline
    columns, rows = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    return left, bottom, (right - left) / columns, (top - bottom) / rows, columns, rows


def windows_of(box, outline):
    """Windows whose inside the box overlaps."""
    left, bottom, step_x, step_y, columns, rows = grid(outline)
    x0, y0, x1, y1 = box
    found = set()
    for column in range(columns):
        for row in range(rows):
            if (min(x1, left + (column + 1) * step_x) > max(x0, left + column * step_x)
                    and min(y1, bottom + (row + 1) * step_y) > max(y0, bottom + row * step_y)):
                found.add((column, row))
    return found


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def write(layout, path):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def changed(args):
    """The longest M3 wire of the top cell inside the corner taken away, and wires on M3 and M4 with a
    V3 between them drawn there; the windows that the edits touch are written beside."""
    outline = [float(value) for value in args.outline.split(",")]
    layout, top = read(args.input)
    corner = db.DBox(*CORNER)
    m3 = layout.layer(30, 0)
    inside = [shape for shape in top.shapes(m3).each() if corner.contains(shape.dbbox().p1)
              and corner.contains(shape.dbbox().p2)]
    if not inside:
        sys.exit(f"{args.input}: no M3 wire of the top cell in the corner")
    removed = max(inside, key=lambda shape: max(shape.dbbox().width(), shape.dbbox().height()))
    box = removed.dbbox()
    top.shapes(m3).erase(removed)
    touched = windows_of((box.left, box.bottom, box.right, box.top), outline)
    for key, boxes in ADDED.items():
        for added in boxes:
            top.shapes(layout.layer(*key)).insert(db.DBox(*added))
            touched |= windows_of(added, outline)
    write(layout, args.output)
    with open(args.windows, "w") as stream:
        for column, row in sorted(touched):
            stream.write(f"{column},{row}\n")
    print(f"{args.output}: M3 wire {box} taken away, {sum(map(len, ADDED.values()))} shapes added on M3, V3 and M4;"
          f" windows {' '.join(f'{c},{r}' for c, r in sorted(touched))}")


def extra(args):
    """One box added on a layer of the top cell."""
    layout, top = read(args.input)
    box = db.DBox(*(float(value) for value in args.box.split(",")))
    top.shapes(layout.layer(*LAYERS[args.layer])).insert(box)
    write(layout, args.output)
    print(f"{args.output}: {args.layer} box {box} added")


def truncated(args):
    """The first half of the file."""
    with open(args.input, "rb") as stream:
        data = stream.read()
    with open(args.output, "wb") as stream:
        stream.write(data[:len(data) // 2])
    print(f"{args.output}: first {len(data) // 2} of {len(data)} bytes")


def read_count(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("windows never judged"))
    never = [item for line in lines[start + 1:] for item in line.split()]
    return lines[:start + 1], never


def write_count(path, head, never):
    with open(path, "w") as stream:
        stream.write("\n".join(head) + "\n")
        for start in range(0, len(never), 12):
            stream.write("  " + " ".join(never[start:start + 12]) + "\n")


def count(args):
    """A copy of a window count with the listed windows judged; with --unjudged one of them left
    unjudged, with --marker a judged marker of a made-up rule in the middle of one, with --garbled a
    line that no count holds."""
    head, never = read_count(args.input)
    with open(args.windows) as stream:
        windows = [line.strip() for line in stream if line.strip()]
    never = [item for item in never if item not in windows]
    if args.unjudged:
        never = sorted(never + [args.unjudged], key=lambda item: tuple(map(int, item.split(","))))
    if args.marker:
        left, bottom, step_x, step_y, _, _ = grid([float(value) for value in args.outline.split(",")])
        column, row = (int(value) for value in args.marker.split(","))
        x, y = left + (column + 0.5) * step_x, bottom + (row + 0.5) * step_y
        index = next(i for i, line in enumerate(head) if line.startswith("judged markers:"))
        markers = int(re.match(r"judged markers: (\d+)", head[index]).group(1))
        head[index] = f"judged markers: {markers + 1}"
        head.insert(index + 1, f"  {args.input} M3.TEST.1 {x:.3f} {y:.3f} {x + 0.02:.3f} {y + 0.02:.3f}")
    if args.garbled:
        head.insert(1, "windows counted by hand")
    write_count(args.output, head, never)
    print(f"{args.output}: {len(windows)} windows judged"
          + (f", {args.unjudged} unjudged" if args.unjudged else "")
          + (f", a marker in {args.marker}" if args.marker else "")
          + (", a garbled line" if args.garbled else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("changed", help=changed.__doc__)
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--outline", required=True, help="left,bottom,right,top of the die in um")
    command.add_argument("--windows", required=True, help="list of the windows that the edits touch")
    command.set_defaults(run=changed)

    command = commands.add_parser("extra", help=extra.__doc__)
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--layer", choices=sorted(LAYERS), required=True)
    command.add_argument("--box", required=True, help="left,bottom,right,top in um")
    command.set_defaults(run=extra)

    command = commands.add_parser("truncated", help=truncated.__doc__)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=truncated)

    command = commands.add_parser("count", help=count.__doc__)
    command.add_argument("input", help="report of scripts/drc_windows.py")
    command.add_argument("output")
    command.add_argument("--windows", required=True, help="list of windows to mark judged")
    command.add_argument("--outline", default="0,0,213.246,250.02")
    command.add_argument("--unjudged")
    command.add_argument("--marker")
    command.add_argument("--garbled", action="store_true")
    command.set_defaults(run=count)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
