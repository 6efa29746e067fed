#!/usr/bin/env python3
"""Nets, layers and cells that differ between a base DEF and its metal-only change.

    eco_layers.py BASE.def ECO.def TECH.lef --out FILE

Each net's wiring is read as a set of segments. Segments only in one DEF name the routing layer
that they run on and the cut layers of their vias, which are the masks that the change makes
again. Components are compared too, so that a moved, added, removed or resized cell shows.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco-layers: {message}")
    sys.exit(1)


def via_layers(lef_paths, def_text):
    """Cut layer of each via by name, from the LEF files and the DEF's VIAS section."""
    cuts = {}
    for path in lef_paths:
        text = open(path).read()
        cut_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT", text, re.M))
        for match in re.finditer(r"^\s*VIA(?:RULE)?\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            layers = [layer for layer in re.findall(r"LAYER\s+(\S+)", match.group(2)) if layer in cut_layers]
            if layers:
                cuts[match.group(1)] = layers[0]
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            body = match.group(2)
            rule = re.search(r"\+\s*CUTSIZE.*?\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body, re.S)
            if rule:
                cuts[match.group(1)] = rule.group(1)
                continue
            for layer in re.findall(r"\+\s*RECT\s+(\S+)", body):
                if layer.upper().startswith("V"):
                    cuts[match.group(1)] = layer
    return cuts


def read_def(path):
    text = open(path).read()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            fail(f"{path} has no {section} section")
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", match.group(1), re.M | re.S):
            name = f"{section}:{entry.group(1)}"
            body = " ".join(entry.group(2).split())
            pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
            segments = set()
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", body)[1:]:
                part = part.split("+")[0].strip()
                if part:
                    segments.add(part)
            nets[name] = (pins, segments)
    components = {}
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", match.group(1), re.M | re.S):
        components[entry.group(1)] = (entry.group(2), " ".join(entry.group(3).split()))
    return text, nets, components


def segment_layers(segment, cuts):
    layers = set()
    tokens = segment.split()
    if tokens:
        layers.add(tokens[0])
    for token in tokens[1:]:
        if token in cuts:
            layers.add(cuts[token])
        elif re.match(r"^[A-Za-z]", token) and token not in ("MASK", "TAPER", "TAPERRULE", "STYLE", "RECT", "VIRTUAL"):
            if not re.match(r"^M\d", token):
                fail(f"unknown via {token} in: {segment}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_text, base_nets, base_cells = read_def(arguments.base)
    eco_text, eco_nets, eco_cells = read_def(arguments.eco)
    cuts = via_layers(arguments.lefs, base_text)
    cuts.update(via_layers([], eco_text))

    lines = []
    layers = set()
    changed_nets = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        base_pins, base_segments = base_nets.get(name, (set(), set()))
        eco_pins, eco_segments = eco_nets.get(name, (set(), set()))
        if base_pins == eco_pins and base_segments == eco_segments:
            continue
        net_layers = set()
        for segment in base_segments ^ eco_segments:
            net_layers |= segment_layers(segment, cuts)
        layers |= net_layers
        status = "new" if name not in base_nets else "removed" if name not in eco_nets else "changed"
        pins = "pins changed" if base_pins != eco_pins else "pins as before"
        changed_nets.append(name)
        lines.append(f"net {name.split(':', 1)[1]} {status}, {pins}, "
                     f"{len(base_segments - eco_segments)} segments off, {len(eco_segments - base_segments)} on, "
                     f"layers {' '.join(sorted(net_layers)) or 'none'}")
    cells = []
    for name in sorted(set(base_cells) | set(eco_cells)):
        if base_cells.get(name) != eco_cells.get(name):
            cells.append(f"cell {name}: {base_cells.get(name)} -> {eco_cells.get(name)}")

    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0])
    summary = [f"nets with other wiring: {len(changed_nets)}",
               f"layers with other wires or vias: {' '.join(sorted(layers, key=order)) or 'none'}",
               f"cells added, removed, moved or resized: {len(cells)}"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(summary + lines + cells) + "\n")
    print("\n".join(summary + lines[:40] + cells[:20]))


if __name__ == "__main__":
    main()
