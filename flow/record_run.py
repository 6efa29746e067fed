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
figures = {}
with open(f"build/{level}/reports/{stage}.figures") as handle:
    for line in handle:
        name, value = line.split(None, 1)
        figures[name] = value.strip()
# global placement's last density overflow, from the stage's log
log = f"build/{level}/logs/{stage}.log"
if os.path.isfile(log):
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
