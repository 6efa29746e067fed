#!/usr/bin/env python3
"""Tabulate the sign-off's power of each level by category, memory and unit, in reStructuredText.

Usage: power_breakdown.py --level NAME RUN FOLDER NETLIST [--level ...] [--liberty DIR]

FOLDER holds a sign-off run's report.json and power/instances.tsv, and NETLIST is the routed
netlist that the run judged. A hardened block must come before the level that places it.
"""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib

CLOCK_TREE = ("clkbuf", "clock_trunk", "memory_clock_buffer", "clkload")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
OUTPUTS = "(outputs)"
BLOCK_INPUTS = "(into the partitions)"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(directory):
    """Pin directions, sequential cells and the energy of each clock pin, by cell."""
    paths = [path for path in glob.glob(os.path.join(directory, "*.lib*"))
             if ("_TT_" in path and "_SRAM_" not in path and "FAKE" not in path)
             or os.path.basename(path).startswith(("fakeram", "fakeregfile"))]
    if not paths:
        fail(f"no Liberty file in {directory}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            end = len(text) if end < 0 else end
            body = text[match.end():end]
            pins = {}
            clock_energy = {}
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                following = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", following)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                block = following.split("\n    }", 1)[0]
                if re.search(r"clock\s*:\s*true", block):
                    values = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block)
                    clock_energy[pin.group(1)] = {edge: max(float(v) for v in numbers.split(","))
                                                  for edge, numbers in values}
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)) or bool(clock_energy)
            cells[name] = {"pins": pins, "sequential": sequential, "clock_energy": clock_energy}
    return cells


def read_netlist(path):
    """Instances with their cells and pin connections, and the module's output ports."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "assign"):
            if head == "output":
                port = statement.split()[-1].lstrip("\\")
                bounds = re.search(r"\[(\d+):(\d+)\]", statement)
                if bounds:
                    low, high = sorted(int(bound) for bound in bounds.groups())
                    outputs.update(f"{port}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(port)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", match.group(3)):
            nets = [net.strip().lstrip("\\") for net in pin.group(2).strip("{}").split(",")]
            connections[pin.group(1)] = [net for net in nets if net and "'" not in net]
        instances[match.group(2).lstrip("\\")] = (match.group(1), connections)
    return instances, outputs


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        columns = {name: index for index, name in enumerate(header)}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            rows[fields[0]] = {name: (fields[index] if name in ("instance", "cell") else float(fields[index]))
                               for name, index in columns.items()}
    return rows


def unit_of(name, cell, liberty, blocks):
    """The unit of an instance that its name or cell places, or None."""
    if cell in blocks:
        return name
    if cell.startswith(("fakeram", "fakeregfile")):
        return cell
    if cell.startswith(PHYSICAL):
        return "(fill and taps)"
    if name.startswith(CLOCK_TREE):
        return "(clock tree)"
    if "." in name:
        return name.split(".", 1)[0]
    if liberty.get(cell, {}).get("sequential"):
        return "(own registers)"
    return None


# Synthesis leaves most gates without a hierarchical name. Each is charged to the units whose
# registers, memories, blocks or ports it feeds, in equal shares along its fan-out.
def attribute(instances, outputs, liberty, blocks):
    """Shares of each unnamed instance among the units that its fan-out reaches."""
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            if cell in blocks:
                direction = "output" if pin in blocks[cell] else "input"
            else:
                direction = liberty[cell]["pins"].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} in Liberty")
            if direction == "input":
                for net in nets:
                    loads[net].append(name)
    for net in outputs:
        loads[net].append(OUTPUTS)

    fixed = {}
    for name, (cell, _) in instances.items():
        unit = unit_of(name, cell, liberty, blocks)
        if unit is not None:
            fixed[name] = BLOCK_INPUTS if cell in blocks else unit
    fixed[OUTPUTS] = OUTPUTS

    shares = {}
    for start in instances:
        if start in fixed or start in shares:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in shares:
                continue
            cell, connections = instances[name]
            pins = liberty[cell]["pins"]
            targets = [load for pin, nets in connections.items() if pins.get(pin) == "output"
                       for net in nets for load in loads.get(net, [])]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for target in targets:
                    if target not in fixed and target not in shares and target not in active:
                        stack.append((target, False))
                continue
            active.discard(name)
            total = collections.Counter()
            counted = 0
            for target in targets:
                if target in fixed:
                    total[fixed[target]] += 1.0
                    counted += 1
                elif target in shares and shares[target]:
                    for unit, share in shares[target].items():
                        total[unit] += share
                    counted += 1
            shares[name] = {unit: value / counted for unit, value in total.items()} if counted else {}
    return fixed, shares


def breakdown(level, folder, netlist, liberty, known_blocks):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{folder}/report.json has no figure {key}")

    # A run of the power check alone gives no period, so it comes from the design description.
    with open(f"designs/{level}.json") as handle:
        period_ns = json.load(handle)["clocks"][0]["period_ns"]
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    instances, outputs = read_netlist(netlist)
    # Fill and tap cells stand in the layout alone.
    missing = {name for name in set(rows) - set(instances) if not rows[name]["cell"].startswith(PHYSICAL)}
    if missing:
        fail(f"{len(missing)} instances of the power report are not in {netlist}, such as {sorted(missing)[0]}")
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    blocks = {cell: known_blocks[cell][1] for _, (cell, _) in instances.items() if cell in known_blocks}
    for name, (cell, _) in instances.items():
        if cell not in liberty and cell not in blocks:
            fail(f"{netlist}: cell {cell} of {name} has no Liberty and no run of its own")
    fixed, shares = attribute(instances, outputs, liberty, blocks)

    block_units = set()
    named = collections.Counter()
    spread = collections.Counter()
    cells = collections.Counter()
    unplaced = 0.0
    for name, row in rows.items():
        cell = row["cell"]
        power = row["total_w"] * 1e3
        if cell in blocks:
            power = known_blocks[cell][0]
        power += adders.get(cell, 0.0)
        if name not in instances:
            named["(fill and taps)"] += power
            cells["(fill and taps)"] += 1
        elif name in fixed:
            unit = name if cell in blocks else fixed[name]
            if cell in blocks:
                block_units.add(unit)
            named[unit] += power
            cells[unit] += 1
        elif shares.get(name):
            for unit, share in shares[name].items():
                spread[unit] += power * share
            cells["(logic without a name)"] += 1
        else:
            unplaced += power
            cells["(logic without a name)"] += 1
    total = sum(named.values()) + sum(spread.values()) + unplaced
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"{level}: instances, macro allowances and blocks give {total:.2f} mW, the run {figures['power_mw']:.2f} mW")
    return {"figures": figures, "period_ns": period_ns, "outputs": {net.split("[")[0] for net in outputs}, "named": named, "spread": spread, "cells": cells, "unplaced": unplaced,
            "total": total, "rows": rows, "adders": adders, "block_units": block_units}


def table(header, rows):
    """A simple reStructuredText table."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule]) + "\n"


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "RUN", "FOLDER", "NETLIST"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()
    liberty = read_liberty(arguments.liberty)

    results = {}
    known_blocks = {}
    for name, run, folder, netlist in arguments.level:
        results[name] = (run, breakdown(name, folder, netlist, liberty, known_blocks))
        known_blocks[name] = (results[name][1]["figures"]["power_mw"], results[name][1]["outputs"])

    print("Power by category (mW)\n")
    categories = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]
    rows = []
    for name, (run, result) in results.items():
        figures = result["figures"]
        rows.append([f"``{name}`` (run {run})"] + [mw(figures[f"{key}_power_mw"]) for key in categories]
                    + [mw(figures["power_mw"])])
    print(table(["Level"] + [key.capitalize() for key in categories] + ["Total"], rows))
    print("Clock, sequential, combinational and macro add up to the total. Internal, switching and leakage")
    print("cover the cells' Liberty power alone, without the specification's figure for each memory and,")
    print("at the top, without the partitions, which count among the macros.\n")

    print("Memories (mW an instance)\n")
    rows = []
    for name, (run, result) in results.items():
        frequency = 1e3 / result["period_ns"]
        by_cell = collections.defaultdict(list)
        for row in result["rows"].values():
            if row["cell"] in liberty and row["cell"].startswith(("fakeram", "fakeregfile")):
                by_cell[row["cell"]].append(row)
        for cell, members in sorted(by_cell.items()):
            energy = liberty[cell]["clock_energy"]
            per_pin = sum(sum(edges.values()) for edges in energy.values()) * frequency * 1e-3
            internal = sum(row["internal_w"] for row in members) / len(members) * 1e3
            other = sum(row["switching_w"] + row["leakage_w"] for row in members) / len(members) * 1e3
            adder = result["adders"].get(cell, 0.0)
            edge_energy = sorted({value for edges in energy.values() for value in edges.values()})
            rows.append([f"``{cell}``", f"``{name}``", len(members), len(energy),
                         " / ".join(f"{value:.3f}" for value in edge_energy),
                         mw(per_pin), mw(internal), mw(other), mw(adder), mw(internal + other + adder)])
    print(table(["Macro", "Level", "Count", "Clock pins", "pJ an edge", "Clock pins (mW)", "Internal",
                 "Other", "Specification", "Counted"], rows))
    print("Clock pins is the Liberty's energy on both edges of every clock pin at the main clock, and")
    print("Internal the power check's own figure. Other is switching and leakage, and Counted adds the")
    print("specification's figure, which the power check adds to each instance.\n")

    for name, (run, result) in results.items():
        figures = result["figures"]
        print(f"Units of ``{name}`` (run {run}, {mw(figures['power_mw'])} mW)\n")
        units = set(result["named"]) | set(result["spread"])
        ordered = sorted(units, key=lambda unit: (-round(result["named"][unit] + result["spread"][unit], 6), unit))
        rows = []
        for unit in ordered:
            own = result["named"][unit]
            shared = result["spread"][unit]
            label = f"``{unit}``" if not unit.startswith("(") else unit
            if unit in result["block_units"]:
                label += ", its own run"
            rows.append([label, result["cells"].get(unit, ""), mw(own), mw(shared), mw(own + shared),
                         f"{100 * (own + shared) / figures['power_mw']:.1f}%"])
        if result["unplaced"]:
            rows.append(["(logic reaching no unit)", "", mw(result["unplaced"]), "", mw(result["unplaced"]),
                         f"{100 * result['unplaced'] / figures['power_mw']:.1f}%"])
        unnamed = result["cells"]["(logic without a name)"]
        print(table(["Unit", "Named cells", "Named (mW)", "Unnamed logic (mW)", "Total (mW)", "Share"], rows))
        print(f"{unnamed} cells without a hierarchical name are spread over the units they feed. Memories")
        print("include the specification's figure for each macro.\n")


if __name__ == "__main__":
    main()
