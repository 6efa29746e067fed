#!/usr/bin/env python3
"""Copies of a routed netlist with one scan fault, for the scan check's failing cases."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def parse(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def reached(instances, loads, net, end_net, depth=0):
    """Scan inputs, and the chain's end, that the net reaches through repeaters."""
    found = ["end"] if net == end_net else []
    for name, pin in loads.get(net, []):
        cell, pins, _ = instances[name]
        if is_scan_flop(cell) and pin == "SI":
            found.append(name)
        elif is_repeater(cell) and pin == "A" and "Y" in pins and depth < 8:
            found += reached(instances, loads, pins["Y"], end_net, depth + 1)
    return found


def next_flop(instances, loads, net, end_net):
    found = reached(instances, loads, net, end_net)
    if len(found) != 1:
        sys.exit(f"scan_break: net {net} reaches {len(found)} scan inputs or ends: {found[:4]}")
    return None if found[0] == "end" else found[0]


def trace(instances, loads, chain):
    flops = []
    net = f"scan_in[{chain}]"
    end_net = f"scan_out[{chain}]"
    while True:
        flop = next_flop(instances, loads, net, end_net)
        if flop is None:
            return flops
        flops.append(flop)
        if len(flops) > 100000:
            sys.exit(f"scan_break: chain {chain} does not end")
        net = instances[flop][1]["QN"]


def set_pin(text, instances, name, pin, net, edits):
    _, _, (start, end) = instances[name]
    body = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body, count=1)
    edits.append((start, end, changed))


def apply(text, edits):
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    return text


def swap_partition_chains(text, first, second, bit):
    """Swap two partition instances' connections of one scan_in bit in the top netlist."""
    lists = {}
    for instance in (first, second):
        match = re.search(r"^ *kva_attn +" + re.escape(instance) + r" +\(.*?\.scan_in\(\{(.*?)\}\)", text, re.M | re.S)
        if not match:
            sys.exit(f"scan_break: no scan_in list on {instance}")
        lists[instance] = (match.span(1), [net.strip() for net in match.group(1).split(",")])
    edits = []
    for instance, other in ((first, second), (second, first)):
        span, nets = lists[instance]
        nets = list(nets)
        # the list is written from the highest bit down
        nets[len(nets) - 1 - bit] = lists[other][1][len(nets) - 1 - bit]
        edits.append((span[0], span[1], ",\n    ".join(nets)))
    return apply(text, edits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "CHAIN"),
                       help="exchange the scan inputs of the middle flops of two chains")
    group.add_argument("--reorder", type=int, metavar="CHAIN",
                       help="exchange the scan inputs of two flops of one chain")
    group.add_argument("--cut", type=int, metavar="CHAIN", help="tie the scan input of a chain's middle flop low")
    group.add_argument("--swap-partitions", nargs=3, metavar=("INSTANCE", "INSTANCE", "BIT"),
                       help="exchange one scan_in bit between two partition instances of the top")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.swap_partitions:
        first, second, bit = arguments.swap_partitions
        text = swap_partition_chains(text, first, second, int(bit))
        note = f"{first} and {second} exchange scan_in[{bit}]"
    else:
        instances, loads = parse(text)
        edits = []
        if arguments.swap:
            flops = [trace(instances, loads, chain) for chain in arguments.swap]
            names = [chain_flops[len(chain_flops) // 2] for chain_flops in flops]
            nets = [instances[name][1]["SI"] for name in names]
            set_pin(text, instances, names[0], "SI", nets[1], edits)
            set_pin(text, instances, names[1], "SI", nets[0], edits)
            note = f"chains {arguments.swap[0]} and {arguments.swap[1]} exchange the scan inputs of {names[0]} and {names[1]}"
        elif arguments.reorder is not None:
            flops = trace(instances, loads, arguments.reorder)
            names = [flops[len(flops) // 3], flops[2 * len(flops) // 3]]
            nets = [instances[name][1]["SI"] for name in names]
            set_pin(text, instances, names[0], "SI", nets[1], edits)
            set_pin(text, instances, names[1], "SI", nets[0], edits)
            note = f"chain {arguments.reorder} exchanges the scan inputs of {names[0]} and {names[1]}"
        else:
            flops = trace(instances, loads, arguments.cut)
            name = flops[len(flops) // 2]
            set_pin(text, instances, name, "SI", "1'b0", edits)
            note = f"chain {arguments.cut} is cut at {name}"
        text = apply(text, edits)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan_break: {note}, in {arguments.output}")


if __name__ == "__main__":
    main()
