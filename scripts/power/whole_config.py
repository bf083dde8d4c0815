#!/usr/bin/env python3
"""Write a copy of a sign-off configuration that times power over the whole workload run."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("output")
parser.add_argument("--partition-run", help="the partition's whole-run power run, whose figure each copy takes")
parser.add_argument("--partition", default="mbr_chan")
args = parser.parse_args()

text = open(args.config).read()
lines = text.split("\n")
kept = [line for line in lines if not re.match(r"\s*(from_ns|to_ns)\s*=", line)]
if len(lines) - len(kept) != 2:
    raise SystemExit(f"{args.config}: expected from_ns and to_ns in [power]")
if args.partition_run:
    figure = json.load(open(f"{args.partition_run}/report.json"))["figures"]["power_mw"]
    index = kept.index("[power]")
    kept.insert(index + 1, f"macro_mw.{args.partition} = {figure}")
with open(args.output, "w") as out:
    out.write(f"# written by scripts/power/whole_config.py from {args.config}: power over the whole workload run\n")
    out.write("\n".join(kept))
