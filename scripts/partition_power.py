#!/usr/bin/env python3
"""Writes the partition's power from one sign-off run as the top's macro power, for the mode runs."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of the partition's run")
parser.add_argument("output", help="TOML file for the top's configuration to include")
arguments = parser.parse_args()

try:
    with open(arguments.report) as handle:
        run = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL partition power: {error}")

# The ir check may fail on its own limit, but the power check must have passed.
power = run.get("checks", {}).get("power", {})
milliwatts = run.get("figures", {}).get("power_mw")
if run.get("top") != "kva_attn" or power.get("status") != "pass" or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
    sys.exit(f"FAIL partition power: {arguments.report} holds no passing power check of kva_attn")

with open(arguments.output, "w") as handle:
    handle.write(f"# written by scripts/partition_power.py from {arguments.report}\n")
    handle.write(f"[power]\nmacro_mw.kva_attn = {milliwatts:.3f}\n")
print(f"kva_attn counts at {milliwatts:.3f} mW ({run.get('name')})")
