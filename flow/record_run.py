#!/usr/bin/env python3
"""Append a level's last stage figures to runs/runs.csv: record_run.py RUN LEVEL STAGE."""

import csv
import datetime
import os
import subprocess
import sys

FIELDS = ["run", "date", "commit", "level", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
          "overflow", "drc", "cell_area_um2", "utilization_pct"]

run, level, stage = sys.argv[1:4]
build = os.environ.get("BUILD_DIR", "build")


def read_figures(name):
    found = {}
    path = f"{build}/{level}/reports/{name}.figures"
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, value = line.split(None, 1)
                found[key] = value.strip()
    return found


figures = read_figures(stage)
if not figures:
    sys.exit(f"no figures of {level} {stage} under {build}")
# Routed stages carry the global route's overflow in tracks and the router's violations from
# the stages that measured them; placed ones the global placement's last density overflow.
for earlier in ("grt", "route"):
    for key, value in read_figures(earlier).items():
        if key in ("overflow", "drc") and stage in ("route", "final"):
            figures.setdefault(key, value)
log = f"{build}/{level}/logs/{stage}.log"
if stage == "place" and os.path.isfile(log):
    with open(log) as handle:
        for line in handle:
            if "Final overflow:" in line:
                figures["overflow"] = line.split()[-1]
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
row = {
    "run": run,
    "date": datetime.date.today().isoformat(),
    "commit": commit,
    "level": level,
    "stage": stage,
    "overflow": figures.get("overflow", "-"),
    "drc": figures.get("drc", "-"),
}
for name in FIELDS:
    row.setdefault(name, figures.get(name, "-"))
path = "runs/runs.csv"
fresh = not os.path.isfile(path)
with open(path, "a", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=FIELDS)
    if fresh:
        writer.writeheader()
    writer.writerow(row)
print(",".join(row[name] for name in FIELDS))
