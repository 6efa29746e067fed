#!/usr/bin/env python3
"""Which of the sign-off deck's DRC windows hold the wires of the nets that metal changes rerouted.

    drc_windows.py --def FINAL.def --lyt TECH.lyt --nets NAME=LAYERS.txt ... --drc NAME=DIR ... [--out FILE]

The deck draws a share of the die's windows. Each run's folder holds the windows that it drew
(windowN.gds, clipped from the GDS), and its report gives the die's window count. The die is cut
into that many windows in a grid of the die's aspect, so each wire piece of a net lies in known
windows. A clip keeps whole every wire that touches its window, so the window is found where the
vertical layers' extent meets the horizontal layers'. A net counts as seen when a drawn window's
clip holds metal of that layer over a piece of the net inside the window. Runs with klayout's
Python module ($PYTHON_EXE).
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL drc-windows: {message}")
    sys.exit(1)


def layer_map(lyt):
    text = open(lyt).read()
    match = re.search(r"layer_map\(('[^)]*')\)", text)
    if not match:
        fail(f"{lyt} has no layer map")
    layers = {}
    for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(number), int(datatype))
    return layers


def net_names(path):
    names = []
    for line in open(path):
        match = re.match(r"^net (\S+) (new|changed)", line)
        if match:
            names.append(match.group(1))
    if not names:
        fail(f"{path} lists no rerouted net")
    return names


def wire_pieces(def_path, wanted):
    """Wire pieces of the wanted nets as (layer, x0, y0, x1, y1) in um, vias as their cut layer's points."""
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no NETS section")
    pieces = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name = entry.group(1).replace("\\", "")
        if name not in wanted:
            continue
        body = " ".join(entry.group(2).split())
        found = []
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", body)[1:]:
            part = part.split("+")[0]
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if last is None and (x == "*" or y == "*"):
                    fail(f"net {name}: a wire starts with '*'")
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                last = point
            if not points:
                continue
            if len(points) == 1:
                points.append(points[0])
            for start, end in zip(points, points[1:]):
                found.append((layer, min(start[0], end[0]) / units, min(start[1], end[1]) / units,
                              max(start[0], end[0]) / units, max(start[1], end[1]) / units))
        pieces[name] = found
    missing = sorted(set(wanted) - set(pieces))
    if missing:
        fail(f"{def_path} has no wiring for {', '.join(missing[:5])}")
    return pieces, text


def die_box(def_text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)
    return [int(value) / units for value in match.groups()]


def grid(count, width, height):
    """Columns and rows whose product is count, nearest the die's aspect."""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        error = abs(math.log((columns / rows) / (width / height)))
        if best is None or error < best[0]:
            best = (error, columns, rows)
    if best[0] > 0.2:
        fail(f"{count} windows make no grid of the die's aspect")
    return best[1], best[2]


def run_windows(folder, die, layers):
    report = os.path.join(folder, "report.json")
    drc = os.path.join(folder, "drc")
    try:
        notes = json.load(open(report))["checks"]["drc"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report} has no drc check: {error}")
    match = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note) or match
    if not match:
        fail(f"{report} has no drc note with the window count")
    drawn_count, total = int(match.group(1)), int(match.group(2))
    columns, rows = grid(total, die[2] - die[0], die[3] - die[1])
    pitch_x, pitch_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    files = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=lambda path: int(re.sub(r"\D", "", os.path.basename(path))))
    if len(files) != drawn_count:
        fail(f"{drc} holds {len(files)} window clips, the report says {drawn_count}")
    windows = {}
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        regions = {}
        for name, (number, datatype) in layers.items():
            index = layout.find_layer(number, datatype)
            if index is not None:
                regions[name] = db.Region(top.begin_shapes_rec(index))
                regions[name].flatten()
        # A clip keeps every wire that touches its window whole, so the window is where the
        # vertical layers' extent in x meets the horizontal layers' extent in y.
        box = None
        for names, axis in ((("M3", "M5"), "x"), (("M2", "M4"), "y")):
            for name in names:
                if name not in regions or regions[name].is_empty():
                    continue
                extent = regions[name].bbox().to_dtype(layout.dbu)
                low, high = (extent.left, extent.right) if axis == "x" else (extent.bottom, extent.top)
                if box is None:
                    box = {"x": [die[0], die[2]], "y": [die[1], die[3]]}
                box[axis] = [max(box[axis][0], low), min(box[axis][1], high)]
        if box is None or box["x"][0] >= box["x"][1] or box["y"][0] >= box["y"][1]:
            fail(f"{path}: no window found from its M2 to M5 shapes")
        centre = ((box["x"][0] + box["x"][1]) / 2, (box["y"][0] + box["y"][1]) / 2)
        tile = (int((centre[0] - die[0]) / pitch_x), int((centre[1] - die[1]) / pitch_y))
        if tile in windows:
            fail(f"{path} and {windows[tile][0]} fall in one window {tile}")
        windows[tile] = (path, layout.dbu, regions, layout)
    return columns, rows, pitch_x, pitch_y, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--nets", action="append", required=True, help="NAME=eco/layers.txt")
    parser.add_argument("--drc", action="append", required=True, help="NAME=sign-off run folder")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    layers = layer_map(arguments.lyt)
    groups = {}
    for item in arguments.nets:
        name, path = item.split("=", 1)
        groups[name] = net_names(path)
    wanted = {net for names in groups.values() for net in names}
    pieces, def_text = wire_pieces(arguments.def_path, wanted)
    die = die_box(def_text)

    lines = []
    unseen = {}
    undrawn = {}
    for item in arguments.drc:
        run, folder = item.split("=", 1)
        columns, rows, pitch_x, pitch_y, windows = run_windows(folder, die, layers)
        for group, names in groups.items():
            held = set()
            drawn = set()
            seen_nets = set()
            for net in names:
                for layer, x0, y0, x1, y1 in pieces[net]:
                    first = (max(0, int((x0 - die[0]) / pitch_x)), max(0, int((y0 - die[1]) / pitch_y)))
                    last = (min(columns - 1, int((x1 - die[0]) / pitch_x)), min(rows - 1, int((y1 - die[1]) / pitch_y)))
                    for column in range(first[0], last[0] + 1):
                        for row in range(first[1], last[1] + 1):
                            held.add((column, row))
                            if (column, row) not in windows:
                                continue
                            drawn.add((column, row))
                            path, dbu, regions, _ = windows[(column, row)]
                            if layer not in regions:
                                continue
                            left = max(x0, die[0] + column * pitch_x)
                            right = min(x1, die[0] + (column + 1) * pitch_x)
                            bottom = max(y0, die[1] + row * pitch_y)
                            top = min(y1, die[1] + (row + 1) * pitch_y)
                            probe = db.Region(db.DBox(left - 0.001, bottom - 0.001, right + 0.001, top + 0.001).to_itype(dbu))
                            if not regions[layer].interacting(probe).is_empty():
                                seen_nets.add(net)
            unseen.setdefault(group, set(names))
            unseen[group] -= seen_nets
            undrawn.setdefault(group, set(held))
            undrawn[group] -= drawn
            grid_pitch = (pitch_x, pitch_y)
            lines.append(f"{run} {group}: {len(held)} windows of {columns} x {rows} hold its {len(names)} nets, "
                         f"{len(drawn)} of them drawn; {len(seen_nets)} nets seen in a drawn window")
    for group, names in groups.items():
        missing = sorted(unseen[group])
        lines.append(f"{group}: {len(missing)} of {len(names)} nets in no drawn window of any run"
                     + (f": {' '.join(missing)}" if missing else ""))
        for column, row in sorted(undrawn[group]):
            x, y = die[0] + column * grid_pitch[0], die[1] + row * grid_pitch[1]
            lines.append(f"{group}: window ({column}, {row}) at x {x:.1f} to {x + grid_pitch[0]:.1f}, "
                         f"y {y:.1f} to {y + grid_pitch[1]:.1f} um drawn by no run, not checked by the deck")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
