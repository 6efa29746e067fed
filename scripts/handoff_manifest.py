#!/usr/bin/env python3
"""Write the hand-off's MANIFEST: each view with its level, kind, corner or mode, size, checksum and commit."""
import argparse
import hashlib
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_hash import gds_hash  # noqa: E402

TOP = "kva_engine"
LEVELS = ("kva_engine", "kva_attn")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "bist", "shift")


def expected_views():
    """(path, level, view, corner or mode) of every file that the hand-off must hold."""
    views = []
    for level in LEVELS:
        layout = "GDS, with the four kva_attn instances" if level == TOP else "GDS"
        views.append((f"{level}/{level}.gds", level, layout, "-"))
        views.append((f"{level}/{level}.lef", level, "LEF abstract", "-"))
        views += [(f"{level}/{level}_{corner}.lib", level, "Liberty", corner) for corner in CORNERS]
        views.append((f"{level}/{level}.v", level, "netlist", "-"))
        views += [(f"{level}/{level}_{corner}.spef", level, "SPEF", corner) for corner in CORNERS]
        views += [(f"{level}/{level}.{mode}.sdc", level, "SDC", mode) for mode in MODES]
    views.append((f"{TOP}/bist_map.rst", TOP, "BIST map", "-"))
    views.append((f"{TOP}/scan_map.txt", TOP, "scan chain map", "shift"))
    return views


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-dirty" if changed else "")


def checksum(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--source", action="append", default=[], help="a routed level's build folder, named in the header")
    parser.add_argument("--previous", help="an earlier release's MANIFEST, to mark the views that differ from it")
    parser.add_argument("--previous-gds", action="append", default=[],
                        help="that release's GDS hashes with the dates set to zero (top/, partition/), one file or more")
    arguments = parser.parse_args()

    previous = {}
    if arguments.previous:
        with open(arguments.previous) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#") and words[0] != "file":
                    previous[words[0]] = next(word for word in words if len(word) == 64)
        for path in arguments.previous_gds:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 2 and words[1].endswith("final.gds"):
                        level = TOP if words[1].startswith("top/") else "kva_attn"
                        previous[f"{level}/{level}.gds"] = "gds:" + words[0]
        if not previous:
            sys.exit(f"handoff_manifest: nothing read from {arguments.previous}")

    views = expected_views()
    missing = [path for path, *_ in views if not os.path.isfile(os.path.join(arguments.folder, path))
               or os.path.getsize(os.path.join(arguments.folder, path)) == 0]
    if missing:
        sys.exit(f"handoff_manifest: missing or empty: {' '.join(missing)}")
    listed = {path for path, *_ in views}
    extra = []
    for root, folders, files in os.walk(arguments.folder):
        folders[:] = [folder for folder in folders if folder != "logs"]
        for name in files:
            path = os.path.relpath(os.path.join(root, name), arguments.folder)
            if path != "MANIFEST" and path not in listed:
                extra.append(path)
    if extra:
        sys.exit(f"handoff_manifest: files that no view names: {' '.join(sorted(extra))}")

    built_from = commit()
    rows = [("file", "level", "view", "corner/mode", "bytes", "sha256", "commit")]
    if previous:
        rows[0] += ("as_before",)
    for path, level, view, setting in views:
        full = os.path.join(arguments.folder, path)
        row = (path, level, view, setting, str(os.path.getsize(full)), checksum(full), built_from)
        if previous:
            if path not in previous:
                same = "new"
            elif previous[path].startswith("gds:"):
                same = "yes" if gds_hash(full) == previous[path][4:] else "no"
            else:
                same = "yes" if row[5] == previous[path] else "no"
            row += (same,)
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as handle:
        handle.write(f"# hand-off of {TOP}, written by scripts/handoff_manifest.py")
        handle.write(f" from {' and '.join(arguments.source)}\n" if arguments.source else "\n")
        handle.write("# A commit marked -dirty had tracked files changed in the checkout when the views were built.\n")
        handle.write("# The SRAM macros (fakeram*) have no layout in the kit, so they stay empty cells in both GDS files.\n")
        for level in LEVELS:
            sums = {row[5] for row in rows[1:] if row[1] == level and row[2] == "SPEF"}
            if len(sums) == 1:
                handle.write(f"# The SPEF files of {level} are alike at every corner, since the kit has one set of "
                             "extraction rules.\n")
        if previous:
            handle.write(f"# as_before: the view equals the one in {arguments.previous} (GDS compared with the dates set to "
                         "zero); new, where that release had no such view.\n")
        for row in rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"handoff_manifest: {len(views)} files at {built_from}, in {os.path.join(arguments.folder, 'MANIFEST')}")


if __name__ == "__main__":
    main()
