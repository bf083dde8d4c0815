#!/usr/bin/env python3
"""Pin pairs across the abutting edges of mbr_top, its PHY channels and the array sequencer,
from the LEF abstracts, with each black box placed at its abutment point."""

import argparse
import re
import sys

# centres and sizes agree within 1 nm
TOLERANCE = 0.001
CHANNELS = 4


def read_lef(path, macro):
    """Size and {pin: (direction, layer, x0, y0, x1, y1)} of a macro; a pin keeps its first shape."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (macro, macro), text, re.M | re.S)
    if not match:
        sys.exit("%s: no macro %s" % (path, macro))
    body = match.group(1)
    size = tuple(float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin).group(1).lower()
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)
        if shape:
            pins[name] = (direction, shape.group(1)) + tuple(float(value) for value in shape.groups()[1:])
    return size, pins


def read_pin_order(path):
    """{pin: [(layer, x0, y0, x1, y1)]} of a pin order file."""
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, _, _, layer, x, y, width, height, _ = line.split()
            x, y, width, height = float(x), float(y), float(width), float(height)
            pins.setdefault(name, []).append((layer, x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    return pins


def pin_order_faults(lef_pins, order, label):
    """Lines for each pin whose abstract shape is not in its pin order file, or the other way."""
    faults = []
    for name, (_, layer, *rect) in sorted(lef_pins.items()):
        shapes = order.get(name, [])
        if not any(shape[0] == layer and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1:], rect)) for shape in shapes):
            faults.append("%-34s %-22s %s" % (label, name, "abstract shape not in the pin order file"))
    for name in sorted(set(order) - set(lef_pins)):
        faults.append("%-34s %-22s %s" % (label, name, "in the pin order file, not in the abstract"))
    return faults


def notch_of(pins_path):
    with open(pins_path) as handle:
        for line in handle:
            match = re.search(r"notch from x = ([\d.]+) up to y = ([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit("%s: no notch in the header" % pins_path)


def contact(rect, axis, position):
    """Midpoint of the rectangle's side on the line axis = position, or None if no side lies on it."""
    x0, y0, x1, y1 = rect
    if axis == "x" and any(abs(side - position) <= TOLERANCE for side in (x0, x1)):
        return (y0 + y1) / 2
    if axis == "y" and any(abs(side - position) <= TOLERANCE for side in (y0, y1)):
        return (x0 + x1) / 2
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--top-pins", required=True, help="the top's pin order, for its notch")
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--sequencer-lef", required=True)
    parser.add_argument("--phy-pins", required=True, help="the PHY black box's pin order")
    parser.add_argument("--sequencer-pins", required=True, help="the sequencer black box's pin order")
    parser.add_argument("--phy-y", required=True, help="y of each PHY channel's origin, channel 0 first")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, top = read_lef(args.top_lef, "mbr_top")
    (phy_width, phy_height), phy = read_lef(args.phy_lef, "mbr_phy_channel_bb")
    _, sequencer = read_lef(args.sequencer_lef, "mbr_array_sequencer_bb")
    notch_x, notch_y = notch_of(args.top_pins)
    phy_y = [float(value) for value in args.phy_y.split(",")]
    if len(phy_y) != CHANNELS:
        sys.exit("--phy-y needs %d positions" % CHANNELS)

    # each black box's pins in the top's frame, with the top's pin of the same net and the shared edge
    placed = {"phy_channel": [], "array_sequencer": []}
    for channel, origin in enumerate(phy_y):
        for name, (direction, layer, x0, y0, x1, y1) in phy.items():
            if name == "ref_clk":
                continue
            net = re.sub(r"^(\w+?)(\[\d+\])?$", lambda match: match.group(1) + str(channel) + (match.group(2) or ""), name)
            placed["phy_channel"].append(("u_phy%d/%s" % (channel, name), net, layer,
                                          (x0 - phy_width, y0 + origin, x1 - phy_width, y1 + origin), "x", 0.0))
    for name, (direction, layer, x0, y0, x1, y1) in sequencer.items():
        rect = (x0 + notch_x, y0, x1 + notch_x, y1)
        if abs(rect[0] - notch_x) <= TOLERANCE:
            placed["array_sequencer"].append(("u_sequencer/" + name, name, layer, rect, "x", notch_x))
        else:
            placed["array_sequencer"].append(("u_sequencer/" + name, name, layer, rect, "y", notch_y))

    # the top's pins on the west edge and on the notch's two edges
    edge_pins = {"phy_channel": set(), "array_sequencer": set()}
    for name, (direction, layer, x0, y0, x1, y1) in top.items():
        if contact((x0, y0, x1, y1), "x", 0.0) is not None:
            edge_pins["phy_channel"].add(name)
        elif (contact((x0, y0, x1, y1), "x", notch_x) is not None and y1 <= notch_y + TOLERANCE) or \
                (contact((x0, y0, x1, y1), "y", notch_y) is not None and x0 >= notch_x - TOLERANCE):
            edge_pins["array_sequencer"].add(name)

    table = ["%-34s %-22s %s" % ("black-box pin", "top pin", "fault")]
    verdicts = []

    # the abstracts and the pin order files must give the same shapes, so that pairs matched on the
    # abstracts hold for the pin order files too
    for label, lef_pins, path in (("mbr_top", top, args.top_pins), ("phy_channel", phy, args.phy_pins),
                                  ("array_sequencer", sequencer, args.sequencer_pins)):
        faults = pin_order_faults({name: pin for name, pin in lef_pins.items() if pin[1] != "M9" or label != "mbr_top"},
                                  read_pin_order(path), label)
        table.extend(faults)
        verdicts.append("CHECK handoff_pin_order.%s %s %d ==0" % (label, "PASS" if not faults else "FAIL", len(faults)))
    for box in ("phy_channel", "array_sequencer"):
        faults = 0
        partnered = set()
        for pin, net, layer, rect, axis, position in placed[box]:
            fault = ""
            if net not in top:
                fault = "no top pin %s" % net
            else:
                direction, top_layer, *top_rect = top[net]
                mine = contact(rect, axis, position)
                theirs = contact(top_rect, axis, position)
                size = (rect[2] - rect[0], rect[3] - rect[1])
                top_size = (top_rect[2] - top_rect[0], top_rect[3] - top_rect[1])
                if layer != top_layer:
                    fault = "layer %s, top %s" % (layer, top_layer)
                elif mine is None or theirs is None:
                    fault = "%s off the shared edge" % ("black-box pin" if mine is None else "top pin")
                elif abs(mine - theirs) > TOLERANCE:
                    fault = "centre %.3f, top %.3f (%+.3f um)" % (mine, theirs, mine - theirs)
                elif any(abs(a - b) > TOLERANCE for a, b in zip(size, top_size)):
                    fault = "size %.3f x %.3f, top %.3f x %.3f" % (size + top_size)
                else:
                    partnered.add(net)
            if fault:
                faults += 1
                table.append("%-34s %-22s %s" % (pin, net, fault))
        for name in sorted(edge_pins[box] - partnered - {pin[1] for pin in placed[box]}):
            faults += 1
            table.append("%-34s %-22s %s" % ("-", name, "no black-box partner"))
        table.append("%s: %d pin pairs, %d top pins on its edges, %d faults" % (
            box, len(placed[box]), len(edge_pins[box]), faults))
        verdicts.append("CHECK handoff_abutment.%s %s %d ==0" % (box, "PASS" if faults == 0 else "FAIL", faults))

    with open(args.report, "w") as handle:
        handle.write("\n".join(table + verdicts) + "\n")
    print("\n".join(verdicts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
