#!/usr/bin/env python3
"""An RST table of power by kind of cell and by unit, before and after, from power_split.py's JSON files."""
import argparse
import json

KINDS = ["clock gate", "register", "clock buffer", "hold buffer", "repair buffer", "port buffer",
         "spare cell", "scan cell", "logic"]


def kind_total(data, kind):
    entry = data["kinds"].get(kind)
    return sum(entry[key] for key in ("internal", "switching", "leakage")) if entry else 0.0


def unit_total(data, unit):
    return sum(data["units"].get(unit, {}).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("columns", nargs="+", help="label=file.json")
    args = parser.parse_args()
    columns = [(label, json.load(open(path))) for label, path in (item.split("=", 1) for item in args.columns)]

    rows = [("power_mw", [data["figures"]["power_mw"] for _, data in columns])]
    for share in ("partitions", "sram fixed", "sram pins", "top's own cells"):
        if all(share in data.get("shares", {}) for _, data in columns):
            rows.append((share, [data["shares"][share] for _, data in columns]))
    for kind in KINDS:
        values = [kind_total(data, kind) for _, data in columns]
        if any(values):
            rows.append((kind, values))
    units = sorted({unit for _, data in columns for unit in data["units"]
                    if unit.startswith("u_") and not unit.startswith("u_chan") and "reset" not in unit
                    and "mux" not in unit})
    for unit in units:
        values = [unit_total(data, unit) for _, data in columns]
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
