#!/usr/bin/env python3
"""Find a metal-only patch that takes a routed netlist to the function of a new synthesis netlist.

Both netlists are simulated on the same random values of their inputs, registers and macro
outputs. Registers pair by name. Each register whose next state or output port whose value
differs is a compare point that the change names. The patch is then searched among edits that
spare cells and tie nets can make: an input pin moved to a tie, or an input pin fed through a
spare gate whose other input is an existing net. The search takes the cheapest edit that mends
most points and breaks none, until every point matches.

    eco_find.py --base final.v --new netlist.v --liberty LIB... --out changes.json --report FILE

The patch is only a candidate: the stage proves the patched netlist afterwards.
"""

import argparse
import collections
import fnmatch
import gzip
import json
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# slices of the random values: ones with probability 1/2, 1/4, 3/4, 1/8, 7/8, 1/16, 15/16, 1/32
# points with at most this many inputs are checked on every assignment
EXHAUSTIVE_LIMIT = 26

BIASES = [(1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True),
          (5, False), (5, True), (1, False), (2, False), (3, False), (4, False), (5, True), (1, True)]


def fail(message):
    print(f"FAIL eco-find: {message}")
    sys.exit(1)


# Liberty: each cell's pins, output functions and whether it holds state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in inputs else m.group(1), text)
    text = text.replace("'", '"')
    text = re.sub(r"(?<![\w\]])1(?![\w\[])", str(MASK), text)
    return eval(f"lambda v: ({text}) & {MASK}")


# Verilog: modules flattened below the top, hierarchy joined with '/'
def split_bits(connection, widths):
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith("{"):
        bits = []
        for part in split_top(connection[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    if re.fullmatch(r"\d+'b[01xz]+", connection):
        return [f"1'b{bit}" for bit in connection.split("'b")[1]]
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]", connection)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    name = connection.split()[0] if connection.startswith("\\") else connection
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name = clean(match.group(1))
        body = match.group(3)
        widths = {}
        ports = []
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
            kind, bus, names = declaration.groups()
            for item in names.split(","):
                item = item.strip()
                if not item:
                    continue
                if bus:
                    high, low = [int(x) for x in re.findall(r"\d+", bus)]
                    widths[item] = (high, low)
                if kind != "wire":
                    ports.append(item)
                    directions[item] = kind
        instances = []
        assigns = []
        for statement in re.finditer(r"\bassign\s+(.*?)=(.*?);", body, re.S):
            left = split_bits(statement.group(1), widths)
            right = split_bits(statement.group(2), widths)
            assigns.extend(zip(left, right))
        for instance in re.finditer(r"(?:^|;|\n)\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((\s*\..*?)\)\s*;", body, re.S):
            cell, instance_name, connections = instance.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\\\S+|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[clean(pin.group(1))] = split_bits(pin.group(2), widths)
            instances.append((clean(cell), clean(instance_name), pins))
        port_bits = {}
        for port in ports:
            port_bits[clean(port)] = split_bits(port, widths)
        modules[name] = {"instances": instances, "assigns": assigns, "ports": port_bits,
                         "directions": {clean(k): v for k, v in directions.items()}}
    return modules


def flatten(modules, top):
    gates = []
    assigns = []

    def net_name(prefix, net):
        net = clean(net)
        if net.startswith("1'b"):
            return net
        return f"{prefix}{net}" if prefix else net

    def walk(module_name, prefix, binding):
        module = modules[module_name]

        def resolve(net):
            net = clean(net)
            if net in binding:
                return binding[net]
            return net_name(prefix, net)

        for left, right in module["assigns"]:
            assigns.append((resolve(left), resolve(right)))
        for cell, name, pins in module["instances"]:
            if cell in modules:
                child_binding = {}
                for port, bits in modules[cell]["ports"].items():
                    connected = pins.get(port, [])
                    if len(connected) != len(bits) and connected:
                        fail(f"{prefix}{name}: port {port} has {len(connected)} bits for {len(bits)}")
                    for port_bit, net in zip(bits, connected):
                        child_binding[port_bit] = resolve(net)
                walk(cell, f"{prefix}{name}/", child_binding)
            else:
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat[pin] = resolve(bits[0])
                    else:
                        # a block's bus, most significant bit first
                        for index, bit in enumerate(bits):
                            flat[f"{pin}[{len(bits) - 1 - index}]"] = resolve(bit)
                gates.append((cell, f"{prefix}{name}", flat))

    walk(top, "", {})
    top_ports = modules[top]["ports"]
    inputs = [bit for port, bits in top_ports.items() if modules[top]["directions"][port] == "input" for bit in bits]
    outputs = [bit for port, bits in top_ports.items() if modules[top]["directions"][port] == "output" for bit in bits]
    return gates, assigns, inputs, outputs


def register_key(instance):
    return re.sub(r"\$_[A-Z0-9_]+_?$", "", instance)


class Design:
    """A flat netlist with its gates in order of evaluation."""

    def __init__(self, path, top, liberty, held):
        modules = read_verilog(path)
        if top not in modules:
            fail(f"{path} has no module {top}")
        gates, assigns, self.inputs, self.outputs = flatten(modules, top)
        self.liberty = liberty
        self.held = held
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cells = {}
        self.registers = {}
        self.sources = {}
        unknown = []
        for cell, name, pins in gates:
            self.cells[name] = (cell, pins)
            info = liberty.get(cell)
            if info is None:
                unknown.append((cell, name, pins))
                continue
            for pin, net in pins.items():
                direction = info["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if info["sequential"] and "QN" in pins and "D" in pins:
                self.registers[register_key(name)] = name
        for net in self.inputs:
            self.driver[net] = ("<port>", net)
        for left, right in assigns:
            self.driver[left] = ("<assign>", right)
            self.loads[right].append(("<assign>", left))
        # macros and partitions: a pin is an output unless something else drives its net
        for cell, name, pins in unknown:
            for pin, net in pins.items():
                if net in self.driver and self.driver[net][0] != name:
                    self.loads[net].append((name, pin))
                else:
                    self.driver[net] = (name, pin)
                    self.sources[net] = f"M:{name}/{pin}"
        self.order = self.levelize()

    def levelize(self):
        order = []
        state = {}
        for name, (cell, pins) in self.cells.items():
            info = self.liberty.get(cell)
            if info is None or info["sequential"]:
                continue
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    if state.get(current) != 2:
                        state[current] = 2
                        order.append(current)
                    continue
                if state.get(current):
                    if state[current] == 1:
                        continue
                    continue
                state[current] = 1
                stack.append((current, True))
                current_cell, current_pins = self.cells[current]
                current_info = self.liberty[current_cell]
                for pin, net in current_pins.items():
                    if current_info["pins"].get(pin, ("input",))[0] == "output":
                        continue
                    source = self.driver.get(net)
                    if source and source[0] in self.cells:
                        source_info = self.liberty.get(self.cells[source[0]][0])
                        if source_info and not source_info["sequential"] and not state.get(source[0]):
                            stack.append((source[0], False))
        return order

    def source_value(self, net, values, randoms):
        """Value of a net that no combinational gate drives."""
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        source = self.driver.get(net)
        if source is None:
            return 0
        name, pin = source
        if name == "<port>":
            if net in self.held:
                return MASK if self.held[net] else 0
            return randoms(f"P:{net}")
        if name == "<assign>":
            return None
        if net in self.sources:
            return randoms(self.sources[net])
        cell = self.cells[name][0]
        info = self.liberty[cell]
        if info["sequential"]:
            key = register_key(name)
            if key in self.registers and pin == "QN":
                return ~randoms(f"R:{key}") & MASK
            return randoms(f"S:{name}/{pin}")
        return None

    def simulate(self, randoms, edits=None):
        """Value of every net; edits maps (instance, pin) to a function of the values."""
        edits = edits or {}
        values = {}

        def value(net):
            if net in values:
                return values[net]
            result = self.source_value(net, values, randoms)
            if result is None:
                source = self.driver.get(net)
                if source and source[0] == "<assign>":
                    result = value(source[1])
                else:
                    result = 0
            values[net] = result
            return result

        for name in self.order:
            cell, pins = self.cells[name]
            info = self.liberty[cell]
            inputs = {}
            for pin, net in pins.items():
                if info["pins"].get(pin, ("input",))[0] != "output":
                    edit = edits.get((name, pin))
                    inputs[pin] = edit(value) if edit else value(net)
            for pin, net in pins.items():
                direction, function = info["pins"].get(pin, ("input", None))
                if direction == "output" and function:
                    values[net] = info["compiled"][pin](inputs)
        return values, value

    def points(self, randoms, edits=None):
        values, value = self.simulate(randoms, edits)
        self.base_values = values
        self.base_value = value
        return self.collect(value, None, edits or {})

    def collect(self, value, changed, edits=None):
        result = {}
        edits = edits or {}
        for key, name in self.registers.items():
            cell, pins = self.cells[name]
            if changed is not None and not ({pins["D"], pins.get("SE"), pins.get("SI")} & changed):
                continue
            data = edits[(name, "D")](value) if (name, "D") in edits else value(pins["D"])
            if "SE" in pins:
                enable = value(pins["SE"])
                data = (enable & value(pins["SI"])) | (~enable & data)
            result[f"R:{key}"] = data & MASK
        for net in self.outputs:
            if changed is not None and net not in changed:
                continue
            result[f"O:{net}"] = value(net)
        return result

    def prepare(self):
        self.position = {name: index for index, name in enumerate(self.order)}
        self.cone_cache = {}

    def cone_values(self, nets, randoms, edits):
        """Values of some nets from their combinational fan-in alone."""
        key = tuple(nets)
        if key not in self.cone_cache:
            gates = set()
            for net in nets:
                gates |= fanin(self, net, limit=200)[0]
            self.cone_cache[key] = sorted(gates, key=self.position.get)
        gates = self.cone_cache[key]
        values = {}

        def value(net):
            if net in values:
                return values[net]
            result = self.source_value(net, values, randoms)
            if result is None:
                source = self.driver.get(net)
                result = value(source[1]) if source and source[0] == "<assign>" else 0
            values[net] = result
            return result

        for name in gates:
            cell, pins = self.cells[name]
            info = self.liberty[cell]
            inputs = {}
            for pin, net in pins.items():
                if info["pins"].get(pin, ("input",))[0] != "output":
                    edit = edits.get((name, pin))
                    inputs[pin] = edit(value) if edit else value(net)
            for pin, net in pins.items():
                direction, function = info["pins"].get(pin, ("input", None))
                if direction == "output" and function:
                    values[net] = info["compiled"][pin](inputs)
        return value

    def resimulate(self, edits):
        """Compare points that an edit changes, from the last full simulation."""
        overlay = {}

        def value(net):
            if net in overlay:
                return overlay[net]
            return self.base_value(net)

        affected = set()
        frontier = [name for name, _ in edits if name in self.position]
        for name, _ in edits:
            if name not in self.position:
                affected.add(name)
        while frontier:
            name = frontier.pop()
            if name in affected:
                continue
            affected.add(name)
            cell, pins = self.cells[name]
            info = self.liberty[cell]
            for pin, net in pins.items():
                if info["pins"].get(pin, ("input",))[0] != "output":
                    continue
                for load, _ in self.loads.get(net, []):
                    if load in self.position and load not in affected:
                        frontier.append(load)
        changed = set()
        for name in sorted((n for n in affected if n in self.position), key=self.position.get):
            cell, pins = self.cells[name]
            info = self.liberty[cell]
            inputs = {}
            for pin, net in pins.items():
                if info["pins"].get(pin, ("input",))[0] != "output":
                    edit = edits.get((name, pin))
                    inputs[pin] = edit(value) if edit else value(net)
            for pin, net in pins.items():
                direction, function = info["pins"].get(pin, ("input", None))
                if direction == "output" and function:
                    overlay[net] = info["compiled"][pin](inputs)
                    changed.add(net)
        self.last_overlay = overlay
        points = self.collect(value, changed, edits)
        # a register's own data pin as the edited pin
        for (name, pin), edit in edits.items():
            if name in self.position:
                continue
            key = register_key(name)
            if key in self.registers and pin == "D":
                points[f"R:{key}"] = edit(value) & MASK
        return points


def fanin(design, net, limit=40):
    """Gates and nets in the combinational fan-in of a net."""
    gates, nets = set(), set()
    frontier = [(net, 0)]
    while frontier:
        current, depth = frontier.pop()
        if current in nets or depth > limit:
            continue
        nets.add(current)
        source = design.driver.get(current)
        if not source or source[0] not in design.cells:
            if source and source[0] == "<assign>":
                frontier.append((source[1], depth))
            continue
        cell, pins = design.cells[source[0]]
        info = design.liberty.get(cell)
        if not info or info["sequential"]:
            continue
        gates.add(source[0])
        for pin, input_net in pins.items():
            if info["pins"].get(pin, ("input",))[0] != "output":
                frontier.append((input_net, depth + 1))
    return gates, nets


def point_net(design, point):
    kind, name = point.split(":", 1)
    if kind == "O":
        return [name]
    cell, pins = design.cells[design.registers[name]]
    return [pins["D"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the layout adds (scan)")
    parser.add_argument("--spare-gates", nargs="+", required=True, help="library cells that the spares offer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", required=True, help="the edits, one a line, for the layout stage")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    if not liberty:
        fail("no cells in the Liberty files")
    for cell, info in liberty.items():
        inputs = [pin for pin, (direction, _) in info["pins"].items() if direction != "output"]
        info["compiled"] = {pin: compile_function(function, inputs)
                            for pin, (direction, function) in info["pins"].items()
                            if direction == "output" and function}
    held = {}
    for item in arguments.hold:
        port, level = item.split("=")
        held[port] = int(level)

    base = Design(arguments.base, arguments.top, liberty, held)
    new = Design(arguments.new, arguments.top, liberty, held)

    generator = random.Random(arguments.seed)
    table = {}

    def randoms(name):
        """Random values in slices of one probability each, so that wide decodes also fire."""
        if name not in table:
            word = 0
            slice_bits = WIDTH // len(BIASES)
            for index, (depth, high) in enumerate(BIASES):
                bits = (1 << slice_bits) - 1
                for _ in range(depth):
                    bits &= generator.getrandbits(slice_bits)
                if high:
                    bits = ~bits & ((1 << slice_bits) - 1)
                word |= bits << (index * slice_bits)
            table[name] = word
        return table[name]

    base_points = base.points(randoms)
    new_points = new.points(randoms)
    only_base = sorted(set(base_points) - set(new_points))
    only_new = sorted(set(new_points) - set(base_points))
    if only_new:
        fail(f"compare points only in the new netlist: {only_new[:10]}")
    ignored = sorted(point for point in new_points
                     if point.startswith("O:") and any(fnmatch.fnmatchcase(point[2:], pattern) for pattern in arguments.ignore))
    for point in ignored:
        del new_points[point]
    differing = sorted(point for point in new_points if base_points[point] != new_points[point])
    report = [f"base {arguments.base}: {len(base.cells)} cells, {len(base.registers)} registers",
              f"new {arguments.new}: {len(new.cells)} cells, {len(new.registers)} registers",
              f"compare points: {len(new_points)} in both, {len(only_base)} only in the base, "
              f"{len(ignored)} outputs left out ({' '.join(arguments.ignore)})"]
    report += [f"  only in the base: {point}" for point in only_base]
    report += [f"  differs: {point}" for point in differing]
    if not differing:
        fail("the netlists do not differ at any compare point")

    # candidate pins: inputs of combinational gates in the fan-in of the differing points
    cone_gates, cone_nets = set(), set()
    for point in differing:
        for net in point_net(base, point):
            gates, nets = fanin(base, net)
            cone_gates |= gates
            cone_nets |= nets
    # a register's data pin itself is a candidate too
    pins = []
    for name in sorted(cone_gates):
        cell, connections = base.cells[name]
        info = liberty[cell]
        for pin in sorted(connections):
            if info["pins"].get(pin, ("input",))[0] != "output":
                pins.append((name, pin))
    for point in differing:
        if point.startswith("R:"):
            pins.append((base.registers[point[2:]], "D"))

    spare_functions = {}
    for cell in arguments.spare_gates:
        info = liberty.get(cell)
        if not info:
            fail(f"no spare cell {cell} in the Liberty files")
        spare_functions[cell] = info

    def spare_eval(cell, a, b=None):
        info = spare_functions[cell]
        inputs = [pin for pin, (direction, _) in info["pins"].items() if direction != "output"]
        output = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"][0]
        values = dict(zip(sorted(inputs), [a, b] if b is not None else [a]))
        return info["compiled"][output](values)

    def chain(cells, old_value, other_value):
        """Output of spare cells in a row: the other net into the first two-input cell."""
        result, other_used = old_value, False
        for cell in cells:
            if len(spare_inputs(cell)) > 1 and not other_used:
                result = spare_eval(cell, result, other_value)
                other_used = True
            else:
                result = spare_eval(cell, result)
        return result

    def spare_inputs(cell):
        info = spare_functions[cell]
        return sorted(pin for pin, (direction, _) in info["pins"].items() if direction != "output")

    base.prepare()

    def patched_points(edits):
        points = dict(base_points)
        points.update(base.resimulate(edits))
        return points

    def base_value_with(edits, net):
        """A net's value once the edits so far are made."""
        if not edits:
            return base.base_value(net)
        overlay = base.last_overlay
        return overlay[net] if net in overlay else base.base_value(net)

    def score(edits):
        changed = base.resimulate(edits)
        mended = sum(1 for point in differing if changed.get(point, base_points[point]) == new_points[point])
        broken = sum(1 for point, result in changed.items()
                     if point in new_points and result != new_points[point] and base_points[point] == new_points[point])
        return mended, broken

    def distance(pin):
        """Levels from a pin to the nearest differing point, for preferring edits close to it."""
        name = pin[0]
        seen = {name: 0}
        frontier = [name]
        best = 99
        while frontier:
            current = frontier.pop(0)
            cell, connections = base.cells[current]
            info = liberty[cell]
            if info["sequential"]:
                if f"R:{register_key(current)}" in differing:
                    best = min(best, seen[current])
                continue
            for out_pin, net in connections.items():
                if info["pins"].get(out_pin, ("input",))[0] != "output":
                    continue
                if f"O:{net}" in differing:
                    best = min(best, seen[current] + 1)
                for load, _ in base.loads.get(net, []):
                    if load in base.cells and load not in seen and seen[current] < 12:
                        seen[load] = seen[current] + 1
                        frontier.append(load)
        return best

    def orphans(pin):
        """Gates whose outputs would lose every load if the pin left its net."""
        name, pin_name = pin
        net = base.cells[name][1][pin_name]
        others = [load for load in base.loads.get(net, []) if load != (name, pin_name)]
        return 0 if others else 1

    new.prepare()

    def point_value(design, value, point, edits):
        kind, name = point.split(":", 1)
        if kind == "O":
            return value(name)
        instance = design.registers[name]
        if (instance, "D") in edits:
            return edits[(instance, "D")](value) & MASK
        return value(design.cells[instance][1]["D"])

    def point_nets(design, point, edits):
        nets = list(point_net(design, point))
        for (instance, pin), edit in edits.items():
            nets += list(getattr(edit, "nets", ()))
        return nets

    def exact(edits, points):
        """Every assignment of each point's inputs, where there are few enough of them."""
        verdicts = [exact_one(edits, point) for point in points]
        if False in verdicts:
            return False
        return None if None in verdicts else True

    def exact_one(edits, point):
        points = [point]
        names = set()

        def probe(name):
            names.add(name)
            return 0
        for point in points:
            for design, design_edits in ((base, edits), (new, {})):
                value = design.cone_values(point_nets(design, point, design_edits), probe, design_edits)
                point_value(design, value, point, design_edits)
        names = sorted(names)
        if len(names) > EXHAUSTIVE_LIMIT:
            return None
        low_bits = WIDTH.bit_length() - 1
        patterns = []
        for index in range(min(len(names), low_bits)):
            period = 1 << index
            word = 0
            for bit in range(WIDTH):
                if (bit >> index) & 1:
                    word |= 1 << bit
            patterns.append(word)
        for chunk in range(max(1, 1 << max(0, len(names) - low_bits))):
            table = {}
            for index, name in enumerate(names):
                if index < low_bits:
                    table[name] = patterns[index]
                else:
                    table[name] = MASK if (chunk >> (index - low_bits)) & 1 else 0
            lookup = lambda name: table.get(name, 0)
            for point in points:
                base_value = base.cone_values(point_nets(base, point, edits), lookup, edits)
                new_value = new.cone_values(point_nets(new, point, {}), lookup, {})
                if point_value(base, base_value, point, edits) != point_value(new, new_value, point, {}):
                    return False
        return True

    def pick(candidates):
        """The cheapest candidate that also holds on every input assignment, where that can be run."""
        for key, _, edit, trial in sorted(candidates, key=lambda item: item[:2]):
            changed = [point for point in base.resimulate(trial) if point in new_points]
            verdict = exact(trial, sorted(set(changed)))
            if verdict is False:
                continue
            if verdict:
                exhaustive_notes.append(f"{edit['instance']}/{edit['pin']}: {', '.join(sorted(set(changed)))} equal on every "
                                        "assignment of their inputs")
            if verdict is None:
                exhaustive_notes.append(f"{edit['instance']}/{edit['pin']}: more than {EXHAUSTIVE_LIMIT} inputs, "
                                        "checked on random values alone")
            return key, edit, trial
        return None

    exhaustive_notes = []
    chosen = []
    edits = {}
    remaining = list(differing)
    while remaining:
        candidates = []
        for pin in pins:
            if pin in edits:
                continue
            for level in (0, 1):
                trial = dict(edits)
                trial[pin] = (lambda constant: lambda value: constant)(MASK if level else 0)
                mended, broken = score(trial)
                if broken or mended <= len(differing) - len(remaining):
                    continue
                key = (-mended, 0, orphans(pin), distance(pin))
                candidates.append((key, len(candidates), {"kind": "tie", "instance": pin[0], "pin": pin[1],
                                   "net": base.cells[pin[0]][1][pin[1]], "value": level}, trial))
        best = pick(candidates)
        if best is None:
            candidates = []
            # one spare gate between a pin and its net, its other input on an existing net
            left_gates, left_nets = set(), set()
            for point in remaining:
                for net in point_net(base, point):
                    gates, nets = fanin(base, net)
                    left_gates |= gates
                    left_nets |= nets
            left_pins = [pin for pin in pins if pin[0] in left_gates or pin[1] == "D"]
            recipes = []
            # The other net goes to the first two-input cell, and each cell takes the one before.
            for recipe in (("NAND2",), ("NOR2",), ("XOR2",), ("NAND2", "INV"), ("NOR2", "INV"), ("INV", "NAND2"),
                           ("INV", "NOR2")):
                cells = [next((c for c in arguments.spare_gates if c.startswith(kind + "x") or c.startswith(kind + "_")), None)
                         for kind in recipe]
                if None not in cells:
                    recipes.append(tuple(cells))
            for pin in left_pins:
                if pin in edits:
                    continue
                old_net = base.cells[pin[0]][1][pin[1]]

                # the value that the pin needs wherever it decides a point that is left
                outcomes = []
                for level in (0, MASK):
                    trial = dict(edits)
                    trial[pin] = (lambda constant: lambda value: constant)(level)
                    changed = base.resimulate(trial)
                    outcomes.append({point: changed.get(point, base_points[point]) for point in remaining})
                # points that this pin alone can mend, and what it needs for them
                care, need, possible = 0, 0, True
                for point in remaining:
                    target = new_points[point]
                    low, high = outcomes[0][point], outcomes[1][point]
                    decided = low ^ high
                    if (~decided & MASK) & (low ^ target):
                        continue
                    wanted = ~(high ^ target) & decided & MASK
                    if (care & decided) & (need ^ wanted):
                        possible = False
                        break
                    care |= decided
                    need = (need & ~decided) | wanted
                if not possible or not care:
                    continue
                base.resimulate(edits)
                old_value = base_value_with(edits, old_net)
                for other in sorted(left_nets | cone_nets):
                    if other == old_net or other.startswith("1'b"):
                        continue
                    other_value = base_value_with(edits, other)
                    for cells in recipes:
                        if (chain(cells, old_value, other_value) ^ need) & care:
                            continue

                        def build(old_net=old_net, other=other, cells=cells):
                            function = lambda value: chain(cells, value(old_net), value(other))
                            function.nets = (old_net, other)
                            return function
                        trial = dict(edits)
                        trial[pin] = build()
                        mended, broken = score(trial)
                        if broken or mended <= len(differing) - len(remaining):
                            continue
                        # An XOR mends by cancelling, which random values check least well: last.
                        cost = len(cells) + (2 if any(cell.startswith("XOR") for cell in cells) else 0)
                        key = (-mended, cost, orphans(pin), distance(pin))
                        candidates.append((key, len(candidates), {"kind": "gate", "instance": pin[0], "pin": pin[1],
                                           "net": old_net, "other": other, "cells": list(cells),
                                           "inputs": [spare_inputs(cell) for cell in cells]}, trial))
            best = pick(candidates)
        if best is None:
            report.append("no edit of one tie or one spare gate mends the points left:")
            report += [f"  left: {point}" for point in remaining]
            open(arguments.report, "w").write("\n".join(report) + "\n")
            fail(f"no metal-only edit mends {remaining}")
        key, edit, trial = best
        edits = trial
        edits_points = patched_points(edits)
        edit["mends"] = [point for point in remaining if edits_points[point] == new_points[point]]
        remaining = [point for point in remaining if edits_points[point] != new_points[point]]
        chosen.append(edit)

    # a second, independent set of random values
    generator.seed(arguments.seed + 1)
    table.clear()
    new_check = new.points(randoms)
    for point in ignored:
        del new_check[point]
    final_edits = {}
    for edit in chosen:
        pin = (edit["instance"], edit["pin"])
        if edit["kind"] == "tie":
            final_edits[pin] = (lambda constant: lambda value: constant)(MASK if edit["value"] else 0)
        else:
            def build(edit=edit):
                return lambda value: chain(edit["cells"], value(edit["net"]), value(edit["other"]))
            final_edits[pin] = build()
    patched = base.points(randoms, final_edits)
    misses = [point for point in new_check if patched[point] != new_check[point]]
    if misses:
        fail(f"the patch misses {misses[:10]} on fresh values")

    report.append(f"patch: {len(chosen)} edits, every compare point equal on {2 * WIDTH} random states")
    report += [f"  exhaustive: {note}" for note in exhaustive_notes]
    for edit in chosen:
        if edit["kind"] == "tie":
            report.append(f"  tie {edit['instance']}/{edit['pin']} (on {edit['net']}) to {edit['value']}: mends {', '.join(edit['mends'])}")
        else:
            report.append(f"  {' then '.join(edit['cells'])} into {edit['instance']}/{edit['pin']} from {edit['net']} "
                          f"and {edit['other']}: mends {', '.join(edit['mends'])}")
    with open(arguments.out, "w") as handle:
        json.dump({"differing": differing, "only_base": only_base, "edits": chosen}, handle, indent=1)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(arguments.edits, "w") as handle:
        handle.write("# written by flow/eco_find.py: tie INSTANCE PIN LEVEL, or gate INSTANCE PIN OTHER_NET CELLS\n")
        for edit in chosen:
            if edit["kind"] == "tie":
                handle.write(f"tie {{{edit['instance']}}} {edit['pin']} {edit['value']}\n")
            else:
                handle.write(f"gate {{{edit['instance']}}} {edit['pin']} {{{edit['other']}}} {' '.join(edit['cells'])}\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
