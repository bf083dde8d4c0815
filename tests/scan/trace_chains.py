#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced for the shift bench."""

import argparse
import re
import sys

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


def trace(netlist, start, stop, partition_chains):
    """Follow one chain from net start to the scan output stop: (flops, inversions, lockups)."""
    flops = 0
    inversions = 0
    lockups = 0
    net = start
    seen = set()
    while True:
        if net == stop:
            return flops, inversions, lockups
        if net in seen:
            raise RuntimeError(f"loop at net {net}")
        seen.add(net)
        steps = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            if current == stop:
                steps.append(("port", None, stop, inverted))
                continue
            for name, pin in netlist.loads.get(current, []):
                master, pins = netlist.cells[name]
                kind = base(master)
                if kind.startswith("SDF") and pin == "SI":
                    steps.append(("flop", name, pins["QN"], inverted))
                elif kind.startswith("DLL") and pin == "D" and name.startswith("scan_lockup"):
                    steps.append(("lockup", name, pins["Q"], inverted))
                elif kind.startswith("AND2") and pins.get("Y") == stop:
                    steps.append(("end", name, stop, inverted))
                elif master == "mbr_chan" and pin.startswith("scan_in["):
                    steps.append(("partition", name, pin, inverted))
                elif re.match(r"(BUF|HB)", kind) and pin == "A":
                    frontier.append((pins["Y"], inverted))
                elif kind.startswith("INV") and pin == "A":
                    frontier.append((pins["Y"], inverted + 1))
        if len(steps) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in steps) or "nothing"
            raise RuntimeError(f"after {flops} flops the chain from {start} reaches {found}")
        kind, name, output, inverted = steps[0]
        inversions += inverted
        if kind == "flop":
            # SDFH has only QN, so every flop inverts
            flops += 1
            inversions += 1
            net = output
        elif kind == "lockup":
            lockups += 1
            net = output
        elif kind == "port":
            net = stop
        elif kind == "partition":
            # the chain continues through the partition's own chain of the same index
            if partition_chains is None:
                raise RuntimeError(f"chain enters {name}, and no partition netlist was given")
            index = int(output[len("scan_in["):-1])
            inner_flops, inner_inversions, inner_lockups = partition_chains[index]
            flops += inner_flops
            inversions += inner_inversions
            lockups += inner_lockups
            net = netlist.cells[name][1][f"scan_out[{index}]"]
        else:
            return flops, inversions, lockups


def read_report(path):
    lengths = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith("scan_in["):
                lengths.append(int(fields[2]))
    return lengths


def trace_level(netlist_path, report_path, chains, partition_chains=None, partition_ports=None):
    netlist = Netlist(netlist_path)
    expected = read_report(report_path)
    results = []
    errors = []
    for chain in range(chains):
        try:
            result = trace(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]", partition_chains)
        except RuntimeError as error:
            errors.append(f"{netlist_path} chain {chain}: {error}")
            result = (0, 0, 0)
        results.append(result)
        if partition_ports is None or chain not in partition_ports:
            if chain >= len(expected):
                errors.append(f"{report_path} has no chain {chain}")
            elif result[0] != expected[chain]:
                errors.append(f"{netlist_path} chain {chain}: {result[0]} flops traced, {expected[chain]} in {report_path}")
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
    arguments = parser.parse_args()

    errors = []
    partition_chains = None
    through_partitions = None
    if arguments.partition_netlist:
        partition_chains, errors = trace_level(arguments.partition_netlist, arguments.partition_report,
                                               arguments.partition_chains)
        through_partitions = set(range(arguments.partition_chains, arguments.chains))
    results, level_errors = trace_level(arguments.netlist, arguments.report, arguments.chains,
                                        partition_chains, through_partitions)
    errors += level_errors

    with open(arguments.table, "w") as table:
        table.write(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'inverts':>8}\n")
        for chain, (flops, inversions, lockups) in enumerate(results):
            table.write(f"{chain:<6} {flops:>6} {lockups:>8} {inversions % 2:>8}\n")

    for error in errors:
        print(f"SCAN TRACE FAIL {error}")
    if errors:
        return 1

    with open(arguments.output, "w") as output:
        output.write(f"localparam int CHAINS = {arguments.chains};\n")
        output.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(str(r[0]) for r in results)}}};\n")
        output.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(r[1] % 2) for r in results)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
