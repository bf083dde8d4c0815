#!/usr/bin/env python3
"""Table of a level's buffers and delay cells by net class and stage, from the lists that
repair_buffers.tcl writes for each stage's database."""

import argparse
import collections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="stage:file, in flow order")
    args = parser.parse_args()

    previous = None
    print(f"{'stage':10s} {'class':18s} {'cells':>7s} {'area um2':>9s} {'new':>6s} {'delay':>6s}")
    for entry in args.lists:
        stage, path = entry.split(":", 1)
        rows = [line.split() for line in open(path) if line.strip()]
        names = {row[0] for row in rows}
        counts, areas, new, delay = (collections.Counter() for _ in range(4))
        for name, net_class, master, area, *_ in rows:
            counts[net_class] += 1
            areas[net_class] += float(area)
            if previous is not None and name not in previous:
                new[net_class] += 1
            if master.startswith("HB"):
                delay[net_class] += 1
        for net_class in sorted(counts):
            print(f"{stage:10s} {net_class:18s} {counts[net_class]:7d} {areas[net_class]:9.1f} "
                  f"{new[net_class] if previous is not None else '':>6} {delay[net_class]:6d}")
        print(f"{stage:10s} {'all':18s} {len(rows):7d} {sum(areas.values()):9.1f} "
              f"{sum(new.values()) if previous is not None else '':>6} {sum(delay.values()):6d}")
        previous = names


if __name__ == "__main__":
    main()
