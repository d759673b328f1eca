#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "eco"))
import netlist as nl  # noqa: E402

# BASE SIGNALS
# Nets of the release 1.2 layout that the patch reads, each with the cell that
# drives it there and a digest of its fan-in cone back to registers and
# ports. The patch stops if either differs, since the net would then mean
# something else.
BASE_NETS = {
    # ~(state == IDLE & ar_held)
    "read_go_n": ("_000820_", "_064714_", "sky130_fd_sc_hd__nand2_1", "8fd237a3d172dc1a"),
    # ~read_low
    "read_low_n": ("_000779_", "_064671_", "sky130_fd_sc_hd__inv_1", "4acb9927b9057e1f"),
    # ~(ar_word[2:0] == 0)
    "index_zero_n": ("_000756_", "_064645_", "sky130_fd_sc_hd__nand2_1", "4d0cef93f4981a35"),
    # read_low & ar_word[2:0] == 5
    "read_irq_enable": ("net4565", "rebuffer4565", "sky130_fd_sc_hd__inv_2", "5e4a3d811f393c39"),
    # clk_cfg reset or an IRQ_ENABLE write
    "write_irq_enable": ("net6571", "rebuffer6571", "sky130_fd_sc_hd__inv_2", "44b2e3e09e195f9b"),
    # clk_cfg reset, active high
    "reset": ("_011843_", "_075326_", "sky130_fd_sc_hd__inv_4", "de385be27e9b4ac5"),
    # a read start or a coefficient read: the read data registers take a new value
    "load": ("net13382", "load_slew13382", "sky130_fd_sc_hd__buf_6", "619730175376baa2"),
}

REGISTERS = {
    "irq": r"u_cfg_regs.cfg_irq$_DFF_P_",
    "rdata0": r"u_cfg_regs.cfg_rdata\[0\]$_DFFE_PP_",
    "rdata1": r"u_cfg_regs.cfg_rdata\[1\]$_DFFE_PP_",
    "rdata31": r"u_cfg_regs.cfg_rdata\[31\]$_DFFE_PP_",
    "wdata31": r"u_cfg_regs.w_data\[31\]$_DFFE_PP_",
    "wstrb3": r"u_cfg_regs.w_strb\[3\]$_DFFE_PP_",
}

# The cells that drive the read data registers' D inputs. Their inputs that
# carry the held value, and not the coefficient word, take the correction, so
# that the coefficient read-back meets no new gate.
READ_CELLS = {
    "rdata31": ("_065118_", "sky130_fd_sc_hd__a22o_1"),   # hold & q | coef & coef_read
    "rdata1": ("_064876_", "sky130_fd_sc_hd__o21ai_1"),   # ~((hold | coef term) & ~(hold & q))
    "rdata0": ("_089033_", "sky130_fd_sc_hd__o21ai_1"),
}

SPARE_MASTERS = {
    "and2": "sky130_fd_sc_hd__and2_2",
    "or2": "sky130_fd_sc_hd__or2_2",
    "nand2": "sky130_fd_sc_hd__nand2_2",
    "nor2": "sky130_fd_sc_hd__nor2_2",
    "inv": "sky130_fd_sc_hd__inv_2",
    "mux2": "sky130_fd_sc_hd__mux2_2",
    "buf": "sky130_fd_sc_hd__buf_4",
    "flop": "sky130_fd_sc_hd__sdfxtp_1",
}

PREFIX = "eco_rev02"


def cone(netlist, drivers, net, seen=None):
    """The fan-in cone of a net as text: masters and pins down to registers and ports."""
    seen = set() if seen is None else seen
    driver = drivers.get(net)
    if driver is None:
        return f"<{net}>"
    name, _ = driver
    instance = netlist.instances[name]
    if "__sdf" in instance.master or "__df" in instance.master or name in seen:
        return f"[{name}]"
    seen.add(name)
    inputs = ",".join(f"{pin}={cone(netlist, drivers, other, seen)}"
                      for pin, other in sorted(instance.pins.items()) if pin not in OUTPUT_PINS)
    return f"{instance.master}({inputs})"


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drop-cell", action="store_true", help="leave out a base cell, a bad input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = nl.Netlist(args.netlist)
    placement = nl.Placement(args.def_file)
    library = nl.Library(args.lef)
    nets = netlist.nets()

    # BASE CHECK
    drivers = {}
    for name, instance in netlist.instances.items():
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    signal = {}
    for key, (net, driver, master, digest) in BASE_NETS.items():
        instance = netlist.instances.get(driver)
        if instance is None or instance.master != master:
            fail(f"{driver} is not a {master} in the base netlist")
        outputs = [pin for pin, name in instance.pins.items() if library.direction(master, pin) == "OUTPUT"]
        if [instance.pins[pin] for pin in outputs] != [net]:
            fail(f"{driver} does not drive {net}")
        found = hashlib.sha256(cone(netlist, drivers, net).encode()).hexdigest()[:16]
        if found != digest:
            fail(f"the fan-in cone of {net} differs from the base's (digest {found})")
        signal[key] = net
    register = {}
    for key, name in REGISTERS.items():
        instance = netlist.instances.get(name)
        if instance is None or "__sdfxtp" not in instance.master:
            fail(f"register {name} is missing from the base netlist")
        register[key] = instance
    for key in ("wdata31", "wstrb3"):
        signal[key] = register[key].pins["Q"]
    signal["irq_d"] = register["irq"].pins["D"]
    read_cell = {}
    for key, (name, master) in READ_CELLS.items():
        instance = netlist.instances.get(name)
        if instance is None or instance.master != master:
            fail(f"{name} is not a {master} in the base netlist")
        output = "X" if "X" in instance.pins else "Y"
        if instance.pins[output] != register[key].pins["D"]:
            fail(f"{name} does not drive the D input of {register[key].name}")
        read_cell[key] = instance
        for pin, net in instance.pins.items():
            signal[f"{key}_{pin}"] = net
    if signal["rdata31_A2"] != register["rdata31"].pins["Q"]:
        fail(f"{READ_CELLS['rdata31'][0]}/A2 is not the register's own output")
    # CLOCK LEAF
    # The master enable joins the clk_cfg leaf nearest to the registers that
    # it talks to, so its clock arrives with theirs.
    anchors = [placement.location[register[key].name] for key in ("irq", "wdata31", "wstrb3")]
    middle = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    leaves = []
    for net, pins in nets.items():
        if not net.startswith("clk_cfg_tree") or not net.endswith("_net"):
            continue
        sinks = [name for name, pin in pins if pin == "CLK"]
        drivers = [name for name, pin in pins
                   if library.direction(netlist.instances[name].master, pin) == "OUTPUT"]
        if not sinks or len(drivers) != 1:
            continue
        leaves.append((nl.manhattan(placement.location[drivers[0]], middle), net, drivers[0], len(sinks)))
    if not leaves:
        fail("no clk_cfg leaf in the base netlist")
    distance, leaf, leaf_driver, sinks = min(leaves)
    print(f"rev02: master enable on clk_cfg leaf {leaf} ({sinks} sinks), driver {leaf_driver} "
          f"{distance:.0f} um from the registers it joins")

    # PATCH LOGIC
    # Each changed register keeps its base cone and gains the difference:
    #   master'  = reset | (IRQ_ENABLE write & wstrb[3] ? wdata[31] : master)
    #   irq'     = irq & master
    #   rdata31' = rdata31 | (read_go & read_irq_enable & master)
    #   rdata0'  = rdata0 & ~(read_go & read_id)         ID bit 0 becomes 0
    #   rdata1'  = rdata1 | (read_go & read_id)          ID bit 1 becomes 1
    # A read start is never a hold or a coefficient read, so the terms enter
    # the read data cells through their held-value inputs: for bit 31 both
    # inputs of its hold term, for bit 0 the hold select and the held value of
    # its o21ai, and for bit 1 the held value alone.
    # The kinds are spread, since a group holds one gate of most kinds: an OR
    # whose one input also selects a mux2 takes that mux2 (s ? s : t), and bit
    # 0's hold select is a NAND of the load and the inverted term. The
    # bit 31 read term crosses some 700 um to the read data register, so a
    # spare buffer drives that wire.
    # The master enable's output net takes the register's name in the RTL,
    # by which the equivalence checks pair it.
    master = "u_cfg_regs.irq_master"
    cells = [
        ("flop", "master", {"D": f"{PREFIX}_master_d", "SCD": "1'b0", "SCE": "1'b0", "CLK": leaf, "Q": master}),
        ("and2", "write_master", {"A": signal["write_irq_enable"], "B": signal["wstrb3"],
                                  "X": f"{PREFIX}_write_master"}),
        ("mux2", "master_next", {"S": f"{PREFIX}_write_master", "A0": master, "A1": signal["wdata31"],
                                 "X": f"{PREFIX}_master_next"}),
        ("or2", "master_reset", {"A": signal["reset"], "B": f"{PREFIX}_master_next", "X": f"{PREFIX}_master_d"}),
        ("and2", "irq", {"A": signal["irq_d"], "B": master, "X": f"{PREFIX}_irq_d"}),
        ("nand2", "read_master", {"A": signal["read_irq_enable"], "B": master, "Y": f"{PREFIX}_read_master_n"}),
        ("nor2", "read_master_go", {"A": signal["read_go_n"], "B": f"{PREFIX}_read_master_n",
                                    "Y": f"{PREFIX}_read_master_near"}),
        ("buf", "read_master", {"A": f"{PREFIX}_read_master_near", "X": f"{PREFIX}_read_master"}),
        ("or2", "rdata31_hold", {"A": signal["rdata31_A1"], "B": f"{PREFIX}_read_master",
                                 "X": f"{PREFIX}_rdata31_hold"}),
        ("mux2", "rdata31_held", {"S": signal["rdata31_A2"], "A0": f"{PREFIX}_read_master",
                                  "A1": signal["rdata31_A2"], "X": f"{PREFIX}_rdata31_held"}),
        ("nor2", "read_id", {"A": signal["read_low_n"], "B": signal["index_zero_n"], "Y": f"{PREFIX}_read_id"}),
        ("mux2", "read_id_go", {"S": signal["read_go_n"], "A0": f"{PREFIX}_read_id", "A1": "1'b0",
                                "X": f"{PREFIX}_read_id_go"}),
        ("inv", "read_id_go", {"A": f"{PREFIX}_read_id_go", "Y": f"{PREFIX}_read_id_go_n"}),
        ("nand2", "rdata0_hold", {"A": signal["load"], "B": f"{PREFIX}_read_id_go_n", "Y": f"{PREFIX}_rdata0_hold"}),
        ("or2", "rdata0_held", {"A": signal["rdata0_B1"], "B": f"{PREFIX}_read_id_go", "X": f"{PREFIX}_rdata0_held"}),
        ("and2", "rdata1_held", {"A": signal["rdata1_B1"], "B": f"{PREFIX}_read_id_go_n",
                                 "X": f"{PREFIX}_rdata1_held"}),
    ]
    moves = [
        (register["irq"], "D", f"{PREFIX}_irq_d"),
        (read_cell["rdata31"], "A1", f"{PREFIX}_rdata31_hold"),
        (read_cell["rdata31"], "A2", f"{PREFIX}_rdata31_held"),
        (read_cell["rdata0"], "A1", f"{PREFIX}_rdata0_hold"),
        (read_cell["rdata0"], "B1", f"{PREFIX}_rdata0_held"),
        (read_cell["rdata1"], "B1", f"{PREFIX}_rdata1_held"),
    ]
    new_wires = []
    changed = set()
    for kind, label, pins in cells:
        name = f"{PREFIX}_{label}_{kind}"
        master_name = SPARE_MASTERS[kind]
        known = set(library.pins[master_name])
        if set(pins) != known - {"VPWR", "VGND", "VPB", "VNB"}:
            fail(f"{label}: {master_name} has the pins {' '.join(sorted(known))}")
        for pin, net in pins.items():
            if library.direction(master_name, pin) == "OUTPUT":
                new_wires.append(net)
        netlist.instances[name] = nl.Instance(name, master_name, dict(pins))
        netlist.order.append(name)
        changed.add(name)

    for instance, pin, net in moves:
        instance.pins[pin] = net
        changed.add(instance.name)

    if args.drop_cell:
        driver = BASE_NETS["read_go_n"][1]
        del netlist.instances[driver]
        netlist.order.remove(driver)
        print(f"rev02: {driver} left out")

    netlist.write(args.out, new_wires=new_wires, changed=changed)
    print(f"rev02: {len(cells)} cells ({', '.join(sorted(set(kind for kind, _, _ in cells)))}), "
          f"{len(new_wires)} new nets, {len(moves)} inputs of base cells moved, written to {args.out}")


if __name__ == "__main__":
    main()
