#!/usr/bin/env python3
"""An RST table of power by kind of cell and by unit, before and after, from power_split.py's printed splits.

Each column is LABEL=FILE:N, the N-th split (counted from 1) that power_split.py printed into FILE, so that the table
is made from the excerpts that the records commit. A split that lacks a line the table needs stops the script."""
import argparse
import re
import sys

KINDS = ["clock gate", "register", "clock buffer", "hold buffer", "repair buffer", "port buffer",
         "spare cell", "scan cell", "logic"]
SHARES = ["partitions", "sram fixed", "sram pins", "top's own cells"]


def read_split(spec):
    path, _, number = spec.rpartition(":")
    if not path or not number.isdigit():
        sys.exit(f"{spec}: give FILE:N")
    blocks = re.split(r"(?m)^(?=power split )", open(path).read())
    blocks = [block for block in blocks if block.startswith("power split ")]
    if not 1 <= int(number) <= len(blocks):
        sys.exit(f"{spec}: {path} holds {len(blocks)} splits")
    block = blocks[int(number) - 1]
    data = {"kinds": {}, "units": {}, "shares": {}}
    match = re.search(r"(?m)^  power ([0-9.]+) ", block)
    if not match:
        sys.exit(f"{spec}: no power figure line")
    data["power_mw"] = float(match.group(1))
    section = None
    for line in block.splitlines():
        fields = line.split()
        if line.startswith("  kind "):
            section = "kinds"
        elif line.startswith("  unit "):
            section = "units"
        elif re.match(r"  sram \S+: ", line) or line.startswith("  top "):
            section = None
        elif section == "kinds" and len(fields) >= 6:
            data["kinds"][" ".join(fields[:-5])] = float(fields[-1])
        elif section == "units" and len(fields) >= 6:
            data["units"][" ".join(fields[:-5])] = float(fields[-1])
        share = re.match(r"  top ([0-9.]+) mW = partitions \d+ x [0-9.]+ = ([0-9.]+) \+ SRAM fixed \d+ x [0-9.]+ = "
                         r"([0-9.]+) \+ SRAM pins ([0-9.]+) \+ the top's own cells (-?[0-9.]+)$", line)
        if share:
            data["shares"] = dict(zip(SHARES, map(float, share.groups()[1:])))
    if not data["kinds"] or not data["units"]:
        sys.exit(f"{spec}: no kind or unit table")
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("columns", nargs="+", help="LABEL=FILE:N")
    args = parser.parse_args()
    columns = [(label, read_split(spec)) for label, spec in (item.split("=", 1) for item in args.columns)]

    rows = [("power_mw", [data["power_mw"] for _, data in columns])]
    for share in SHARES:
        if all(share in data["shares"] for _, data in columns):
            rows.append((share, [data["shares"][share] for _, data in columns]))
    for kind in KINDS:
        values = [data["kinds"].get(kind, 0.0) for _, data in columns]
        if any(values):
            rows.append((kind, values))
    units = sorted({unit for _, data in columns for unit in data["units"]
                    if unit.startswith("u_") and not unit.startswith("u_chan") and "reset" not in unit
                    and "mux" not in unit})
    for unit in units:
        values = [data["units"].get(unit, 0.0) for _, data in columns]
        if max(values) >= 0.01:
            rows.append((f"``{unit}``", values))

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    print("   * - mW")
    for label, _ in columns:
        print(f"     - {label}")
    for name, values in rows:
        print(f"   * - {name}")
        for value in values:
            print(f"     - {value:.3f}")


if __name__ == "__main__":
    main()
