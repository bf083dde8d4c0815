#!/usr/bin/env python3
"""Hold-buffer and SLVT shares and utilization of one level, from its DEF and the LEFs."""

import argparse
import re
import sys

HOLD_SHARE_LIMIT = 8.0
SLVT_SHARE_LIMIT = 28.0
# a tighter bar for a level, from its own release
HOLD_SHARE_LIMITS = {"mbr_top": 7.0}

# spare cells for metal-only fixes are kept out of the hold share's base
SPARE_NAME = re.compile(r"^eco_spare_")

# LEF classes that are no logic: taps, fill and decap, and macros
LEFT_OUT_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "COVER", "PAD", "BLOCK")

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))

DELAY_CELL = re.compile(r"^HB\d")
REPAIR_NAME = re.compile(r"^hold\d+$")


class InputError(Exception):
    pass


def statements(text):
    """The statements of a LEF or DEF section, each a list of tokens up to its semicolon."""
    current = []
    for token in text.replace(";", " ; ").split():
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_lef(path, masters, sites):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}")
    kind = name = size = use = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
            kind, name, size, use = words[0], words[1], None, None
        elif name is None:
            continue
        elif words[0] == "SIZE" and size is None and len(words) >= 4:
            size = float(words[1]) * float(words[3]), (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and use is None:
            use = " ".join(words[1:])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if size is None or kind == "MACRO" and use is None:
                raise InputError(f"{path}: {kind} {name} has no SIZE or CLASS")
            if kind == "MACRO":
                masters[name] = (use, size[0])
            else:
                sites[name] = size[1]
            name = None


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_def(path, masters, sites):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # rows
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, columns, lines, step_x, step_y = match.groups()
        if site not in sites:
            raise InputError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        step_x = int(step_x or 0) / scale
        step_y = int(step_y or 0) / scale
        rows.append((x, y, x + (int(columns) - 1) * step_x + width, y + (int(lines) - 1) * step_y + height))
    if not rows:
        raise InputError(f"{path} has no ROW")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    # hard placement blockages inside the rows' bounding box
    blocked = []
    blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\s*$", text, re.M | re.S)
    for tokens in statements(blockages.group(1) if blockages else ""):
        if tokens[:2] != ["-", "PLACEMENT"] or "+" in tokens and ({"SOFT", "PARTIAL"} & set(tokens)):
            continue
        numbers = [int(token) / scale for token in tokens if re.fullmatch(r"-?\d+", token)]
        for at in range(0, len(numbers) - 3, 4):
            x0, y0, x1, y1 = numbers[at:at + 4]
            box = (max(min(x0, x1), core[0]), max(min(y0, y1), core[1]), min(max(x0, x1), core[2]), min(max(y0, y1), core[3]))
            if box[0] < box[2] and box[1] < box[3]:
                blocked.append(box)

    # instances
    instances = []
    for tokens in statements(section(text, "COMPONENTS", path)):
        if tokens[0] != "-" or len(tokens) < 3:
            raise InputError(f"{path}: cannot read component {' '.join(tokens[:4])}")
        name, master = tokens[1], tokens[2]
        if master not in masters:
            raise InputError(f"{path}: cell {master} of {name} is in no LEF")
        instances.append((name, master))
    if not instances:
        raise InputError(f"{path} has no components")
    return core, blocked, instances


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "other"


def hold_group(name, master):
    """The group of a hold buffer, or None for any other cell."""
    delay_cell = bool(DELAY_CELL.match(master))
    if not delay_cell and not REPAIR_NAME.match(name):
        return None
    stem = re.sub(r"\d+$", "", name.split("/")[-1]) or name
    return ("delay cells" if delay_cell else "buffers") + f" named {stem}<N>"


USED_ROLES = {"logic": "spare cells used as logic", "hold": "spare cells used as hold delay"}


def read_spares_used(path):
    """Cell and role of each spare cell that a metal-only change uses, from the change's list."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "instance":
            continue
        group = re.match(r"^eco_spare_(?:(\d+)_\d+|tie\d+)$", fields[0])
        if len(fields) != 6 or not group or fields[2] != (group.group(1) or fields[2]) or fields[3] not in USED_ROLES:
            raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
        if fields[0] in used:
            raise InputError(f"{path} line {number}: {fields[0]} is listed twice")
        used[fields[0]] = (fields[1], fields[3])
    if not used:
        raise InputError(f"{path} lists no spare cell")
    return used


def measure(args):
    masters, sites = {}, {}
    for lef in args.lef:
        read_lef(lef, masters, sites)
    core, blocked, instances = read_def(args.def_file, masters, sites)
    used = read_spares_used(args.spares_used) if args.spares_used else {}
    placed = {name.replace("\\", ""): master for name, master in instances}
    for name, (cell, role) in sorted(used.items()):
        if name not in placed:
            raise InputError(f"{args.spares_used}: {name} is not a cell of {args.def_file}")
        if placed[name] != cell:
            raise InputError(f"{args.spares_used}: {name} is {cell} in the list, and {placed[name]} in "
                             f"{args.def_file}")

    counts = {}
    areas = {}
    holds = {}
    standard_count = spare_count = 0
    standard_area = macro_area = spare_area = 0.0
    for name, master in instances:
        kind, area = masters[master]
        if kind == "BLOCK":
            group = "macros"
            macro_area += area
        elif kind.startswith(LEFT_OUT_CLASSES):
            group = "taps" if "WELLTAP" in kind else "fill, decap and other physical cells"
        elif name in used:
            # a used spare is logic, or a hold buffer where the change made it a delay
            role = used[name][1]
            group = USED_ROLES[role]
            standard_count += 1
            standard_area += area
            if role == "hold":
                count, total = holds.get(group, (0, 0.0))
                holds[group] = (count + 1, total + area)
        elif SPARE_NAME.match(name):
            group = "spare cells (standard cells)"
            spare_count += 1
            spare_area += area
        else:
            group = "standard cells, " + flavour(master)
            standard_count += 1
            standard_area += area
            hold = hold_group(name, master)
            if hold:
                count, total = holds.get(hold, (0, 0.0))
                holds[hold] = (count + 1, total + area)
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + area
    if not standard_count:
        raise InputError(f"{args.def_file} has no standard cell")

    core_area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    hold_count = sum(count for count, _ in holds.values())
    hold_area = sum(area for _, area in holds.values())
    slvt_count = counts.get("standard cells, SLVT", 0)
    return {
        "counts": counts, "areas": areas, "holds": holds, "core": core, "blocked": blocked,
        "core_area": core_area, "standard_count": standard_count, "standard_area": standard_area,
        "macro_area": macro_area, "hold_count": hold_count, "hold_area": hold_area,
        "spare_count": spare_count, "spare_area": spare_area, "used": used,
        "hold_share": 100.0 * hold_area / standard_area,
        "hold_share_all": 100.0 * hold_area / (standard_area + spare_area),
        "spare_share": 100.0 * spare_area / (standard_area + spare_area),
        "slvt_share": 100.0 * slvt_count / standard_count,
        "slvt_area_share": 100.0 * areas.get("standard cells, SLVT", 0.0) / standard_area,
        "utilization": 100.0 * (standard_area + spare_area + macro_area) / core_area,
        "free_utilization": 100.0 * (standard_area + spare_area) / (core_area - macro_area),
    }


def table(args, figures):
    lines = [f"Cell shares of {args.level}, {args.stage}: {args.def_file}", ""]
    lines.append("Standard cells are all cells but taps, fill, decap and macros (LEF classes CORE WELLTAP,")
    lines.append("CORE SPACER, ENDCAP and BLOCK). Hold buffers are every delay cell (HB1 to HB4, any")
    lines.append("flavour, whatever its name) and every cell named hold<N>, the name that hold repair gives")
    lines.append("the buffers that it inserts. Hold repair also turns port buffers (input<N>, output<N>)")
    lines.append("into delay cells, and these count whole. The core is the rows' bounding box less hard")
    lines.append("placement blockages. Spare cells (eco_spare_<N>) are standard cells, but the hold share")
    lines.append("is judged over the standard cells without them; it is also given with them in.")
    if figures["used"]:
        lines.append("The spare cells that the change uses are standard cells in the base: a spare used as hold")
        lines.append("delay counts as a hold buffer, any other as logic. Only the unused spare cells are left out.")
        lines.append(f"Spare cells used: {args.spares_used}")
    lines.append("")
    lines.append(f"{'group':<44} {'cells':>8} {'area (um2)':>12}")
    for group in sorted(figures["counts"]):
        lines.append(f"{group:<44} {figures['counts'][group]:>8} {figures['areas'][group]:>12.1f}")
    label = "standard cells, unused spare cells left out" if figures["used"] else "standard cells, spare cells left out"
    lines.append(f"{label:<44} {figures['standard_count']:>8} {figures['standard_area']:>12.1f}")
    lines.append("")
    lines.append(f"{'hold buffers':<44} {figures['hold_count']:>8} {figures['hold_area']:>12.1f}")
    for group in sorted(figures["holds"]):
        count, area = figures["holds"][group]
        lines.append(f"{'  ' + group:<44} {count:>8} {area:>12.1f}")
    lines.append("")
    x0, y0, x1, y1 = figures["core"]
    lines.append(f"rows' bounding box ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) um, "
                 f"{len(figures['blocked'])} hard placement blockages in it")
    lines.append(f"{'core area':<44} {'':>8} {figures['core_area']:>12.1f}")
    lines.append(f"{'macro area':<44} {'':>8} {figures['macro_area']:>12.1f}")
    lines.append(f"utilization, standard cells and macros over the core   {figures['utilization']:6.2f} %")
    lines.append(f"standard cells over the core less the macros          {figures['free_utilization']:6.2f} %")
    lines.append(f"hold buffers over standard-cell area                  {figures['hold_share']:6.2f} %")
    lines.append(f"hold buffers over standard-cell area, spares in       {figures['hold_share_all']:6.2f} %")
    lines.append(f"spare cells over standard-cell area, spares in        {figures['spare_share']:6.2f} %")
    lines.append(f"SLVT cells over standard cells (by count)             {figures['slvt_share']:6.2f} %")
    lines.append(f"SLVT area over standard-cell area                     {figures['slvt_area_share']:6.2f} %")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change uses")
    args = parser.parse_args()

    name = f"{args.level}.{args.stage}"
    try:
        figures = measure(args)
    except InputError as error:
        lines = [f"Cell shares of {args.level}, {args.stage}: {args.def_file}", "", f"ERROR {error}", ""]
        verdicts = [f"CHECK cell_shares.{name} FAIL no-figure no-limit ({error})"]
        failed = True
    else:
        lines = table(args, figures)
        verdicts = []
        failed = False
        hold_limit = HOLD_SHARE_LIMITS.get(args.level, HOLD_SHARE_LIMIT)
        for check, figure, limit in (("hold_share", figures["hold_share"], hold_limit),
                                     ("slvt_share", figures["slvt_share"], SLVT_SHARE_LIMIT)):
            result = "PASS" if figure < limit else "FAIL"
            failed |= result == "FAIL"
            verdicts.append(f"CHECK {check}.{name} {result} {figure:.2f}% <{limit:g}%")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + verdicts) + "\n")
    print("\n".join(verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
