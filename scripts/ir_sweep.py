#!/usr/bin/env python3
"""Static drop of the top at moved and other bump maps, each judged by the sign-off command's own ir check."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import points_under_pad, read_bumps, read_straps  # noqa: E402

# Moves of the assumed 25 um map, in um. A pad covers both straps of its column, so a move across
# the straps feeds the same points as none, and only moves along them change the drop; the map
# repeats every 50 um along a column.
MOVES = [(dx, dy) for dx in (0.0, -3.5, 3.5)
         for dy in (-12.5, -10.0, -7.5, -5.0, -3.5, -2.5, 0.0, 2.5, 3.5, 5.0, 7.5, 10.0)]


def case_name(dx, dy):
    return f"move_x{dx:+.1f}_y{dy:+.1f}".replace(".", "p")


def checkerboard_bumps(first_x, first_y, pitch, dx, dy, width, height, notch_x, notch_y):
    """The assumed map moved by (dx, dy): VDD where column and row add up to an even number. Pads
    whose centre then falls off the die or into the notch belong to the neighbours and are left out."""
    bumps = []
    for column in range(-1, int(width / pitch) + 2):
        for row in range(-1, int(height / pitch) + 2):
            x = first_x + column * pitch + dx
            y = first_y + row * pitch + dy
            if not (0 <= x <= width and 0 <= y <= height) or (x >= notch_x and y <= notch_y):
                continue
            bumps.append(("VSS" if (column + row) % 2 else "VDD", x, y))
    return bumps


def grid40_bumps(width, height, notch_x, notch_y, pitch=40.0, start=14.0):
    """VDD from (14, 14) on a 40 um grid, VSS on the same grid moved 20 um in both directions."""
    bumps = []
    for net, first in (("VDD", start), ("VSS", start + pitch / 2)):
        x = first
        while x < width:
            y = first
            while y < height:
                if not (x >= notch_x and y <= notch_y):
                    bumps.append((net, x, y))
                y += pitch
            x += pitch
    return bumps


def sources_for(bumps, straps, pad, layer, nearest):
    """Feed points of each bump on the straps of its net under its pad; with nearest, a bump whose
    pad covers no strap of its net lands on the closest one that runs past it."""
    sources = {}
    for net, x, y in bumps:
        half = pad / 2
        under = [box for box in straps.get(net, [])
                 if box[0] < x + half and box[2] > x - half and box[1] < y + half and box[3] > y - half]
        if not under and nearest:
            along = [box for box in straps.get(net, []) if box[1] < y + half and box[3] > y - half]
            if along:
                box = min(along, key=lambda b: abs((b[0] + b[2]) / 2 - x))
                under = [box]
                x = (box[0] + box[2]) / 2
        if not under:
            raise SystemExit(f"bump {net} at ({x:g}, {y:g}) has no {layer} strap of its net under its pad")
        points = [point for box in under for point in points_under_pad(x, y, pad, box)]
        sources.setdefault(net, []).append(points)
    return sources


def write_config(base_text, sources, layer, path):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for points in sources[net]:
            lines.append("  " + " ".join(f'["{layer}", {px:.3f}, {py:.3f}],' for px, py in points))
        lines.append("]")
    text = re.sub(r"sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", "\n".join(lines) + "\n",
                  base_text, flags=re.S | re.M)
    if not re.search(r"sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", base_text, flags=re.S | re.M):
        raise SystemExit("no [power] sources found in the configuration")
    path.write_text(text)


def run_case(name, config, out, cores):
    log = out.with_suffix(".log")
    with open(log, "w") as stream:
        subprocess.run(["signoff", "run", str(config), "--only", "ir", "--out", str(out), "-j", str(cores)],
                       stdout=stream, stderr=subprocess.STDOUT)
    report = out / "report.json"
    if not report.exists():
        return name, None, f"no report, see {log}"
    check = json.loads(report.read_text())["checks"].get("ir")
    if not check:
        return name, None, f"no ir check in {report}"
    return name, check, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/mbr_top.toml")
    parser.add_argument("--bumps", required=True, help="the floorplan's bump list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--die", required=True, help="width,height,notch_x,notch_y in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--cases", default="", help="names to run, with commas; default all")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width, height, notch_x, notch_y = (float(value) for value in args.die.split(","))
    straps = read_straps(args.def_file, args.layer)
    base_bumps = read_bumps(args.bumps)
    base_text = Path(args.config).read_text()

    cases = {}
    first_x = min(x for _, x, _ in base_bumps)
    first_y = min(y for _, _, y in base_bumps)
    unmoved = checkerboard_bumps(first_x, first_y, 25.0, 0.0, 0.0, width, height, notch_x, notch_y)
    def rounded(bumps):
        return sorted((net, round(x, 3), round(y, 3)) for net, x, y in bumps)
    if rounded(unmoved) != rounded(base_bumps):
        raise SystemExit("the bump list is not the 25 um checkerboard that this sweep moves")
    for dx, dy in MOVES:
        bumps = checkerboard_bumps(first_x, first_y, 25.0, dx, dy, width, height, notch_x, notch_y)
        cases[case_name(dx, dy)] = (sources_for(bumps, straps, args.pad, args.layer, False), True)
    cases["grid40_per_net"] = (sources_for(grid40_bumps(width, height, notch_x, notch_y), straps, args.pad,
                                           args.layer, True), False)
    if args.cases:
        cases = {name: cases[name] for name in args.cases.split(",")}

    # cases that feed the same points are run once
    jobs, same = [], {}
    first_of = {}
    for name, (sources, _) in cases.items():
        key = repr(sorted((net, sorted(map(sorted, bumps))) for net, bumps in sources.items()))
        if key in first_of:
            same[name] = first_of[key]
            continue
        first_of[key] = name
        config = out / f"{name}.toml"
        write_config(base_text, sources, args.layer, config)
        jobs.append((name, config, out / name))
    with ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(lambda job: run_case(*job, args.cores), jobs))
    by_name = {name: (check, problem) for name, check, problem in results}
    results = [(name, *by_name[same.get(name, name)]) for name in cases]

    failed = False
    print(f"{'case':24s} {'judged':7s} {'VDD %':>8s} {'VSS %':>8s}  result")
    for name, check, problem in results:
        judged = cases[name][1]
        if check is None:
            print(f"{name:24s} {'yes' if judged else 'no':7s} {'':>8s} {'':>8s}  FAIL {problem}")
            failed = True
            continue
        drops = {}
        for item in check.get("items", []):
            match = re.match(r"drop/(\S+)", item["name"])
            value = re.match(r"([\d.]+) %", item["text"])
            if match and value:
                drops[match[1]] = float(value[1])
        status = check["status"]
        if set(drops) != {"VDD", "VSS"}:
            status, failed = "fail (unread items)", True
        elif judged and status != "pass":
            failed = True
        alias = f" (same feed points as {same[name]})" if name in same else ""
        print(f"{name:24s} {'yes' if judged else 'no':7s} {drops.get('VDD', float('nan')):8.3f} "
              f"{drops.get('VSS', float('nan')):8.3f}  {status}{alias}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
