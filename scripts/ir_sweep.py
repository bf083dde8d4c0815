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

# Moves over one pitch in both directions. The plan's map, 40 um for each net, moves in steps
# of 5 um; the 25 um checkerboard keeps the moves of the earlier sweeps, along its columns in
# steps of 2.5 um and across them by 3.5 um either way.
MOVES_40 = [(dx, dy) for dx in range(0, 40, 5) for dy in range(0, 40, 5)]
MOVES_25 = [(dx, dy) for dx in (0.0, -3.5, 3.5)
            for dy in (-12.5, -10.0, -7.5, -5.0, -3.5, -2.5, 0.0, 2.5, 3.5, 5.0, 7.5, 10.0)]


def case_name(grid, dx, dy):
    return f"grid{grid}_x{dx:+.1f}_y{dy:+.1f}".replace(".", "p")


def on_die(x, y, width, height, notch_x, notch_y):
    """Pads whose centre falls off the die or into the notch belong to the neighbours."""
    return 0 <= x <= width and 0 <= y <= height and not (x >= notch_x and y <= notch_y)


def checkerboard_bumps(first_x, first_y, pitch, dx, dy, width, height, notch_x, notch_y):
    """The 25 um map moved by (dx, dy): VDD where column and row add up to an even number."""
    bumps = []
    for column in range(-1, int(width / pitch) + 2):
        for row in range(-1, int(height / pitch) + 2):
            x = first_x + column * pitch + dx
            y = first_y + row * pitch + dy
            if on_die(x, y, width, height, notch_x, notch_y):
                bumps.append(("VSS" if (column + row) % 2 else "VDD", x, y))
    return bumps


def per_net_bumps(first_x, first_y, pitch, dx, dy, width, height, notch_x, notch_y):
    """The plan's map moved by (dx, dy): each net on its own square grid, VSS half a pitch from VDD
    in both directions."""
    bumps = []
    for net, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        for column in range(-1, int(width / pitch) + 2):
            for row in range(-1, int(height / pitch) + 2):
                x = first_x + offset + column * pitch + dx
                y = first_y + offset + row * pitch + dy
                if on_die(x, y, width, height, notch_x, notch_y):
                    bumps.append((net, x, y))
    return bumps


def sources_for(bumps, straps, pad, layer):
    """Feed points of each bump on every strap of its net under its pad."""
    sources = {}
    for net, x, y in bumps:
        half = pad / 2
        under = [box for box in straps.get(net, [])
                 if box[0] < x + half and box[2] > x - half and box[1] < y + half and box[3] > y - half]
        if not under:
            raise SystemExit(f"bump {net} at ({x:g}, {y:g}) has no {layer} strap of its net under its pad")
        points = [point for box in under for point in points_under_pad(x, y, pad, box)]
        sources.setdefault(net, []).append(points)
    return sources


def sources_text(sources, layer):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for points in sources[net]:
            lines.append("  " + " ".join(f'["{layer}", {px:.3f}, {py:.3f}],' for px, py in points))
        lines.append("]")
    return "\n".join(lines) + "\n"


SOURCES = re.compile(r"sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", re.S | re.M)


def write_config(base_text, sources, layer, path):
    path.write_text(SOURCES.sub(lambda _: sources_text(sources, layer), base_text))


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
    if not SOURCES.search(base_text):
        raise SystemExit("no [power] sources found in the configuration")

    # the plan's map as the floorplan wrote it, and the 25 um checkerboard centred on the die
    first_x = min(x for net, x, _ in base_bumps if net == "VDD")
    first_y = min(y for net, _, y in base_bumps if net == "VDD")
    unmoved = per_net_bumps(first_x, first_y, 40.0, 0.0, 0.0, width, height, notch_x, notch_y)
    def rounded(bumps):
        return sorted((net, round(x, 3), round(y, 3)) for net, x, y in bumps)
    if rounded(unmoved) != rounded(base_bumps):
        raise SystemExit("the bump list is not the 40 um map for each net that this sweep moves")
    board_x = (width - int(width / 25.0) * 25.0 + 25.0) / 2
    board_y = (height - int(height / 25.0) * 25.0 + 25.0) / 2
    cases = {}
    for dx, dy in MOVES_40:
        bumps = per_net_bumps(first_x, first_y, 40.0, dx, dy, width, height, notch_x, notch_y)
        cases[case_name(40, dx, dy)] = sources_for(bumps, straps, args.pad, args.layer)
    for dx, dy in MOVES_25:
        bumps = checkerboard_bumps(board_x, board_y, 25.0, dx, dy, width, height, notch_x, notch_y)
        cases[case_name(25, dx, dy)] = sources_for(bumps, straps, args.pad, args.layer)
    # sign-off's own ir check must judge the unmoved plan's map
    if SOURCES.search(base_text)[0] != sources_text(cases[case_name(40, 0, 0)], args.layer):
        raise SystemExit(f"the [power] sources of {args.config} are not the unmoved 40 um map's on this layout")
    if args.cases:
        unknown = set(args.cases.split(",")) - set(cases)
        if unknown:
            raise SystemExit(f"no such case: {', '.join(sorted(unknown))}")
        cases = {name: cases[name] for name in args.cases.split(",")}

    # cases that feed the same points are run once
    jobs, same = [], {}
    first_of = {}
    for name, sources in cases.items():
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
    worst = {}
    print(f"{'case':24s} {'VDD %':>8s} {'VSS %':>8s}  result")
    for name, check, problem in results:
        if check is None:
            print(f"{name:24s} {'':>8s} {'':>8s}  FAIL {problem}")
            failed = True
            continue
        drops, places = {}, {}
        for item in check.get("items", []):
            match = re.match(r"drop/(\S+)", item["name"])
            value = re.match(r"([\d.]+) %", item["text"])
            if match and value:
                drops[match[1]] = float(value[1])
                places[match[1]] = item["text"].split(" at ", 1)[-1]
        status = check["status"]
        if set(drops) != {"VDD", "VSS"}:
            status, failed = "fail (unread items)", True
        else:
            failed = failed or status != "pass"
            grid = name.split("_")[0]
            for net, drop in drops.items():
                if drop > worst.get((grid, net), (0.0,))[0]:
                    worst[(grid, net)] = (drop, name, places[net])
        alias = f" (same feed points as {same[name]})" if name in same else ""
        print(f"{name:24s} {drops.get('VDD', float('nan')):8.3f} {drops.get('VSS', float('nan')):8.3f}  "
              f"{status}{alias}")
    print()
    for (grid, net), (drop, name, place) in sorted(worst.items()):
        print(f"worst {grid} {net}: {drop:.3f} % in {name}, at {place}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
