#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

from netlist import Netlist, fail, figure, is_logic, name_of, read_lef

SPARE = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z]+\d*)_(\d+))$")
TRACK_LAYERS = ("met2", "met3")
CHUNK = 8192


def spare_of(name):
    """(group, kind) of a spare cell or its tie cell, None for other cells."""
    match = SPARE.match(name)
    if not match:
        return None
    return int(match.group(1)), match.group(2) or match.group(3)


def group_member(name, group):
    spare = spare_of(name)
    return spare is not None and spare[0] == group


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# NETLIST
def low_nets(design):
    """Nets held low by a tie cell or a constant."""
    low = {"1'b0"}
    for cell, _, pins in design.instances:
        if "__conb" in cell and "LO" in pins:
            low.add(pins["LO"])
    grown = True
    while grown:
        grown = False
        for left, right in design.assigns:
            if right in low and left not in low:
                low.add(left)
                grown = True
    return low


def loose_pins(cell, pins, low):
    """Clock, data and scan pins of a flop that are not held low."""
    names = ["CLK", "D"] + (["SCD", "SCE"] if "__sdf" in cell else [])
    return [name for name in names if pins.get(name) not in low]


# UNITS
# The scan pins tie every register to its chain and to the scan_en tree,
# which serve the whole block, so a unit's fan-in is not followed through them.
SCAN_PINS = ("SCD", "SCE")


def unit_cells(design, pins, masters, unit):
    """The cells of a unit: those named after it, which synthesis leaves to its registers, and the gates that
    feed them alone, back to registers, macros and ports."""
    cells = {name: (cell, connections) for cell, name, connections in design.instances}
    drivers = {}
    loads = defaultdict(list)
    for cell, name, connections in design.instances:
        # An antenna diode is a load of no function.
        if masters[cell]["class"].startswith("CORE "):
            continue
        for pin, net in connections.items():
            direction = pins[cell].get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                drivers[net] = name
            elif direction == "INPUT":
                loads[net].append(name)

    def is_gate(cell):
        return is_logic(cell, masters[cell]) and all(use != "CLOCK" for _, use in pins[cell].values())

    members = {name for name, (cell, _) in cells.items()
               if name.startswith(unit + ".") and is_logic(cell, masters[cell])}
    pending = list(members)
    while pending:
        cell, connections = cells[pending.pop()]
        for pin, net in connections.items():
            direction, use = pins[cell].get(pin, ("", ""))
            if direction != "INPUT" or use == "CLOCK" or pin in SCAN_PINS or net not in drivers:
                continue
            driver = drivers[net]
            driver_cell, driver_connections = cells[driver]
            if driver in members or not is_gate(driver_cell):
                continue
            outputs = [other for other_pin, other in driver_connections.items()
                       if pins[driver_cell].get(other_pin, ("", ""))[0] == "OUTPUT"]
            if all(load in members for other in outputs for load in loads[other]):
                members.add(driver)
                pending.append(driver)
    return members


# USE
def read_pins(paths, masters, uses=False):
    """Signal pins of the given masters with their LEF directions, or with (direction, use) pairs."""
    pins = {}
    for path in paths:
        try:
            with open(path) as f:
                text = f.read()
        except OSError as error:
            fail(f"{path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if macro.group(1) not in masters:
                continue
            pins[macro.group(1)] = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if direction is None:
                    fail(f"{path}: pin {pin.group(1)} of {macro.group(1)} has no direction")
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                entry = (direction.group(1), use.group(1) if use else "SIGNAL") if uses else direction.group(1)
                pins[macro.group(1)][pin.group(1)] = entry
    for master in sorted(set(masters) - set(pins)):
        fail(f"{master} is in no LEF given, so the direction of its pins is unknown")
    return pins


def read_netlist(path):
    try:
        return Netlist(path)
    except OSError as error:
        fail(f"{path}: {error}")
    except (IndexError, ValueError) as error:
        fail(f"{path}: unparsable netlist ({error})")


def spare_use(path, spares, pins, design=None):
    """For each spare and tie cell, the connections that make it used, none where it is free.

    A gate or flop is used when an input is on a net other than its group's
    tie net or its output drives anything, a tie cell when anything outside
    its group hangs on it.
    """
    if design is None:
        design = read_netlist(path)
    cells = {name: (cell, connections) for cell, name, connections in design.instances}
    users = defaultdict(list)
    for _, name, connections in design.instances:
        for net in connections.values():
            users[net].append(name)
    for left, right in design.assigns:
        users[left].append("an assign")
        users[right].append("an assign")
    for net in list(users):
        if net.split("[")[0] in design.ports:
            users[net].append("a port")

    # SAME CELLS
    missing = [spare["name"] for spare in spares if spare["name"] not in cells]
    if missing:
        fail(f"{path}: the netlist lacks {len(missing)} spare cells of the layout "
             f"({', '.join(sorted(missing, key=natural)[:5])}), so it belongs to another layout")
    changed = [spare["name"] for spare in spares if cells[spare["name"]][0] != spare["master"]]
    if changed:
        fail(f"{path}: {len(changed)} spare cells have other masters than in the layout "
             f"({', '.join(sorted(changed, key=natural)[:5])}), so it belongs to another layout")

    ties = {}
    for spare in spares:
        if spare["kind"] == "tie":
            ties[spare["group"]] = cells[spare["name"]][1].get("LO")
    use = {}
    for spare in spares:
        _, connections = cells[spare["name"]]
        reasons = []
        for pin, direction in sorted(pins[spare["master"]].items()):
            net = connections.get(pin) or None
            if direction == "OUTPUT" or spare["kind"] == "tie":
                if net is None:
                    continue
                others = [user for user in users[net] if user != spare["name"]]
                if spare["kind"] == "tie":
                    others = [user for user in others if not group_member(user, spare["group"])]
                if others:
                    reasons.append(f"{pin} drives {net}")
            elif net is None or net != ties.get(spare["group"]):
                reasons.append(f"{pin} on {net or 'no net'}")
        use[spare["name"]] = reasons
    return use


# PLACEMENT
def read_placement(path):
    """Units, die and every placed component (name, master, x, y, orient) in DEF units."""
    units = None
    die = None
    components = []
    section = False
    statement = ""
    try:
        with open(path) as f:
            for line in f:
                if not section:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        die = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
                    elif line.startswith("COMPONENTS "):
                        section = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name_of(name).replace("\\", ""), master, int(x), int(y), orient))
                statement = ""
    except OSError as error:
        fail(f"{path}: {error}")
    if units is None or die is None or not components:
        fail(f"{path}: no units, die area or placed component")
    return units, die, components


def footprint(master, x, y, orient, units):
    """Box of a placed cell in um."""
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def read_layout(def_path, lef_paths):
    """Logic cells and spare cells of a placed DEF, with boxes and centres in um."""
    masters = read_lef(lef_paths)
    units, die, components = read_placement(def_path)
    logic = []
    spares = []
    strays = []
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        if master is None:
            fail(f"{name}: cell {master_name} is in no LEF given")
        box = footprint(master, x, y, orient, units)
        spare = spare_of(name)
        if spare:
            spares.append({"name": name, "group": spare[0], "kind": spare[1], "master": master_name,
                           "orient": orient, "origin": (x / units, y / units), "box": box})
        elif name.startswith("spare_"):
            strays.append(name)
        elif is_logic(master_name, master) and "__diode" not in master_name:
            logic.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return units, die, logic, spares, strays


# REACH
def nearest(cells, points):
    """Manhattan distance from each cell to its nearest point, and that point's index."""
    distance = np.empty(len(cells))
    index = np.empty(len(cells), dtype=int)
    for start in range(0, len(cells), CHUNK):
        block = cells[start:start + CHUNK]
        span = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
        index[start:start + CHUNK] = np.argmin(span, axis=1)
        distance[start:start + CHUNK] = span[np.arange(len(block)), index[start:start + CHUNK]]
    return distance, index


def second_nearest(cells, points):
    """Manhattan distance from each cell to its second nearest point, and that point's index."""
    distance = np.empty(len(cells))
    index = np.empty(len(cells), dtype=int)
    for start in range(0, len(cells), CHUNK):
        block = cells[start:start + CHUNK]
        span = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
        order = np.argpartition(span, 1, axis=1)[:, 1]
        index[start:start + CHUNK] = order
        distance[start:start + CHUNK] = span[np.arange(len(block)), order]
    return distance, index


def sole_cover(cells, spares, kinds, limits, groups):
    """For each group, the logic cells that no other group reaches for some kind."""
    column = {group: position for position, group in enumerate(groups)}
    alone = np.zeros((len(cells), len(groups)), dtype=bool)
    for kind in kinds:
        members = sorted((spare for spare in spares if spare["kind"] == kind), key=lambda spare: spare["group"])
        if not members:
            continue
        points = np.array([centre(spare["box"]) for spare in members])
        owners = [spare["group"] for spare in members]
        starts = [row for row, group in enumerate(owners) if row == 0 or owners[row - 1] != group]
        columns = [column[owners[row]] for row in starts]
        for start in range(0, len(cells), CHUNK):
            block = cells[start:start + CHUNK]
            span = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
            reached = np.maximum.reduceat(span <= limits[kind], starts, axis=1)
            single = reached.sum(axis=1) == 1
            alone[start:start + CHUNK, columns] |= reached & single[:, None]
    return dict(zip(groups, alone.sum(axis=0).tolist()))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# GLOBAL ROUTE
def read_gcells(path, units, die):
    """Free tracks (capacity less usage, at least 0) per layer and GCell, with the GCell edges in um."""
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}, so the free tracks are unknown")
    header = {}
    body = []
    for line in lines:
        words = line.split()
        if words and words[0] == "gcell":
            body.append(words)
        elif words:
            header[words[0]] = words[1:]
    try:
        if int(header["units"][0]) != units or [int(v) for v in header["die"]] != die:
            fail(f"{path}: units or die differ from the layout's, so it belongs to another layout")
        layers = header["layers"]
        edges_x = [int(v) for v in header["grid_x"]] + [die[2]]
        edges_y = [int(v) for v in header["grid_y"]] + [die[3]]
        columns, rows = len(edges_x) - 1, len(edges_y) - 1
        if int(header["end"][0]) != columns * rows or len(body) != columns * rows:
            raise ValueError(f"{len(body)} GCells listed of {columns * rows}")
        free = np.zeros((len(layers), columns, rows))
        for words in body:
            i, j = int(words[1]), int(words[2])
            values = [int(v) for v in words[3:]]
            if len(values) != 2 * len(layers):
                raise ValueError(f"line 'gcell {i} {j}' has {len(values)} figures")
            for layer in range(len(layers)):
                free[layer, i, j] = max(0, values[2 * layer] - values[2 * layer + 1])
    except (KeyError, IndexError, ValueError) as error:
        fail(f"{path}: unparsable GCell dump ({error})")
    for name in TRACK_LAYERS:
        if name not in layers:
            fail(f"{path}: no {name} in the GCell dump")
    return layers, np.array(edges_x) / units, np.array(edges_y) / units, free


def free_tracks(grid, box, margin):
    layers, edges_x, edges_y, free = grid
    x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    columns = np.nonzero((edges_x[:-1] < x1) & (edges_x[1:] > x0))[0]
    rows = np.nonzero((edges_y[:-1] < y1) & (edges_y[1:] > y0))[0]
    if len(columns) == 0 or len(rows) == 0:
        return {name: 0 for name in layers}, 0
    part = free[:, columns[0]:columns[-1] + 1, rows[0]:rows[-1] + 1]
    return {name: int(part[layer].sum()) for layer, name in enumerate(layers)}, len(columns) * len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, which tells used spares from free ones")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gcells", required=True, help="the global router's GCell capacity and usage")
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um to a spare of each gate kind")
    parser.add_argument("--flop-reach", type=float, required=True, help="um to a spare flop")
    parser.add_argument("--margin", type=float, default=30.0, help="um around a group for its free tracks")
    parser.add_argument("--second-cover", nargs="*", default=[],
                        help="units whose every cell must have two spares of each kind within reach")
    args = parser.parse_args()

    units, die, logic, spares, strays = read_layout(args.def_path, args.lef)
    grid = read_gcells(args.gcells, units, die)
    if not logic:
        fail(f"{args.def_path}: no logic cell")
    design = read_netlist(args.netlist)

    # A cell that drives no net is a load of no function, like an antenna
    # diode (repair leaves such dummy loads on a few nets), and no change in
    # metal can need a spare beside it.
    masters = {cell for cell, _, _ in design.instances}
    directions = read_pins(args.lef, {cell for cell in masters if cell.startswith("sky130_fd_sc_hd__")})
    dead = {name_of(name) for cell, name, connections in design.instances
            if cell in directions and "__diode" not in cell and any(connections.values())
            and not any(directions[cell].get(pin) == "OUTPUT" and net for pin, net in connections.items())}
    dropped = sorted((entry[0] for entry in logic if entry[0] in dead), key=natural)
    if dropped:
        print(f"loads of no function left out: {len(dropped)} ({', '.join(dropped[:5])}"
              f"{' and more' if len(dropped) > 5 else ''})")
    logic = [entry for entry in logic if entry[0] not in dead]
    use = spare_use(args.netlist, spares, read_pins(args.lef, {spare["master"] for spare in spares}), design)
    cells = np.array([(x, y) for _, x, y in logic])
    limits = {kind: args.flop_reach if kind == "flop" else args.reach for kind in args.kinds}
    results = []

    # NAMES
    unknown = [spare["name"] for spare in spares if spare["kind"] not in args.kinds + ["tie"]] + strays
    for name in unknown:
        print(f"  {name}: not a spare of a known kind")
    results.append(figure("spare_unknown_names", len(unknown), 0, not unknown))

    # USED SPARES
    # The reach is a promise of the base layers, which a metal-only change
    # keeps, so it counts every spare. A spare that such a change wired into
    # the design is no longer at hand for the next one, so the reach to the
    # free spares is reported beside it.
    used = sorted((spare for spare in spares if use[spare["name"]] and spare["kind"] != "tie"),
                  key=lambda spare: natural(spare["name"]))
    free = [spare for spare in spares if not use[spare["name"]] and spare["kind"] != "tie"]
    gates = [spare for spare in spares if spare["kind"] != "tie"]
    print(f"used spares: {len(used)}")
    for spare in used:
        print(f"  {spare['name']} ({spare['kind']}, group {spare['group']}): {', '.join(use[spare['name']])}")
    for spare in spares:
        if spare["kind"] == "tie" and use[spare["name"]]:
            print(f"  {spare['name']} also holds cells outside its group: {', '.join(use[spare['name']])}")

    # REACH PER KIND
    for kind in args.kinds:
        members = [spare for spare in gates if spare["kind"] == kind]
        if not members:
            results.append(figure(f"spare_reach_{kind}_um", "none", f"{limits[kind]:g}", False))
            print(f"  no spare {kind}, so all {len(logic)} logic cells are out of reach")
            continue
        distance, index = nearest(cells, np.array([centre(spare["box"]) for spare in members]))
        worst = int(np.argmax(distance))
        over = int((distance > limits[kind]).sum())
        results.append(figure(f"spare_reach_{kind}_um", f"{distance[worst]:.1f}", f"{limits[kind]:g}", over == 0))
        name, x, y = logic[worst]
        print(f"  {len(members)} spares, {over} of {len(logic)} logic cells over, worst {name} "
              f"at ({x:.1f}, {y:.1f}) um, nearest {members[index[worst]]['name']}")
        if len(members) == len([spare for spare in free if spare["kind"] == kind]):
            continue
        remaining = [spare for spare in free if spare["kind"] == kind]
        if not remaining:
            print(f"spare_reach_free_{kind}_um none (reported): no free spare {kind} is left")
            continue
        distance, index = nearest(cells, np.array([centre(spare["box"]) for spare in remaining]))
        worst = int(np.argmax(distance))
        over = int((distance > limits[kind]).sum())
        name, x, y = logic[worst]
        print(f"spare_reach_free_{kind}_um {distance[worst]:.1f} (reported): {len(remaining)} free spares, "
              f"{over} of {len(logic)} logic cells over {limits[kind]:g} um, worst {name} at ({x:.1f}, {y:.1f}) um, "
              f"nearest {remaining[index[worst]]['name']}")

    # SECOND COVER
    # Revisions in metal took the spares beside u_cfg_regs, so every cell of
    # the units named must keep two spares of each kind within reach. Like
    # the reach, this counts every spare, and the cover by the free spares
    # is reported beside it.
    if args.second_cover:
        masters = read_lef(args.lef)
        pins = read_pins(args.lef, {cell for cell, _, _ in design.instances}, uses=True)
        position = {name: (x, y) for name, x, y in logic}
        members = set()
        for unit in args.second_cover:
            # A spare that a revision wired in stays a spare.
            found = {name for name in unit_cells(design, pins, masters, unit) if spare_of(name) is None}
            if not found:
                fail(f"{args.netlist}: no cell of {unit}, so its second cover is unknown")
            unplaced = sorted(found - set(position), key=natural)
            if unplaced:
                fail(f"{args.def_path}: {len(unplaced)} cells of {unit} are not placed ({', '.join(unplaced[:5])})")
            named = sum(1 for name in found if name.startswith(unit + "."))
            print(f"second cover of {unit}: {len(found)} cells, {named} named after it and "
                  f"{len(found) - named} gates that feed them alone")
            members |= found
        names = sorted(members, key=natural)
        unit_points = np.array([position[name] for name in names])
        for kind in args.kinds:
            every = [spare for spare in gates if spare["kind"] == kind]
            left = [spare for spare in free if spare["kind"] == kind]
            for label, candidates in (("", every), ("free_", left)):
                if label and len(left) == len(every):
                    continue
                figure_name = f"spare_second_reach_{label}{kind}_um"
                if len(candidates) < 2:
                    if label:
                        print(f"{figure_name} none (reported): {len(candidates)} free spare {kind} left")
                    else:
                        results.append(figure(figure_name, "none", f"{limits[kind]:g}", False))
                    continue
                points = np.array([centre(spare["box"]) for spare in candidates])
                distance, index = second_nearest(unit_points, points)
                worst = int(np.argmax(distance))
                over = int((distance > limits[kind]).sum())
                x, y = unit_points[worst]
                where = (f"{over} of {len(names)} cells over, worst {names[worst]} at ({x:.1f}, {y:.1f}) um, "
                         f"second nearest {candidates[index[worst]]['name']}")
                if label:
                    print(f"{figure_name} {distance[worst]:.1f} (reported): {len(candidates)} free spares, {where}")
                else:
                    results.append(figure(figure_name, f"{distance[worst]:.1f}", f"{limits[kind]:g}", over == 0))
                    print(f"  {where}")

    # GROUPS
    # Each group is reported with the free tracks of the global route in the
    # GCells around it, which an ECO through its spares would use.
    by_group = defaultdict(list)
    for spare in spares:
        by_group[spare["group"]].append(spare)
    groups = sorted(by_group)
    alone = sole_cover(cells, free, args.kinds, limits, groups)
    layers = grid[0]
    lowest = {name: None for name in TRACK_LAYERS}
    starved = []
    untied = []
    counts = defaultdict(int)
    for spare in spares:
        counts[spare["kind"]] += 1
    print(f"spare groups: {len(groups)}, spare cells: {len(spares)}, logic cells: {len(logic)}")
    print("  spare cells by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in args.kinds + ["tie"]))
    if used:
        left = defaultdict(int)
        for spare in free:
            left[spare["kind"]] += 1
        print("  free spares by kind: " + ", ".join(f"{kind} {left[kind]}" for kind in args.kinds))
    for group in groups:
        members = sorted(by_group[group], key=lambda spare: natural(spare["name"]))
        boxes = np.array([spare["box"] for spare in members])
        box = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())
        x = float(np.mean((boxes[:, 0] + boxes[:, 2]) / 2))
        y = float(np.mean((boxes[:, 1] + boxes[:, 3]) / 2))
        tracks, gcells = free_tracks(grid, box, args.margin)
        kinds = defaultdict(int)
        for spare in members:
            kinds[spare["kind"]] += 1
        if "tie" not in kinds:
            untied.append(group)
        listed = ", ".join(kind if count == 1 else f"{kind} {count}" for kind, count in kinds.items())
        taken = [spare["name"] for spare in members if use[spare["name"]] and spare["kind"] != "tie"]
        if taken:
            listed += f", {len(taken)} used"
        track_list = " ".join(f"{name} {tracks[name]}" for name in layers)
        print(f"  group {group} at ({x:.1f}, {y:.1f}) um: {len(members)} cells ({listed}), "
              f"only group in reach of {alone[group]} logic cells, free tracks {track_list} in {gcells} GCells")
        for name in TRACK_LAYERS:
            if lowest[name] is None or tracks[name] < lowest[name][0]:
                lowest[name] = (tracks[name], group)
        if any(tracks[name] == 0 for name in TRACK_LAYERS):
            starved.append(group)
    for group in untied:
        print(f"  group {group} has no tie cell")
    results.append(figure("spare_groups_without_tie", len(untied), 0, not untied))
    for name in TRACK_LAYERS:
        value, group = lowest[name] if lowest[name] else ("none", None)
        results.append(figure(f"spare_free_tracks_{name}_min", value, 1, group is not None and value >= 1))
        if group is not None:
            print(f"  least on {name} around group {group}, within {args.margin:g} um of its cells")
    for group in starved:
        print(f"  group {group} has no free track on {' or '.join(TRACK_LAYERS)} around it")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
