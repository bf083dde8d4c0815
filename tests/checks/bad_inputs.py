#!/usr/bin/env python3
"""Inputs for the tests of the project's checks, each made from a level's flow output or a
committed constraint file, most of them with one fault that the check must find."""

import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(lines):
    """Index range of the COMPONENTS section's statements."""
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return start, end


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.writelines(lines)


def slvt(args):
    """Every second logic cell swapped to its SLVT twin."""
    lines = read_lines(args.input)
    start, end = components(lines)
    swapped = 0
    logic = 0
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) < 3 or words[0] != "-" or PHYSICAL.match(words[2]) or not FLAVOUR.search(words[2]):
            continue
        logic += 1
        if logic % 2 == 0:
            twin = FLAVOUR.sub("_ASAP7_75t_SL", words[2])
            lines[index] = lines[index].replace(f" {words[1]} {words[2]}", f" {words[1]} {twin}", 1)
            swapped += 1
    write_lines(args.output, lines)
    print(f"{args.output}: {swapped} of {logic} logic cells swapped to SLVT")


def hold_cells(args):
    """One delay cell named as hold repair names them for every fourth logic cell."""
    lines = read_lines(args.input)
    start, end = components(lines)
    logic = [lines[i] for i in range(start + 1, end)
             if lines[i].split()[:1] == ["-"] and not PHYSICAL.match(lines[i].split()[2])]
    added = []
    for number, line in enumerate(logic[::4]):
        place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", line)
        where = f" + PLACED ( {place.group(1)} {place.group(2)} ) {place.group(3)}" if place else ""
        added.append(f"    - hold{900000 + number} HB4xp67_ASAP7_75t_R{where} ;\n")
    count = int(lines[start].split()[1]) + len(added)
    lines[start] = f"COMPONENTS {count} ;\n"
    lines[end:end] = added
    write_lines(args.output, lines)
    print(f"{args.output}: {len(added)} delay cells added to {len(logic)} logic cells")


def truncate(args):
    """The DEF cut off ahead of its components."""
    lines = read_lines(args.input)
    start, _ = components(lines)
    write_lines(args.output, lines[:start])
    print(f"{args.output}: cut at line {start + 1}, ahead of COMPONENTS")


def constraints(args):
    """A committed constraint file with a shorter period, a hold margin or a source latency."""
    with open(args.input) as handle:
        text = handle.read()
    for setting in args.period or []:
        clock, value = setting.split("=")
        pattern = re.compile(rf"(create_clock\s+-name\s+{re.escape(clock)}\s+-period\s+)\S+")
        text, found = pattern.subn(rf"\g<1>{value}", text)
        if not found:
            sys.exit(f"{args.input}: no create_clock -name {clock} -period")
    additions = []
    for setting in args.hold_uncertainty or []:
        clock, value = setting.split("=")
        additions.append(f"set_clock_uncertainty -hold {value} [get_clocks {clock}]\n")
    for setting in args.source_latency or []:
        clock, value = setting.split("=")
        additions.append(f"set_clock_latency -source {value} [get_clocks {clock}]\n")
    write_lines(args.output, [text, "\n# test fault\n"] + additions)
    print(f"{args.output}: from {args.input}")


def layout(args):
    """A sign-off output folder (layout/final.v, parasitics/CORNER.spef) from the flow's routed
    netlist and parasitics, without the physical cells that the timing views lack; optionally
    with every second clock leaf buffer made a delay cell, or without parasitics."""
    lines = read_lines(args.netlist)
    kept = []
    slowed = 0
    leaves = 0
    for line in lines:
        words = line.split()
        if len(words) >= 2 and PHYSICAL.match(words[0]) and line.rstrip().endswith("();"):
            continue
        if args.slow_clock_leaves and len(words) >= 2 and words[1].startswith("clkbuf_leaf_") and words[0].startswith("BUF"):
            leaves += 1
            if leaves % 2:
                flavour = FLAVOUR.search(words[0]).group(1)
                line = line.replace(words[0], f"HB4xp67_ASAP7_75t_{flavour}", 1)
                slowed += 1
        kept.append(line)
    write_lines(os.path.join(args.output, "layout", "final.v"), kept)
    parasitics = os.path.join(args.output, "parasitics")
    os.makedirs(parasitics, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        link = os.path.join(parasitics, f"{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        if not args.no_parasitics:
            os.symlink(os.path.abspath(args.spef), link)
    print(f"{args.output}: {len(lines) - len(kept)} physical cells left out, {slowed} clock leaf buffers slowed"
          + (", no parasitics" if args.no_parasitics else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("slvt", slvt), ("hold-cells", hold_cells), ("truncate", truncate)):
        command = commands.add_parser(name, help=function.__doc__)
        command.add_argument("input")
        command.add_argument("output")
        command.set_defaults(function=function)
    command = commands.add_parser("constraints", help=constraints.__doc__)
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--period", action="append", metavar="CLOCK=PS")
    command.add_argument("--hold-uncertainty", action="append", metavar="CLOCK=PS")
    command.add_argument("--source-latency", action="append", metavar="CLOCK=PS")
    command.set_defaults(function=constraints)
    command = commands.add_parser("layout", help=layout.__doc__)
    command.add_argument("--netlist", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--slow-clock-leaves", action="store_true")
    command.add_argument("--no-parasitics", action="store_true")
    command.set_defaults(function=layout)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
