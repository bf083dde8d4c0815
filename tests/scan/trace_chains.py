#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced for the shift bench."""

import argparse
import re
import sys
from dataclasses import dataclass, field

ESCAPED = r"\\\S+"
PLAIN = r"[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+({ESCAPED}|{PLAIN})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            master, name, body = match.groups()
            pins = {}
            for pin, nets in self.connections(body):
                for bit, net in nets:
                    key = pin if bit is None else f"{pin}[{bit}]"
                    pins[key] = net
                    if self.is_output(master, pin):
                        self.drivers[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
            self.cells[name] = (master, pins)

    @staticmethod
    def connections(body):
        position = 0
        while True:
            match = PIN.search(body, position)
            if not match:
                return
            depth = 1
            index = match.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            expression = body[match.end():index - 1].strip()
            position = index
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
                width = len(parts)
                yield match.group(1), [(width - 1 - offset, part) for offset, part in enumerate(parts)]
            else:
                yield match.group(1), [(None, expression)]

    @staticmethod
    def is_output(master, pin):
        if master == "mbr_chan":
            return pin in OUTPUTS_OF_PARTITION
        if master.startswith("fakeregfile"):
            return pin == "rdata_out"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


OUTPUTS_OF_PARTITION = {
    "tx_valid", "tx_sof", "tx_data", "req_valid", "req_write", "req_tag", "req_bank", "req_addr",
    "req_wdata", "ret_ready", "evt_crc_error", "evt_frame_error", "evt_overflow", "scan_out",
}


def base(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def to_port(netlist, net, stop):
    """Inversions from net to the scan output stop through buffers and inverters alone, or None."""
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        if current == stop:
            return inverted
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            kind = base(master)
            if re.match(r"(BUF|HB)", kind) and pin == "A":
                frontier.append((pins["Y"], inverted))
            elif kind.startswith("INV") and pin == "A":
                frontier.append((pins["Y"], inverted + 1))
    return None


@dataclass
class Chain:
    flops: int = 0
    inversions: int = 0
    lockups: int = 0
    buffers: int = 0
    delay_cells: int = 0
    names: list = field(default_factory=list)


def trace(netlist, start, stop, partition_chains):
    """Follow one chain from net start to the scan output stop."""
    chain = Chain()
    net = start
    seen = set()
    while True:
        if net == stop:
            return chain
        if net in seen:
            raise RuntimeError(f"loop at net {net}")
        seen.add(net)
        steps = []
        # each branch carries its inversions and the buffers and delay cells on it
        frontier = [(net, 0, [])]
        while frontier:
            current, inverted, repeaters = frontier.pop()
            if current == stop:
                steps.append(("port", None, stop, inverted, repeaters))
                continue
            for name, pin in netlist.loads.get(current, []):
                master, pins = netlist.cells[name]
                kind = base(master)
                if kind.startswith("SDF") and pin == "SI":
                    steps.append(("flop", name, pins["QN"], inverted, repeaters))
                elif kind.startswith("DLL") and pin == "D" and name.startswith("scan_lockup"):
                    steps.append(("lockup", name, pins["Q"], inverted, repeaters))
                elif kind.startswith("AND2") and (gated := to_port(netlist, pins["Y"], stop)) is not None:
                    steps.append(("end", name, stop, inverted + gated, repeaters))
                elif master == "mbr_chan" and pin.startswith("scan_in["):
                    steps.append(("partition", name, pin, inverted, repeaters))
                elif re.match(r"(BUF|HB)", kind) and pin == "A":
                    frontier.append((pins["Y"], inverted, repeaters + [kind]))
                elif kind.startswith("INV") and pin == "A":
                    frontier.append((pins["Y"], inverted + 1, repeaters + [kind]))
        if len(steps) != 1:
            found = ", ".join(f"{step[0]} {step[1]}" for step in steps) or "nothing"
            raise RuntimeError(f"after {chain.flops} flops the chain from {start} reaches {found}")
        kind, name, output, inverted, repeaters = steps[0]
        chain.inversions += inverted
        chain.delay_cells += sum(1 for cell in repeaters if cell.startswith("HB"))
        chain.buffers += sum(1 for cell in repeaters if not cell.startswith("HB"))
        if kind == "flop":
            # SDFH has only QN, so every flop inverts
            chain.flops += 1
            chain.inversions += 1
            chain.names.append(name)
            net = output
        elif kind == "lockup":
            chain.lockups += 1
            net = output
        elif kind == "port":
            net = stop
        elif kind == "partition":
            # the chain continues through the partition's own chain of the same index
            if partition_chains is None:
                raise RuntimeError(f"chain enters {name}, and no partition netlist was given")
            index = int(output[len("scan_in["):-1])
            inner = partition_chains[index]
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.lockups += inner.lockups
            chain.buffers += inner.buffers
            chain.delay_cells += inner.delay_cells
            chain.names += [f"{name}/{flop}" for flop in inner.names]
            net = netlist.cells[name][1][f"scan_out[{index}]"]
        else:
            return chain


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    """Length, first flop and last flop of each chain that stitching reported."""
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith("scan_in["):
                ends = [plain(name) for name in fields[5:7]] if len(fields) >= 7 else [None, None]
                chains.append((int(fields[2]), *ends))
    return chains


SPARE = re.compile(r"^eco_spare_(?:(\d+)_\d+|tie\d+)$")


def read_spares_used(path):
    """Cell and role of each spare cell that a metal-only change uses, from the change's list."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "instance":
                continue
            name = fields[0]
            spare = SPARE.match(name)
            if len(fields) != 6 or not spare or fields[2] != (spare.group(1) or fields[2]) or fields[3] not in ("logic", "hold"):
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
            if name in used:
                raise ValueError(f"{path} line {number}: {name} is listed twice")
            used[name] = (fields[1], fields[3])
    if not used:
        raise ValueError(f"{path} lists no spare cell")
    return used


def spare_errors(netlist, results, used, netlist_path, used_path):
    """Spare registers on the chains against the change's list of spare cells used."""
    errors = []
    for name, (cell, role) in sorted(used.items()):
        if name not in netlist.cells:
            errors.append(f"{netlist_path}: {name} of {used_path} is not in the netlist")
        elif base(netlist.cells[name][0]) != base(cell):
            errors.append(f"{netlist_path}: {name} is {netlist.cells[name][0]}, and {cell} in {used_path}")
    listed = {name for name, (cell, role) in used.items() if base(cell).startswith("SDF")}
    stitched = {}
    for chain, result in enumerate(results):
        for name in result.names:
            if SPARE.match(plain(name)):
                stitched[plain(name)] = chain
    for name in sorted(listed - set(stitched)):
        errors.append(f"{netlist_path}: spare register {name} of {used_path} is on no chain")
    for name in sorted(set(stitched) - listed):
        errors.append(f"{netlist_path} chain {stitched[name]}: spare register {name} is on the chain, "
                      f"not in {used_path}")
    return errors


def trace_level(netlist_path, report_path, chains, partition_chains=None, partition_ports=None, used=None):
    netlist = Netlist(netlist_path)
    expected = read_report(report_path)
    results = []
    errors = []
    for chain in range(chains):
        try:
            result = trace(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]", partition_chains)
        except RuntimeError as error:
            errors.append(f"{netlist_path} chain {chain}: {error}")
            results.append(Chain())
            continue
        results.append(result)
        if partition_ports is not None and chain in partition_ports:
            continue
        if chain >= len(expected):
            errors.append(f"{report_path} has no chain {chain}")
            continue
        length, first, last = expected[chain]
        names = [plain(name) for name in result.names]
        if result.flops != length:
            errors.append(f"{netlist_path} chain {chain}: {result.flops} flops traced, {length} in {report_path}")
        elif first is not None and names and (names[0], names[-1]) != (first, last):
            errors.append(f"{netlist_path} chain {chain}: runs from {names[0]} to {names[-1]}, "
                          f"from {first} to {last} in {report_path}")
    if used is not None:
        errors += spare_errors(netlist, results, used[1], netlist_path, used[0])
    return results, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", help="file for each chain's flops in shift order")
    parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change uses")
    arguments = parser.parse_args()

    used = None
    if arguments.spares_used:
        try:
            used = (arguments.spares_used, read_spares_used(arguments.spares_used))
        except OSError as error:
            print(f"SCAN TRACE FAIL cannot read {arguments.spares_used}: {error.strerror}")
            return 1
        except ValueError as error:
            print(f"SCAN TRACE FAIL {error}")
            return 1

    errors = []
    partition_chains = None
    through_partitions = None
    if arguments.partition_netlist:
        partition_chains, errors = trace_level(arguments.partition_netlist, arguments.partition_report,
                                               arguments.partition_chains)
        through_partitions = set(range(arguments.partition_chains, arguments.chains))
    results, level_errors = trace_level(arguments.netlist, arguments.report, arguments.chains,
                                        partition_chains, through_partitions, used)
    errors += level_errors

    with open(arguments.table, "w") as table:
        table.write(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'inverts':>8} {'buffers':>8} {'delay cells':>12}\n")
        for chain, result in enumerate(results):
            table.write(f"{chain:<6} {result.flops:>6} {result.lockups:>8} {result.inversions % 2:>8} "
                        f"{result.buffers:>8} {result.delay_cells:>12}\n")
    if arguments.order:
        with open(arguments.order, "w") as order:
            for chain, result in enumerate(results):
                for position, name in enumerate(result.names):
                    order.write(f"{chain} {position} {name}\n")

    for error in errors:
        print(f"SCAN TRACE FAIL {error}")
    if errors:
        return 1

    with open(arguments.output, "w") as output:
        output.write(f"localparam int CHAINS = {arguments.chains};\n")
        output.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(str(r.flops) for r in results)}}};\n")
        output.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(r.inversions % 2) for r in results)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
