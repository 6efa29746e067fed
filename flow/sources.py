#!/usr/bin/env python3
"""Write the synthesis file list of one level: the design's RTL without the macros' simulation models."""

import glob
import json
import os
import sys

level, output = sys.argv[1], sys.argv[2]
design = sys.argv[3] if len(sys.argv) > 3 and sys.argv[3] else f"designs/{level}.json"
if os.path.isfile(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: (not path.endswith("_pkg.sv"), path))
files = [path for path in files if not path.startswith("models/")]
if not files:
    sys.exit(f"no RTL for {level}")
with open(output, "w") as handle:
    handle.write("".join(f"{path}\n" for path in files))
