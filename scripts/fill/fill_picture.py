#!/usr/bin/env python3
"""Picture of the fill beside a memory.

Draws one window of a filled GDS: Metal2 and Metal3 wires in colour, their fill shapes in grey, and
the outline of the memory instance nearest to the centre of the top cell. The window starts 25 um
inside the memory's right edge and reaches 55 um beyond it, and 15 um above the memory's lower edge,
where its pins are, to 35 um below it, so that the picture shows the fill kept off the memory and
the gaps it leaves to the wires of the standard-cell area. Layer numbers and the fill's datatype are
those that the fill script draws with. The script fails if the GDS holds no memory instance or no
fill shape in the window.

    python3 scripts/fill/fill_picture.py FILLED.gds PICTURE.png --memory CELL
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from fill import FILL_DATATYPE, METALS

# Layers drawn, fill first so that the wires lie on top: name, layer, datatype, colour
LAYERS = [
    ("Metal2 fill", METALS["Metal2"], FILL_DATATYPE, 0xB0B0B0),
    ("Metal3 fill", METALS["Metal3"], FILL_DATATYPE, 0x808080),
    ("Metal2", METALS["Metal2"], 0, 0x2060FF),
    ("Metal3", METALS["Metal3"], 0, 0xE04020),
]
WIDTH_UM = 80.0
HEIGHT_UM = 50.0
INSIDE_UM = 25.0
ABOVE_UM = 15.0


def memory_box(layout, top, memory):
    """Box of the memory instance nearest to the top cell's centre, in um."""
    cell = layout.cell(memory)
    if cell is None:
        raise SystemExit(f"fill_picture: no cell {memory} in the GDS")
    centre = top.dbbox().center()
    boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not boxes:
        raise SystemExit(f"fill_picture: no instance of {memory} in {top.name}")
    return min(boxes, key=lambda box: box.center().distance(centre))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("picture")
    parser.add_argument("--memory", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    options = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(options.gds, False)
    layout = view.cellview(0).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"fill_picture: {len(tops)} top cells in {options.gds}")
    top = tops[0]
    box = memory_box(layout, top, options.memory)
    left = box.right - INSIDE_UM
    bottom = box.bottom - (HEIGHT_UM - ABOVE_UM)
    window = db.DBox(left, bottom, left + WIDTH_UM, bottom + HEIGHT_UM)

    # Count the fill in the window, so that an unfilled GDS fails
    region = db.Region(db.Box.from_dbox(window.transformed(db.DCplxTrans(1 / layout.dbu))))
    fill_shapes = 0
    for name, number, datatype, _ in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            raise SystemExit(f"fill_picture: no layer {number}/{datatype} ({name}) in the GDS")
        shapes = db.Region(top.begin_shapes_rec(index)) & region
        print(f"fill_picture: {name} ({number}/{datatype}): {shapes.count()} shapes in the window")
        if datatype == FILL_DATATYPE:
            fill_shapes += shapes.count()
    if fill_shapes == 0:
        raise SystemExit("fill_picture: no fill shape in the window")

    view.clear_layers()
    for name, number, datatype, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5 if datatype == FILL_DATATYPE else 0
        view.insert_layer(view.end_layers(), properties)
    outline = lay.Marker(view)
    outline.set(box)
    outline.color = 0x000000
    outline.line_width = 3
    outline.dither_pattern = 1

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(window)
    height = int(options.pixels * HEIGHT_UM / WIDTH_UM)
    view.save_image(options.picture, options.pixels, height)
    print(f"fill_picture: {options.picture}, window {window} um, memory edge at x = {box.right:.2f} um")


if __name__ == "__main__":
    sys.exit(main())
