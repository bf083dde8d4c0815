#!/usr/bin/env python3
"""The windows of the sign-off command's drc grid in which two GDS files of the top differ, whether its
drc draws judged each with no marker, and whether a difference lies over a partition's outline. Run
with a Python that has the klayout module."""

import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_layers import Comparison, InputError, default_technology  # noqa: E402

WINDOW_UM = 10.0


def read_count(path):
    """Grid, windows never judged, judged markers and run lines of a count by scripts/drc_windows.py.
    A line of any other form, or a run that the count could not take, is an error."""
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    lines = Path(path).read_text().splitlines()
    size, judged_line, markers, never, runs = None, None, [], set(), []
    section, expected_markers = None, None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        found = re.fullmatch(r"die ([\d.]+) x ([\d.]+) um, (\d+) x (\d+) = (\d+) windows", line)
        if found and size is None:
            size = (float(found[1]), float(found[2]), int(found[3]), int(found[4]))
            continue
        found = re.fullmatch(r"(\S+): (\d+) windows, (\d+) not judged before, drc (\w+), (\d+) judged markers "
                             r"\((\d+) in stock rules\)", line)
        if found and section is None:
            runs.append((found[1], found[4], int(found[5])))
            continue
        if re.fullmatch(r"\S+: FAIL .*", line) and section is None:
            raise InputError(f"{where}: a run that the count could not take: {line}")
        if line.startswith("windows judged at least once: ") and section is None:
            judged_line = line
            continue
        found = re.fullmatch(r"judged markers: (\d+)", line)
        if found and section is None:
            section, expected_markers = "markers", int(found[1])
            continue
        if section == "markers" and line.startswith("  "):
            fields = line.split()
            if len(fields) != 6:
                raise InputError(f"{where}: unparsed marker line: {line}")
            try:
                box = tuple(float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{where}: unparsed marker line: {line}")
            markers.append((fields[0], fields[1], box))
            continue
        if line.startswith("windows never judged") and section == "markers":
            section = "never"
            continue
        if section == "never" and line.startswith("  "):
            for item in line.split():
                found = re.fullmatch(r"(\d+),(\d+)", item)
                if not found:
                    raise InputError(f"{where}: unparsed window {item}")
                never.add((int(found[1]), int(found[2])))
            continue
        raise InputError(f"{where}: unparsed line: {line}")
    if size is None or judged_line is None or section != "never" or not runs:
        raise InputError(f"{path}: no grid, run, count of judged windows or list of windows never judged")
    if len(markers) != expected_markers:
        raise InputError(f"{path}: {len(markers)} marker lines for {expected_markers} judged markers")
    width, height, columns, rows = size
    outside = [window for window in never if window[0] >= columns or window[1] >= rows]
    if outside:
        raise InputError(f"{path}: windows {outside[:4]} outside the {columns} x {rows} grid")
    return size, never, markers, runs


class Grid:
    """The drc grid: the die cut into as many equal columns and rows as 10 um windows need."""

    def __init__(self, outline, dbu):
        self.left, self.bottom, right, top = outline
        self.columns = math.ceil((right - self.left) / WINDOW_UM)
        self.rows = math.ceil((top - self.bottom) / WINDOW_UM)
        self.step_x = (right - self.left) / self.columns
        self.step_y = (top - self.bottom) / self.rows
        self.dbu = dbu
        self.edges_x = [round((self.left + i * self.step_x) / dbu) for i in range(self.columns + 1)]
        self.edges_y = [round((self.bottom + i * self.step_y) / dbu) for i in range(self.rows + 1)]

    def box(self, column, row):
        return db.Box(self.edges_x[column], self.edges_y[row], self.edges_x[column + 1], self.edges_y[row + 1])

    @staticmethod
    def span(low, high, edges):
        """Windows along one axis that the interval low to high may reach."""
        first = min(max(bisect.bisect_right(edges, low) - 1, 0), len(edges) - 2)
        last = min(max(bisect.bisect_left(edges, high) - 1, 0), len(edges) - 2)
        return range(first, last + 1)

    def window_of(self, x, y):
        if not (self.edges_x[0] <= x <= self.edges_x[-1] and self.edges_y[0] <= y <= self.edges_y[-1]):
            return None
        return self.span(x, x, self.edges_x)[0], self.span(y, y, self.edges_y)[0]

    def um(self, column, row):
        return (self.edges_x[column] * self.dbu, self.edges_x[column + 1] * self.dbu,
                self.edges_y[row] * self.dbu, self.edges_y[row + 1] * self.dbu)


def partition_outlines(def_path, lef_path, macro):
    """{instance: (left, bottom, right, top) in um} of every placed instance of the macro."""
    for path in (def_path, lef_path):
        if not Path(path).is_file():
            raise InputError(f"{path}: no such file")
    lef = Path(lef_path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", lef, re.M | re.S)
    size = found and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found[1], re.M)
    if not size:
        raise InputError(f"{lef_path}: no SIZE of macro {macro}")
    width, height = float(size[1]), float(size[2])
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{def_path}: no units or no COMPONENTS")
    outlines = {}
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != macro:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            raise InputError(f"{def_path}: {words[1]} is not placed")
        x, y = int(place[1]) / int(units[1]), int(place[2]) / int(units[1])
        across, up = (height, width) if place[3] in ("E", "W", "FE", "FW") else (width, height)
        outlines[words[1].replace("\\", "")] = (x, y, x + across, y + up)
    if not outlines:
        raise InputError(f"{def_path}: no instance of {macro}")
    return outlines


class Inspector:
    """What one layer's XOR holds: its area in each window and over each partition."""

    def __init__(self, grid, outlines):
        self.grid = grid
        self.outlines = outlines

    def __call__(self, flat, texts, dbu):
        windows, partitions = defaultdict(float), defaultdict(float)
        outside, text_windows, text_partitions = 0.0, Counter(), Counter()
        boxes = {name: db.DBox(*outline).to_itype(dbu) for name, outline in (self.outlines or {}).items()}
        for polygon in flat.each():
            piece = db.Region(polygon)
            bounds = polygon.bbox()
            if self.grid:
                inside = 0
                for column in self.grid.span(bounds.left, bounds.right, self.grid.edges_x):
                    for row in self.grid.span(bounds.bottom, bounds.top, self.grid.edges_y):
                        window = self.grid.box(column, row)
                        if not window.overlaps(bounds):
                            continue
                        area = (piece & db.Region(window)).area()
                        if area > 0:
                            windows[(column, row)] += area * dbu ** 2
                            inside += area
                outside += (polygon.area() - inside) * dbu ** 2
            for name, box in boxes.items():
                if box.overlaps(bounds):
                    area = (piece & db.Region(box)).area()
                    if area > 0:
                        partitions[name] += area * dbu ** 2
        for string, x, y in texts:
            if self.grid:
                window = self.grid.window_of(x, y)
                text_windows[window or "outside"] += 1
            for name, box in boxes.items():
                if box.contains(db.Point(x, y)):
                    text_partitions[name] += 1
        return {"windows": dict(windows), "outside": outside, "text_windows": dict(text_windows),
                "partitions": dict(partitions), "text_partitions": dict(text_partitions)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--count", help="window count of scripts/drc_windows.py over the final layout's drc draws")
    parser.add_argument("--outline", help="left,bottom,right,top of the die in um, as the count was made with")
    parser.add_argument("--partitions", help="DEF whose instances of --macro give the partitions' outlines")
    parser.add_argument("--lef", help="LEF with the partition's SIZE")
    parser.add_argument("--macro", default="mbr_chan")
    parser.add_argument("--technology", default=default_technology(), help="KLayout technology with the layer map")
    parser.add_argument("--processes", type=int, default=4, help="layers compared at once, one thread each")
    parser.add_argument("--list", help="file for the differing windows, one column,row a line")
    parser.add_argument("--report")
    args = parser.parse_args()
    if not args.count and not args.partitions:
        parser.error("give --count, --partitions or both")
    if args.count and not args.outline:
        parser.error("--count needs --outline")
    if args.partitions and not args.lef:
        parser.error("--partitions needs --lef")

    lines, failures = [], []
    try:
        size = never = markers = runs = outlines = None
        if args.count:
            size, never, markers, runs = read_count(args.count)
            outline = [float(value) for value in args.outline.split(",")]
            if abs(outline[2] - outline[0] - size[0]) > 0.001 or abs(outline[3] - outline[1] - size[1]) > 0.001:
                raise InputError(f"{args.count}: die {size[0]} x {size[1]} um, outline given {args.outline}")
        if args.partitions:
            outlines = partition_outlines(args.partitions, args.lef, args.macro)
        comparison = Comparison(args.start, args.final, args.technology)
        grid = Grid(outline, comparison.dbu) if args.count else None
        if grid and (grid.columns, grid.rows) != (size[2], size[3]):
            raise InputError(f"{args.count}: {size[2]} x {size[3]} windows, the outline gives "
                             f"{grid.columns} x {grid.rows}")
        results = comparison.compare(args.processes, Inspector(grid, outlines))
    except InputError as error:
        text = "".join(f"{check} FAIL: {error}\n" for check in
                       (["CHANGED_WINDOWS"] if args.count else []) + (["OFF_PARTITION"] if args.partitions else []))
        print(text, end="")
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text(text)
        return 1

    differing = [result for result in results if "found" in result]
    lines.append(f"start {args.start}")
    lines.append(f"final {args.final}")
    lines.append(f"layers that differ: {', '.join(comparison.name(r['key']) for r in differing) or 'none'}")

    if grid:
        windows = defaultdict(lambda: {"area": 0.0, "layers": [], "texts": 0})
        outside = 0.0
        for result in differing:
            found, name = result["found"], comparison.name(result["key"])
            for window, area in found["windows"].items():
                windows[window]["area"] += area
                windows[window]["layers"].append(name)
            for window, number in found["text_windows"].items():
                if window == "outside":
                    outside += number
                    continue
                windows[window]["texts"] += number
                if name not in windows[window]["layers"]:
                    windows[window]["layers"].append(name)
            outside += found["outside"]
        judged_runs = ", ".join(f"{Path(run).name} drc {status}" for run, status, _ in runs)
        lines.append(f"count {args.count}: {grid.columns} x {grid.rows} windows of {grid.step_x:.3f} x "
                     f"{grid.step_y:.3f} um over {len(runs)} runs ({judged_runs}), {len(markers)} judged markers")
        failed_runs = [run for run, status, _ in runs if status != "pass"]
        if failed_runs:
            failures.append(("CHANGED_WINDOWS", f"drc did not pass in {len(failed_runs)} runs"
                                                f" ({', '.join(failed_runs)})"))
        lines.append(f"{'window':<7} {'x_um':<16} {'y_um':<16} {'xor_um2':>9} {'texts':>5}  {'judged':<6} "
                     f"{'markers':>7}  layers")
        unjudged, marked = [], []
        for column, row in sorted(windows):
            entry = windows[(column, row)]
            x0, x1, y0, y1 = grid.um(column, row)
            inside = [marker for marker in markers
                      if marker[2][0] <= x1 and marker[2][2] >= x0 and marker[2][1] <= y1 and marker[2][3] >= y0]
            judged = (column, row) not in never
            if not judged:
                unjudged.append(f"{column},{row}")
            if inside:
                marked.append(f"{column},{row}")
            lines.append(f"{column},{row:<{6 - len(str(column))}} {x0:7.3f}-{x1:<8.3f} {y0:7.3f}-{y1:<8.3f} "
                         f"{entry['area']:9.4f} {entry['texts']:>5}  {'yes' if judged else 'no':<6} {len(inside):>7}  "
                         f"{' '.join(entry['layers'])}")
            for run, rule, box in inside:
                lines.append(f"        marker {rule} {' '.join(f'{value:.3f}' for value in box)} in {run}")
        if outside > 0:
            failures.append(("CHANGED_WINDOWS", f"differences of {outside:.4f} um2 or texts outside the window grid"))
        if unjudged:
            failures.append(("CHANGED_WINDOWS",
                             f"{len(unjudged)} of {len(windows)} differing windows not judged ({' '.join(unjudged)})"))
        if marked:
            failures.append(("CHANGED_WINDOWS", f"judged markers in {len(marked)} of {len(windows)} differing windows"
                                                f" ({' '.join(marked)})"))
        lines.append(f"windows that differ: {len(windows)}, judged {len(windows) - len(unjudged)}, "
                     f"with a marker {len(marked)}")
        lines.append("a window counts as judged where the count placed a draw's window file, by the most shapes")
        if args.list:
            Path(args.list).write_text("".join(f"{column},{row}\n" for column, row in sorted(windows)))

    if outlines:
        over = []
        for name, box in sorted(outlines.items()):
            area = sum(result["found"]["partitions"].get(name, 0.0) for result in differing)
            texts = sum(result["found"]["text_partitions"].get(name, 0) for result in differing)
            layers = [comparison.name(result["key"]) for result in differing
                      if name in result["found"]["partitions"] or name in result["found"]["text_partitions"]]
            lines.append(f"partition {name} {box[0]:.3f},{box[1]:.3f} to {box[2]:.3f},{box[3]:.3f}: differing "
                         f"{area:.4f} um2, {texts} texts{', on ' + ' '.join(layers) if layers else ''}")
            if area > 0 or texts:
                over.append(name)
        if over:
            failures.append(("OFF_PARTITION", f"differences over the outline of {' '.join(over)}"))

    checks = (["CHANGED_WINDOWS"] if grid else []) + (["OFF_PARTITION"] if outlines else [])
    for check in checks:
        found = [message for name, message in failures if name == check]
        lines += [f"{check} FAIL: {message}" for message in found] or [f"{check} PASS"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
