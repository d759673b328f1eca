#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from netlist import Placement

# Wire widths in um, and colours, of the routing layers
LAYERS = {
    "li1": (0.17, 0x7f7f7f),
    "met1": (0.14, 0x3060ff),
    "met2": (0.14, 0xff3030),
    "met3": (0.30, 0x20c020),
    "met4": (0.30, 0xe0a000),
}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(path, names):
    """Net -> list of (layer, [(x, y), ...]) paths in DEF units, for the nets named."""
    wires = {}
    current = None
    section = False
    with open(path) as file:
        for line in file:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in names else None
                continue
            if current is None:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match or match.group(1) not in LAYERS:
                continue
            points = []
            last = (0, 0)
            for x, y in POINT.findall(match.group(2)):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                last = point
            if len(points) > 1:
                wires.setdefault(current, []).append((match.group(1), points))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="the nets to draw")
    parser.add_argument("--cells", nargs="*", default=[], help="cells to outline")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {name.replace("\\", "") for name in args.nets}
    wires = read_wires(args.def_file, names)
    missing = sorted(names - set(wires))
    if missing:
        sys.exit(f"FAIL no wire read for {', '.join(missing[:5])}")
    placement = Placement(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / placement.units
    top = layout.create_cell("eco")
    indexes = {name: layout.layer(index + 1, 0) for index, name in enumerate(LAYERS)}
    for net, paths in wires.items():
        for layer, points in paths:
            width = int(LAYERS[layer][0] * placement.units)
            path = db.Path([db.Point(x, y) for x, y in points], width, width // 2, width // 2)
            top.shapes(indexes[layer]).insert(path)
    outline = layout.layer(100, 0)
    for name in args.cells:
        if name not in placement.location:
            sys.exit(f"FAIL no cell {name} in {args.def_file}")
        x, y = placement.location[name]
        box = db.DBox(x, y, x + 3.0, y + 2.72)
        top.shapes(outline).insert(box)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    handle = view.show_layout(layout, False)
    colours = dict(LAYERS)
    for index, name in enumerate(LAYERS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@{handle + 1}"
        properties.fill_color = properties.frame_color = colours[name][1]
        properties.dither_pattern = 0
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"100/0@{handle + 1}"
    properties.fill_color = properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width()) if bbox.width() else args.width
    view.save_image(args.out, args.width, max(height, 200))
    print(f"{args.out}: {len(wires)} nets, {len(args.cells)} cells")


if __name__ == "__main__":
    main()
