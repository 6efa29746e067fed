#!/usr/bin/env python3
"""Hold the routed levels to the targets that the sign-off does not measure.

Each check prints one line (the macro input check also one for each macro), and a miss fails
unless signoff/pending lists its key (LEVEL-targets-CHECK, or targets-ir-RAIL for the two
levels' drop together).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENTATIONS, read_lef_sizes, read_pending, read_settings, unescape  # noqa: E402

SLVT_LIMIT_PCT = 25.0
UTILIZATION_PCT = 66.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM = 8.0
# A gap wider than the channel limit must hold logic. We count it as logic where cells cover a
# twentieth of it or more, since the sparsest part of the top's spine holds about 12% and an
# unused gap next to nothing.
LOGIC_FILL = 0.05
IR_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# Pin edges from the plan's port table and floorplan. A partition's functional pins face the
# spine and its scan pins the channel, which is east and south in its own frame.
PIN_SIDES = {
    "kva_engine": [("clk", "S"), ("rst_n", "S"), ("axi_*", "S"), ("cmd_*", "S"), ("res_*", "E"),
                   ("ring_*", "W"), ("bist_*", "W"), ("scan_*", "W"), ("test_mode", "W")],
    "kva_attn": [("scan_*", "S"), ("test_mode", "S"), ("*", "E")],
}
PARTITION_ORIENTATIONS = {"u_attn0": "R0", "u_attn1": "MX", "u_attn2": "MY", "u_attn3": "R180"}

# where an edge of the N view lands in each placed orientation
MIRRORS = {
    "N": {},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FN": {"W": "E", "E": "W"},
    "FS": {"S": "N", "N": "S"},
}
FILLERS = ("FILLER", "TAPCELL", "DECAP")

# The collar mux is the one gate allowed between a functional register and a macro input.
# Buffers, inverters and the hold-fix delay cells carry a signal unchanged, so they do not count.
# The limit does not hold for the BIST side of the mux, whose registers and ports we know by the
# bist in their names (the partition's bist_* ports, u_bist and the top's part_bist_* registers).
TEST_MUX_GATES = 1
PASS_THROUGH = ("BUF", "INV", "HB", "CKINVDC")
CLOCK_PINS = ("clk", "rclk", "wclk")
TEST_SOURCE = re.compile(r"bist", re.IGNORECASE)

# Spare modules, from the plan's Spare cells section: the cells of one module by kit name without
# the threshold suffix, the fewest modules a level holds, and the farthest any register of the
# level may stand from the nearest module's centre, measured along x plus y.
SPARE_PREFIX = "spare_"
SPARE_MODULE = {"INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1, "AO22x1": 1, "XOR2x1": 1,
                "DFFASRHQNx1": 1, "TIELOx1": 1, "TIEHIx1": 1}
SPARE_TIES = ("TIELOx1", "TIEHIx1")
PLANNED_SPARES = {"kva_attn": 30, "kva_engine": 50}
SPARE_REACH_UM = {"kva_attn": 40.0, "kva_engine": 40.0}

# Clock gates of each level, from the plan's Clock gates section. The partition's table gives
# 22 + 8 B gates (B = 2), which clock about a fifth of its registers and every memory clock pin.
# The top gates its five memory clock pins alone, so the share of registers is the partition's
# figure only. Each memory's gate stands beside its pin with one clock buffer between. The gated
# sinks (GATED_GROUPS, rows of the clock report) stay within the tree's skew bound (CTS_MAX_SKEW)
# of the ungated registers: the partition's gated registers, and at the top, where every gated
# sink is a memory clock pin, the memories too.
PLANNED_GATES = {"kva_attn": 38, "kva_engine": 5}
GATED_SHARE_PCT = {"kva_attn": 20.0}
GATED_GROUPS = {"kva_attn": ("gated registers",), "kva_engine": ("gated registers", "memories")}
REQUIRED_GROUPS = {"kva_attn": ("gated registers", "ungated registers"), "kva_engine": ("memories", "ungated registers")}
MEMORY_GATE_BUFFERS = 1
MEMORY_GATE_DISTANCE_UM = 5.0
CLOCK_CORNERS = ("ss", "tt", "ff")


def read_routed_def(path):
    """Die, components, pins and net connections of a DEF; the wiring is skipped, since it is most of the file."""
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(value / design["dbu"] for value in numbers[:4])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "nets":
                net = read_net_line(line, net, design["nets"])
                continue
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            if section == "components":
                design["components"][unescape(words[1])] = component_of(words, design["dbu"])
            else:
                design["pins"][unescape(words[1])] = pin_of(words, design["dbu"])
    if "die" not in design or not design["components"]:
        sys.exit(f"FAIL read: no die or no components in {path}")
    return design


def read_net_line(line, net, nets):
    """Add one line's connections to the current net; returns the net still collecting, or None."""
    text = line.strip()
    if text.startswith("- "):
        words = text.split(maxsplit=2)
        net = unescape(words[1])
        nets[net] = []
        text = words[2] if len(words) > 2 else ""
    elif net is None or not text.startswith("("):
        return None
    ended = re.search(r"(^|\s)[+;]", text)
    if ended:
        text = text[:ended.start()]
    nets[net].extend((unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
    return None if ended else net


def component_of(words, dbu):
    component = {"master": words[2], "location": None, "orientation": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            component["location"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
            component["orientation"] = words[index + 5]
    return component


def pin_of(words, dbu):
    pin = {"location": None, "special": "SPECIAL" in words, "direction": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            pin["location"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
    return pin


def read_pin_edges(paths):
    """The edge of each macro's N view that its signal pins touch, from its LEF."""
    edges = {}
    for path in paths:
        name = size = pin = None
        power = False
        rects = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, size, rects = words[1], None, []
                elif words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin, power = words[1], False
                elif pin and words[:1] == ["USE"]:
                    power = words[1] in ("POWER", "GROUND")
                elif pin and words[:1] == ["RECT"] and not power:
                    rects.append([float(value) for value in words[1:5]])
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name] and size and rects:
                    width, height = size
                    touches = {
                        "W": sum(rect[0] <= 0.05 for rect in rects),
                        "E": sum(rect[2] >= width - 0.05 for rect in rects),
                        "S": sum(rect[1] <= 0.05 for rect in rects),
                        "N": sum(rect[3] >= height - 0.05 for rect in rects),
                    }
                    edges[name] = max(touches, key=touches.get)
    return edges


def read_pin_directions(paths):
    """Signal pins of each cell with their direction, and the cells that have a clock pin."""
    directions = {}
    clocked = set()
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    directions[name] = {}
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif pin and words[:1] == ["DIRECTION"]:
                    directions[name][pin] = words[1]
                elif pin and words[:2] == ["USE", "CLOCK"]:
                    clocked.add(name)
                elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    directions[name].pop(pin, None)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
    return directions, clocked


def box(component, sizes):
    width, height = sizes[component["master"]]
    x, y = component["location"]
    return (x, y, x + width, y + height)


def side_of(location, die):
    x, y = location
    left, bottom, right, top = die
    distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
    return min(distances, key=distances.get)


class Report:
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


def check_slvt(report, design, hard):
    cells = [component["master"] for component in design["components"].values()
             if component["master"] not in hard and not component["master"].startswith(FILLERS)]
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * slvt / max(len(cells), 1)
    report.line("slvt", bool(cells) and share <= SLVT_LIMIT_PCT,
                f"{slvt} of {len(cells)} cells SLVT, {share:.2f}%, limit {SLVT_LIMIT_PCT:g}% (taps and fillers left out)")


def check_utilization(report, design, settings, sizes, hard):
    margin = float(settings["CORE_MARGIN"])
    left, bottom, right, top = design["die"]
    core = (right - left - 2 * margin) * (top - bottom - 2 * margin)
    cells = taps = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        width, height = sizes[master]
        if master in hard:
            macros += width * height
        elif master.startswith("TAPCELL"):
            taps += width * height
        elif not master.startswith(FILLERS):
            cells += width * height
    value = 100.0 * (cells + taps + macros) / core
    logic = 100.0 * cells / (core - macros)
    report.line("utilization", value >= UTILIZATION_PCT - UTILIZATION_TOLERANCE,
                f"{value:.2f}% of the core in cells, taps and macros (the plan's count), at least "
                f"{UTILIZATION_PCT:g}% - {UTILIZATION_TOLERANCE:g}; cells alone fill {logic:.2f}% of the core outside the macros")


def facing(first, second, direction):
    """The gap from box first to box second in a direction, or None where they do not face."""
    ax1, ay1, ax2, ay2 = first
    bx1, by1, bx2, by2 = second
    if direction in ("W", "E"):
        if min(ay2, by2) - max(ay1, by1) <= 0:
            return None
        gap = bx1 - ax2 if direction == "E" else ax1 - bx2
        span = (max(ay1, by1), min(ay2, by2))
    else:
        if min(ax2, bx2) - max(ax1, bx1) <= 0:
            return None
        gap = by1 - ay2 if direction == "N" else ay1 - by2
        span = (max(ax1, bx1), min(ax2, bx2))
    return (gap, span) if gap >= -1e-6 else None


def gap_box(first, gap, span, direction):
    ax1, ay1, ax2, ay2 = first
    if direction == "E":
        return (ax2, span[0], ax2 + gap, span[1])
    if direction == "W":
        return (ax1 - gap, span[0], ax1, span[1])
    if direction == "N":
        return (span[0], ay2, span[1], ay2 + gap)
    return (span[0], ay1 - gap, span[1], ay1)


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def neighbours(name, boxes, die):
    """The nearest box, or the die edge, on each side of a box, with the gap and their common span."""
    left, bottom, right, top = die
    x1, y1, x2, y2 = boxes[name]
    found = {}
    walls = {"W": (x1 - left, (y1, y2)), "E": (right - x2, (y1, y2)), "S": (y1 - bottom, (x1, x2)), "N": (top - y2, (x1, x2))}
    for direction in ("W", "E", "S", "N"):
        best = ("die edge",) + walls[direction]
        for other, other_box in boxes.items():
            if other == name:
                continue
            result = facing(boxes[name], other_box, direction)
            if result and result[0] < best[1]:
                best = (other,) + result
        found[direction] = best
    return found


def check_channels(report, design, sizes, hard):
    """Every gap between facing macros, partitions and the die edge is a channel within the limit or holds logic."""
    boxes = {name: box(component, sizes) for name, component in design["components"].items() if component["master"] in hard}
    cells = [box(component, sizes) for component in design["components"].values()
             if component["master"] not in hard and not component["master"].startswith(FILLERS)]
    channels = []
    regions = []
    for name in boxes:
        for direction, (other, gap, span) in neighbours(name, boxes, design["die"]).items():
            if gap <= 1e-6 or (other != "die edge" and other < name):
                continue
            if gap <= CHANNEL_LIMIT_UM + 1e-6:
                channels.append((gap, f"{name} to {other}"))
                continue
            region = gap_box(boxes[name], gap, span, direction)
            area = (region[2] - region[0]) * (region[3] - region[1])
            filled = sum(overlap_area(region, cell) for cell in cells
                         if cell[0] < region[2] and cell[2] > region[0] and cell[1] < region[3] and cell[3] > region[1])
            regions.append((filled / area, gap, f"{name} to {other}"))
    if not channels and not regions:
        report.line("channels", False, f"no gap found among {len(boxes)} macros")
        return
    widest = max(channels, default=(0.0, "none"))
    empty = sorted((item for item in regions if item[0] < LOGIC_FILL), key=lambda item: item[1])
    sparsest = min(regions, default=(1.0, 0.0, "none"))
    report.line("channels", not empty,
                f"{len(channels)} channels, widest {widest[0]:.2f} um ({widest[1]}), limit {CHANNEL_LIMIT_UM:g} um; "
                f"{len(regions)} wider gaps, sparsest {sparsest[0]:.0%} filled ({sparsest[1]:.2f} um, {sparsest[2]})"
                + (f", {len(empty)} under {LOGIC_FILL:.0%} filled, such as {empty[0][2]}" if empty else ""))


def check_pin_sides(report, design, level):
    rules = PIN_SIDES[level]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        base = name.split("[")[0]
        wanted = next((side for pattern, side in rules if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        count += 1
        actual = side_of(pin["location"], design["die"])
        if wanted and actual != wanted:
            wrong.append(f"{name} on {actual}, planned {wanted}")
    report.line("pin_sides", count > 0 and not wrong,
                f"{len(wrong)} of {count} pins off their planned edge" + (f", such as {wrong[0]}" if wrong else ""))


def check_orientations(report, design, settings, sizes, hard, pin_edges):
    """Each macro in its planned orientation, with its pins facing neither the die edge nor another block."""
    planned = dict(PARTITION_ORIENTATIONS) if settings.get("BLOCKS") else {}
    for rule in settings["PLANNED_ORIENTATIONS"].split():
        pattern, choices = rule.split("=")
        if pattern in PARTITION_ORIENTATIONS:
            continue
        chosen = sorted((name for name, component in design["components"].items() if component["master"] == pattern),
                        key=lambda name: design["components"][name]["location"])
        for index, name in enumerate(chosen):
            planned[name] = choices.split(",")[index % len(choices.split(","))]
    macros = sorted(name for name, component in design["components"].items() if component["master"] in hard)
    boxes = {name: box(design["components"][name], sizes) for name in macros}
    wrong = []
    for name in macros:
        component = design["components"][name]
        actual = ORIENTATIONS.get(component["orientation"], component["orientation"])
        if name not in planned:
            wrong.append(f"{name} has no planned orientation")
        elif actual != planned[name]:
            wrong.append(f"{name} in {actual}, planned {planned[name]}")
        if component["master"] not in pin_edges:
            continue
        if component["orientation"] not in MIRRORS:
            wrong.append(f"{name} turned to {actual}")
            continue
        edge = MIRRORS[component["orientation"]].get(pin_edges[component["master"]], pin_edges[component["master"]])
        other, gap, _ = neighbours(name, boxes, design["die"])[edge]
        limit = CHANNEL_LIMIT_UM if other == "die edge" else float(settings["MACRO_KEEPOUT"])
        if gap < limit:
            wrong.append(f"{name} has its pins {gap:.2f} um from the {other}")
    report.line("orientations", bool(macros) and not wrong,
                f"{len(wrong)} faults in the orientation or pin access of {len(macros)} macros" + (f", such as {wrong[0]}" if wrong else ""))


class Cone:
    """The fan-in of a net back to registers, ports, ties and hard blocks, counting the gates on the way."""

    def __init__(self, design, directions, clocked, hard):
        self.design = design
        self.clocked = clocked
        self.hard = hard
        self.drivers = {}
        self.inputs = {}
        self.sinks = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                master = design["components"][instance]["master"]
                direction = directions.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                elif direction == "INPUT":
                    self.inputs.setdefault(instance, []).append(net)
                    self.sinks[(instance, pin)] = net
        self.found = {}
        self.open = set()

    def source(self, name, text):
        kind = "test" if TEST_SOURCE.search(name) else "function"
        return {kind: (0, (text,))}

    def worst(self, net):
        """Most gates from each kind of source (function, test, constant, undriven) to a net, with the path."""
        if net in self.found:
            return self.found[net]
        if net in self.open:
            sys.exit(f"FAIL test_mux: combinational loop through net {net}")
        self.open.add(net)
        driver = self.drivers.get(net)
        if driver is None:
            result = {"undriven": (0, (f"net {net} with no driver",))}
        elif driver[0] == "PIN":
            result = self.source(driver[1], f"port {driver[1]}")
        else:
            instance, pin = driver
            master = self.design["components"][instance]["master"]
            inputs = self.inputs.get(instance, [])
            label = f"{instance} ({master.split('_ASAP7')[0]})"
            if master in self.clocked or master in self.hard:
                result = self.source(instance, f"{instance}/{pin} ({master.split('_ASAP7')[0]})")
            elif not inputs:
                result = {"constant": (0, (label,))}
            else:
                gate = 0 if master.startswith(PASS_THROUGH) else 1
                result = {}
                for load in inputs:
                    for kind, (gates, path) in self.worst(load).items():
                        if kind not in result or gates + gate > result[kind][0]:
                            result[kind] = (gates + gate, path + (label,) if gate else path)
        self.open.discard(net)
        self.found[net] = result
        return result


def gates_text(count):
    return f"{count} gate" if count == 1 else f"{count} gates"


def check_test_mux(report, design, directions, clocked, macros, hard):
    """Gates between every macro input and the functional registers behind it, at most the collar mux."""
    sys.setrecursionlimit(20000)
    cone = Cone(design, directions, clocked, hard)
    instances = sorted(name for name, component in design["components"].items() if component["master"] in macros)
    faults = []
    pins = 0
    for instance in instances:
        master = design["components"][instance]["master"]
        worst = None
        test_worst = 0
        for pin, direction in sorted(directions.get(master, {}).items()):
            if direction != "INPUT" or pin in CLOCK_PINS:
                continue
            pins += 1
            net = cone.sinks.get((instance, pin))
            if net is None:
                faults.append(f"{instance}/{pin} unconnected")
                continue
            result = cone.worst(net)
            if "undriven" in result:
                faults.append(f"{instance}/{pin} from {result['undriven'][1][0]}")
            gates, path = result.get("function", (-1, ()))
            if gates > TEST_MUX_GATES:
                faults.append(f"{instance}/{pin} {gates_text(gates)}: {' > '.join(path)}")
            test_worst = max(test_worst, result.get("test", (0, ()))[0])
            if worst is None or gates > worst[0]:
                worst = (gates, pin, path)
        if worst is None:
            faults.append(f"{instance} has no input pins in its LEF")
            continue
        gates, pin, path = worst
        source = f"{gates_text(gates)} from " + " > ".join(path) if gates >= 0 else "no functional register"
        print(f"  {instance} ({master}): worst {pin}, {source}; up to {gates_text(test_worst)} from the BIST side")
    for fault in faults[:20]:
        print(f"  miss: {fault}")
    report.line("test_mux", bool(instances) and not faults,
                f"{len(faults)} of {pins} input pins of {len(instances)} macros have more than {gates_text(TEST_MUX_GATES)} "
                f"after a functional register or no driver, limit {TEST_MUX_GATES}")


def kit_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def check_spares(report, design, directions, level):
    """Spare modules against the plan: complete, inputs tied within the module, flop clocked, within reach of every register."""
    modules = {}
    for name, component in design["components"].items():
        found = re.match(rf"{SPARE_PREFIX}(\d+)_", name)
        if found:
            modules.setdefault(found.group(1), []).append((name, component))
    drivers = {}
    connections = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            connections[(instance, pin)] = net
            master = design["components"].get(instance, {}).get("master")
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = instance
    faults = []
    centres = []
    used = []
    tied_out = []
    for module, members in sorted(modules.items(), key=lambda item: int(item[0])):
        # A module whose gates a metal change has taken is used, and no longer counts as free.
        taken = []
        for name, component in members:
            if kit_name(component["master"]) in SPARE_TIES:
                for pin, direction in directions.get(component["master"], {}).items():
                    net = connections.get((name, pin))
                    if direction == "OUTPUT" and net and any(not instance.startswith(f"{SPARE_PREFIX}{module}_")
                                                             for instance, _ in design["nets"][net]):
                        tied_out.append(f"{net} ({len(design['nets'][net])} pins)")
                continue
            for pin, direction in directions.get(component["master"], {}).items():
                net = connections.get((name, pin))
                if direction == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                    taken.append(name)
        if taken:
            used.append(f"{SPARE_PREFIX}{module} ({', '.join(taken)})")
            continue
        counts = {}
        for _, component in members:
            counts[kit_name(component["master"])] = counts.get(kit_name(component["master"]), 0) + 1
        for cell in sorted(set(counts) | set(SPARE_MODULE)):
            if counts.get(cell, 0) != SPARE_MODULE.get(cell, 0):
                faults.append(f"{SPARE_PREFIX}{module} has {counts.get(cell, 0)} {cell}, planned {SPARE_MODULE.get(cell, 0)}")
        for name, component in members:
            master = component["master"]
            if kit_name(master) in SPARE_TIES:
                continue
            for pin, direction in directions.get(master, {}).items():
                net = connections.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None and len(design["nets"][net]) > 1:
                        faults.append(f"{name}/{pin} drives {net}")
                elif net is None:
                    faults.append(f"{name}/{pin} unconnected")
                elif pin == "CLK":
                    driver = drivers.get(net, "")
                    if net not in design["pins"] and (not driver or driver.startswith(SPARE_PREFIX)):
                        faults.append(f"{name}/CLK on {net}, which no clock drives")
                else:
                    driver = drivers.get(net, "")
                    if not (driver.startswith(f"{SPARE_PREFIX}{module}_")
                            and kit_name(design["components"][driver]["master"]) in SPARE_TIES):
                        faults.append(f"{name}/{pin} on {net}, not on a tie cell of its module")
        xs = [component["location"][0] for _, component in members]
        ys = [component["location"][1] for _, component in members]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    registers = [(name, component["location"]) for name, component in design["components"].items()
                 if component["master"].startswith(("SDFH", "DFF")) and not name.startswith(SPARE_PREFIX)]
    worst = (0.0, None)
    beyond = 0
    if centres:
        for name, (x, y) in registers:
            distance = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
            if distance > SPARE_REACH_UM[level]:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name)
    if beyond:
        faults.append(f"{beyond} registers beyond {SPARE_REACH_UM[level]:g} um, farthest {worst[1]} at {worst[0]:.1f} um")
    for fault in faults[:20]:
        print(f"  miss: {fault}")
    for module in used:
        print(f"  used: {module}")
    for net in tied_out:
        print(f"  tie in use: {net}")
    cells = sum(len(members) for members in modules.values())
    free = len(modules) - len(used)
    report.line("spares", free >= PLANNED_SPARES[level] and bool(registers) and not faults,
                f"{len(modules)} modules of {cells} cells, {len(used)} used by a change, {free} free, at least "
                f"{PLANNED_SPARES[level]} planned; {len(faults)} faults; farthest of {len(registers)} registers "
                f"{worst[0]:.1f} um from a free module, limit {SPARE_REACH_UM[level]:g} um")


def read_drop(folder, rail):
    path = os.path.join(folder, f"{rail}.log")
    if not os.path.isfile(path):
        return None, f"no report {path}"
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text)
    if not found:
        return None, f"no percentage drop in {path}"
    return float(found.group(1)), path


def check_ir(arguments, pending):
    report = Report("targets-ir", pending)
    for rail in RAILS:
        partition, partition_note = read_drop(arguments.partition, rail)
        top, top_note = read_drop(arguments.top, rail)
        if partition is None or top is None:
            report.line(rail, False, "; ".join(note for value, note in ((partition, partition_note), (top, top_note)) if value is None))
            continue
        total = partition + top
        report.line(rail, total <= IR_LIMIT_PCT,
                    f"worst static drop {partition:.2f}% in the partition and {top:.2f}% at the top, {total:.2f}% together, limit {IR_LIMIT_PCT:g}%")
    return report


def check_level(arguments, pending):
    level = arguments.level
    settings = read_settings(arguments.settings or f"flow/{level}.mk")
    for item in arguments.set:
        name, value = item.split("=", 1)
        settings[name] = value
    if settings["DESIGN_NAME"] != level or level not in PIN_SIDES:
        sys.exit(f"FAIL settings: {level} is not a level of the plan")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef") for vt in settings["ASAP7_USE_VT"].split()]
    macro_lefs = [os.path.join(platform, f"{macro}.lef") for macro in settings["MACROS"].split()]
    sizes = read_lef_sizes(lefs + macro_lefs + settings.get("BLOCK_LEFS", "").split())
    pin_edges = read_pin_edges(macro_lefs)
    directions, clocked = read_pin_directions(lefs + macro_lefs + settings.get("BLOCK_LEFS", "").split())
    design = read_routed_def(arguments.def_file or f"build/{level}/final.def")
    unknown = sorted({component["master"] for component in design["components"].values()} - set(sizes))
    if unknown:
        sys.exit(f"FAIL masters: no LEF size for {', '.join(unknown)}")
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    if unplaced:
        sys.exit(f"FAIL placed: {len(unplaced)} components unplaced, such as {unplaced[0]}")
    hard = set(settings["MACROS"].split() + settings.get("BLOCKS", "").split())

    report = Report(f"{level}-targets", pending)
    check_slvt(report, design, hard)
    if not settings.get("BLOCKS"):
        check_utilization(report, design, settings, sizes, hard)
    check_channels(report, design, sizes, hard)
    check_pin_sides(report, design, level)
    check_orientations(report, design, settings, sizes, hard, pin_edges)
    check_test_mux(report, design, directions, clocked, set(settings["MACROS"].split()), hard)
    check_spares(report, design, directions, level)
    return report


def read_clock_report(path):
    """Rows, gate count and memory gate rows of one corner's clock report (flow/clock_report.tcl)."""
    if not os.path.isfile(path):
        return None, f"no clock report {path}"
    report = {"rows": {}, "gates": None, "memory_pins": {}}
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            row = re.match(r"^(\S.*?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", text)
            gates = re.match(r"^clock gates: (\d+), with (\d+) sinks behind them, (\d+) of them memory clock pins$", text)
            memory = re.match(r"^memory clock pin (\S+)\s+gate (\S+), (\d+) buffers between, ([\d.]+) um apart$", text)
            if gates:
                report["gates"] = tuple(int(value) for value in gates.groups())
            elif memory:
                pin, gate, buffers, distance = memory.groups()
                report["memory_pins"][unescape(pin)] = (unescape(gate), int(buffers), float(distance))
            elif row and not text.startswith("group"):
                count, least, mean, most, spread = row.groups()[1:]
                report["rows"][row.group(1)] = (int(count), float(least), float(mean), float(most))
    if report["gates"] is None:
        return None, f"no clock gate line in {path}"
    return report, path


def memory_clock_pins(design, macros):
    """The clock pins of the level's memories that a net reaches, as INSTANCE/PIN."""
    pins = set()
    for connections in design["nets"].values():
        for instance, pin in connections:
            if pin in CLOCK_PINS and design["components"].get(instance, {}).get("master") in macros:
                pins.add(f"{instance}/{pin}")
    return pins


def check_clocks(arguments, pending):
    """Clock-gating share, each memory's gate beside its clock pin, and the gated registers' skew."""
    level = arguments.level
    settings = read_settings(arguments.settings or f"flow/{level}.mk")
    report = Report(f"{level}-targets", pending)
    if level not in PLANNED_GATES:
        print(f"SKIP {level}-targets-gating: the plan gates no clock at this level (Clock gates), so there is nothing to hold")
        return report
    bound = float(settings["CTS_MAX_SKEW"])
    folder = arguments.reports or f"build/{level}/reports"
    corners = {}
    for corner in CLOCK_CORNERS:
        found, note = read_clock_report(os.path.join(folder, f"clock.level.{corner}.txt"))
        if found is None:
            report.line("gating", False, note)
            return report
        corners[corner] = found
    clock = f"clk {level}"
    first = corners[CLOCK_CORNERS[0]]
    missing = [f"{corner}: {clock} {group}" for corner, found in corners.items()
               for group in REQUIRED_GROUPS[level] if f"{clock} {group}" not in found["rows"]]
    if missing:
        report.line("gating", False, "no row for " + ", ".join(missing))
        return report

    gates = first["gates"][0]
    gated = first["rows"].get(f"{clock} gated registers", (0,))[0]
    ungated = first["rows"][f"{clock} ungated registers"][0]
    share = 100.0 * gated / max(gated + ungated, 1)
    planned = PLANNED_GATES[level]
    least_share = GATED_SHARE_PCT.get(level)
    text = f"{gates} clock gates (plan {planned}), clocking {gated} of {gated + ungated} registers, {share:.1f}%"
    if least_share is not None:
        text += f", at least {least_share:g}%"
    report.line("gating", gates == planned and (least_share is None or share >= least_share), text)

    design = read_routed_def(arguments.def_file or f"build/{level}/final.def")
    expected = memory_clock_pins(design, set(settings["MACROS"].split()))
    rows = first["memory_pins"]
    faults = [f"{pin} behind no clock gate" for pin in sorted(expected - set(rows))]
    faults += [f"{pin} is no memory clock pin of the layout" for pin in sorted(set(rows) - expected)]
    owners = {}
    for pin, (gate, buffers, distance) in sorted(rows.items()):
        owners.setdefault(gate, []).append(pin)
        if buffers > MEMORY_GATE_BUFFERS:
            faults.append(f"{pin} has {buffers} buffers after {gate}")
        if distance > MEMORY_GATE_DISTANCE_UM:
            faults.append(f"{pin} is {distance:.1f} um from {gate}")
    faults += [f"{gate} clocks {len(pins)} memory pins" for gate, pins in sorted(owners.items()) if len(pins) > 1]
    farthest = max((distance for gate, buffers, distance in rows.values()), default=0.0)
    for fault in faults[:20]:
        print(f"  miss: {fault}")
    report.line("memory_gates", bool(expected) and not faults,
                f"{len(faults)} faults among {len(expected)} memory clock pins, each to have a gate of its own with at most "
                f"{MEMORY_GATE_BUFFERS} buffer between, within {MEMORY_GATE_DISTANCE_UM:g} um (farthest {farthest:.1f} um)")

    worst = (0.0, "")
    texts = []
    for corner, found in corners.items():
        rows = [found["rows"][f"{clock} {group}"] for group in GATED_GROUPS[level] if f"{clock} {group}" in found["rows"]]
        gated_least = min(row[1] for row in rows)
        gated_most = max(row[3] for row in rows)
        _, free_least, _, free_most = found["rows"][f"{clock} ungated registers"]
        apart = max(gated_most - free_least, free_most - gated_least)
        texts.append(f"{corner} {apart:.1f}")
        memories = found["rows"].get(f"{clock} memories")
        if memories:
            print(f"  {corner}: memory clock pins {memories[1]:.1f} to {memories[3]:.1f} ps, registers "
                  f"{min(gated_least, free_least):.1f} to {max(gated_most, free_most):.1f} ps")
        if apart > worst[0]:
            worst = (apart, corner)
    report.line("gated_skew", worst[0] <= bound,
                f"gated sinks ({', '.join(GATED_GROUPS[level])}) and ungated registers' clock arrivals at most "
                f"{worst[0]:.1f} ps apart ({', '.join(texts)} ps), limit {bound:g} ps")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pending", default="signoff/pending")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level")
    level.add_argument("level")
    level.add_argument("--settings")
    level.add_argument("--def", dest="def_file")
    level.add_argument("--set", action="append", default=[], help="override a setting, as NAME=VALUE")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("level")
    clocks.add_argument("--settings")
    clocks.add_argument("--def", dest="def_file")
    clocks.add_argument("--reports", help="folder of clock.level.CORNER.txt")
    drop = commands.add_parser("ir")
    drop.add_argument("--partition", default="build/signoff/kva_attn/ir")
    drop.add_argument("--top", default="build/signoff/kva_engine/ir")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    checks = {"level": check_level, "clocks": check_clocks, "ir": check_ir}
    report = checks[arguments.command](arguments, pending)
    print(f"{report.prefix}: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
