#!/usr/bin/env python3
"""Signal nets whose routing differs between two DEF files of a level, against a list of the nets
that a change meant to route again."""

import argparse
import re
import sys


def net_routes(path):
    """{net: sorted routing statements} of the NETS section."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    routes = {}
    for body in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", body)
        if not name:
            if body.strip():
                raise SystemExit(f"{path}: unread statement in NETS: {body.strip()[:80]}")
            continue
        wiring = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", body, maxsplit=1)
        segments = re.split(r"\bNEW\b", wiring[1]) if len(wiring) > 1 else []
        routes[name.group(1)] = sorted(" ".join(segment.split()) for segment in segments)
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", required=True, help="the change's list of nets routed again, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    start = net_routes(args.start)
    final = net_routes(args.final)
    rerouted = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    beyond = [name for name in rerouted if name not in changed]
    unrouted = sorted(name for name in changed if name in start and start.get(name) == final.get(name))

    with open(args.report, "w") as out:
        out.write(f"start {args.start}\nfinal {args.final}\nchanged nets listed {len(changed)}\n")
        out.write(f"nets whose routing differs {len(rerouted)}\n")
        for name in rerouted:
            mark = "" if name in changed else "  (not in the change's list)"
            out.write(f"  {name}{mark}\n")
        out.write(f"listed nets with the same routing {len(unrouted)}\n")
        for name in unrouted:
            out.write(f"  {name}\n")
    print(f"REROUTED {len(rerouted)} nets differ, {len(beyond)} of them beyond the change's list of {len(changed)}, "
          f"{len(unrouted)} listed nets unchanged; report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
