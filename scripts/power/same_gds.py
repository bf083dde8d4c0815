#!/usr/bin/env python3
"""Refuse unless the partition's sign-off run read the GDS that the top's configuration gives for its copies."""
import hashlib
import json
import sys
import tomllib

report_file, config_file = sys.argv[1:3]
report = json.load(open(report_file))
if len(sys.argv) > 3:
    # a run of the power check alone reads the DEF, not the GDS: it must have read the DEF of the run given here,
    # which read the GDS
    other_file = sys.argv[3]
    other = json.load(open(other_file))
    defs = [name for name in report.get("inputs", {}) if name.endswith("final.def")]
    if len(defs) != 1 or other.get("inputs", {}).get(defs[0]) != report["inputs"][defs[0]]:
        sys.exit(f"refused: {report_file} and {other_file} did not read the same final.def")
    print(f"{report_file} read the final.def of {other_file}")
    report = other
config = tomllib.load(open(config_file, "rb"))
macros = [macro for macro in config.get("macro", []) if macro.get("name") == report.get("top")]
if len(macros) != 1:
    sys.exit(f"refused: {config_file} has no macro {report.get('top')}")
gds = macros[0]["gds"]
read = report.get("inputs", {}).get(gds)
if read is None:
    sys.exit(f"refused: the partition's run did not read {gds}")
now = hashlib.sha256(open(gds, "rb").read()).hexdigest()
if now != read:
    sys.exit(f"refused: {gds} changed since the partition's run ({now[:12]} against {read[:12]})")
print(f"partition run read {gds} ({now[:12]}), the GDS of the top's copies")
