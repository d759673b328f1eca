#!/usr/bin/env python3
import argparse
import re

import klayout.db as db

from base_digest import GROUPS, number

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
FILL = re.compile(r"__fill_(\d+)$")


def read_lines(path):
    with open(path) as file:
        return file.read().splitlines()


def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def site_width(lines):
    for line in lines:
        words = line.split()
        if words and words[0] == "ROW":
            return int(words[words.index("STEP") + 1])
    raise SystemExit("no ROW in the DEF")


def components(lines):
    """Line number and parts of every one-line component statement."""
    found = []
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                found.append((index, match))
    if not found:
        raise SystemExit("no placed components in the DEF")
    return found


def moved(lines, master):
    """The first cell of the master moved one site to the right."""
    step = site_width(lines)
    for index, match in components(lines):
        if match.group(3) == master:
            lines[index] = f"{match.group(1)}{int(match.group(4)) + step} {match.group(5)}{match.group(6)}"
            return [match.group(2)]
    raise SystemExit(f"no cell of {master}")


def swapped_fill(lines):
    """Two abutting fill cells of different widths in one row change places, so the row stays covered."""
    step = site_width(lines)
    fills = {}
    for index, match in components(lines):
        width = FILL.search(match.group(3))
        if width:
            fills[(int(match.group(4)), int(match.group(5)))] = (index, match, int(width.group(1)) * step)
    for (x, y), (index, match, width) in sorted(fills.items()):
        neighbour = fills.get((x + width, y))
        if neighbour is None or neighbour[2] == width:
            continue
        other_index, other, other_width = neighbour
        if number("name " + match.group(2)) % GROUPS == number("name " + other.group(2)) % GROUPS:
            continue
        lines[index] = f"{match.group(1)}{x + other_width} {y}{match.group(6)}"
        lines[other_index] = f"{other.group(1)}{x} {y}{other.group(6)}"
        return [match.group(2), other.group(2)]
    raise SystemExit("no two abutting fill cells of different widths")


def moved_pin(lines):
    """The first signal pin's placement moved one site to the right."""
    step = site_width(lines)
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1] if "USE SIGNAL" in line else None
            match = re.match(r"^(\s*\+ (?:PLACED|FIXED|COVER) \( )(-?\d+)( .*)$", line)
            if name and match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
                return [name]
    raise SystemExit("no placed signal pin")


def track_pitch(lines, layer, axis):
    for line in lines:
        words = line.split()
        if words[:2] == ["TRACKS", axis] and "LAYER" in words and layer in words[words.index("LAYER") + 1:]:
            return int(words[words.index("STEP") + 1])
    raise SystemExit(f"no {axis} tracks on {layer} in the DEF")


def net_lines(lines):
    """Line number, net name and text of every line of the NETS section."""
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            return
        elif inside:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
            yield index, name, line


def patch_nets(path):
    """Nets that a patch creates, rewires or deletes."""
    nets = set()
    for line in read_lines(path):
        words = line.split()
        if words[:1] in (["net"], ["delete"]):
            nets.add(words[1])
        elif words[:1] == ["move"]:
            nets.update(net for net in words[3:5] if net != "-")
    return nets


def moved_wire(lines, layer, keep=()):
    """The first straight two-point wire on the layer, of a net not kept, moved across by one track pitch."""
    wire = re.compile(rf"^(\s*NEW {re.escape(layer)} \( )(-?\d+) (-?\d+)( \) \( )(\*|-?\d+) (\*|-?\d+)( \).*)$")
    for index, name, line in net_lines(lines):
        if name in keep:
            continue
        match = wire.match(line)
        if not match or match.group(7).strip() not in (")", ") ;"):
            continue
        start, x, y, middle, end_x, end_y, rest = match.groups()
        if end_x == "*" and end_y != "*":
            x = int(x) + track_pitch(lines, layer, "X")
        elif end_y == "*" and end_x != "*":
            y = int(y) + track_pitch(lines, layer, "Y")
        else:
            continue
        lines[index] = f"{start}{x} {y}{middle}{end_x} {end_y}{rest}"
        return [name]
    raise SystemExit(f"no straight wire on {layer} in NETS")


def removed_via(lines, via):
    """The first line of NETS that holds the via alone, removed."""
    for index, name, line in net_lines(lines):
        words = line.split()
        if len(words) == 7 and words[0] == "NEW" and words[2] == "(" and words[5] == ")" and words[6] == via:
            del lines[index]
            return [name]
    raise SystemExit(f"no via {via} on a NEW line of its own in NETS")


def changed_shape(source, out, cell_name, layer, datatype):
    """One shape of the cell on the layer moved by 5 nm."""
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    index = layout.find_layer(layer, datatype)
    if cell is None or index is None:
        raise SystemExit(f"{source}: no cell {cell_name} or no layer {layer}/{datatype}")
    shapes = list(cell.shapes(index).each())
    if not shapes:
        raise SystemExit(f"{source}: {cell_name} has no shape on {layer}/{datatype}")
    cell.shapes(index).transform(shapes[0], db.Trans(5, 0))
    layout.write(out)
    return [cell_name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["cell", "fill", "pin", "gds", "wire", "via"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", help="master of the moved cell, or cell of the changed shape")
    parser.add_argument("--layer", help="GDS layer of the changed shape (65/20), or routing layer of the wire (met2)")
    parser.add_argument("--via", default="M1M2_PR", help="via of which one is removed")
    parser.add_argument("--patch", help="ECO patch whose nets the moved wire must not belong to")
    args = parser.parse_args()
    if args.case in ("cell", "gds") and not args.master:
        parser.error(f"{args.case} needs --master")

    if args.case == "gds":
        layer, datatype = (int(word) for word in (args.layer or "65/20").split("/"))
        names = changed_shape(args.source, args.out, args.master, layer, datatype)
    else:
        lines = read_lines(args.source)
        if args.case == "cell":
            names = moved(lines, args.master)
        elif args.case == "fill":
            names = swapped_fill(lines)
        elif args.case == "pin":
            names = moved_pin(lines)
        elif args.case == "wire":
            names = moved_wire(lines, args.layer or "met2", patch_nets(args.patch) if args.patch else ())
        else:
            names = removed_via(lines, args.via)
        write_lines(args.out, lines)
    print("\n".join(names))


if __name__ == "__main__":
    main()
