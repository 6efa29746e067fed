#!/usr/bin/env python3
"""Worst setup and hold path of each mode at sign-off, split into clock, macro, cell and wire delay."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SETTINGS = {name: re.compile(rf'^set ::so::{name} (.*)$', re.M) for name in ("libs", "odb", "spef", "sdc", "vars", "root")}
CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))
ROW = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v]\s+)?(\D.*)$")
PIN = re.compile(r"^(\S+?)(?:/(\S+))? \((\S+)\)$")
TOLERANCE_PS = 0.5

SESSION = """\
read_db {odb}
foreach library {{{libs}}} {{ read_liberty $library }}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]
read_spef {spef}
sta::set_path_divider /

# constraints as the sign-off reads them
set ::clock_tree_built 1
{variables}
cd {root}
foreach file {{{sdc}}} {{ source $file }}
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ps

# macro masters
set channel [open {macros} w]
foreach library [[ord::get_db] getLibs] {{
    foreach master [$library getMasters] {{ if {{[$master isBlock]}} {{ puts $channel [$master getName] }} }}
}}
close $channel

report_checks -path_delay {side} -sort_by_slack -format full_clock_expanded -fields {{slew cap input_pins}} -digits 4 > {report}
"""


class Unparsed(Exception):
    pass


def tcl_list(text):
    """Words of a Tcl [list "a" "b"] as the sign-off writes it."""
    match = re.fullmatch(r'\[list ?(.*)\]', text.strip())
    body = match.group(1) if match else text.strip()
    return [quoted if quoted else bare for quoted, bare in re.findall(r'"([^"]*)"|(\S+)', body)]


def session_inputs(folder):
    script = os.path.join(folder, "sta.tcl")
    if not os.path.isfile(script):
        raise Unparsed(f"missing {script}")
    with open(script) as handle:
        text = handle.read()
    found = {}
    for name, pattern in SETTINGS.items():
        match = pattern.search(text)
        if not match:
            raise Unparsed(f"{script} sets no ::so::{name}")
        found[name] = tcl_list(match.group(1))
    return found


def signoff_path(report):
    """Start, end and slack of the path with the least slack in one of the sign-off's own reports."""
    if not os.path.isfile(report):
        raise Unparsed(f"missing {report}")
    with open(report) as handle:
        text = handle.read()

    # The report gives the worst path of each path group, and the first group need not be the worst.
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            raise Unparsed(f"{report} has no whole path")
        paths.append((start.group(1), end.group(1), float(slack.group(1)) * 1000))
    if not paths:
        raise Unparsed(f"{report} has no whole path")
    return min(paths, key=lambda path: path[2])


def run_session(work, inputs, side, openroad):
    os.makedirs(work, exist_ok=True)
    variables = "\n".join(f"set ::{name} {{{value}}}\nset ::env({name}) {{{value}}}"
                          for name, value in zip(inputs["vars"][::2], inputs["vars"][1::2]))
    script = os.path.join(work, "paths.tcl")
    report = os.path.join(work, "path.rpt")
    macros = os.path.join(work, "macros.txt")
    with open(script, "w") as handle:
        handle.write(SESSION.format(odb=inputs["odb"][0], libs=" ".join(inputs["libs"]), spef=inputs["spef"][0],
                                    variables=variables, root=inputs["root"][0], sdc=" ".join(inputs["sdc"]),
                                    macros=macros, side=side, report=report))
    with open(os.path.join(work, "paths.log"), "w") as log:
        status = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Unparsed(f"the timer ended with {status}, log in {work}/paths.log")
    with open(macros) as handle:
        return report, {line.strip() for line in handle if line.strip()}


def split_path(report, macros):
    """Delay of the first path in a full_clock_expanded report with input pins, in ps."""
    with open(report) as handle:
        lines = handle.read().splitlines()
    path = {"launch": 0.0, "capture": 0.0, "macro": 0.0, "cells": 0.0, "stages": 0, "wire": 0.0, "other": 0.0}
    start = end = arrival = required = slack = None
    section = None
    data_owner = None
    capture_cell = None
    counted = None
    for line in lines:
        if line.startswith("Startpoint:"):
            if start is not None:
                break
            start = line.split()[1]
            section = "launch"
            continue
        if line.startswith("Endpoint:"):
            end = line.split()[1]
            continue
        row = ROW.match(line)
        if section is None or not row:
            continue
        numbers = [float(value) for value in row.group(1).split()]
        delay = numbers[-2] if len(numbers) > 1 else 0.0
        time = numbers[-1]
        description = row.group(3).strip()

        # edges and summary lines
        if description.startswith("clock ") and description.endswith("edge)"):
            path[f"{section}_edge"] = time
            continue

        # A set_max_delay or set_min_delay stands where the capture edge would, with no capture clock.
        if description in ("max_delay", "min_delay"):
            if section != "capture" or "capture_edge" in path:
                raise Unparsed(f"{report}: {description} outside the required time in '{line.strip()}'")
            path["capture_edge"] = time
            path["constraint"] = description
            continue
        if description == "data arrival time" and section != "summary":
            arrival = time
            section = "capture"
            continue
        if description == "data required time":
            required = time if required is None else required
            section = "summary"
            continue
        if re.fullmatch(r"slack \((MET|VIOLATED)\)", description):
            slack = time
            continue
        if section == "summary":
            continue
        if description in ("clock source latency", "clock network delay (propagated)"):
            path[section] += delay
            continue
        if description == "input external delay":
            path["other"] += delay
            data_owner = start
            continue
        if description in ("clock uncertainty", "clock reconvergence pessimism", "output external delay"):
            path["other"] += delay
            continue
        if description in ("library setup time", "library hold time"):
            path["macro" if capture_cell in macros else "other"] += delay
            continue
        pin = PIN.match(description)
        if not pin:
            raise Unparsed(f"{report}: unparsed line '{line.strip()}'")
        instance, name, cell = pin.groups()
        owner = instance if name else None

        # The launching register's clock pin ends the launch clock, the capturing one's the capture clock.
        if section == "capture":
            path["capture"] += delay
            capture_cell = cell
            continue
        if data_owner is None:
            path["launch"] += delay
            if owner == start:
                data_owner = owner
            continue

        # An arc inside the previous pin's instance is a cell, a step to another pin is a wire.
        if owner is None and cell == "in":
            path["other"] += delay
        elif owner is not None and owner == data_owner:
            if cell in macros:
                path["macro"] += delay
            else:
                path["cells"] += delay
                path["stages"] += counted != owner
                counted = owner
        else:
            path["wire"] += delay
        data_owner = owner if owner is not None else instance

    # Only a path delay constraint may start with no clock edge, from an unclocked input or under -ignore_clock_latency.
    if "constraint" in path and "launch_edge" not in path:
        path["launch_edge"] = None
    if None in (start, end, arrival, required, slack) or "launch_edge" not in path or "capture_edge" not in path:
        raise Unparsed(f"{report} has no whole path")
    total = (path["launch_edge"] or 0.0) + path["launch"] + path["macro"] + path["cells"] + path["wire"] + path["other"]
    total += path["capture_edge"] + path["capture"]
    measured = arrival + required
    if abs(abs(required - arrival) - abs(slack)) > TOLERANCE_PS or abs(total - measured) > 4 * TOLERANCE_PS:
        raise Unparsed(f"{report}: the parts add to {total:.1f} ps, arrival and required time to {measured:.1f} ps")
    path.update(start=start, end=end, slack=slack)
    return path


def worst_paths(run, name, work, jobs, openroad):
    timing = os.path.join(run, "timing")
    modes = sorted(entry for entry in os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        raise Unparsed(f"{timing} holds no mode")
    tasks = []
    for mode in modes:
        for check, side, corner in CHECKS:
            folder = os.path.join(timing, mode, corner)
            reference = signoff_path(os.path.join(folder, f"{check}.rpt"))
            tasks.append((mode, check, corner, folder, reference))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for mode, check, corner, folder, reference in tasks:
            inputs = session_inputs(folder)
            side = "max" if check == "setup" else "min"
            futures[pool.submit(run_session, os.path.join(work, name, mode, check), inputs, side, openroad)] = \
                (mode, check, corner, reference)
        for future in concurrent.futures.as_completed(futures):
            mode, check, corner, reference = futures[future]
            report, macros = future.result()
            path = split_path(report, macros)
            if abs(path["slack"] - reference[2]) > TOLERANCE_PS:
                raise Unparsed(f"{report}: slack {path['slack']:.1f} ps, the sign-off's {reference[2]:.1f} ps")
            results[(mode, check)] = dict(path, corner=corner)
    return [(mode, check, results[(mode, check)]) for mode in modes for check, _, _ in CHECKS]


def table(name, rows):
    header = ["Mode", "Check", "Start", "End", "Slack", "Launch clock", "Capture clock", "Macro", "Cells",
              "Wire", "Other"]
    body = []
    for mode, check, path in rows:
        launch = f"{path['launch']:.1f}" + (" (no edge)" if path["launch_edge"] is None else "")
        capture = f"{path['capture']:.1f}"
        if "constraint" in path:
            capture += f" ({path['constraint']} {path['capture_edge']:.1f})"
        cells = [f"{check} {path['corner']}", f"``{path['start']}``", f"``{path['end']}``", f"{path['slack']:.1f}",
                 launch, capture, f"{path['macro']:.1f}", f"{path['cells']:.1f} ({path['stages']})",
                 f"{path['wire']:.1f}", f"{path['other']:.1f}"]

        # modes with the same path share a row
        same = [row for row in body if row[1:] == cells]
        if same:
            same[0][0] += f", {mode}"
        else:
            body.append([mode] + cells)
    lines = [f".. list-table:: Worst paths of {name} at sign-off, in ps",
             "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    note = ("Cells give their stage count, the launching register among them. A macro's setup time, and under Other "
            "the uncertainty, pessimism removal, a register's setup or hold time and external delays, are signed as "
            "the timer adds them to the required time, but an input's external delay and port delay add to the arrival "
            "time. A path under set_max_delay or set_min_delay has no capture clock edge, so Capture clock names the "
            "constraint. No edge means the timer shows no launch clock edge, as from an unclocked input or under "
            "-ignore_clock_latency, so no launch clock latency counts.")
    return "\n".join(lines) + "\n\n" + note + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="the sign-off's run folder, such as build/signoff/kva_attn")
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", help="folder for the timer's sessions")
    parser.add_argument("--output", help="reStructuredText table")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--split", metavar="REPORT", help="only split a stored report of the timer, with no macro")
    arguments = parser.parse_args()
    if arguments.split is None and None in (arguments.run, arguments.work, arguments.output):
        parser.error("a run folder, --work and --output are needed unless --split is given")
    try:
        if arguments.split is not None:
            path = split_path(arguments.split, set())
            print(" ".join(f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}"
                           for key, value in path.items()))
            return
        # The timer runs in the work folder, so no path handed to it may be relative.
        rows = worst_paths(os.path.abspath(arguments.run), arguments.name, os.path.abspath(arguments.work), arguments.jobs,
                           arguments.openroad)
    except (Unparsed, OSError) as fault:
        print(f"FAIL {arguments.name}-worst-paths: {fault}")
        sys.exit(1)
    text = table(arguments.name, rows)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
