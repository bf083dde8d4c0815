#!/usr/bin/env python3
"""Summary of the worst setup paths of each path group from report_checks JSON: what limits each,
by where it starts and ends and where its time goes."""

import argparse
import collections
import json
import re


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\\", "", name))


def limiter(check):
    start, end = check["startpoint"], check["endpoint"]
    points = check["source_path"]
    launch = points[0]["arrival"]
    cell = wire = 0.0
    stages = 0
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            cell += step
            stages += 1
        else:
            wire += step
    data = check["data_arrival_time"] - launch
    if "/" not in end and not end.endswith("D") and "$" not in end:
        kind = "output port budget"
    elif "/" not in start and "$" not in start:
        kind = "input port budget"
    elif wire > 0.35 * data:
        kind = "wire"
    else:
        kind = "logic depth"
    return kind, stages, cell * 1e12, wire * 1e12, launch * 1e12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format json")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    checks = json.load(open(args.report))["checks"]
    groups = collections.defaultdict(list)
    for check in checks:
        groups[check["path_group"]].append(check)
    if args.title:
        print(args.title)
    print(f"{'group':14s} {'paths':>5s} {'worst ps':>9s} {'20th ps':>8s}  limits (paths, stages, cell ps, wire ps)"
          f"  worst start -> end")
    for group in sorted(groups, key=lambda name: min(check["slack"] for check in groups[name])):
        paths = sorted(groups[group], key=lambda check: check["slack"])
        kinds = collections.Counter()
        figures = collections.defaultdict(list)
        for check in paths:
            kind, stages, cell, wire, _ = limiter(check)
            kinds[kind] += 1
            figures[kind].append((stages, cell, wire))
        summary = []
        for kind, count in kinds.most_common():
            stages, cell, wire = (sum(values) / len(values) for values in zip(*figures[kind]))
            summary.append(f"{kind} {count} ({stages:.0f}, {cell:.0f}, {wire:.0f})")
        worst = paths[0]
        print(f"{group:14s} {len(paths):5d} {worst['slack'] * 1e12:9.1f} {paths[-1]['slack'] * 1e12:8.1f}  "
              f"{'; '.join(summary)}  {pattern(worst['startpoint'])} -> {pattern(worst['endpoint'])}")


if __name__ == "__main__":
    main()
