#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[4] / "scripts" / "eco"))
import netlist as nl  # noqa: E402

# The trial keeps the function: it puts an inverter pair between a register
# of the unit and its loads, and on a layout that has the pair it takes the
# pair out again, which frees both spares and deletes their nets. It is
# never shipped.
PREFIX = "eco_trial"
INVERTED = f"{PREFIX}_inverted"
RESTORED = f"{PREFIX}_restored"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def register_of(netlist, library, unit, nets, ports):
    """The first register of the unit, by name, whose output has one to four loads, none of them a clock pin,
    a macro or a spare."""
    for name in sorted(netlist.instances):
        if not name.startswith(unit + "."):
            continue
        instance = netlist.instances[name]
        pins = library.pins.get(instance.master, {})
        if not any(use == "CLOCK" for _, use in pins.values()) or not instance.pins.get("Q"):
            continue
        net = instance.pins["Q"]
        loads = [(cell, pin) for cell, pin in nets.get(net, []) if cell != name]
        if net in ports or not 1 <= len(loads) <= 4:
            continue
        masters = [netlist.instances[cell].master for cell, _ in loads]
        if any(master in library.macros for master in masters):
            continue
        if any(library.is_clock(netlist.instances[cell].master, pin) or nl.SPARE.match(cell) for cell, pin in loads):
            continue
        return instance, net, loads
    fail(f"no register of {unit} drives one to four loads without a clock pin")


def put_in(netlist, library, args):
    nets = netlist.nets()
    register, net, loads = register_of(netlist, library, args.unit, nets, netlist.port_nets())
    masters = [master for master, kind in nl.spare_masters(netlist).items() if kind == "inv"]
    if len(masters) != 1:
        fail(f"the spare inverters have {len(masters)} masters")
    changed = set()
    new_cells = [
        (f"{PREFIX}_invert", {"A": net, "Y": INVERTED}),
        (f"{PREFIX}_restore", {"A": INVERTED, "Y": RESTORED}),
    ]
    for name, pins in new_cells:
        netlist.instances[name] = nl.Instance(name, masters[0], pins)
        netlist.order.append(name)
        changed.add(name)
    for cell, pin in loads:
        netlist.instances[cell].pins[pin] = RESTORED
        changed.add(cell)
    print(f"trial: {register.name} drives {net}, whose {len(loads)} loads move behind an inverter pair")

    # BAD INPUTS
    if args.drop_cell:
        cell = loads[0][0]
        del netlist.instances[cell]
        netlist.order.remove(cell)
        print(f"trial: {cell} left out")
    if args.open_logic:
        register.pins["Q"] = ""
        changed.add(register.name)
        print(f"trial: {register.name}/Q opened")
    return [INVERTED, RESTORED], changed


def take_out(netlist, library, args):
    nets = netlist.nets()
    drivers = nl.drivers(netlist)
    spares = []
    for net in (INVERTED, RESTORED):
        if net not in drivers or not nl.SPARE.match(drivers[net][0]):
            fail(f"{net} is not driven by a spare")
        spares.append(netlist.instances[drivers[net][0]])
    source = spares[0].pins.get("A")
    if not source or source not in drivers or spares[1].pins.get("A") != INVERTED:
        fail(f"{spares[0].name} and {spares[1].name} are not an inverter pair on a driven net")
    changed = set()
    for cell, pin in nets[RESTORED]:
        if cell != spares[1].name:
            netlist.instances[cell].pins[pin] = source
            changed.add(cell)
    for spare in spares:
        for pin in spare.pins:
            if library.direction(spare.master, pin) == "OUTPUT":
                spare.pins[pin] = ""
            elif not args.half_freed:
                spare.pins[pin] = "1'b0"
        changed.add(spare.name)
    print(f"trial: the loads of {RESTORED} go back to {source}, {spares[0].name} and {spares[1].name} are freed")
    if args.half_freed:
        print(f"trial: {spares[0].name} and {spares[1].name} keep their inputs")
    return [], changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="not read, since no choice here depends on placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", required=True, help="unit whose register takes the inverter pair")
    parser.add_argument("--drop-cell", action="store_true", help="leave out a base cell, a bad input")
    parser.add_argument("--open-logic", action="store_true", help="open the register's output, a bad input")
    parser.add_argument("--half-freed", action="store_true",
                        help="open the spares' outputs and leave their inputs on their nets, a bad input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = nl.Netlist(args.netlist)
    library = nl.Library(args.lef)
    present = any(INVERTED in instance.pins.values() for instance in netlist.instances.values())
    if present:
        if args.drop_cell or args.open_logic:
            fail("--drop-cell and --open-logic apply where the pair goes in")
        new_wires, changed = take_out(netlist, library, args)
    else:
        if args.half_freed:
            fail("--half-freed applies where the pair comes out")
        new_wires, changed = put_in(netlist, library, args)
    netlist.write(args.out, new_wires=new_wires, changed=changed)
    print(f"trial: written to {args.out}")


if __name__ == "__main__":
    main()
