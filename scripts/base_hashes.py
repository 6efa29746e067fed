#!/usr/bin/env python3
"""Hashes of a base layout: written once from a release's build, then compared with each rebuild.

    base_hashes.py --top DIR [--partition DIR] --record FILE [--write]

GDS files are hashed with their dates set to zero (scripts/gds_hash.py), since KLayout writes the
time of writing into them.
"""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_hash import gds_hash  # noqa: E402

FILES = {
    "top": ["final.odb", "final.def", "final/final.v", "final.gds"],
    "partition": ["final.odb", "final.def", "final/final.v", "final.gds", "final/ss.spef", "views/kva_attn.lef",
                  "views/kva_attn_ss.lib", "views/kva_attn_tt.lib", "views/kva_attn_ff.lib"],
}


def file_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--record", required=True)
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()
    folders = {"top": arguments.top, "partition": arguments.partition}

    found = {}
    for level, names in FILES.items():
        if folders[level] is None:
            continue
        for name in names:
            path = os.path.join(folders[level], name)
            try:
                found[f"{level}/{name}"] = file_hash(path)
            except (OSError, ValueError) as error:
                print(f"FAIL base-hashes: {error}")
                return 1

    if arguments.write:
        with open(arguments.record, "w") as handle:
            handle.write("# SHA-256 of the base layout (GDS with dates set to zero), written by scripts/base_hashes.py\n")
            for key, value in found.items():
                handle.write(f"{value}  {key}\n")
        print(f"wrote {len(found)} hashes to {arguments.record}")
        return 0

    recorded = {}
    with open(arguments.record) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                print(f"FAIL base-hashes: {arguments.record}:{number}: cannot read '{line.rstrip()}'")
                return 1
            recorded[words[1]] = words[0]
    failed = 0
    for key in sorted(set(recorded) | set(found)):
        if key not in found or key not in recorded:
            print(f"FAIL base-hashes {key}: in only one of the record and the build")
            failed += 1
        elif recorded[key] != found[key]:
            print(f"FAIL base-hashes {key}: {found[key][:16]} built, {recorded[key][:16]} recorded")
            failed += 1
        else:
            print(f"PASS base-hashes {key}: {found[key][:16]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
