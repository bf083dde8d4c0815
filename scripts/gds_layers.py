#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of a level, by an XOR of each layer's merged shapes
over the flattened top cell. Run with a Python that has the klayout module."""

import argparse
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Integration chapter, section Metal-only changes
METAL_ONLY = "V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7"


class InputError(Exception):
    pass


def layer_names(technology):
    """{(layer, datatype): name}: the technology's layer maps, and for the rest the names in its
    layer properties."""
    try:
        root = ElementTree.parse(technology).getroot()
        names = {}
        properties = root.findtext("layer-properties_file")
        if properties:
            for entry in ElementTree.parse(Path(technology).parent / properties).getroot().iter("properties"):
                source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
                text = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
                if source and text:
                    names[(int(source.group(1)), int(source.group(2)))] = text
        for mapping in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
                names[(int(layer), int(datatype))] = name
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{technology}: {error}")
    if not names:
        raise InputError(f"{technology}: no layer map")
    return names


def read_top(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    """How often each cell stands in the flattened top."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def flat_shapes(layout, counts, index):
    return sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())


def flat_texts(layout, top, index):
    """Texts of a layer in the flattened top as a multiset of (string, x, y)."""
    found = Counter()
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


class Comparison:
    """Both files, read once; each layer is compared in a process of its own, forked from this one."""

    def __init__(self, start, final, technology):
        self.names = layer_names(technology)
        self.start, self.start_top = read_top(start)
        self.final, self.final_top = read_top(final)
        if self.start.dbu != self.final.dbu:
            raise InputError(f"database units differ: {self.start.dbu} and {self.final.dbu}")
        if self.start_top.name != self.final_top.name:
            raise InputError(f"top cells differ: {self.start_top.name} and {self.final_top.name}")
        self.dbu = self.start.dbu
        self.start_counts = placements(self.start, self.start_top)
        self.final_counts = placements(self.final, self.final_top)
        keys = {(info.layer, info.datatype) for layout in (self.start, self.final)
                for info in (layout.get_info(index) for index in layout.layer_indexes())}
        self.layers = sorted(keys)
        self.inspect = None
        self.store = None

    def name(self, key):
        return self.names.get(key, "unnamed")

    def region(self, layout, top, index):
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), self.store)

    def layer(self, key):
        """Flat shape counts, area and polygons of the XOR of the merged shapes, the texts found in
        one file only, and what the inspecting function finds in the XOR."""
        if self.store is None:
            self.store = db.DeepShapeStore()
            self.store.threads = 1
        start_index, final_index = self.start.find_layer(*key), self.final.find_layer(*key)
        start_shapes = 0 if start_index is None else flat_shapes(self.start, self.start_counts, start_index)
        final_shapes = 0 if final_index is None else flat_shapes(self.final, self.final_counts, final_index)
        difference = (self.region(self.start, self.start_top, start_index)
                      ^ self.region(self.final, self.final_top, final_index))
        start_texts = flat_texts(self.start, self.start_top, start_index)
        final_texts = flat_texts(self.final, self.final_top, final_index)
        texts = list(((start_texts - final_texts) + (final_texts - start_texts)).elements())
        result = {"key": key, "start_shapes": start_shapes, "final_shapes": final_shapes,
                  "area": difference.area() * self.dbu ** 2, "polygons": difference.count(), "texts": texts}
        if self.inspect and (texts or not difference.is_empty()):
            flat = difference.dup()
            flat.flatten()
            result["found"] = self.inspect(flat, texts, self.dbu)
        return result

    def compare(self, processes, inspect=None):
        """Every layer's result, in layer order."""
        global COMPARISON
        COMPARISON, self.inspect = self, inspect
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            return pool.map(compare_layer, self.layers, chunksize=1)


COMPARISON = None


def compare_layer(key):
    return COMPARISON.layer(key)


def allowed_layers(text, names):
    """Layer and datatype of each entry, a name of the layer map or L/D."""
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for entry in (item.strip() for item in text.split(",") if item.strip()):
        number = re.fullmatch(r"(\d+)/(\d+)", entry)
        if number:
            allowed.add((int(number.group(1)), int(number.group(2))))
        elif entry in by_name:
            allowed.add(by_name[entry])
        else:
            raise InputError(f"allowed layer {entry} is not in the layer map")
    return allowed


def default_technology():
    return os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--allowed", default=METAL_ONLY,
                        help=f"layers that may differ, names of the layer map or L/D (default {METAL_ONLY})")
    parser.add_argument("--technology", default=default_technology(), help="KLayout technology with the layer map")
    parser.add_argument("--processes", type=int, default=4, help="layers compared at once, one thread each")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        comparison = Comparison(args.start, args.final, args.technology)
        allowed = allowed_layers(args.allowed, comparison.names)
        lines.append(f"start {args.start} (top {comparison.start_top.name})")
        lines.append(f"final {args.final} (top {comparison.final_top.name})")
        lines.append(f"{'layer':<8} {'name':<14} {'start_shapes':>12} {'final_shapes':>12} {'xor_um2':>12} "
                     f"{'xor_polygons':>12} {'texts':>6}  verdict")
        differing, refused = [], []
        for result in comparison.compare(args.processes):
            key, texts = result["key"], result["texts"]
            label = f"{comparison.name(key)} {key[0]}/{key[1]}"
            if not result["polygons"] and not texts:
                verdict = "same"
            elif key in allowed:
                verdict = "differs"
                differing.append(label)
            else:
                verdict = "differs, not allowed"
                differing.append(label)
                refused.append(label)
            lines.append(f"{key[0]:>3}/{key[1]:<4} {comparison.name(key):<14} {result['start_shapes']:>12} "
                         f"{result['final_shapes']:>12} {result['area']:>12.4f} {result['polygons']:>12} "
                         f"{len(texts):>6}  {verdict}")
        names = sorted(comparison.name(key) for key in allowed)
        lines.append(f"allowed to differ: {', '.join(names)}")
        lines.append(f"layers that differ: {', '.join(differing) if differing else 'none'}")
        if refused:
            lines.append(f"GDS_LAYERS FAIL: {len(refused)} differing layers not allowed: {', '.join(refused)}")
        else:
            lines.append(f"GDS_LAYERS PASS: {len(differing)} layers differ, every one allowed")
        status = 1 if refused else 0
    except InputError as error:
        lines.append(f"GDS_LAYERS FAIL: {error}")
        status = 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
