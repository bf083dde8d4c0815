#!/usr/bin/env python3
"""Boundary slacks of the chip run against the top's own run, one corner per pair of reports."""

import argparse
import sys

LIMIT = 5.0


def read_report(path):
    """{group: (setup, hold, setup paths, hold paths)}, the same as signed off where the run gives
    them apart, the link line and the error, if any."""
    groups, signed, link, error = {}, {}, None, None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return groups, signed, link, "no report %s" % path
    for line in lines:
        fields = line.split()
        if line.startswith("GROUP ") and len(fields) == 6:
            groups[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]), int(fields[5]))
        elif line.startswith("SIGNOFF ") and len(fields) == 6:
            signed[fields[1]] = (float(fields[2]), float(fields[3]))
        elif line.startswith("LINK "):
            link = line.split(None, 3)[1:]
        elif line.startswith("ERROR "):
            error = line[6:]
    if not groups and error is None:
        error = "no groups in %s" % path
    return groups, signed, link, error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", required=True, help="the top's own run")
    parser.add_argument("--chip", required=True, help="the chip run on the hand-off views")
    args = parser.parse_args()
    corner = args.corner

    top, signed, _, top_error = read_report(args.top)
    chip, _, link, chip_error = read_report(args.chip)
    checks = []
    if link is None:
        checks.append(("handoff_link.%s" % corner, False, "no-figure", "==0 (%s)" % (chip_error or "no link line")))
    else:
        faults = int(link[0])
        note = " (%s)" % link[2] if len(link) > 2 and faults else ""
        checks.append(("handoff_link.%s" % corner, faults == 0, "%d/%s" % (faults, link[1]), "==0" + note))
    if top_error:
        checks.append(("handoff_top_timing.%s" % corner, False, "no-figure", "run (%s)" % top_error))
    if chip_error:
        checks.append(("handoff_chip_timing.%s" % corner, False, "no-figure", "run (%s)" % chip_error))

    print("%-4s %-8s %-6s %10s %10s %8s %12s %12s" % ("", "group", "check", "chip (ps)", "top (ps)", "diff", "endpoints",
                                                "signed off"))
    for group in top:
        if group not in chip:
            if not chip_error:
                checks.append(("handoff_slack.%s.%s" % (group, corner), False, "no-figure", "<=5ps (no chip figure)"))
            continue
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = chip[group][index], top[group][index]
            paths, top_paths = chip[group][index + 2], top[group][index + 2]
            difference = ours - theirs
            signed_off = "%12.2f" % signed[group][index] if group in signed else "%12s" % "-"
            print("%-4s %-8s %-6s %10.2f %10.2f %+8.2f %5d/%-5d %s" % (corner, group, check, ours, theirs, difference,
                                                                  paths, top_paths, signed_off))
            checks.append(("handoff_slack.%s.%s.%s" % (group, check, corner), abs(difference) <= LIMIT,
                           "%+.2fps" % difference, "<=%gps" % LIMIT))
            checks.append(("handoff_endpoints.%s.%s.%s" % (group, check, corner), paths == top_paths,
                           "%d" % paths, "==%d" % top_paths))

    failed = False
    for name, passed, figure, limit in checks:
        print("CHECK %s %s %s %s" % (name, "PASS" if passed else "FAIL", figure, limit))
        failed = failed or not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
