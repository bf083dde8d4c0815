#!/usr/bin/env python3
"""Sum sign-off's per-instance power (power/instances.tsv) by kind of cell and by unit."""
import argparse
import collections
import csv
import json
import re
import sys

KINDS = [
    ("sram", lambda name, cell: cell.startswith("fakeregfile")),
    ("partition", lambda name, cell: cell == "mbr_chan"),
    ("clock gate", lambda name, cell: cell.startswith("ICG")),
    ("register", lambda name, cell: re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell) is not None),
    ("clock buffer", lambda name, cell: re.match(r"(clkbuf|clock_|sram_clock|chan_clock)", name) is not None),
    ("hold buffer", lambda name, cell: re.match(r"(hold|sram_hold|scan_hold|xtalk_hold|rx_hold|ret_hold|shift_hold)", name) is not None),
    ("repair buffer", lambda name, cell: re.match(r"(rebuffer|load_slew|split|wire|remap|max_cap|max_length)", name)
     is not None),
    ("port buffer", lambda name, cell: re.match(r"(input|output)\d", name) is not None),
    ("spare cell", lambda name, cell: name.startswith("eco_spare")),
    ("scan cell", lambda name, cell: name.startswith("scan_")),
    ("physical", lambda name, cell: re.match(r"(FILLER|TAP|PHY_EDGE|DECAP|TAPCELL)", name) is not None),
    ("logic", lambda name, cell: True),
]


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    return "logic"


def unit_of(name):
    # synthesis keeps the unit in a register's or gate's flattened name; other cells lose it
    match = re.match(r"(u_[A-Za-z0-9_]+)", name)
    return match.group(1) if match else "(no unit in name)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the sums here")
    parser.add_argument("--partition", help="the partition's sign-off output folder, for the top's share of it")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--sram-fixed-mw", type=float, default=3.0)
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"{args.run}/report.json has no power_mw")
    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    if not rows:
        sys.exit(f"{args.run}/power/instances.tsv is empty")

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    sram_by_instance = collections.defaultdict(float)
    table_total = 0.0
    for row in rows:
        name = row["instance"]
        cell = row["cell"]
        parts = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        total = float(row["total_w"]) * 1e3
        kind = kind_of(name, cell)
        entry = by_kind[kind]
        entry[0] += 1
        for index, value in enumerate(parts):
            entry[index + 1] += value
        by_unit[unit_of(name)][kind] += total
        if kind == "sram":
            sram_by_instance[re.sub(r"\.g_slice.*", "", name)] += total
        table_total += total

    print(f"power split {args.label} ({args.run})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    print("  " + "  ".join(f"{name.replace('_power_mw', '').replace('_mw', '')} {figures[name]:.3f}"
                            for name in names if name in figures))
    print(f"  instances.tsv sums to {table_total:.3f} mW (hardened blocks and the macros' fixed power are not in it)")
    print(f"  {'kind':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for kind, _ in KINDS:
        if kind not in by_kind:
            continue
        count, internal, switching, leakage = by_kind[kind]
        print(f"  {kind:<16} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} "
              f"{internal + switching + leakage:>9.3f}")
    print(f"  {'unit':<24} {'registers':>9} {'gates':>7} {'logic':>7} {'sram':>8} {'total mW':>9}")
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        kinds = by_unit[unit]
        print(f"  {unit:<24} {kinds['register']:>9.3f} {kinds['clock gate']:>7.3f} {kinds['logic']:>7.3f} "
              f"{kinds['sram']:>8.3f} {sum(kinds.values()):>9.3f}")
    for instance, total in sorted(sram_by_instance.items()):
        print(f"  sram {instance}: {total:.3f} mW on its four macros' pins")
    shares = {}
    if args.partition:
        partition = json.load(open(f"{args.partition}/report.json"))["figures"]["power_mw"]
        macros = by_kind["sram"][0]
        partitions = args.copies * partition
        fixed = macros * args.sram_fixed_mw
        pins = sum(by_kind["sram"][1:])
        own = figures["power_mw"] - partitions - fixed - pins
        shares = {"partitions": partitions, "sram fixed": fixed, "sram pins": pins, "top's own cells": own}
        print(f"  top {figures['power_mw']:.3f} mW = partitions {args.copies} x {partition:.3f} = {partitions:.3f}"
              f" + SRAM fixed {macros} x {args.sram_fixed_mw:.1f} = {fixed:.3f} + SRAM pins {pins:.3f}"
              f" + the top's own cells {own:.3f}")

    if args.json:
        json.dump({"figures": {name: figures.get(name) for name in names}, "shares": shares,
                   "kinds": {kind: dict(zip(("cells", "internal", "switching", "leakage"), values))
                             for kind, values in by_kind.items()},
                   "units": {unit: dict(kinds) for unit, kinds in by_unit.items()}},
                  open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
