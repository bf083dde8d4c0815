#!/usr/bin/env python3
"""Placement picture of the top with its spare cells marked: cells grey, macros outlined, spare cells red; run with
a Python that has the klayout module."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cells import PREFIX, read_components  # noqa: E402

COLOURS = {"cells": 0xb0b0b0, "macros": 0x404040, "spares": 0xe00000, "outline": 0x000000}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) > 1 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def frame(shapes, points, width):
    """A closed outline drawn as a path, since frames alone do not render in every view."""
    shapes.insert(db.DPath(points + points[:1], width))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", required=True, help="width,height,notch_x,notch_y in um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    width, height, notch_x, notch_y = (float(v) for v in args.die.split(","))
    sizes = lef_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    spares = 0
    for name, master, x, y in read_components(args.def_file):
        if master not in sizes:
            sys.exit(f"{master} of {name} is in no LEF given")
        if re.match(r"(FILLER|TAP|DECAP)", name) or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        w, h = sizes[master]
        if name.startswith(PREFIX):
            # a spare cell is drawn larger than it is, so that it shows at this scale
            top.shapes(layers["spares"]).insert(db.DBox(x - 0.6, y - 0.6, x + w + 0.6, y + h + 0.6))
            spares += 1
        elif master in ("fakeregfile_128x64", "mbr_chan"):
            frame(top.shapes(layers["macros"]), [db.DPoint(x, y), db.DPoint(x + w, y), db.DPoint(x + w, y + h),
                                                 db.DPoint(x, y + h)], 0.5)
        else:
            top.shapes(layers["cells"]).insert(db.DBox(x, y, x + w, y + h))
    frame(top.shapes(layers["outline"]), [
        db.DPoint(0, 0), db.DPoint(notch_x, 0), db.DPoint(notch_x, notch_y), db.DPoint(width, notch_y),
        db.DPoint(width, height), db.DPoint(0, height)], 0.6)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for number, (name, colour) in enumerate(COLOURS.items(), start=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(-5, -5, width + 5, height + 5))
    view.save_image(args.png, 900, int(900 * (height + 10) / (width + 10)))
    print(f"{args.png}: {spares} spare cells marked")


if __name__ == "__main__":
    main()
