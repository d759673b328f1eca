#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts" / "eco"))
import netlist as nl  # noqa: E402

# Each entry reroutes one net. The spare flop goes onto a clk_core leaf with
# its data and scan inputs left on their tie, so it adds no timing path and
# loads no functional net, and its output stays unloaded.
PLAN = [
    ("inverter pair", ["inv", "inv"]),
    ("buffer", ["buf"]),
    ("mux2", ["mux2"]),
    ("inverter pair", ["inv", "inv"]),
    ("flop", ["flop"]),
]


def read_slack(paths):
    """Net -> (worst setup, worst hold) over every mode and corner given, and the nets that are
    dont_touch or have a dont_touch cell."""
    worst = {}
    held = set()
    for path in paths:
        with open(path) as file:
            for line in file:
                name, setup, hold, held_net, held_cell = line.split()
                setup, hold = float(setup), float(hold)
                old = worst.get(name, (float("inf"), float("inf")))
                worst[name] = (min(old[0], setup), min(old[1], hold))
                if "1" in (held_net, held_cell):
                    held.add(name)
    if not worst:
        sys.exit("FAIL no slack read")
    return worst, held


class Design:
    def __init__(self, netlist, placement, library):
        self.netlist = netlist
        self.placement = placement
        self.library = library
        self.nets = netlist.nets()
        self.ports = netlist.port_nets()
        self.spares = nl.spares(netlist)
        self.tie_nets = set()
        for name, instance in netlist.instances.items():
            if nl.SPARE_TIE.match(name):
                self.tie_nets.update(net for net in instance.pins.values() if net)

    def master(self, name):
        return self.netlist.instances[name].master

    def direction(self, name, pin):
        return self.library.direction(self.master(name), pin)

    def signal_pins(self, master, direction):
        return [pin for pin, (pin_direction, use) in self.library.pins[master].items()
                if pin_direction == direction and use in ("SIGNAL", "CLOCK")]

    def driver_and_loads(self, net):
        drivers, loads = [], []
        for name, pin in self.nets.get(net, []):
            if self.direction(name, pin) == "OUTPUT":
                drivers.append((name, pin))
            else:
                loads.append((name, pin))
        return drivers, loads

    def centroid(self, names):
        points = [self.placement.location[name] for name in names]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def span(self, names):
        points = [self.placement.location[name] for name in names]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def quadrant(self, point):
        left, bottom, right, top = self.placement.die
        return (point[0] > (left + right) / 2, point[1] > (bottom + top) / 2)

    def is_flop(self, master):
        return any(self.library.is_clock(master, pin) for pin in self.library.pins[master]) and \
            "Q" in self.library.pins[master]

    # CLOCK NETS
    # From each clock port through buffers, inverters, the clock muxes' data
    # inputs and the clock gates' clock pins. Other inputs are not followed.
    def clock_nets(self, port):
        reached = set()
        pending = [port]
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.nets.get(net, []):
                master = self.master(name)
                if self.direction(name, pin) == "OUTPUT":
                    continue
                inputs = self.signal_pins(master, "INPUT")
                outputs = self.signal_pins(master, "OUTPUT")
                if self.is_flop(master):
                    continue
                follow = (self.library.is_clock(master, pin) or len(inputs) == 1
                          or (pin in ("A0", "A1") and "S" in inputs))
                if not follow:
                    continue
                for output in outputs:
                    net_out = self.netlist.instances[name].pins.get(output)
                    if net_out:
                        pending.append(net_out)
        return reached

    # SRAM CAPTURE
    # A register whose data comes from an SRAM output within a few cells.
    def near_macro(self, net, depth=3):
        for name, pin in self.nets.get(net, []):
            if self.direction(name, pin) != "OUTPUT":
                continue
            master = self.master(name)
            if master in self.library.macros:
                return True
            if depth == 0 or self.is_flop(master):
                continue
            for input_pin in self.signal_pins(master, "INPUT"):
                source = self.netlist.instances[name].pins.get(input_pin)
                if source and self.near_macro(source, depth - 1):
                    return True
        return False


def unused_spares(design, kind, used):
    return [(name, design.placement.location[name]) for name, _ in design.spares.get(kind, [])
            if name not in used]


def nearest(design, kinds, point, used, reach):
    """The nearest unused spares for the kinds asked, or None if one lies beyond reach."""
    taken = set(used)
    chosen = []
    for kind in kinds:
        options = sorted((nl.manhattan(location, point), name)
                         for name, location in unused_spares(design, kind, taken))
        if not options or options[0][0] > reach:
            return None
        distance, name = options[0]
        taken.add(name)
        chosen.append((name, distance))
    return chosen


def data_candidates(design, slack, held, args, clock_nets):
    candidates = []
    for net, pins in design.nets.items():
        if net in design.ports or net in design.tie_nets or net in clock_nets or net in held:
            continue
        if net not in slack or slack[net][0] < args.setup_margin or slack[net][1] < args.hold_margin:
            continue
        drivers, loads = design.driver_and_loads(net)
        if len(drivers) != 1 or not 1 <= len(loads) <= args.max_loads:
            continue
        names = [name for name, _ in pins]
        if any(name.startswith("spare_") for name in names):
            continue
        masters = [design.master(name) for name in names]
        if any(master in design.library.macros for master in masters):
            continue
        if any(design.library.is_clock(design.master(name), pin) or pin in args.skip_pins
               for name, pin in loads):
            continue
        if design.span(names) > args.reach:
            continue
        candidates.append((net, design.centroid(names), names))
    return candidates


def leaf_candidates(design, slack, args, clock_nets):
    candidates = []
    for net in sorted(clock_nets):
        if net in design.ports:
            continue
        drivers, loads = design.driver_and_loads(net)
        if len(drivers) != 1 or not loads:
            continue
        names = [name for name, _ in loads]
        if not all(design.is_flop(design.master(name)) and design.library.is_clock(design.master(name), pin)
                   for name, pin in loads):
            continue
        if any(name.startswith("spare_") or any(pattern in name for pattern in args.skip_sinks)
               for name in names):
            continue
        # Each sink's launched paths and captured hold paths keep a margin for
        # the little latency that the added clock pin brings.
        margin_ok = True
        for name in names:
            instance = design.netlist.instances[name]
            for pin, pin_net in instance.pins.items():
                if not pin_net or pin_net in nl.CONSTANTS:
                    continue
                direction = design.direction(name, pin)
                if direction == "OUTPUT":
                    if slack.get(pin_net, (-1, -1))[0] < args.clock_margin:
                        margin_ok = False
                elif not design.library.is_clock(instance.master, pin) and pin_net not in design.tie_nets:
                    if slack.get(pin_net, (-1, -1))[1] < args.clock_margin:
                        margin_ok = False
                    if pin == "D" and design.near_macro(pin_net):
                        margin_ok = False
        if margin_ok:
            candidates.append((net, design.centroid(names + [drivers[0][0]]), names))
    return candidates


def choose(design, plan, data, leaves, args):
    used = set()
    taken_nets = set()
    quadrants = {}
    chosen = []
    for index, (label, kinds) in enumerate(plan):
        pool = leaves if kinds == ["flop"] else data
        reach = args.flop_reach if kinds == ["flop"] else args.reach
        best = None
        for net, point, names in pool:
            if net in taken_nets:
                continue
            spares = nearest(design, kinds, point, used, reach)
            if spares is None:
                continue
            score = (quadrants.get(design.quadrant(point), 0), sum(distance for _, distance in spares), net)
            if best is None or score < best[0]:
                best = (score, net, point, spares)
        if best is None:
            sys.exit(f"FAIL no net for the {label} with its spares within {reach} um")
        _, net, point, spares = best
        used.update(name for name, _ in spares)
        taken_nets.add(net)
        quadrants[design.quadrant(point)] = quadrants.get(design.quadrant(point), 0) + 1
        chosen.append((index, label, kinds, net, point, spares))
    if len(quadrants) < 2:
        sys.exit("FAIL the chosen nets lie in one quarter of the die")
    return chosen


def build_target(design, chosen):
    netlist = design.netlist
    new_wires = []
    changed = set()
    for index, label, kinds, net, _, spares in chosen:
        prefix = f"eco_trial_{index}"
        if kinds == ["flop"]:
            spare = netlist.instances[spares[0][0]]
            pins = {}
            for pin in design.signal_pins(spare.master, "INPUT") + design.signal_pins(spare.master, "OUTPUT"):
                direction = design.library.direction(spare.master, pin)
                if design.library.is_clock(spare.master, pin):
                    pins[pin] = net
                elif direction == "OUTPUT":
                    pins[pin] = ""
                else:
                    pins[pin] = "1'b0"
            add(netlist, f"{prefix}_flop", spare.master, pins, changed)
            continue
        drivers, loads = design.driver_and_loads(net)
        source = net
        for step, kind in enumerate(kinds):
            master = netlist.instances[spares[step][0]].master
            inputs = design.signal_pins(master, "INPUT")
            outputs = design.signal_pins(master, "OUTPUT")
            if len(outputs) != 1:
                sys.exit(f"FAIL {master} has {len(outputs)} outputs")
            output = f"{prefix}_{step}" if step < len(kinds) - 1 else f"{prefix}_out"
            new_wires.append(output)
            if kind == "mux2":
                # The select stays on its tie, so the cell passes A0.
                pins = {"A0": source, "A1": "1'b0", "S": "1'b0"}
                if set(inputs) != set(pins):
                    sys.exit(f"FAIL {master} does not have the pins A0, A1 and S")
            elif len(inputs) == 1:
                pins = {inputs[0]: source}
            else:
                sys.exit(f"FAIL {master} has {len(inputs)} inputs for a {kind}")
            pins[outputs[0]] = output
            add(netlist, f"{prefix}_{kind}_{step}", master, pins, changed)
            source = output
        for name, pin in loads:
            netlist.instances[name].pins[pin] = source
            changed.add(name)
    return new_wires, changed


def add(netlist, name, master, pins, changed):
    netlist.instances[name] = nl.Instance(name, master, pins)
    netlist.order.append(name)
    changed.add(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slack", nargs="+", required=True, help="net slack tables of every mode and corner")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--clock-margin", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from a net to each of its spares")
    parser.add_argument("--flop-reach", type=float, required=True)
    parser.add_argument("--max-loads", type=int, default=4)
    parser.add_argument("--skip-pins", nargs="*", default=["SCD", "SCE"])
    parser.add_argument("--skip-sinks", nargs="*", default=["path_metric"])
    parser.add_argument("--drop-cell", action="store_true", help="leave out the first chosen net's driver, a bad input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = nl.Netlist(args.netlist)
    design = Design(netlist, nl.Placement(args.def_file), nl.Library(args.lef))
    if not design.spares:
        sys.exit(f"FAIL {args.netlist} holds no spare cells")
    slack, held = read_slack(args.slack)
    clock_nets = set()
    for port in design.ports:
        if port.startswith(("clk_", "scan_clk")):
            clock_nets |= design.clock_nets(port)
    core_nets = design.clock_nets("clk_core")

    data = data_candidates(design, slack, held, args, clock_nets)
    # Clock nets are dont_touch, and the spare flop only joins its leaf.
    leaves = leaf_candidates(design, slack, args, core_nets)
    print(f"trial: {len(data)} data nets and {len(leaves)} clk_core leaves qualify")
    chosen = choose(design, PLAN, data, leaves, args)

    for index, label, kinds, net, point, spares in chosen:
        near = ", ".join(f"{name} {distance:.0f} um" for name, distance in spares)
        if kinds == ["flop"]:
            sinks = len(design.driver_and_loads(net)[1])
            timing = f"{sinks} sinks"
        else:
            timing = f"setup {slack[net][0]:.3f} ns, hold {slack[net][1]:.3f} ns"
        print(f"trial {index}: {label} on {net} at ({point[0]:.0f}, {point[1]:.0f}) um, {timing}, "
              f"nearest spares {near}")

    new_wires, changed = build_target(design, chosen)
    if args.drop_cell:
        driver = design.driver_and_loads(chosen[0][3])[0][0][0]
        del netlist.instances[driver]
        netlist.order.remove(driver)
        print(f"trial: {driver} left out")
    netlist.write(args.out, new_wires=new_wires, changed=changed)
    print(f"trial: wrote {args.out}")


if __name__ == "__main__":
    main()
