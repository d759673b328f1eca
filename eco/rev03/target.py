#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "eco"))
import netlist as nl  # noqa: E402

# BASE SIGNALS
# Nets of the release 1.3 layout that the patch reads or rewires, each with
# the cell that drives it there and a digest of its fan-in cone back to
# registers and ports. The patch stops if either differs.
BASE_NETS = {
    # the stored enable, and its next state with the reset ORed in
    "master": ("u_cfg_regs.irq_master", "spare_51_flop_0", "sky130_fd_sc_hd__sdfxtp_1", "2bec03e3f55f3f12"),
    "master_d": ("eco_rev02_master_d", "spare_51_or2_0", "sky130_fd_sc_hd__or2_2", "aa7be9af6d875f63"),
    # IRQ_ENABLE[31] write ? w_data[31] : master
    "master_next": ("eco_rev02_master_next", "spare_59_mux2_0", "sky130_fd_sc_hd__mux2_2", "208d5323e7e7d69e"),
    # ~(IRQ_ENABLE read & master)
    "read_master_n": ("eco_rev02_read_master_n", "spare_50_nand2_0", "sky130_fd_sc_hd__nand2_2", "3d2b7bca0c80abac"),
    # revision 0x02's hold select and held value of read data bit 0
    "rdata0_hold": ("eco_rev02_rdata0_hold", "spare_59_nand2_0", "sky130_fd_sc_hd__nand2_2", "96095fdf8962cac5"),
    "rdata0_held": ("eco_rev02_rdata0_held", "spare_59_or2_0", "sky130_fd_sc_hd__or2_2", "017cc48bafaf7b99"),
    # release 1.2's hold select and held value of read data bit 0
    "hold_select": ("net13420", "load_slew13420", "sky130_fd_sc_hd__clkbuf_4", "0fe06b2f33e5d699"),
    "held_value": ("_000887_", "_064781_", "sky130_fd_sc_hd__nand2_2", "fc8a77404a2808ec"),
}

REGISTERS = {
    "rdata0": r"u_cfg_regs.cfg_rdata\[0\]$_DFFE_PP_",
    "wdata31": r"u_cfg_regs.w_data\[31\]$_DFFE_PP_",
}

READ_CELL = ("_089033_", "sky130_fd_sc_hd__o21ai_1")  # drives read data bit 0

PREFIX = "eco_rev03"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pin_on(instance, net):
    """The one input of a cell that is on the net."""
    pins = [pin for pin, other in instance.pins.items() if other == net and pin not in nl.OUTPUT_PINS]
    if len(pins) != 1:
        fail(f"{instance.name} has {len(pins)} inputs on {net}")
    return pins[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="not read, since no choice here depends on placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drop-cell", action="store_true", help="leave out a base cell, a bad input")
    parser.add_argument("--open-logic", action="store_true",
                        help="open the output of a logic cell and take its net out, a bad input")
    parser.add_argument("--half-freed", action="store_true",
                        help="open a spare's output and leave its inputs on their nets, a bad input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = nl.Netlist(args.netlist)
    library = nl.Library(args.lef)

    # BASE CHECK
    driver_of = nl.drivers(netlist)
    signal = {}
    cell = {}
    for key, (net, driver, master, digest) in BASE_NETS.items():
        instance = netlist.instances.get(driver)
        if instance is None or instance.master != master:
            fail(f"{driver} is not a {master} in the base netlist")
        outputs = [pin for pin, name in instance.pins.items() if library.direction(master, pin) == "OUTPUT"]
        if [instance.pins[pin] for pin in outputs] != [net]:
            fail(f"{driver} does not drive {net}")
        found = hashlib.sha256(nl.cone(netlist, driver_of, net).encode()).hexdigest()[:16]
        if found != digest:
            fail(f"the fan-in cone of {net} differs from the base's (digest {found})")
        signal[key] = net
        cell[key] = instance
    register = {}
    for key, name in REGISTERS.items():
        instance = netlist.instances.get(name)
        if instance is None or "__sdfxtp" not in instance.master:
            fail(f"register {name} is missing from the base netlist")
        register[key] = instance
    signal["wdata31"] = register["wdata31"].pins["Q"]
    name, master = READ_CELL
    read_cell = netlist.instances.get(name)
    if read_cell is None or read_cell.master != master:
        fail(f"{name} is not a {master} in the base netlist")
    if read_cell.pins["Y"] != register["rdata0"].pins["D"]:
        fail(f"{name} does not drive the D input of {register['rdata0'].name}")
    if (read_cell.pins["A1"], read_cell.pins["B1"]) != (signal["rdata0_hold"], signal["rdata0_held"]):
        fail(f"{name} does not take revision 0x02's hold select and held value")

    # PATCH LOGIC
    # The master enable keeps its register, polarity and reset, and bit 31
    # becomes a mask as software sees it:
    #   master'  = reset | (IRQ_ENABLE write & wstrb[3] ? ~wdata[31] : master)
    #   rdata31' = rdata31 | (read_go & read_irq_enable & ~master)
    # An inverter before the data input of the master's mux2 and one before
    # the master input of the read NAND invert both, and cfg_irq's gate stays.
    # ID bit 0 reads 1 again, as in release 1.2, so its read cell takes its
    # old hold select and held value back and revision 0x02's two terms go.
    # The wires that leave with those terms run up to met4, so any mapping
    # changes li1 to met4. The freed NAND with both inputs on w_data[31]
    # could invert the data too, but it touches as many nets as a spare
    # inverter and leaves one spare fewer free.
    cells = [
        ("inv", "master_n", {"A": signal["master"], "Y": f"{PREFIX}_master_n"}),
        ("inv", "wdata31_n", {"A": signal["wdata31"], "Y": f"{PREFIX}_wdata31_n"}),
    ]
    moves = [
        (cell["read_master_n"], pin_on(cell["read_master_n"], signal["master"]), f"{PREFIX}_master_n"),
        (cell["master_next"], pin_on(cell["master_next"], signal["wdata31"]), f"{PREFIX}_wdata31_n"),
        (read_cell, "A1", signal["hold_select"]),
        (read_cell, "B1", signal["held_value"]),
    ]
    freed = [cell["rdata0_hold"], cell["rdata0_held"]]

    new_wires = []
    changed = set()
    for kind, label, pins in cells:
        name = f"{PREFIX}_{label}_{kind}"
        master = "sky130_fd_sc_hd__inv_2"
        new_wires.append(pins["Y"])
        netlist.instances[name] = nl.Instance(name, master, dict(pins))
        netlist.order.append(name)
        changed.add(name)
    for instance, pin, net in moves:
        instance.pins[pin] = net
        changed.add(instance.name)
    for instance in freed:
        for pin in list(instance.pins):
            if pin in nl.OUTPUT_PINS:
                instance.pins[pin] = ""
            elif not args.half_freed:
                instance.pins[pin] = "1'b0"
        changed.add(instance.name)

    # BAD INPUTS
    if args.drop_cell:
        driver = BASE_NETS["held_value"][1]
        del netlist.instances[driver]
        netlist.order.remove(driver)
        print(f"rev03: {driver} left out")
    if args.open_logic:
        driver = netlist.instances[BASE_NETS["held_value"][1]]
        driver.pins["Y"] = ""
        read_cell.pins["B1"] = signal["rdata0_held"]
        changed.add(driver.name)
        print(f"rev03: {driver.name}/Y opened")
    if args.half_freed:
        print(f"rev03: {' '.join(instance.name for instance in freed)} keep their inputs")

    netlist.write(args.out, new_wires=new_wires, changed=changed)
    print(f"rev03: {len(cells)} cells, {len(new_wires)} new nets, {len(moves)} inputs of base cells moved, "
          f"{len(freed)} spares taken out of use ({', '.join(instance.name for instance in freed)}), written to {args.out}")


if __name__ == "__main__":
    main()
