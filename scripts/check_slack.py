#!/usr/bin/env python3
"""Fail on negative slack, global-route overflow, router violations or a missing figure of a flow stage, unless signoff/pending lists it."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("figures")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    figures = {}
    with open(arguments.figures) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{arguments.figures}:{number}: cannot read '{line.rstrip()}'")
            figures[words[0]] = words[1]

    listed = pending_keys(arguments.pending)
    failed = 0
    for figure, check in (("setup_wns_ps", "setup"), ("hold_wns_ps", "hold")):
        key = f"{arguments.level}-{arguments.stage}-{check}"
        if figure not in figures or not re.fullmatch(r"-?\d+(\.\d+)?", figures[figure]):
            print(f"FAIL {key}: no figure {figure} in {arguments.figures}")
            failed += 1
            continue
        slack = float(figures[figure])
        if slack >= 0:
            print(f"PASS {key}: {slack} ps")
        elif key in listed:
            print(f"OPEN {key}: {slack} ps, listed in {arguments.pending}")
        else:
            print(f"FAIL {key}: {slack} ps, not listed in {arguments.pending}")
            failed += 1
    if arguments.stage == "grt":
        key = f"{arguments.level}-grt-overflow"
        tracks = figures.get("overflow")
        if tracks is None or not tracks.isdigit():
            print(f"FAIL {key}: no overflow figure in {arguments.figures}")
            failed += 1
        elif int(tracks) == 0:
            print(f"PASS {key}: no overflow")
        elif key in listed:
            print(f"OPEN {key}: {tracks} tracks over capacity, listed in {arguments.pending}")
        else:
            print(f"FAIL {key}: {tracks} tracks over capacity, not listed in {arguments.pending}")
            failed += 1
    if arguments.stage in ("route", "eco"):
        key = f"{arguments.level}-{arguments.stage}-drc"
        count = figures.get("drc")
        if count is None or not count.isdigit():
            print(f"FAIL {key}: no router violation count in {arguments.figures}")
            failed += 1
        elif int(count) == 0:
            print(f"PASS {key}: no router violation")
        elif key in listed:
            print(f"OPEN {key}: {count} router violations, listed in {arguments.pending}")
        else:
            print(f"FAIL {key}: {count} router violations, not listed in {arguments.pending}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
