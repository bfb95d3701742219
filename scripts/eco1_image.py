#!/usr/bin/env python3
# Changed slice picture

import re
import sys

from klayout import db, lay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco1_image.py SLICE.gds eco1_report.txt IMAGE.png")
    gds, report, image = sys.argv[1:]

    # Show the cell outlines alone, so that macros stand out as empty
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        props.visible = (props.source_layer, props.source_datatype) == (100, 0)
        props.fill_color = 0xD8D8D8
        props.frame_color = 0xC0C0C0
        props.dither_pattern = 0
        view.set_layer_properties(layers, props)
        layers.next()

    # Mark each cell that the change added, a little larger than the cell so that it shows
    places = re.findall(r"^\s+(\S+)\s+(\S+_ASAP7_75t_\w+)\s+([\d.]+)\s+([\d.]+)$", open(report).read(), re.M)
    if not places:
        sys.exit(f"no added cells in {report}")
    markers = []
    for name, master, x, y in places:
        x = float(x)
        y = float(y)
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 0.6, y - 0.6, x + 1.6, y + 0.9))
        marker.color = 0xD00000
        marker.fill_color = 0xD00000
        marker.dither_pattern = 0
        markers.append(marker)

    view.zoom_box(view.active_cellview().layout().top_cell().dbbox())
    view.save_image(image, 900, 560)
    print(f"eco1 image: {len(markers)} added cells marked in {image}")


if __name__ == "__main__":
    main()
