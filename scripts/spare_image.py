#!/usr/bin/env python3
# Level picture with the spare islands marked

import re
import sys

from klayout import db, lay

LIGHT = 0x0050D0
CONTROL = 0xD00000


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_image.py LEVEL.gds spare_report.txt IMAGE.png")
    gds, report, image = sys.argv[1:]
    text = open(report).read()

    # Read each island's kind and its cells' places
    kinds = dict(re.findall(r"^  (\S+)\s+(light|control)\s+[\d.]+\s+[\d.]+\s+spare_\S+_tie_low", text, re.M))
    boxes = {}
    for name, x, y in re.findall(r"^  (spare_\S+)\s+\S+_ASAP7_75t_L\s+([\d.]+)\s+([\d.]+)\s+\w+$", text, re.M):
        owners = [key for key in kinds if name.startswith(f"spare_{key}_")]
        island = max(owners, key=len) if owners else None
        if island is None:
            sys.exit(f"spare image: cell {name} belongs to no island of {report}")
        x, y = float(x), float(y)
        low_x, low_y, high_x, high_y = boxes.get(island, (x, y, x, y))
        boxes[island] = (min(low_x, x), min(low_y, y), max(high_x, x + 1.4), max(high_y, y + 0.27))
    if not boxes or set(boxes) != set(kinds):
        sys.exit(f"spare image: islands and cells of {report} do not agree")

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

    # Mark each island, larger than its cells so that it shows at this scale
    top = view.active_cellview().layout().top_cell().dbbox()
    grow = max(top.width(), top.height()) / 150.0
    markers = []
    for island, (low_x, low_y, high_x, high_y) in boxes.items():
        marker = lay.Marker(view)
        marker.set(db.DBox(low_x - grow, low_y - grow, high_x + grow, high_y + grow))
        marker.color = CONTROL if kinds[island] == "control" else LIGHT
        marker.fill_color = marker.color
        marker.dither_pattern = 0
        markers.append(marker)

    view.zoom_box(top)
    view.save_image(image, 900, int(900 * top.height() / top.width()) + 20)
    light = sum(1 for kind in kinds.values() if kind == "light")
    print(f"spare image: {light} light and {len(kinds) - light} control islands marked in {image}")


if __name__ == "__main__":
    main()
