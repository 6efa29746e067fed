#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings of its level to the floorplan and scan targets.

Usage: check_floorplan.py SETTINGS.mk PLACED.def [--limits signoff/LEVEL.limits.toml] [--set NAME=VALUE ..]

It prints one line for each check and exits 1 if any fails or cannot be judged.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.005
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    # make references to other settings or to the environment, with the flow's build folder
    known = {"BUILD_DIR": os.environ.get("BUILD_DIR", "build"), **settings}
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda match: known.get(match.group(1), os.environ.get(match.group(1), "")), value)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [item.split() for item in text.split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for words in statements(section.group(1)):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
                component["orientation"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for words in statements(section.group(1)):
        if words[0] != "-":
            continue
        pin = {"layers": set(), "location": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
            elif word == "SPECIAL":
                pin["special"] = True
        design["pins"][unescape(words[1])] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for words in statements(section.group(1)):
        if words[0] != "-":
            continue
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), words[index + 2]))
        design["nets"][unescape(words[1])] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


class Report:
    """Prints each rule's verdict; a failure listed in signoff/pending as LEVEL-floorplan-RULE stays open."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0

    def line(self, name, passed, text):
        if passed:
            print(f"PASS {name}: {text}")
        elif f"{self.level}-floorplan-{name}" in self.pending:
            print(f"OPEN {name}: {text} (listed in signoff/pending)")
        else:
            print(f"FAIL {name}: {text}")
            self.failed += 1


def read_pending(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.lstrip().startswith("#"):
                    keys.add(line.split()[0])
    return keys


def check_utilization(report, design, settings, sizes):
    margin = float(settings["CORE_MARGIN"])
    left, bottom, right, top = design["die"]
    core = (right - left - 2 * margin) * (top - bottom - 2 * margin)
    filled = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        filled += width * height
    target = float(settings["CORE_UTILIZATION"])
    value = 100.0 * filled / core
    report.line("utilization", abs(value - target) <= UTILIZATION_TOLERANCE,
                f"{value:.2f}% of the core (cells, taps and macros), target {target:g}% +/- {UTILIZATION_TOLERANCE:g}")


def check_placed(report, design):
    loose = [name for name, component in design["components"].items() if component["status"] is None]
    report.line("placed", not loose, f"{len(loose)} of {len(design['components'])} components unplaced"
                + (f", such as {loose[0]}" if loose else ""))


def check_keepouts(report, design, settings, sizes, macros):
    keepout = float(settings["MACRO_KEEPOUT"])
    zones = [(name, box(design["components"][name], sizes)) for name in macros]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["status"] is None:
            continue
        x1, y1, x2, y2 = box(component, sizes)
        for macro, (mx1, my1, mx2, my2) in zones:
            if x1 < mx2 + keepout - 1e-6 and x2 > mx1 - keepout + 1e-6 and y1 < my2 + keepout - 1e-6 and y2 > my1 - keepout + 1e-6:
                intruders.append(f"{name} at {macro}")
                break
    overlaps = []
    for index, (first, (ax1, ay1, ax2, ay2)) in enumerate(zones):
        for second, (bx1, by1, bx2, by2) in zones[index + 1:]:
            if ax1 < bx2 and ax2 > bx1 and ay1 < by2 and ay2 > by1:
                overlaps.append(f"{first} and {second}")
    report.line("keepouts", not intruders and not overlaps,
                f"{len(intruders)} cells within {keepout:g} um of {len(zones)} macros, {len(overlaps)} overlapping macros"
                + (f", such as {(intruders + overlaps)[0]}" if intruders or overlaps else ""))


def side_of(location, die):
    x, y = location
    left, bottom, right, top = die
    distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    rules = [rule.split("=") for rule in settings["PIN_SIDES"].split()]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin.get("special"):
            continue
        base = name.split("[")[0]
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if pin["location"] is None:
            unplaced.append(name)
        elif wanted is not None and side_of(pin["location"], design["die"]) != wanted:
            wrong.append(f"{name} on {side_of(pin['location'], design['die'])}, planned {wanted}")
    report.line("pin_sides", not wrong and not unplaced,
                f"{len(wrong)} pins off their planned edge, {len(unplaced)} unplaced"
                + (f", such as {(wrong + unplaced)[0]}" if wrong or unplaced else ""))


def check_orientations(report, design, settings, macros):
    wrong = []
    planned = 0
    for rule in settings["PLANNED_ORIENTATIONS"].split():
        pattern, orientations = rule.split("=")
        orientations = orientations.split(",")
        chosen = [name for name in macros if name == pattern or design["components"][name]["master"] == pattern]
        if not chosen:
            wrong.append(f"{pattern} matches no macro")
            continue
        chosen.sort(key=lambda name: design["components"][name]["location"])
        for index, name in enumerate(chosen):
            actual = ORIENTATIONS[design["components"][name]["orientation"]]
            expected = orientations[index % len(orientations)]
            planned += 1
            if actual != expected:
                wrong.append(f"{name} in {actual}, planned {expected}")
    unplanned = len(macros) - planned
    report.line("orientations", not wrong and unplanned == 0,
                f"{len(wrong)} of {planned} planned macros differ, {unplanned} macros without a plan"
                + (f", such as {wrong[0]}" if wrong else ""))


def check_layers(report, design, settings, limits):
    allowed = limits["routing"]["top_layer"]
    highest = settings["MAX_ROUTING_LAYER"]
    over = [name for name, pin in design["pins"].items() if not pin.get("special")
            and any(LAYERS.index(layer) > LAYERS.index(allowed) for layer in pin["layers"])]
    passed = LAYERS.index(highest) <= LAYERS.index(allowed) and not over
    report.line("layers", passed, f"signal routing up to {highest} in the settings, {len(over)} pins above {allowed}, limit {allowed}")


def check_outline(report, design):
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    report.line("outline", abs(aspect - 2.0) <= 2.0 * ASPECT_TOLERANCE, f"die {right - left:.3f} x {top - bottom:.3f} um, {aspect:.4f}:1")


def check_channels(report, design, settings, sizes, blocks):
    limit = float(settings["CHANNEL_LIMIT"])
    boxes = [box(design["components"][name], sizes) for name in blocks]
    left, bottom, right, top = design["die"]
    margins = {
        "west": min(b[0] for b in boxes) - left,
        "east": right - max(b[2] for b in boxes),
        "south": min(b[1] for b in boxes) - bottom,
        "north": top - max(b[3] for b in boxes),
    }
    middle = (bottom + top) / 2
    gaps = []
    for column in (lambda b: b[2] <= (left + right) / 2, lambda b: b[0] >= (left + right) / 2):
        lower = [b for b in boxes if column(b) and b[3] <= middle + 1e-6]
        upper = [b for b in boxes if column(b) and b[1] >= middle - 1e-6]
        if lower and upper:
            gaps.append(min(b[1] for b in upper) - max(b[3] for b in lower))
    if len(gaps) != 2:
        report.line("channels", False, f"found {len(gaps)} of the 2 channel arms between the partition rows")
        return
    passed = all(0 <= value <= limit for value in list(margins.values()) + gaps)
    text = ", ".join(f"{side} margin {value:.2f}" for side, value in margins.items())
    report.line("channels", passed, f"{text}, channel arms {gaps[0]:.2f} and {gaps[1]:.2f} um, limit {limit:g} um")


def next_link(net, chain, loads, drivers, design):
    """The SI pins or the scan output that a net reaches, directly or through buffers and inverters."""
    found = []
    waiting = [net]
    seen = set()
    while waiting:
        current = waiting.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for component, pin in loads.get(current, []):
            if component == "PIN":
                if pin == f"scan_out[{chain}]":
                    found.append((component, pin))
            elif pin == "SI":
                found.append((component, pin))
            elif pin == "A" and design["components"][component]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                waiting.append(drivers.get((component, "Y")))
    return found


def check_chains(report, design, settings):
    chains = settings["SCAN_CHAINS"].split()
    count = sum(int(value) for value in chains[1::2])
    offset = int(settings.get("SCAN_PORT_OFFSET", "0"))
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))
    for name, pin in design["pins"].items():
        if pin["net"]:
            loads.setdefault(pin["net"], []).append(("PIN", name))
    stitched = [connection for connections in design["nets"].values() for connection in connections if connection[1] == "SI"]
    if not stitched:
        report.line("chains", False, "no SI pin is connected: the chains are not stitched")
        return
    lengths = []
    broken = []
    for chain in range(offset, offset + count):
        start = design["pins"].get(f"scan_in[{chain}]")
        if not start or not start["net"]:
            broken.append(f"scan_in[{chain}] missing")
            continue
        net = start["net"]
        flops = 0
        while True:
            found = next_link(net, chain, loads, drivers, design)
            if len(found) != 1:
                broken.append(f"chain {chain} has {len(found)} ways on from net {net}")
                break
            component, pin = found[0]
            if component == "PIN":
                break
            flops += 1
            if flops > len(stitched):
                broken.append(f"chain {chain} loops")
                break
            net = drivers.get((component, "QN"))
        lengths.append(flops)
    longest = max(lengths) if lengths else 0
    passed = not broken and len(lengths) == count and longest <= limit and len(stitched) == sum(lengths)
    report.line("chains", passed,
                f"{len(lengths)} of {count} chains traced, {sum(lengths)} of {len(stitched)} scan flops on them, "
                f"longest {longest}, limit {limit}" + (f", {broken[0]}" if broken else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("placed")
    parser.add_argument("--limits")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--set", action="append", default=[], help="override a setting, as NAME=VALUE")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    for item in arguments.set:
        name, value = item.split("=", 1)
        settings[name] = value
    level = settings["DESIGN_NAME"]
    with open(arguments.limits or f"signoff/{level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef") for vt in settings["ASAP7_USE_VT"].split()]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in settings["MACROS"].split()]
    lefs += settings.get("BLOCK_LEFS", "").split()
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.placed)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(sizes))
    if unknown:
        sys.exit(f"FAIL masters: no LEF size for {', '.join(unknown)}")

    macros = sorted(name for name, component in design["components"].items()
                    if component["master"] in settings["MACROS"].split() + settings.get("BLOCKS", "").split())
    blocks = [name for name in macros if design["components"][name]["master"] in settings.get("BLOCKS", "").split()]

    report = Report(level, read_pending(arguments.pending))
    check_placed(report, design)
    if blocks:
        check_outline(report, design)
        check_channels(report, design, settings, sizes, blocks)
    else:
        check_utilization(report, design, settings, sizes)
    check_keepouts(report, design, settings, sizes, macros)
    check_pins(report, design, settings)
    check_orientations(report, design, settings, macros)
    check_layers(report, design, settings, limits)
    check_chains(report, design, settings)
    print(f"{level}: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
