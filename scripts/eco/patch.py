#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

import netlist as nl

# The reach check's own module of the same name stands in for this folder's
# netlist reader while it loads.
CHECKS = str(Path(__file__).resolve().parents[1] / "checks")
sys.modules["eco_netlist"] = sys.modules.pop("netlist")
sys.path.insert(0, CHECKS)
import spare_reach  # noqa: E402
sys.path.remove(CHECKS)
sys.modules["netlist"] = sys.modules.pop("eco_netlist")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def tie_nets(base):
    """Group -> the net on its tie cell's low output."""
    ties = {}
    for name, instance in base.instances.items():
        match = nl.SPARE_TIE.match(name)
        if match:
            low = [net for pin, net in instance.pins.items() if pin == "LO" and net]
            if len(low) != 1:
                fail(f"tie cell {name} has no net on LO")
            ties[int(match.group(1))] = low[0]
    return ties


def tied(pins, tie):
    """Pins with a low constant on the group's tie net, as the layout holds it."""
    return {pin: tie if net == "1'b0" else net for pin, net in pins.items()}


def is_free(library, master, pins, tie):
    """A spare is free when every input is on its group's tie net and no output drives a net."""
    inputs_tied = all(net == tie for pin, net in pins.items() if library.direction(master, pin) == "INPUT")
    outputs_open = all(not net for pin, net in pins.items() if library.direction(master, pin) == "OUTPUT")
    return inputs_tied and outputs_open


def signal_pins(library, master):
    return [pin for pin, (_, use) in library.pins[master].items() if use in ("SIGNAL", "CLOCK")]


def anchors(target, base, library, new_cells):
    """New cell -> the existing cells that fix where it should go: the driver of each existing net on one of
    its inputs, and the existing cells on the nets that it creates. A cell between new cells only takes
    those of its new neighbours."""
    nets = target.nets()
    base_nets = base.nets()
    direct = {}
    for cell in new_cells:
        instance = target.instances[cell]
        found = set()
        for pin, net in instance.pins.items():
            if not net or net in nl.CONSTANTS:
                continue
            if net in base_nets:
                if library.direction(instance.master, pin) == "OUTPUT":
                    continue
                found.update(name for name, other in nets.get(net, []) if name not in new_cells
                             and library.direction(target.instances[name].master, other) == "OUTPUT")
            else:
                found.update(name for name, _ in nets.get(net, []) if name not in new_cells)
        direct[cell] = found
    reach = {}
    for cell in new_cells:
        found = set(direct[cell])
        if not found:
            # A buffer or inverter between new cells stands by the cell that
            # drives it, so that a long wire hangs on the stronger cell.
            instance = target.instances[cell]
            for pin, net in instance.pins.items():
                if library.direction(instance.master, pin) != "INPUT":
                    continue
                for name, other in nets.get(net, []):
                    if name in new_cells and name != cell and \
                            library.direction(target.instances[name].master, other) == "OUTPUT":
                        found |= direct[name]
        if not found:
            for net in target.instances[cell].pins.values():
                for name, _ in nets.get(net, []):
                    if name in new_cells and name != cell:
                        found |= direct[name]
        reach[cell] = sorted(found)
    return reach


class Coverage:
    """How far each logic cell is from the nearest free spare of a kind, once some spares are used."""

    NEAREST = 12

    def __init__(self, def_file, lefs, free):
        _, _, logic, spares, _ = spare_reach.read_layout(def_file, lefs)
        self.cells = np.array([(x, y) for _, x, y in logic])
        self.centre = {spare["name"]: spare_reach.centre(spare["box"]) for spare in spares}
        self.tables = {}
        for kind, members in free.items():
            names = [name for name, _ in members]
            points = np.array([self.centre[name] for name in names])
            count = min(self.NEAREST, len(names))
            order = np.empty((len(self.cells), count), dtype=int)
            distance = np.empty((len(self.cells), count))
            for start in range(0, len(self.cells), spare_reach.CHUNK):
                block = self.cells[start:start + spare_reach.CHUNK]
                span = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
                nearest = np.argsort(span, axis=1)[:, :count]
                order[start:start + len(block)] = nearest
                distance[start:start + len(block)] = np.take_along_axis(span, nearest, axis=1)
            self.tables[kind] = (names, order, distance)

    def reach(self, kind, used):
        """The largest distance from a logic cell to a free spare of this kind once the spares named are used."""
        names, order, distance = self.tables[kind]
        taken = np.isin(order, [names.index(name) for name in used])
        first = np.argmax(~taken, axis=1)
        if (~taken).sum(axis=1).min() == 0:
            return float("inf")
        return float(distance[np.arange(len(order)), first].max())


def assign(cells, options, limit, coverage=None, kind=None, reach_limit=None):
    """Cells of one kind onto distinct spares within the limit. Where the coverage is given, the assignment
    that leaves every logic cell within reach of a free spare of the kind comes first; then the farthest cell
    lies as near as it can, and then the sum. options: cell -> sorted [(distance, spare, group)]."""
    best = None

    def search(index, used, chosen, worst, total):
        nonlocal best
        if index == len(cells):
            excess = 0.0
            if coverage is not None:
                excess = max(0.0, coverage.reach(kind, [spare for _, spare, _ in chosen.values()]) - reach_limit)
            key = (round(excess, 3), worst, total)
            if best is None or key < best[0]:
                best = (key, dict(chosen))
            return
        if coverage is None and best is not None and (0.0, worst, total) >= best[0]:
            return
        cell = cells[index]
        for distance, spare, group in options[cell]:
            if distance > limit:
                break
            if spare in used:
                continue
            chosen[cell] = (distance, spare, group)
            search(index + 1, used | {spare}, chosen, max(worst, distance), total + distance)
            del chosen[cell]

    search(0, frozenset(), {}, 0.0, 0.0)
    return (best[1], best[0][0]) if best else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--target", required=True, help="netlist that the ECO must give")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from a new gate to its spare")
    parser.add_argument("--flop-reach", type=float, required=True, help="um from a new flop to its spare")
    parser.add_argument("--keep-reach", type=float, help="um from every logic cell to a free spare of each gate kind "
                        "that the choice keeps where it can; the flop figure is --keep-flop-reach")
    parser.add_argument("--keep-flop-reach", type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = nl.Netlist(args.base)
    target = nl.Netlist(args.target)
    placement = nl.Placement(args.def_file)
    library = nl.Library(args.lef)

    # CELLS
    removed = sorted(set(base.instances) - set(target.instances))
    if removed:
        fail(f"{len(removed)} cells removed, which a metal-only change cannot do: {' '.join(removed[:10])}")
    for name, instance in base.instances.items():
        if target.instances[name].master != instance.master:
            fail(f"{name} changes from {instance.master} to {target.instances[name].master}")
    new_cells = [name for name in target.order if name not in base.instances]
    kinds = nl.spare_masters(base)
    ties = tie_nets(base)
    free = {}
    freed = {}
    for kind, cells in nl.spares(base).items():
        for name, group in cells:
            instance = base.instances[name]
            if target.instances[name].pins != instance.pins:
                wanted = tied(target.instances[name].pins, ties.get(group))
                if is_free(library, instance.master, instance.pins, ties.get(group)):
                    continue
                if is_free(library, instance.master, wanted, ties.get(group)):
                    freed.setdefault(kind, []).append((name, group))
                elif all(not net for pin, net in wanted.items()
                         if library.direction(instance.master, pin) == "OUTPUT"):
                    fail(f"{name}: its output is opened, but not every input goes back to its tie net")
                continue
            if is_free(library, instance.master, instance.pins, ties.get(group)):
                free.setdefault(kind, []).append((name, group))

    # SPARE CHOICE
    # Each new cell takes an unused spare of its kind near the middle of the
    # existing cells that fix its place. Cells of one kind are assigned
    # together, so that the farthest of them lies as near as it can.
    lines = []
    mapping = {}
    joined = anchors(target, base, library, set(new_cells))
    by_kind = {}
    options = {}
    for cell in new_cells:
        master = target.instances[cell].master
        kind = kinds.get(master)
        if kind is None:
            fail(f"{cell}: no spare of {master}")
        if not joined[cell]:
            fail(f"{cell} joins no existing cell")
        points = [placement.location[name] for name in joined[cell]]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        options[cell] = sorted((nl.manhattan(placement.location[name], middle), name, group)
                               for name, group in free.get(kind, []))
        by_kind.setdefault(kind, []).append(cell)
    # Each kind's cells take the spares that keep every logic cell within
    # reach of a free spare of that kind, where such a choice exists, so that
    # the next change finds the fabric as the base promised it.
    # The spares that the patch frees count as free for the reach. No new cell
    # takes one, since its pins would then move twice in one patch.
    coverage = Coverage(args.def_file, args.lef,
                        {kind: free.get(kind, []) + freed.get(kind, []) for kind in sorted(set(free) | set(freed))})
    for kind, cells in by_kind.items():
        limit = args.flop_reach if kind == "flop" else args.reach
        keep = (args.keep_flop_reach if kind == "flop" else args.keep_reach) or limit
        chosen, excess = assign(cells, options, limit, coverage, kind, keep)
        if chosen is None:
            nearest = min(options[cell][0][0] for cell in cells if options[cell])
            fail(f"{' '.join(cells)}: no unused spare {kind} within {limit:g} um for each (nearest {nearest:.1f} um)")
        used = [spare for _, spare, _ in chosen.values()]
        remaining = coverage.reach(kind, used)
        note = "within" if excess == 0 else "beyond"
        lines.append(f"# reach of the free {kind} spares afterwards: {remaining:.1f} um, {note} {keep:g} um")
        for cell in cells:
            mapping[cell] = chosen[cell][1]
    for kind in sorted(set(freed) - set(by_kind)):
        keep = (args.keep_flop_reach if kind == "flop" else args.keep_reach) or \
            (args.flop_reach if kind == "flop" else args.reach)
        remaining = coverage.reach(kind, [])
        note = "within" if remaining <= keep else "beyond"
        lines.append(f"# reach of the free {kind} spares afterwards: {remaining:.1f} um, {note} {keep:g} um")
    for cell in new_cells:
        distance, spare, group = next(option for option in options[cell] if option[1] == mapping[cell])
        kind = kinds[target.instances[cell].master]
        lines.append(f"# {cell} on {spare}, {kind} of group {group}, {distance:.0f} um from the cells it joins")
    for kind, cells in sorted(freed.items()):
        for spare, group in cells:
            lines.append(f"# {spare} freed, {kind} of group {group}")

    # NETS
    base_nets = base.nets()
    target_nets = target.nets()
    created = sorted(set(target_nets) - set(base_nets) - base.port_nets())
    deleted = sorted(set(base_nets) - set(target_nets) - base.port_nets())
    for net in created:
        lines.append(f"net {net}")

    # CONNECTIONS
    moves = []
    for name in target.order:
        if name in mapping:
            continue
        old = base.instances[name].pins
        new = target.instances[name].pins
        spare = nl.SPARE.match(name)
        for pin in sorted(set(old) | set(new)):
            before, after = old.get(pin, ""), new.get(pin, "")
            if before == after:
                continue
            direction = library.direction(base.instances[name].master, pin)
            # A spare that the target ties low goes back to its group's tie net.
            if after == "1'b0" and spare and direction == "INPUT":
                after = ties[int(spare.group(1))]
                if before == after:
                    continue
            if after in nl.CONSTANTS:
                fail(f"{name}/{pin}: an existing pin cannot be tied to {after}")
            if not after and direction == "INPUT":
                fail(f"{name}/{pin}: an input left open")
            if not after and not spare:
                fail(f"{name}/{pin}: an output opened, which only a spare's may be")
            moves.append((name, pin, before, after))
    for cell, spare in mapping.items():
        group = int(nl.SPARE.match(spare).group(1))
        # Unconnected pins are not written in a netlist.
        master = base.instances[spare].master
        old = {pin: base.instances[spare].pins.get(pin, "") for pin in signal_pins(library, master)}
        new = target.instances[cell].pins
        if set(new) - set(old):
            fail(f"{cell}: pins {' '.join(sorted(set(new) - set(old)))} missing on {spare}")
        for pin in old:
            wanted = new.get(pin, "")
            if wanted == "1'b0":
                if old[pin] != ties[group]:
                    fail(f"{cell}/{pin} is low, but {spare}/{pin} is not on its tie")
                continue
            if wanted == "1'b1":
                fail(f"{cell}/{pin}: a high input needs the tie's HI output, which this patch does not connect")
            if not wanted and library.direction(master, pin) == "INPUT":
                fail(f"{cell}/{pin}: an input left open")
            if wanted != old[pin]:
                moves.append((spare, pin, old[pin], wanted))
    for name, pin, old, new in moves:
        lines.append(f"move {name} {pin} {old or '-'} {new or '-'}")
    for net in deleted:
        lines.append(f"delete {net}")

    # DRIVERS
    # Every net that the patch touches keeps exactly one driver and at least
    # one other pin, unless the target no longer has it.
    ports = base.port_nets()
    patched = {name: dict(instance.pins) for name, instance in base.instances.items()}
    for name, pin, _, new in moves:
        patched[name][pin] = new
    touched = {net for _, _, old, new in moves for net in (old, new) if net}
    pins_of = {net: [] for net in touched}
    for name, pins in patched.items():
        for pin, net in pins.items():
            if net in pins_of:
                pins_of[net].append((name, pin))
    for net in sorted(touched - ports - set(deleted)):
        drivers = [(name, pin) for name, pin in pins_of[net]
                   if library.direction(base.instances[name].master, pin) == "OUTPUT"]
        if len(drivers) != 1:
            fail(f"net {net} would have {len(drivers)} drivers")
        if len(pins_of[net]) < 2:
            fail(f"net {net} would be left with {len(pins_of[net])} pins")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"patch: {len(mapping)} spares, {len(created)} new nets, {len(moves)} pin moves, "
          f"{len(touched)} nets touched, written to {args.out}")
    if freed or deleted:
        print(f"patch: {sum(len(cells) for cells in freed.values())} spares freed, {len(deleted)} nets deleted")
    for line in lines:
        if line.startswith("#"):
            print(f"patch: {line[2:]}")


if __name__ == "__main__":
    main()
