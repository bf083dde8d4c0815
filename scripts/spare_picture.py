#!/usr/bin/env python3
"""Placement picture of the top with its spare cells marked: cells grey, macros outlined, spare cells red, and on
request the spare cells that a change uses and the wiring of the nets that it routed again; run with a Python that
has the klayout module."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cells import PREFIX, read_components, read_used  # noqa: E402

COLOURS = {"cells": 0xb0b0b0, "macros": 0x404040, "spares": 0xe00000, "outline": 0x000000}
MARKS = {"nets": 0x00a060, "used": 0x0050ff, "region": 0xff8000, "gates": 0xc000c0, "legend": 0x000000}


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


def listed_nets(path):
    """Net names of a change's list (one a line) or of the report of rerouted nets (the indented names under
    'nets whose routing differs')."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    report = any(line.startswith("nets whose routing differs ") for line in lines)
    names, expected, inside = [], None, not report
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if report and not line.startswith(" "):
            inside = line.startswith("nets whose routing differs ")
            if inside:
                expected = int(words[-1])
            continue
        if not inside:
            continue
        if len(words) > 1 and " ".join(words[1:]) != "(not in the change's list)":
            sys.exit(f"{path} line {number}: cannot read '{line.strip()}'")
        names.append(words[0].replace("\\", ""))
    if expected is not None and expected != len(names):
        sys.exit(f"{path}: {len(names)} nets listed under a count of {expected}")
    if not names:
        sys.exit(f"{path} lists no net")
    return names


def routed_shapes(path, names):
    """Wires, vias and patches of the named nets from the NETS section, as (kind, layer, geometry)."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    wanted = set(names)
    shapes, found, bare = [], set(), []
    for body in section[1].split(";"):
        name = re.match(r"\s*-\s+(\S+)", body)
        if not name or name[1].replace("\\", "") not in wanted:
            continue
        net = name[1].replace("\\", "")
        found.add(net)
        parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        if len(parts) == 1:
            bare.append(net)
            continue
        for part in parts[1:]:
            for segment in re.split(r"\bNEW\b", part):
                shapes += segment_shapes(segment.replace("(", " ( ").replace(")", " ) ").split(), units, net, path)
    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"{path}: {len(missing)} listed nets are not in its NETS section ({missing[0]} among them)")
    return shapes, bare


def segment_shapes(words, units, net, path):
    """One routing statement: a layer, then points, with a via or a patch at the last point."""
    def fail():
        sys.exit(f"{path}: net {net}: cannot read '{' '.join(words)}'")

    if not words or not re.match(r"[A-Za-z_]", words[0]):
        fail()
    shapes, points = [], []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            if ")" not in words[index:]:
                fail()
            close = words.index(")", index)
            coords = words[index + 1:close]
            if len(coords) not in (2, 3) or (not points and "*" in coords[:2]):
                fail()
            x = points[-1].x if coords[0] == "*" else int(coords[0]) / units
            y = points[-1].y if coords[1] == "*" else int(coords[1]) / units
            points.append(db.DPoint(x, y))
            index = close + 1
        elif word == "TAPER":
            index += 1
        elif word in ("STYLE", "MASK", "TAPERRULE"):
            index += 2
        elif word == "RECT" and points and words[index + 1:index + 2] == ["("] and words[index + 6:index + 7] == [")"]:
            left, bottom, right, top = (int(v) / units for v in words[index + 2:index + 6])
            at = points[-1]
            shapes.append(("patch", words[0], db.DBox(at.x + left, at.y + bottom, at.x + right, at.y + top)))
            index += 7
        elif re.match(r"[A-Za-z_]", word) and points:
            shapes.append(("via", word, points[-1]))
            index += 1
        else:
            fail()
    if not points:
        fail()
    if len(points) > 1:
        shapes.append(("wire", words[0], points))
    return shapes


def legend(cell, layers, entries, origin, scale, across):
    """Swatches with their names, in a column or a row from origin; sizes in pixels times scale (um a pixel)."""
    text_layer = layers["legend"]
    x, y = origin
    for layer, label in entries:
        swatch = db.DBox(x, y - 5 * scale, x + 12 * scale, y + 5 * scale)
        if layer in ("nets", "region"):
            cell.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 12 * scale, y)], 0))
        elif layer == "macros":
            frame(cell.shapes(layers[layer]), [swatch.p1, db.DPoint(swatch.right, swatch.bottom), swatch.p2,
                                               db.DPoint(swatch.left, swatch.top)], 2 * scale)
        else:
            cell.shapes(layers[layer]).insert(swatch)
        # the view marks a text's origin with a dot, which the swatch covers, and the space keeps the name clear of it
        text = db.DText(" " + label, db.DTrans(db.DVector(x + 11 * scale, y)))
        text.valign = db.VAlign.VAlignCenter
        cell.shapes(text_layer).insert(text)
        if across:
            x += (42 + 9 * len(label)) * scale
        else:
            y -= 20 * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", required=True, help="width,height,notch_x,notch_y in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--used", help="list of the spare cells that a change uses, drawn in blue")
    parser.add_argument("--nets", help="list of nets, or the report of rerouted nets, whose wiring is drawn in green")
    parser.add_argument("--zoom", help="x0,y0,x1,y1 in um, to draw that region only")
    parser.add_argument("--region", help="x0,y0,x1,y1 in um, outlined in orange as the region of a detail picture")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--gates", action="store_true", help="draw the clock gates (ICG cells) in magenta")
    args = parser.parse_args()

    width, height, notch_x, notch_y = (float(v) for v in args.die.split(","))
    sizes = lef_sizes(args.lef)
    used = read_used(args.used) if args.used else {}
    zoom = db.DBox(*(float(v) for v in args.zoom.split(","))) if args.zoom else None
    marked = bool(args.used or args.nets or zoom or args.region or args.gates)
    box = zoom or db.DBox(-5, -5, width + 5, height + 5)
    scale = box.width() / args.width
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    if marked:
        layers.update({name: layout.layer(number, 0) for number, name in enumerate(MARKS, start=len(COLOURS) + 1)})
    # outlines are a few pixels wide in a region, where their usual widths would cover the cells
    macro_width, outline_width = (3 * scale, 3 * scale) if zoom else (0.5, 0.6)
    spares = 0
    gates = 0
    placed = set()
    for name, master, x, y in read_components(args.def_file):
        if master not in sizes:
            sys.exit(f"{master} of {name} is in no LEF given")
        if re.match(r"(FILLER|TAP|DECAP)", name) or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        w, h = sizes[master]
        if name.startswith(PREFIX):
            # a spare cell is drawn larger than it is on the whole top, so that it shows at that scale
            grow = 0 if zoom else 0.6
            kind = "used" if name in used else "spares"
            top.shapes(layers[kind]).insert(db.DBox(x - grow, y - grow, x + w + grow, y + h + grow))
            spares += 1
            placed.add(name)
        elif args.gates and master.startswith("ICG"):
            grow = 0 if zoom else 0.8
            top.shapes(layers["gates"]).insert(db.DBox(x - grow, y - grow, x + w + grow, y + h + grow))
            gates += 1
        elif master in ("fakeregfile_128x64", "mbr_chan"):
            frame(top.shapes(layers["macros"]), [db.DPoint(x, y), db.DPoint(x + w, y), db.DPoint(x + w, y + h),
                                                 db.DPoint(x, y + h)], macro_width)
        else:
            top.shapes(layers["cells"]).insert(db.DBox(x, y, x + w, y + h))
    frame(top.shapes(layers["outline"]), [
        db.DPoint(0, 0), db.DPoint(notch_x, 0), db.DPoint(notch_x, notch_y), db.DPoint(width, notch_y),
        db.DPoint(width, height), db.DPoint(0, height)], outline_width)
    if set(used) - placed:
        sys.exit(f"{args.used}: {sorted(set(used) - placed)[0]} is no spare cell of {args.def_file}")

    nets, bare = [], []
    if args.nets:
        nets = listed_nets(args.nets)
        shapes, bare = routed_shapes(args.def_file, nets)
        # wires are drawn at a nominal width, and the view's line width keeps them legible at either scale
        for kind, _, geometry in shapes:
            if kind == "wire":
                top.shapes(layers["nets"]).insert(db.DPath(geometry, 0.02))
            elif kind == "via":
                top.shapes(layers["nets"]).insert(db.DBox(geometry.x - 0.03, geometry.y - 0.03,
                                                          geometry.x + 0.03, geometry.y + 0.03))
            else:
                top.shapes(layers["nets"]).insert(geometry)

    if args.region:
        region = db.DBox(*(float(v) for v in args.region.split(",")))
        frame(top.shapes(layers["region"]), [region.p1, db.DPoint(region.right, region.bottom), region.p2,
                                             db.DPoint(region.left, region.top)], 0)

    if marked:
        counts = not zoom
        entries = [("cells", "cell"), ("macros", "macro, partition"),
                   ("spares", "spare cell" + (f" ({spares - len(used)})" if counts else ""))]
        if used:
            entries.append(("used", "used spare cell" + (f" ({len(used)})" if counts else "")))
        if args.nets:
            entries.append(("nets", "rerouted net" + (f" ({len(nets)})" if counts else "")))
        if args.region:
            entries.append(("region", "detail region"))
        if args.gates:
            entries.append(("gates", "clock gate" + (f" ({gates})" if counts else "")))
        if zoom:
            # the row of names goes in a strip above the region
            top_edge = box.top
            box = db.DBox(box.left, box.bottom, box.right, box.top + 26 * scale)
            legend(top, layers, entries, (box.left + 8 * scale, top_edge + 13 * scale), scale, True)
        else:
            legend(top, layers, entries, (notch_x + 12 * scale, notch_y - 24 * scale), scale, False)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    order = list(COLOURS.items())
    if marked:
        # the view's own entries for the layers go, so that the marks, last in the list, are drawn on top; the
        # names go first, under their swatches
        view.clear_layers()
        view.set_config("default-font-size", "1")
        order = [("legend", MARKS["legend"])] + order + [(name, MARKS[name]) for name in ("nets", "used", "region", "gates")]
    for name, colour in order:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[name]).layer}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        if name == "nets" and zoom:
            props.width = 2
        elif zoom and name == "cells":
            # lighter cells with a darker edge keep neighbours apart and the wiring in front
            props.fill_color = 0xd4d4d4
            props.frame_color = 0x9c9c9c
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
    summary = f"{args.png}: {spares} spare cells marked"
    if used:
        summary += f", {len(used)} of them used"
    if args.nets:
        summary += f"; wiring of {len(nets)} nets drawn, {len(bare)} of them without wiring in {args.def_file}"
    print(summary)


if __name__ == "__main__":
    main()
