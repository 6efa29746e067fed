#!/usr/bin/env python3
"""Picture of a merged GDS for the documents, with macros and the top's pins drawn large enough to see."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and fill of each drawn group, lowest first
LAYERS = [
    ("M2", (20, 0), 0x4f7fa8, 2),
    ("M4", (40, 0), 0x3fa7d6, 2),
    ("M5", (50, 0), 0xe0569b, 2),
    ("M6", (60, 0), 0x43c59e, 2),
    ("M7", (70, 0), 0xf2a541, 2),
]
BOUNDARY = (235, 0)
PIN_DATATYPE = 251
SIGNAL_LAYERS = (19, 20, 30, 40, 50, 60, 70)
MACRO_MARK = (1000, 0)
PIN_MARK = (1001, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def mark_macros(layout, sizes):
    """The memories have no layout in the GDS, so each empty cell gets its LEF outline."""
    layer = layout.layer(*MACRO_MARK)
    marked = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name in sizes:
            width, height = sizes[cell.name]
            cell.shapes(layer).insert(db.DBox(0, 0, width, height))
            marked.append(cell.name)
    return marked


def mark_pins(layout, top, size):
    """A square over each signal pin of the top, since the pins are a few tens of nm wide. The
    supply pins on M8 and M9 are whole straps and are left out."""
    layer = layout.layer(*PIN_MARK)
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in SIGNAL_LAYERS:
            continue
        for shape in top.shapes(index).each():
            center = shape.dbbox().center()
            half = size / 2
            top.shapes(layer).insert(db.DBox(center.x - half, center.y - half, center.x + half, center.y + half))
            count += 1
    return count


def add_layer(view, source, colour, dither, frame=None, width=0):
    properties = lay.LayerProperties()
    properties.source = f"{source[0]}/{source[1]}@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEFs of the memories, which have no layout")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--pin-size", type=float, default=3.0, help="side of a pin's marker in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    sizes = lef_sizes(arguments.lefs)
    marked = mark_macros(layout, sizes)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in marked]
    if empty:
        sys.exit(f"gds_image: cells without layout or LEF outline: {' '.join(empty)}")
    pins = mark_pins(layout, top, arguments.pin_size)
    if pins == 0:
        sys.exit(f"gds_image: {top.name} has no pin shapes on datatype {PIN_DATATYPE}")

    view = lay.LayoutView()
    view.set_config("background-color", "#101418")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for _, source, colour, dither in LAYERS:
        add_layer(view, source, colour, dither)
    add_layer(view, BOUNDARY, 0x000000, 1, frame=0xffffff, width=4)
    add_layer(view, MACRO_MARK, 0xc8c8c8, 0, frame=0xffffff, width=1)
    add_layer(view, PIN_MARK, 0xffe94d, 0)
    view.max_hier()
    view.zoom_box(top.dbbox().enlarged(2.0, 2.0))

    box = top.dbbox().enlarged(2.0, 2.0)
    height = round(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, box, False)
    print(f"gds_image: {arguments.png}, {arguments.width} x {height}, {len(marked)} memory outlines, {pins} pins")


if __name__ == "__main__":
    main()
