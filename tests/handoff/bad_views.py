#!/usr/bin/env python3
"""A copy of the hand-off views with one fault, for the tests of the hand-off check. Unchanged
files are linked, the faulty one is written."""

import argparse
import glob
import os
import re
import sys

# track pitch of the pin layers, from the kit's technology LEF; M4 and M6 run east-west
PITCH = {"M4": 0.048, "M6": 0.064}


def link_views(source, output):
    for path in glob.glob(os.path.join(source, "*", "*")):
        folder = os.path.join(output, os.path.basename(os.path.dirname(path)))
        os.makedirs(folder, exist_ok=True)
        target = os.path.join(folder, os.path.basename(path))
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(path), target)


def rewrite(path, change):
    with open(path) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit("%s: the fault changes nothing" % path)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(changed)


def moved_pin(output, pin):
    """The PHY's pin moved north by one track of its layer."""
    def move(text):
        def shift(match):
            step = PITCH[match.group(2)]
            x0, y0, x1, y1 = (float(value) for value in match.group(3).split())
            return match.group(1) + "%.3f %.3f %.3f %.3f" % (x0, y0 + step, x1, y1 + step)
        pattern = r"(  PIN %s\n(?:(?!  END ).*\n)*?\s*LAYER (M4|M6) ;\s*RECT )([-\d. ]+)" % re.escape(pin)
        return re.sub(pattern, shift, text, count=1)
    rewrite(os.path.join(output, "phy_channel", "mbr_phy_channel_bb.lef"), move)


def renamed_port(output, old, new):
    """One PHY port renamed in every view of the PHY, as a changed model would arrive."""
    for path in glob.glob(os.path.join(output, "phy_channel", "*")):
        rewrite(path, lambda text: re.sub(r"\b%s\b" % re.escape(old), new, text))


def dropped_arc(output, pin, corner):
    """The timing groups of one PHY output removed from the corner's early and late libraries."""
    def drop(text):
        start = text.index('pin ("%s")' % pin)
        end = text.index("\n    }\n", start)
        body = re.sub(r"\n      timing \(\) \{.*?\n      \}", "", text[start:end], flags=re.S)
        return text[:start] + body + text[end:]
    for side in ("early", "late"):
        rewrite(os.path.join(output, "phy_channel", "mbr_phy_channel_bb_%s_%s.lib" % (corner, side)), drop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("moved-pin", "renamed-port", "dropped-arc"))
    parser.add_argument("--views", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="rx_data[5]")
    parser.add_argument("--new-name", default="rx_sop")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    link_views(args.views, args.output)
    if args.fault == "moved-pin":
        moved_pin(args.output, args.pin)
    elif args.fault == "renamed-port":
        renamed_port(args.output, args.pin, args.new_name)
    else:
        dropped_arc(args.output, args.pin, args.corner)


if __name__ == "__main__":
    main()
