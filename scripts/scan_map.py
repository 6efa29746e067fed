#!/usr/bin/env python3
"""Scan chain map of the routed top, traced through the final netlists of the top and the partition."""
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
REPEATERS = ("BUF", "INV", "CKINV", "HB")
CLOCK_GATES = ("ICG",)
MAX_REPEATERS = 16


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, blocks):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if not module:
            sys.exit(f"scan_map: no module in {path}")
        self.name = module.group(1)
        self.path = path
        self.ports = {}
        for direction, msb, lsb, name in DECLARATION.findall(text):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            name = net_name(name)
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                if connection.startswith("{"):
                    nets = [net_name(net) for net in connection[1:-1].split(",")]
                    width = len(nets)
                    # a concatenation lists the highest bit first
                    for position, net in enumerate(nets):
                        pins[(pin, width - 1 - position)] = net
                else:
                    pins[(pin, None)] = net_name(connection)
            self.instances[name] = (cell, pins)
            for (pin, bit), net in pins.items():
                if self.is_output(cell, pin, blocks):
                    self.drivers[net] = (name, pin, bit)
                else:
                    self.loads.setdefault(net, []).append((name, pin, bit))

    @staticmethod
    def is_output(cell, pin, blocks):
        if cell in blocks:
            return blocks[cell].ports.get(pin, ("input",))[0] == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")

    def scalar_ports(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def clock_port(netlist, net):
    """The port that reaches a clock net through repeaters and clock gates."""
    for _ in range(64):
        if net in netlist.ports or bit_of(net)[0] in netlist.ports:
            return net
        if net not in netlist.drivers:
            sys.exit(f"scan_map: clock net {net} of {netlist.name} has no driver")
        name, pin, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if cell.startswith(REPEATERS):
            net = pins[("A", None)]
        elif cell.startswith(CLOCK_GATES):
            net = pins[("CLK", None)]
        else:
            sys.exit(f"scan_map: clock net {net} of {netlist.name} is driven by {cell} {name}")
    sys.exit(f"scan_map: clock net {net} of {netlist.name} does not reach a port")


def successors(netlist, net, end, depth=0):
    """Scan inputs, partition scan inputs and the chain's end that a net reaches through repeaters."""
    found = [("end", None, None)] if net == end else []
    for name, pin, bit in netlist.loads.get(net, []):
        cell, pins = netlist.instances[name]
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, None))
        elif pin == "scan_in" and bit is not None:
            found.append(("block", name, bit))
        elif cell.startswith(REPEATERS) and pin == "A" and depth < MAX_REPEATERS:
            found += successors(netlist, pins[("Y", None)], end, depth + 1)
    return found


def trace(netlist, start, end, blocks, limit):
    """Flops of one chain in shift order, with the clock port of each. A chain that enters a partition
    instance goes on in the partition's netlist and comes out at the instance's scan_out of the same bit."""
    flops = []
    net = start
    while True:
        found = successors(netlist, net, end)
        if len(found) != 1:
            what = ", ".join(f"{kind} {name or ''}".strip() for kind, name, _ in found[:4]) or "nothing"
            sys.exit(f"scan_map: {netlist.name} net {net} on the chain from {start} reaches {what}")
        kind, name, bit = found[0]
        if kind == "end":
            return flops
        if kind == "flop":
            pins = netlist.instances[name][1]
            flops.append((name, clock_port(netlist, pins[("CLK", None)])))
            net = pins[("QN", None)]
        else:
            cell, pins = netlist.instances[name]
            block = blocks[cell]
            inner = trace(block, f"scan_in[{bit}]", f"scan_out[{bit}]", blocks, limit)
            for flop, clock in inner:
                pin, clock_bit = bit_of(clock)
                flops.append((f"{name}/{flop}", clock_port(netlist, pins[(pin, clock_bit)])))
            if ("scan_out", bit) not in pins:
                sys.exit(f"scan_map: {name} has no scan_out[{bit}] connection")
            net = pins[("scan_out", bit)]
        if len(flops) > limit:
            sys.exit(f"scan_map: the chain from {start} holds over {limit} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the top's final netlist")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "NETLIST"),
                        help="a hardened block's cell name and final netlist")
    parser.add_argument("--limit", type=int, default=1250, help="most flops a chain may hold")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for cell, path in arguments.block:
        blocks[cell] = Netlist(path, {})
        if blocks[cell].name != cell:
            sys.exit(f"scan_map: {path} holds {blocks[cell].name}, not {cell}")
    top = Netlist(arguments.netlist, blocks)
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"scan_map: {top.name} has no scan_in or scan_out ports")

    rows = []
    failed = False
    for scan_in in sorted(top.scalar_ports("scan_in"), key=lambda port: bit_of(port)[1]):
        _, chain = bit_of(scan_in)
        scan_out = f"scan_out[{chain}]"
        if scan_out not in top.scalar_ports("scan_out"):
            sys.exit(f"scan_map: {scan_in} has no {scan_out}")
        flops = trace(top, scan_in, scan_out, blocks, arguments.limit)
        clocks = sorted({clock for _, clock in flops})
        if not flops or len(clocks) != 1:
            print(f"scan_map: chain {chain} holds {len(flops)} flops on clocks {', '.join(clocks) or 'none'}")
            failed = True
            continue
        rows.append((chain, scan_in, scan_out, len(flops), clocks[0], "yes" if len(flops) % 2 else "no",
                     flops[0][0], flops[-1][0]))

    header = ("chain", "scan_in", "scan_out", "flops", "clock", "inverts", "first flop", "last flop")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    with open(arguments.output, "w") as handle:
        handle.write(f"# scan chains of {top.name}, generated by scripts/scan_map.py from {arguments.netlist}"
                     + "".join(f" and {path}" for _, path in arguments.block) + "\n")
        handle.write("# Shift order runs from scan_in to scan_out. Every scan flop has only an inverted output, so a\n")
        handle.write("# chain of odd length inverts its data.\n")
        for row in [header] + rows:
            handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    total = sum(row[3] for row in rows)
    print(f"scan_map: {len(rows)} chains, {total} flops, longest {max(row[3] for row in rows)}, in {arguments.output}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
