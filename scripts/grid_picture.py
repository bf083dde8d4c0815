#!/usr/bin/env python3
"""Picture of the top's M8 and M9 straps with the pads of both bump maps drawn over them; run with a Python that
has the klayout module."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import read_bumps, read_straps  # noqa: E402
from ir_sweep import checkerboard_bumps  # noqa: E402
from spare_cells import read_components  # noqa: E402

COLOURS = {
    "M8 VDD": 0xd08080, "M8 VSS": 0x8080d0, "M9 VDD": 0xc00000, "M9 VSS": 0x0000c0,
    "40 um pad VDD": 0xff6000, "40 um pad VSS": 0x00a0ff, "25 um pad": 0x40a040,
    "outline": 0x000000, "macros": 0x606060,
}


def frame(shapes, points, width):
    """A closed outline drawn as a path, since frames alone do not render in every view."""
    shapes.insert(db.DPath(points + points[:1], width))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True, help="the floorplan's bump list (40 um map)")
    parser.add_argument("--die", required=True, help="width,height,notch_x,notch_y in um")
    parser.add_argument("--macro", action="append", default=[], help="NAME=WIDTH,HEIGHT of a macro to outline")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    width, height, notch_x, notch_y = (float(v) for v in args.die.split(","))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grid")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}

    def box(name, x0, y0, x1, y1):
        if name.startswith("M"):
            top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))
        else:
            frame(top.shapes(layers[name]), [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                             db.DPoint(x0, y1)], 0.8)

    for layer in ("M8", "M9"):
        for net, boxes in read_straps(args.def_file, layer).items():
            for x0, y0, x1, y1 in boxes:
                box(f"{layer} {net}", x0, y0, x1, y1)
    half = args.pad / 2
    for net, x, y in read_bumps(args.bumps):
        box(f"40 um pad {net}", x - half, y - half, x + half, y + half)
    first_x = (width - int(width / 25.0) * 25.0 + 25.0) / 2
    first_y = (height - int(height / 25.0) * 25.0 + 25.0) / 2
    for _, x, y in checkerboard_bumps(first_x, first_y, 25.0, 0.0, 0.0, width, height, notch_x, notch_y):
        box("25 um pad", x - half, y - half, x + half, y + half)
    outline = db.DPolygon([db.DPoint(0, 0), db.DPoint(notch_x, 0), db.DPoint(notch_x, notch_y),
                           db.DPoint(width, notch_y), db.DPoint(width, height), db.DPoint(0, height)])
    frame(top.shapes(layers["outline"]), list(outline.each_point_hull()), 0.8)
    sizes = {name: tuple(float(v) for v in size.split(",")) for name, size in (m.split("=") for m in args.macro)}
    for _, master, x, y in read_components(args.def_file):
        if master in sizes:
            w, h = sizes[master]
            box("macros", x, y, x + w, y + h)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    # straps filled (M8 stippled under M9), pads and outlines as frames
    for number, (name, colour) in enumerate(COLOURS.items(), start=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 2 if name.startswith("M9") else (9 if name.startswith("M8") else 0)
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(-12, -12, width + 12, height + 12))
    view.save_image(args.png, 1200, int(1200 * (height + 24) / (width + 24)))
    print(f"{args.png}: M8 and M9 straps, {len(read_bumps(args.bumps))} pads of the 40 um map and the 25 um map")


if __name__ == "__main__":
    main()
