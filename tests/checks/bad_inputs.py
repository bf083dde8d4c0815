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


def spef_nets(lines):
    """Each D_NET of a SPEF as (name, first line, line after *END, its *CONN lines)."""
    names = {}
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            break
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
            connections = []
        elif start is not None and line.startswith(("*I ", "*P ")):
            connections.append(line.split())
        elif start is not None and line.startswith("*END"):
            key = lines[start].split()[1]
            yield names.get(key, key), start, index + 1, connections
            start = None


def drop_net(source, target, net):
    """A copy of a SPEF without the parasitics of one net, given by name."""
    lines = read_lines(source)
    for name, start, end, _ in spef_nets(lines):
        if name == net:
            write_lines(target, lines[:start] + lines[end:])
            return
    sys.exit(f"{source}: no parasitics for net {net}")


def drop_signal_net(source, target):
    """A copy of a SPEF without the first net that a logic cell drives into a load; returns
    that net's name."""
    lines = read_lines(source)
    for name, start, end, connections in spef_nets(lines):
        cells = [words[words.index("*D") + 1] if "*D" in words else "" for words in connections]
        driven = any(words[0] == "*I" and words[2] == "O" and not cell.startswith("TIE")
                     for words, cell in zip(connections, cells))
        loaded = any(words[0] == "*I" and words[2] == "I" for words in connections)
        if driven and loaded:
            write_lines(target, lines[:start] + lines[end:])
            return name
    sys.exit(f"{source}: no net driven by a logic cell into a load")


def scale_coupling(source, target, factor):
    """A copy of a SPEF with every coupling capacitance (a *CAP line that names two nodes)
    multiplied by a factor; returns how many were scaled."""
    lines = read_lines(source)
    scaled = 0
    in_caps = False
    for index, line in enumerate(lines):
        if line.startswith("*CAP"):
            in_caps = True
            continue
        if line.startswith("*"):
            in_caps = False
            continue
        words = line.split()
        if in_caps and len(words) == 4:
            lines[index] = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:g}\n"
            scaled += 1
    if not scaled:
        sys.exit(f"{source}: no coupling capacitance")
    write_lines(target, lines)
    return scaled


def layout(args):
    """A sign-off output folder (layout/final.v, parasitics/CORNER.spef) from the flow's routed
    netlist and parasitics, without the physical cells that the timing views lack; optionally
    with every second clock leaf buffer made a delay cell, without parasitics, without the
    parasitics of one signal net, or with its coupling capacitances scaled."""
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
    spef = os.path.abspath(args.spef)
    dropped = None
    if args.drop_signal_net:
        spef = os.path.join(os.path.abspath(parasitics), "dropped_net.spef")
        dropped = drop_signal_net(args.spef, spef)
    scaled = 0
    if args.coupling_scale:
        spef = os.path.join(os.path.abspath(parasitics), "scaled_coupling.spef")
        scaled = scale_coupling(args.spef, spef, args.coupling_scale)
    for corner in ("SS", "TT", "FF"):
        link = os.path.join(parasitics, f"{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        if not args.no_parasitics:
            os.symlink(spef, link)
    print(f"{args.output}: {len(lines) - len(kept)} physical cells left out, {slowed} clock leaf buffers slowed"
          + (", no parasitics" if args.no_parasitics else "")
          + (f", no parasitics on net {dropped}" if dropped else "")
          + (f", {scaled} coupling capacitances scaled by {args.coupling_scale:g}" if scaled else ""))


def edge(args):
    """Sign-off output folders of the top (top/) and the partition (chan/) in which the net on one
    scalar pin of a partition instance has no parasitics on one side of the pin: inside, in the
    partition's file, or outside, in the top's."""
    instance, pin = args.pin.split("/")
    with open(args.top_netlist) as handle:
        text = handle.read()
    block = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, re.S | re.M)
    if not block:
        sys.exit(f"{args.top_netlist}: no instance {instance}")
    connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*(\S+?)\s*\)", block.group(1))
    if not connection:
        sys.exit(f"{args.top_netlist}: {instance} has no scalar pin {pin}")
    for level, netlist, spef, net in (("top", args.top_netlist, args.top_spef, connection.group(1)),
                                      ("chan", args.partition_netlist, args.partition_spef, pin)):
        folder = os.path.join(args.output, level)
        os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
        os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
        links = {os.path.join(folder, "layout", "final.v"): os.path.abspath(netlist)}
        if (level == "chan") == (args.side == "inside"):
            spef_copy = os.path.join(os.path.abspath(folder), "parasitics", "dropped_net.spef")
            drop_net(spef, spef_copy, net)
            spef = spef_copy
            print(f"{args.output}: no parasitics on {net}, {args.side} {args.pin}, in {spef_copy}")
        for corner in ("SS", "TT", "FF"):
            links[os.path.join(folder, "parasitics", f"{corner}.spef")] = os.path.abspath(spef)
        for link, target in links.items():
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(target, link)


def connect(text, instance, pin, net):
    """The netlist text with one pin of one instance connected to another net; also returns the
    net that the pin had."""
    block = re.search(rf"(?<=\s){re.escape(instance)}\s+\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"no instance {instance}")
    connection = re.search(rf"\.{pin}\(([^()]*)\)", block.group(1))
    if not connection:
        sys.exit(f"{instance} has no pin {pin}")
    start = block.start(1) + connection.start(1)
    end = block.start(1) + connection.end(1)
    return text[:start] + net + text[end:], connection.group(1).strip()


def scan(args):
    """A routed netlist with one fault in a scan chain, found from the flop order that the chain
    tracer wrote: the chain cut ahead of its middle flop (cut), its first two flops swapped
    (swap), or the scan enable of its middle flop held low (enable)."""
    with open(args.netlist) as handle:
        text = handle.read()
    flops = []
    with open(args.order) as handle:
        for line in handle:
            chain, _, name = line.split()
            if int(chain) == args.chain:
                flops.append(name)
    if len(flops) < 3:
        sys.exit(f"{args.order}: chain {args.chain} has fewer than 3 flops")
    middle = flops[len(flops) // 2]
    if args.fault == "cut":
        text, net = connect(text, middle, "SI", "1'b0")
        change = f"scan input of {middle} ({net}) tied low"
    elif args.fault == "enable":
        text, net = connect(text, middle, "SE", "1'b0")
        change = f"scan enable of {middle} ({net}) tied low"
    else:
        # the scan input, then the nets that the first and the second flop drive
        first, second, third = flops[:3]
        nets = [connect(text, name, "SI", "")[1] for name in (first, second, third)]
        text, _ = connect(text, second, "SI", nets[0])
        text, _ = connect(text, first, "SI", nets[2])
        text, _ = connect(text, third, "SI", nets[1])
        change = f"{first} and {second} swapped"
    write_lines(args.output, [text])
    print(f"{args.output}: chain {args.chain}, {change}")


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
    command.add_argument("--drop-signal-net", action="store_true")
    command.add_argument("--coupling-scale", type=float, metavar="FACTOR")
    command.set_defaults(function=layout)
    command = commands.add_parser("edge", help=edge.__doc__)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--top-spef", required=True)
    command.add_argument("--partition-netlist", required=True)
    command.add_argument("--partition-spef", required=True)
    command.add_argument("--pin", required=True, metavar="INSTANCE/PIN")
    command.add_argument("--side", required=True, choices=("inside", "outside"))
    command.add_argument("--output", required=True)
    command.set_defaults(function=edge)
    command = commands.add_parser("scan", help=scan.__doc__)
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--fault", required=True, choices=("cut", "swap", "enable"))
    command.add_argument("--output", required=True)
    command.set_defaults(function=scan)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
