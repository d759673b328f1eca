"""Places the spare-cell groups on the globally placed layout.

Every logic cell must end within reach of a spare of each gate kind, and
within a wider reach of a spare flop. Groups stand on a lattice over the
logic, with more groups at the control units.
"""
import argparse
import json
import math
import re

import numpy as np

BIN_UM = 10.0
# The scan pins tie every register to its chain and to the scan_en tree,
# which serve the whole block, so a unit's fan-in is not followed through them.
SCAN_PINS = ("SCD", "SCE")


def read_lef(paths):
    """Class of every master, and (direction, use) of each of its pins."""
    classes = {}
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    classes[master] = "CORE"
                    pins[master] = {}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = ["INPUT", "SIGNAL"]
                elif words[0] in ("DIRECTION", "USE") and pin:
                    pins[master][pin][words[0] == "USE"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return classes, pins


def unit_cells(masters, connections, classes, pins, unit):
    """The cells of a unit: those named after it, which synthesis leaves to its registers, and the gates that
    feed them alone, back to registers, macros and ports."""
    drivers = {}
    loads = {}
    for name, table in connections.items():
        # An antenna diode is a load of no function.
        if classes[masters[name]].startswith("CORE "):
            continue
        for pin, net in table.items():
            direction = pins[masters[name]].get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                drivers[net] = name
            elif direction == "INPUT":
                loads.setdefault(net, []).append(name)

    def is_gate(name):
        master = masters[name]
        return classes[master] == "CORE" and all(use != "CLOCK" for _, use in pins[master].values())

    members = {name for name in connections if name.startswith(unit + ".") and classes[masters[name]] == "CORE"}
    pending = list(members)
    while pending:
        name = pending.pop()
        for pin, net in connections[name].items():
            direction, use = pins[masters[name]].get(pin, ("", ""))
            if direction != "INPUT" or use == "CLOCK" or pin in SCAN_PINS or net not in drivers:
                continue
            driver = drivers[net]
            if driver in members or not is_gate(driver):
                continue
            outputs = [other for other_pin, other in connections[driver].items()
                       if pins[masters[driver]].get(other_pin, ("", ""))[0] == "OUTPUT"]
            if all(load in members for other in outputs for load in loads.get(other, [])):
                members.add(driver)
                pending.append(driver)
    return members


def read_def(path, macro_names):
    """Placed cells, the cells that read an SRAM's data outputs, and every cell's pins with their nets."""
    units = 1000.0
    cells = []
    pins_placed = []
    readers = set()
    connections = {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
            elif section == "PINS":
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    pins_placed.append((int(match.group(1)) / units, int(match.group(2)) / units))
            elif section == "NETS":
                net = line if line.lstrip().startswith("-") else net + line
                if line.rstrip().endswith(";"):
                    pins = [(i.replace("\\", ""), p) for i, p in connection.findall(net)]
                    if any(i in macro_names and p.startswith("dout") for i, p in pins):
                        readers.update(i for i, _ in pins if i not in macro_names)
                    name = net.split()[1]
                    for instance, pin in pins:
                        if instance != "PIN":
                            connections.setdefault(instance, {})[pin] = name
    return cells, pins_placed, readers, connections


def diamond(radius_bins):
    size = 2 * radius_bins + 1
    grid = np.indices((size, size)) - radius_bins
    return (np.abs(grid[0]) + np.abs(grid[1]) <= radius_bins).astype(float)


def spread(values, kernel):
    """Sum of values within the kernel around every bin (zero padded)."""
    rows, cols = values.shape
    k_rows, k_cols = kernel.shape
    shape = (rows + k_rows - 1, cols + k_cols - 1)
    result = np.fft.irfft2(np.fft.rfft2(values, shape) * np.fft.rfft2(kernel, shape), shape)
    offset_row, offset_col = k_rows // 2, k_cols // 2
    return np.rint(result[offset_row:offset_row + rows, offset_col:offset_col + cols])


def near(shape, row, col, radius_bins):
    rows, cols = np.indices(shape)
    return np.abs(rows - row) + np.abs(cols - col) <= radius_bins


def cover(counts, allowed, radius_bins, limit=None):
    """Greedy cover: bins chosen one by one, each covering the most cells left."""
    left = counts.copy()
    kernel = diamond(radius_bins)
    chosen = []
    while left.sum() > 0 and (limit is None or len(chosen) < limit):
        gain = np.where(allowed, spread(left, kernel), -1)
        row, col = np.unravel_index(np.argmax(gain), gain.shape)
        if gain[row, col] <= 0:
            break
        chosen.append((row, col))
        left[near(left.shape, row, col, radius_bins)] = 0
    return chosen, int(left.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tap", required=True)
    parser.add_argument("--gates", nargs="+", required=True, help="KIND:MASTER:COUNT of each group")
    parser.add_argument("--cover-um", type=float, required=True)
    parser.add_argument("--patch-um", type=float, required=True, help="reach below which no cell is patched")
    parser.add_argument("--flop-cover-um", type=float, required=True)
    parser.add_argument("--keepout-um", type=float, required=True)
    parser.add_argument("--control-cover-um", type=float, required=True)
    parser.add_argument("--corridor-um", type=float, required=True, help="height of the clock corridor")
    parser.add_argument("--control", nargs="+", required=True)
    parser.add_argument("--control-groups", type=int, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--second-cover", nargs="*", default=[],
                        help="units whose every cell gets a second group and a second flop in reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    group_cells = sum(int(gate.split(":")[2]) for gate in args.gates)
    floorplan = json.load(open(args.floorplan))
    core = floorplan["core"]
    macros = [(m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for m in floorplan["macros"]]
    macro_names = {m["name"] for m in floorplan["macros"]}
    cells, pins, readers, connections = read_def(args.def_file, macro_names)
    # Timing-driven placement leaves a few buffers over the macros, which
    # legalization moves out later, so they are left out of the cover. The
    # SRAM input drivers stand on the pins, just inside the macro edge.
    inset = 5.0

    def over_macro(x, y):
        return any(x0 + inset < x < x1 - inset and y0 + inset < y < y1 - inset for x0, y0, x1, y1 in macros)

    logic = [c for c in cells if c[1] != args.tap and c[0] not in macro_names and not over_macro(c[2], c[3])]

    # Repair buffers each port later, so every pin counts as a cell.
    if not pins:
        raise SystemExit("no placed pin found")
    demand = logic + [("pin", "", x, y) for x, y in pins]

    # BINS
    cols = int(math.ceil((core[2] - core[0]) / BIN_UM))
    rows = int(math.ceil((core[3] - core[1]) / BIN_UM))

    def to_bin(x, y):
        return (min(rows - 1, max(0, int((y - core[1]) / BIN_UM))), min(cols - 1, max(0, int((x - core[0]) / BIN_UM))))

    def to_um(row, col):
        return (core[0] + (col + 0.5) * BIN_UM, core[1] + (row + 0.5) * BIN_UM)

    counts = np.zeros((rows, cols))
    for _, _, x, y in demand:
        counts[to_bin(x, y)] += 1

    # ALLOWED CENTRES
    # Clear of the core edge, the macros, the cells that read SRAM data and
    # the corridor north of the clock ports, where the multiplexers, gates
    # and trunk buffers stand.
    centre_x, centre_y = (np.indices((rows, cols))[::-1] + 0.5) * BIN_UM
    centre_x += core[0]
    centre_y += core[1]
    margin = 8.0
    allowed = (centre_x > core[0] + margin) & (centre_x < core[2] - margin) & \
              (centre_y > core[1] + margin) & (centre_y < core[3] - margin)
    for x0, y0, x1, y1 in macros:
        allowed &= ~((centre_x > x0 - margin) & (centre_x < x1 + margin) &
                     (centre_y > y0 - margin) & (centre_y < y1 + margin))
    keepout = args.keepout_um
    reader_count = 0
    for name, _, x, y in cells:
        if name in readers:
            allowed &= np.abs(centre_x - x) + np.abs(centre_y - y) > keepout
            reader_count += 1
    if reader_count == 0:
        raise SystemExit("no cell reads an SRAM data output")
    print(f"cells reading SRAM data kept clear of: {reader_count}")
    strip = floorplan["clock_strip"]
    corridor_top = strip[1] + args.corridor_um
    allowed &= ~((centre_x > strip[0]) & (centre_x < strip[2]) & (centre_y > strip[1]) & (centre_y < corridor_top))

    # COVER OF THE LOGIC
    # A square lattice turned by 45 degrees covers the plane with diamonds of
    # the reach, at one group to twice the reach squared. Its offset is the
    # one that needs the fewest groups over the logic. A lattice point in a
    # keep-out moves to the nearest allowed bin, and cells that are then
    # farther than the patch reach get groups of their own.
    reach = args.cover_um
    xy = np.array([(x, y) for _, _, x, y in demand])
    best = None
    for offset_x in np.arange(0.0, reach, BIN_UM):
        for offset_y in np.arange(0.0, 2 * reach, BIN_UM):
            u = (xy[:, 0] - offset_x) / reach
            v = (xy[:, 1] - offset_y) / reach
            a = np.floor((u + v) / 2 + 0.5)
            b = np.floor((u - v) / 2 + 0.5)
            points = set(zip((a + b).astype(int), (a - b).astype(int)))
            if best is None or len(points) < len(best[2]):
                best = (offset_x, offset_y, points)
    offset_x, offset_y, points = best
    allowed_bins = np.argwhere(allowed)
    groups = []
    for m, n in sorted(points):
        row, col = to_bin(offset_x + m * reach, offset_y + n * reach)
        if not allowed[row, col]:
            distance = np.abs(allowed_bins[:, 0] - row) + np.abs(allowed_bins[:, 1] - col)
            row, col = allowed_bins[np.argmin(distance)]
        if (row, col) not in groups:
            groups.append((int(row), int(col)))
    centres = np.array([to_um(row, col) for row, col in groups])
    out_of_reach = np.zeros((rows, cols))
    for x, y in xy:
        if np.min(np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y)) > args.patch_um:
            out_of_reach[to_bin(x, y)] += 1
    radius = int(args.patch_um // BIN_UM)
    patch, uncovered = cover(out_of_reach, allowed, radius)
    print(f"spare groups for reach {reach:.0f} um: {len(groups)} on the lattice, {len(patch)} more, "
          f"logic cells left over: {uncovered}")
    groups += patch

    # FLOPS
    # Flops go to a subset of the groups, chosen the same way.
    chosen = np.zeros_like(allowed)
    for row, col in groups:
        chosen[row, col] = True
    flop_groups, flop_uncovered = cover(counts, chosen, int(args.flop_cover_um // BIN_UM))
    print(f"groups with a flop for reach {args.flop_cover_um:.0f} um: {len(flop_groups)}, logic cells left over: {flop_uncovered}")

    # CONTROL UNITS
    # Each control unit gets more groups of its own, where they cover the
    # most of its registers, since late fixes are most likely there.
    control_radius = int(args.control_cover_um // BIN_UM)
    for unit in args.control:
        unit_counts = np.zeros((rows, cols))
        for name, _, x, y in logic:
            if name.startswith(unit + "."):
                unit_counts[to_bin(x, y)] += 1
        if unit_counts.sum() == 0:
            raise SystemExit(f"no cell of {unit} found")
        taken = np.zeros_like(allowed)
        for row, col in groups:
            taken |= near(taken.shape, row, col, control_radius)
        found, _ = cover(unit_counts * ~taken, allowed & ~taken, control_radius, limit=args.control_groups)
        print(f"extra groups at {unit}: {len(found)}")
        groups += found

    # SECOND COVER
    # Revisions in metal took the spares beside u_cfg_regs, so every cell of
    # the units named gets a second group within the lattice reach and a
    # second flop within the flop cover. Groups are added, and flops put into
    # groups, one at a time where they lift the most cells that lack one.
    if args.second_cover:
        classes, lef_pins = read_lef(args.lef)
        masters = {name: master for name, master, _, _ in cells}
        for name, master in set(masters.items()):
            if master not in classes:
                raise SystemExit(f"cell {name}: {master} is in no LEF given")
        members = set()
        for unit in args.second_cover:
            found = unit_cells(masters, connections, classes, lef_pins, unit)
            if not found:
                raise SystemExit(f"no cell of {unit} found")
            members |= found
        points = np.array([(x, y) for name, _, x, y in logic if name in members])

        def lacking(centres, reach):
            if len(centres) == 0:
                return np.full(len(points), 2)
            span = np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])
            return np.maximum(0, 2 - (span <= reach).sum(axis=1))

        def best_bin(short, candidates, reach):
            need = np.zeros((rows, cols))
            for (x, y), count in zip(points, short):
                need[to_bin(x, y)] += count
            gain = np.where(candidates, spread(need, diamond(int(reach // BIN_UM))), -1)
            row, col = np.unravel_index(np.argmax(gain), gain.shape)
            return (int(row), int(col)) if gain[row, col] > 0 else None

        added = 0
        while True:
            short = lacking(np.array([to_um(row, col) for row, col in groups]), reach)
            if short.sum() == 0:
                break
            taken = np.zeros_like(allowed)
            for row, col in groups:
                taken[row, col] = True
            found = best_bin(short, allowed & ~taken, reach)
            if found is None:
                raise SystemExit(f"{int((short > 0).sum())} cells of {' '.join(args.second_cover)} "
                                 f"cannot get a second group within {reach:g} um")
            groups.append(found)
            added += 1
        flops_added = 0
        while True:
            short = lacking(np.array([to_um(row, col) for row, col in flop_groups]), args.flop_cover_um)
            if short.sum() == 0:
                break
            candidates = np.zeros_like(allowed)
            for row, col in set(groups) - set(flop_groups):
                candidates[row, col] = True
            found = best_bin(short, candidates, args.flop_cover_um)
            if found is None:
                raise SystemExit(f"{int((short > 0).sum())} cells of {' '.join(args.second_cover)} "
                                 f"cannot get a second flop within {args.flop_cover_um:g} um")
            flop_groups.append(found)
            flops_added += 1
        print(f"second cover of {' '.join(args.second_cover)}, {len(points)} cells: {added} more groups, "
              f"{flops_added} more groups with a flop")
    total = len(groups) * group_cells + len(flop_groups)
    print(f"spare cells without ties: {total}, {100.0 * total / len(logic):.2f}% of {len(logic)} logic cells")

    # RESULTS
    flop_set = set(flop_groups)
    with open(args.out, "w") as out:
        for index, (row, col) in enumerate(groups):
            x, y = to_um(row, col)
            out.write(f"{index} {x:.2f} {y:.2f} {int((row, col) in flop_set)}\n")


if __name__ == "__main__":
    main()
