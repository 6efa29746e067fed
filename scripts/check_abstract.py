#!/usr/bin/env python3
"""Hold a level's LEF abstract and Liberty views to its routed layout and final netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_pending  # noqa: E402

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
}
SUPPLY_USES = {"POWER": "primary_power", "GROUND": "primary_ground"}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
SHOWN = 4


class Report:
    """One line a check; a miss fails unless signoff/pending lists its key (LEVEL-abstract-CHECK)."""

    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = pending
        self.failed = 0

    def line(self, name, passed, text):
        key = f"{self.prefix}-{name}"
        if passed:
            print(f"PASS {key}: {text}")
        elif key in self.pending:
            print(f"OPEN {key}: {text} (listed in signoff/pending)")
        else:
            print(f"FAIL {key}: {text}")
            self.failed += 1


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF

def read_lef(path, dbu):
    """Size, and each pin's direction, use and shapes in database units."""
    lef = {"pins": {}, "unparsed": []}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                lef["name"] = words[1]
            elif keyword == "SIZE" and pin is None:
                lef["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN" and not in_obstruction:
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                lef["pins"][words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
                pin = None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                values = [round(float(value) * dbu) for value in words[1:5]]
                pin["shapes"].add((layer, *values))
            elif pin is not None and keyword in ("POLYGON", "VIA"):
                lef["unparsed"].append(f"{path}:{number}")
    return lef


# DEF

def read_def(path):
    """Units, die and each pin's direction, use and placed shapes; the file is read up to END PINS."""
    design = {"pins": {}, "unparsed": []}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        design["unparsed"].append("DIEAREA is not a rectangle")
                    design["die"] = tuple(numbers[:4])
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            if statement and statement[-1] == ";":
                read_def_pin(statement, design)
                statement = []
    return design


def read_def_pin(words, design):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            shapes = []
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
            shapes.append((words[index + 1], *numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            ports.append((shapes, x, y, orientation))
            shapes = []
        elif word in ("POLYGON", "VIA"):
            design["unparsed"].append(f"pin {name} has a {word}")
        index += 1
    for shapes, x, y, orientation in ports:
        if orientation not in ORIENTATIONS:
            design["unparsed"].append(f"pin {name} is placed {orientation}")
            continue
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in shapes:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            pin["shapes"].add((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    design["pins"][name] = pin


# netlist

def read_netlist(path):
    """Module name and ports of the netlist's first module, with each bus's range."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    ports = {}
    buses = {}
    body = text[module.end():] if module else ""
    ends = re.search(r"^\s*(wire|\w+\s+\\?\S+\s*\()", body, re.M)
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                body[:ends.start()] if ends else body, re.M):
        if msb:
            buses[name] = (int(msb), int(lsb))
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return {"name": module.group(1) if module else None, "ports": ports, "buses": buses}


# Liberty

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cell_name):
    """Types, and the named cell's area, pins, buses, supply pins and worst clock-to-output delay."""
    liberty = {"types": {}, "pins": {}, "buses": {}, "supplies": {}, "area": None, "clock_to_output": None,
               "cells": []}
    stack = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                stack.append({"kind": group.group(1), "name": group.group(2), "attributes": {}, "values": []})
                continue
            if line.strip() == "}":
                if not stack:
                    liberty["unbalanced"] = True
                    continue
                close_liberty_group(stack.pop(), stack, liberty, cell_name)
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)
            elif stack and stack[-1]["kind"] in ("cell_rise", "cell_fall"):
                for quoted in re.findall(r'"([^"]*)"', line):
                    stack[-1]["values"] += [float(value) for value in quoted.split(",") if value.strip()]
    if stack:
        liberty["unbalanced"] = True
    return liberty


def close_liberty_group(group, stack, liberty, cell_name):
    kind, name, attributes = group["kind"], group["name"], group["attributes"]
    parents = [entry["kind"] for entry in stack]
    in_cell = any(entry["kind"] == "cell" and entry["name"] == cell_name for entry in stack)
    if kind == "cell":
        liberty["cells"].append(name)
        if name == cell_name:
            liberty["area"] = float(attributes.get("area", "nan"))
    elif kind == "type" and parents == ["library"]:
        liberty["types"][name] = (int(attributes.get("bit_from", -1)), int(attributes.get("bit_to", -1)))
    elif kind == "pin" and in_cell and parents[-1] in ("cell", "bus"):
        direction = attributes.get("direction") or (stack[-1]["attributes"].get("direction")
                                                    if parents[-1] == "bus" else None)
        liberty["pins"][name] = direction
    elif kind == "bus" and in_cell:
        liberty["buses"][name] = attributes.get("bus_type")
    elif kind == "pg_pin" and in_cell:
        liberty["supplies"][name] = attributes.get("pg_type")
    elif kind in ("cell_rise", "cell_fall") and in_cell:
        stack[-1]["values"] += group["values"]
    elif kind == "timing" and in_cell and attributes.get("timing_type") in CLOCK_TO_OUTPUT and group["values"]:
        worst = max(group["values"])
        if liberty["clock_to_output"] is None or worst > liberty["clock_to_output"]:
            liberty["clock_to_output"] = worst


# checks

def signal_pins(view):
    return {name: pin for name, pin in view["pins"].items() if pin["use"] not in SUPPLY_USES}


def check_die(report, lef, design):
    left, bottom, right, top = design["die"]
    die = (right - left, top - bottom)
    size = lef.get("size")
    dbu = design["dbu"]
    text = (f"LEF {size[0] / dbu:g} x {size[1] / dbu:g} um" if size else "LEF has no SIZE") + \
        f", layout {die[0] / dbu:g} x {die[1] / dbu:g} um"
    report.line("die", size is not None and abs(size[0] - die[0]) <= 1 and abs(size[1] - die[1]) <= 1, text)


def check_pins(report, name, lef, design, netlist, liberties):
    views = {"LEF": set(signal_pins(lef)), "layout": set(signal_pins(design)), "netlist": set(netlist["ports"])}
    faults = []
    if lef.get("name") != name:
        faults.append(f"the LEF holds {lef.get('name')}")
    if netlist["name"] != name:
        faults.append(f"the netlist holds {netlist['name']}")
    for corner, liberty in liberties:
        if name not in liberty["cells"]:
            faults.append(f"the {corner} Liberty has no cell {name}")
        views[f"{corner} Liberty"] = set(liberty["pins"])
    reference = views["netlist"]
    for view, pins in views.items():
        if pins != reference:
            missing, extra = reference - pins, pins - reference
            if missing:
                faults.append(f"{view} lacks {listed(missing)}")
            if extra:
                faults.append(f"{view} has {listed(extra)} beyond the netlist")
    report.line("pins", not faults, "; ".join(faults) if faults else
                f"{len(reference)} signal pins alike in LEF, layout, netlist and {len(liberties)} Liberty views")


def check_directions(report, lef, design, netlist, liberties):
    views = [("LEF", {pin: entry["direction"] for pin, entry in signal_pins(lef).items()}),
             ("layout", {pin: entry["direction"] for pin, entry in signal_pins(design).items()})]
    views += [(f"{corner} Liberty", liberty["pins"]) for corner, liberty in liberties]
    faults = []
    for view, directions in views:
        wrong = [pin for pin, direction in netlist["ports"].items()
                 if pin in directions and directions[pin] != direction]
        if wrong:
            faults.append(f"{view} gives {listed(f'{pin} {directions[pin]}' for pin in wrong)} against the netlist")
    report.line("directions", not faults, "; ".join(faults) if faults else
                f"{len(netlist['ports'])} pins in the netlist's direction in every view")


def check_buses(report, lef, design, netlist, liberties):
    faults = []
    for view, pins in (("LEF", signal_pins(lef)), ("layout", signal_pins(design))):
        ranges = {}
        for pin in pins:
            bus, bit = bus_of(pin)
            if bit is not None:
                ranges.setdefault(bus, []).append(bit)
        for bus, bits in ranges.items():
            expected = netlist["buses"].get(bus)
            if expected is None or (min(bits), max(bits), len(bits)) != (min(expected), max(expected),
                                                                         abs(expected[0] - expected[1]) + 1):
                faults.append(f"{view} {bus} has bits {min(bits)} to {max(bits)} ({len(bits)}), the netlist "
                              + (f"[{expected[0]}:{expected[1]}]" if expected else "no such bus"))
    for corner, liberty in liberties:
        for bus, (msb, lsb) in netlist["buses"].items():
            kind = liberty["buses"].get(bus)
            found = liberty["types"].get(kind) if kind else None
            if found != (msb, lsb):
                faults.append(f"{corner} Liberty {bus} is " + (f"[{found[0]}:{found[1]}]" if found else "no bus")
                              + f", the netlist [{msb}:{lsb}]")
        for bus in set(liberty["buses"]) - set(netlist["buses"]):
            faults.append(f"{corner} Liberty has a bus {bus} that the netlist lacks")
    report.line("buses", not faults, "; ".join(faults[:SHOWN]) + (f" and {len(faults) - SHOWN} more" if
                                                                  len(faults) > SHOWN else "") if faults else
                f"{len(netlist['buses'])} buses of the netlist's range in every view")


def check_shapes(report, lef, design):
    left, bottom = design["die"][:2]
    faults = []
    for name, pin in lef["pins"].items():
        placed = design["pins"].get(name)
        if placed is None:
            continue
        shifted = {(layer, x0 - left, y0 - bottom, x1 - left, y1 - bottom)
                   for layer, x0, y0, x1, y1 in placed["shapes"]}
        if not pin["shapes"]:
            faults.append(f"{name} has no shape in the LEF")
        elif shifted != pin["shapes"]:
            faults.append(name)
    count = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    report.line("shapes", not faults, f"{len(faults)} pins whose LEF shapes differ from the layout's: {listed(faults)}"
                if faults else f"{count} pin shapes of the LEF on the layout's pins, layer and rectangle alike")


def check_supplies(report, lef, design, liberties):
    views = [("LEF", {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}),
             ("layout", {name: pin["use"] for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES})]
    reference = {name: SUPPLY_USES[use] for name, use in views[1][1].items()}
    faults = []
    if not reference:
        faults.append("the layout has no supply pin")
    found = [("LEF", {name: SUPPLY_USES[use] for name, use in views[0][1].items()})]
    found += [(f"{corner} Liberty", liberty["supplies"]) for corner, liberty in liberties]
    for view, kinds in found:
        if kinds != reference:
            faults.append(f"{view} has {listed(f'{name} {kind}' for name, kind in kinds.items()) or 'none'}")
    expected = listed(f"{name} {kind}" for name, kind in reference.items())
    report.line("supplies", not faults, "; ".join(faults) + f", the layout {expected}" if faults else
                f"{expected} in LEF, layout and Liberty")


def check_area(report, lef, dbu, liberties):
    """Chip integration budgets a hard block by its Liberty area, so each view must give the LEF's
    footprint rather than the area of the cells inside."""
    size = lef.get("size")
    footprint = size[0] * size[1] / dbu ** 2 if size else None
    faults = []
    for corner, liberty in liberties:
        area = liberty["area"]
        if area is None or area != area:
            faults.append(f"{corner} Liberty gives no area")
        elif footprint is None or abs(area - footprint) > 0.01:
            faults.append(f"{corner} Liberty gives {area:,.2f} um2")
    expected = f"the LEF footprint {footprint:,.2f} um2" if footprint is not None else "the LEF has no SIZE"
    report.line("area", not faults and footprint is not None,
                f"{'; '.join(faults)} against {expected}" if faults else
                f"{len(liberties)} Liberty views give {expected}")


def check_corners(report, liberties):
    """A view written with several corners loaded carries the slow corner's clock-to-output, so each
    faster corner must come out faster."""
    figures = [(corner, liberty["clock_to_output"]) for corner, liberty in liberties]
    text = ", ".join(f"{corner} {value:.1f}" if value is not None else f"{corner} none" for corner, value in figures)
    passed = len(figures) >= 2 and all(value is not None for _, value in figures) and \
        all(later < earlier for (_, earlier), (_, later) in zip(figures, figures[1:]))
    report.line("corners", passed, f"worst clock to output (ps), slow to fast: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", required=True, help="the level's cell name")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's Liberty view, from the slowest corner to the fastest")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    arguments = parser.parse_args()

    report = Report(f"{arguments.name}-abstract", read_pending(arguments.pending))
    inputs = [arguments.lef, arguments.layout, arguments.netlist] + [path for _, path in arguments.liberty]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        report.line("inputs", False, f"missing {' '.join(missing)}")
        sys.exit(1)

    design = read_def(arguments.layout)
    unparsed = list(design["unparsed"])
    if "dbu" not in design or "die" not in design or not design["pins"]:
        report.line("inputs", False, f"{arguments.layout} has no units, die or pins")
        sys.exit(1)
    lef = read_lef(arguments.lef, design["dbu"])
    unparsed += lef["unparsed"]
    netlist = read_netlist(arguments.netlist)
    liberties = [(corner, read_liberty(path, arguments.name)) for corner, path in arguments.liberty]
    unparsed += [f"{path} has unbalanced groups" for (_, path), (_, liberty) in zip(arguments.liberty, liberties)
                 if liberty.get("unbalanced")]
    report.line("inputs", not unparsed, "; ".join(unparsed) if unparsed else
                f"{arguments.lef}, {arguments.layout}, {arguments.netlist} and {len(liberties)} Liberty views read")

    check_die(report, lef, design)
    check_pins(report, arguments.name, lef, design, netlist, liberties)
    check_directions(report, lef, design, netlist, liberties)
    check_buses(report, lef, design, netlist, liberties)
    check_shapes(report, lef, design)
    check_supplies(report, lef, design, liberties)
    check_area(report, lef, design["dbu"], liberties)
    check_corners(report, liberties)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
