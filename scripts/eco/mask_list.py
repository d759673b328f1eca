#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

import klayout.db as db

from base_digest import BASE_LAYERS

# ROUTING LAYERS
# Names of the sky130 layer map for li1, met1 to met5 and the cuts between
# them, in every purpose that the map gives them apart from the option and
# psa datatypes.
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
METAL_PURPOSES = {20: "drawing", 16: "pin", 5: "label", 23: "net", 13: "res", 14: "cut", 4: "boundary",
                  10: "blockage", 15: "short", 25: "probe"}
FUSE_METALS = {70, 71, 72}
CUTS = {67: ("mcon", 48), 68: ("via", 58), 69: ("via2", 58), 70: ("via3", 48), 71: ("via4", 48)}
CUT_PURPOSES = {44: "drawing", 41: "net", 60: "boundary"}


def routing_layers():
    names = {}
    for number, metal in METALS.items():
        for datatype, purpose in METAL_PURPOSES.items():
            names[(number, datatype)] = f"{metal}.{purpose}"
        if number in FUSE_METALS:
            names[(number, 17)] = f"{metal}.fuse"
    for number, (cut, pin_datatype) in CUTS.items():
        for datatype, purpose in CUT_PURPOSES.items():
            names[(number, datatype)] = f"{cut}.{purpose}"
        names[(number, pin_datatype)] = f"{cut}.pin"
    return names


LAYER_NAMES = {**BASE_LAYERS, **routing_layers()}

# Boxes and paths are compared as polygons, so that the same outline written
# another way is no change. Properties and the GDS header (library name and
# dates) are left out, since neither reaches a mask. Verbose is set because
# the comparison reports placements only in that mode.
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
              | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)


class MaskError(Exception):
    pass


def layer_key(text):
    try:
        layer, datatype = (int(word) for word in text.split("/"))
    except ValueError:
        raise MaskError(f"layer {text} is not written as layer/datatype")
    if (layer, datatype) not in LAYER_NAMES:
        raise MaskError(f"layer {text} is not in the layer table")
    return layer, datatype


def layer_label(key):
    return f"{key[0]}/{key[1]} {LAYER_NAMES[key]}"


class Side:
    """One GDS file read, with the layers that each cell under the top carries."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise MaskError(f"{path} is missing")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskError(f"{path} can't be read: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise MaskError(f"{path}: no cell {top_name}")
        self.tree = set(self.top.called_cells()) | {self.top.cell_index()}
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[index] = (info.layer, info.datatype)

        # OWN SHAPES
        self.own = {}
        for cell_index in self.tree:
            cell = self.layout.cell(cell_index)
            counts = Counter()
            for index, key in self.keys.items():
                size = cell.shapes(index).size()
                if size:
                    counts[key] += size
            self.own[cell_index] = counts

        # LAYERS BELOW EACH CELL
        self.carried = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index not in self.tree:
                continue
            layers = set(self.own[cell_index])
            for child in self.layout.cell(cell_index).each_child_cell():
                layers |= self.carried[child]
            self.carried[cell_index] = layers

        # PLACEMENTS FROM THE TOP
        placed = Counter({self.top.cell_index(): 1})
        for cell_index in self.layout.each_cell_top_down():
            if cell_index not in self.tree or cell_index == self.top.cell_index():
                continue
            for parent in self.layout.cell(cell_index).each_parent_inst():
                placed[cell_index] += placed[parent.parent_cell_index()] * parent.child_inst().size()
        self.shapes = Counter()
        for cell_index, counts in self.own.items():
            for key, size in counts.items():
                self.shapes[key] += size * placed[cell_index]

        unnamed = sorted(key for key in self.shapes if key not in LAYER_NAMES)
        if unnamed:
            raise MaskError(f"{path}: layers not in the layer table: "
                            + " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))


def differences(base, eco):
    """Shapes and placements that differ, per layer."""
    diff = db.LayoutDiff()
    shapes = Counter()
    placements = Counter()
    state = {"layer": None, "problems": []}

    def begin_layer(info, index_base, index_eco):
        state["layer"] = (info.layer, info.datatype)

    def shape(item, property_id):
        shapes[state["layer"]] += 1

    # A placement found in one layout alone comes with that layout's cell index.
    def placement(side):
        def count(instance, property_id):
            for key in side.carried.get(instance.cell_index, ()):
                placements[key] += 1
        return count

    def dbu_differs(dbu_base, dbu_eco):
        state["problems"].append(f"database units differ ({dbu_base} and {dbu_eco})")

    diff.on_begin_layer += begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        for side in ("a", "b"):
            name = f"on_{kind}_in_{side}_only"
            event = getattr(diff, name)
            event += shape
            setattr(diff, name, event)
    diff.on_instance_in_a_only += placement(base)
    diff.on_instance_in_b_only += placement(eco)
    diff.on_dbu_differs += dbu_differs

    diff.compare(base.top, eco.top, DIFF_FLAGS)
    if state["problems"]:
        raise MaskError(", ".join(state["problems"]))
    return shapes, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the release that the masks exist for")
    parser.add_argument("--eco", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--may-change", nargs="*", default=[], metavar="LAYER/DATATYPE")
    args = parser.parse_args()

    try:
        allowed = {layer_key(text) for text in args.may_change}
        base = Side(args.base, args.top)
        eco = Side(args.eco, args.top)
        shapes, placements = differences(base, eco)
    except (MaskError, RuntimeError, OSError) as error:
        print(f"FAIL mask list can't be made: {error}")
        return 2

    # LAYER LINES
    keys = sorted(set(base.shapes) | set(eco.shapes))
    stray = (set(shapes) | set(placements)) - set(keys)
    if stray:
        print(f"FAIL mask list can't be made: differences on layers without shapes: {sorted(stray, key=str)}")
        return 2
    print(f"mask list: {args.eco} against {args.base}, top {args.top}, {len(keys)} layers")
    changed = []
    for key in keys:
        counts = f"base {base.shapes[key]} eco {eco.shapes[key]} shapes"
        if shapes[key] or placements[key] or base.shapes[key] != eco.shapes[key]:
            print(f"layer {layer_label(key)} changed {counts}, "
                  f"{shapes[key]} shapes and {placements[key]} placements differ")
            changed.append(key)
        else:
            print(f"layer {layer_label(key)} unchanged {counts}")
    print("changed: " + (" ".join(LAYER_NAMES[key] for key in changed) or "none"))

    failures = [key for key in changed if key not in allowed]
    for key in failures:
        print(f"FAIL layer {layer_label(key)} changed but is not among the layers that may change")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
