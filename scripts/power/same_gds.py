#!/usr/bin/env python3
"""Refuse unless the partition's sign-off run read the GDS that the top's configuration gives for its copies."""
import hashlib
import json
import sys
import tomllib

report_file, config_file = sys.argv[1:3]
report = json.load(open(report_file))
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
