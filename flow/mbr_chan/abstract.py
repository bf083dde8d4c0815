import re
import sys

# The abstract writer lists each pin's own metal among the obstructions of its layer, which
# leaves the top's router no access point on the pin (DRT-0073). Every pin shape is cut out of
# the obstructions of its layer, and what is left touching a pin (the pin's wire and via pads
# inside the partition) is given to that pin, so that no obstruction abuts a pin's end. The
# supply pins keep their own shapes, because the top's grid reaches them with vias only.

source, def_file, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

rect = r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;"
pins = {}
supplies = set()
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        supplies.add(name)
    for layer_block in re.split(r"\n\s*LAYER ", body)[1:]:
        layer = layer_block.split()[0]
        for box in re.findall(rect, layer_block):
            pins.setdefault(layer, []).append((name, tuple(float(value) for value in box)))
if not pins:
    raise SystemExit(f"abstract.py: no pin shapes found in {source}")


def cut(box, hole):
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = hole
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [box]
    pieces = []
    if b0 > y0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    if a0 > x0:
        pieces.append((x0, max(y0, b0), a0, min(y1, b1)))
    if a1 < x1:
        pieces.append((a1, max(y0, b0), x1, min(y1, b1)))
    return pieces


def touches(box, other):
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = other
    overlap_x = min(x1, a1) - max(x0, a0)
    overlap_y = min(y1, b1) - max(y0, b0)
    return overlap_x >= 0 and overlap_y >= 0 and (overlap_x > 0 or overlap_y > 0)


start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
lines = []
layer = None
given = {}
for line in text[start:end].splitlines():
    match = re.match(r"\s*LAYER (\S+)", line)
    if match:
        layer = match.group(1)
        lines.append(line)
        continue
    match = re.match(r"\s*" + rect, line)
    if not match:
        lines.append(line)
        continue
    boxes = [tuple(float(value) for value in match.groups())]
    for _, hole in pins.get(layer, []):
        boxes = [piece for box in boxes for piece in cut(box, hole)]
    for box in boxes:
        owner = next((name for name, hole in pins.get(layer, []) if name not in supplies and touches(box, hole)), None)
        if owner:
            given.setdefault((owner, layer), []).append(box)
        else:
            lines.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*box))


def give(match):
    name, body = match.group(1), match.group(2)
    for (owner, layer), boxes in given.items():
        if owner != name:
            continue
        extra = "".join("\n      RECT {:g} {:g} {:g} {:g} ;".format(*box) for box in boxes)
        # after the pin's own shapes, which stay first
        body, count = re.subn(r"(LAYER " + re.escape(layer) + r" ;(?:\s*RECT[^;]*;)+)", lambda found: found.group(1) + extra,
                              body, count=1)
        if not count:
            raise SystemExit(f"abstract.py: pin {name} has no {layer} port")
    return f"\n  PIN {name}\n{body}\n  END {name}"


# The abstract holds no cut layers, so the top's router dropped vias onto pins beside the
# partition's own vias closer than the deck's via spacing (V5.S, 69 markers at the west edge and
# one at the south). The partition's vias within a micron of its edges, where the abstract keeps
# the real shapes, are taken from its routed DEF and added as obstructions of their cut layers.
size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
width, height = float(size.group(1)), float(size.group(2))
definition = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
cuts = {}
for name, body in re.findall(r"\n    - (\S+) (.*?);", definition[definition.index("\nVIAS"):definition.index("END VIAS")], re.S):
    for layer, box in re.findall(r"\+ RECT (V\d) (\( \S+ \S+ \) \( \S+ \S+ \))", body):
        values = [float(value) / units for value in re.findall(r"-?\d+", box)]
        cuts.setdefault(name, []).append((layer, values))
for via, layer in [("VIA34", "V3"), ("VIA45", "V4"), ("VIA56", "V5"), ("VIA67", "V6")]:
    technology_cut = {"VIA34": 0.009, "VIA45": 0.012, "VIA56": 0.012, "VIA67": 0.016}[via]
    half_y = {"VIA34": 0.012, "VIA45": 0.012, "VIA56": 0.016, "VIA67": 0.016}[via]
    cuts[via] = [(layer, [-technology_cut, -half_y, technology_cut, half_y])]
nets = definition[definition.index("\nNETS"):definition.index("END NETS")]
edge_cuts = {}
for x, y, via in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) (\w+)", nets):
    x, y = float(x) / units, float(y) / units
    if via not in cuts or not (x < 1.0 or x > width - 1.0 or y < 1.0 or y > height - 1.0):
        continue
    for layer, (x0, y0, x1, y1) in cuts[via]:
        edge_cuts.setdefault(layer, set()).add((round(x + x0, 4), round(y + y0, 4), round(x + x1, 4), round(y + y1, 4)))
for layer in sorted(edge_cuts):
    if layer not in {"V3", "V4", "V5", "V6"}:
        continue
    lines.append(f"    LAYER {layer} ;")
    lines.extend("     RECT  {:g} {:g} {:g} {:g} ;".format(*box) for box in sorted(edge_cuts[layer]))

obstructions = "\n".join(lines)
head = re.sub(r"\n  PIN (\S+)\n(.*?)\n  END \1", give, text[:start], flags=re.S)
open(target, "w").write(head + obstructions + text[end:])
moved = sum(len(boxes) for boxes in given.values())
print(f"abstract.py: {sum(map(len, pins.values()))} pin shapes cut out, {moved} touching shapes given to their pins")
