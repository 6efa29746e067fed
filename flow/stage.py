#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged since its last good run."""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(paths, command, variables):
    total = hashlib.sha256()
    for word in command:
        total.update(word.encode() + b"\0")
    for name in sorted(variables):
        total.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    missing = [path for path in arguments.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{arguments.stage}: missing inputs: {' '.join(missing)}")

    stamp = pathlib.Path(arguments.stamp)
    key = digest(arguments.inputs, command, arguments.variables)
    outputs_present = all(os.path.isfile(path) for path in arguments.outputs)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"{arguments.stage}: inputs unchanged, kept")
        return

    # A stage that fails leaves no stamp, so the next call runs it again.
    stamp.unlink(missing_ok=True)
    for path in arguments.outputs:
        pathlib.Path(path).unlink(missing_ok=True)
    pathlib.Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    print(f"{arguments.stage}: running, log in {arguments.log}", flush=True)
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"{arguments.stage}: failed with exit code {result.returncode} after {elapsed:.0f} s")
    absent = [path for path in arguments.outputs if not os.path.isfile(path)]
    if absent:
        sys.exit(f"{arguments.stage}: finished without writing {' '.join(absent)}")
    stamp.write_text(key + "\n")
    print(f"{arguments.stage}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
