#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {
    "tt": {"vdd": 1.80, "temp": 25},
    "ss": {"vdd": 1.60, "temp": 100},
    "ff": {"vdd": 1.95, "temp": -40},
}

WATCHED_BITS = (0, 1)
PORT_ROWS = {0: (0, 1), 1: (2, 3)}
PERIOD_NS = 12.0
FIRST_EDGE_NS = 2.0
CLOCK_SLEW_NS = 0.1
INPUT_SLEW_NS = 0.1
LAUNCH_NS = 1.0
TAIL_NS = 6.0

CELL_MASTERS = ("sky130_fd_bd_sram__openram_dp_cell",
                "sky130_fd_bd_sram__openram_dp_cell_replica",
                "sky130_fd_bd_sram__openram_dp_cell_dummy")
SENSE_MASTER = "sky130_fd_bd_sram__openram_sense_amp"
FLOP_MASTER = "sky130_fd_bd_sram__openram_dff"
INPUTS = ("clk0", "clk1", "csb0", "csb1", "web0", "addr0", "addr1")
VDD_NET = "vccd1"
VSS_NET = "vssd1"

# Word places as (row of the port, column select). A and B share a column
# and C shares A's row. DATA holds the watched bits.
WORDS = {"A": (0, 0), "B": (1, 0), "C": (0, 1)}
DATA = {"A": (1, 0), "B": (0, 1)}

# One step per rising edge: the word addressed and whether the port is selected
SCHEDULE = (
    ("A", True),
    ("B", True),
    ("C", True),
    ("C", False),
    ("A", True),
    ("C", False),
)
HOLD_CASES = (
    (1, "next read, same column"),
    (2, "next read, other column"),
    (3, "deselected, address held"),
    (5, "deselected, other column"),
)
DELAY_EDGES = (1, 4)


def read_cards(path):
    cards = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+") and cards:
                cards[-1] += " " + line[1:]
            else:
                cards.append(line)
    return cards


def read_subckts(cards):
    # SPICE names are case-insensitive and the kit's netlists mix cases
    subckts = {}
    name = None
    for card in cards:
        words = card.lower().split()
        if not words or words[0].startswith("*"):
            continue
        if words[0] == ".subckt":
            name = words[1]
            subckts[name] = (words[2:], [])
        elif words[0] == ".ends":
            name = None
        elif name:
            subckts[name][1].append(words)
    return subckts


class Flat:
    def __init__(self, subckts, top):
        self.subckts = subckts
        self.devices = []      # (path, model, [d, g, s, b], sizes)
        self.instances = {}    # path -> (master, {pin: net})
        self.expand(top, subckts[top][0], "")

    def expand(self, master, nets, prefix):
        pins, body = self.subckts[master]
        mapping = dict(zip(pins, nets))
        for words in body:
            fixed = [word for word in words[1:] if "=" not in word]
            child, terminals = fixed[-1], fixed[:-1]
            local = [mapping.get(net, prefix + net) for net in terminals]
            path = prefix + words[0]
            if child in self.subckts:
                self.instances[path] = (child, dict(zip(self.subckts[child][0], local)))
                self.expand(child, local, path + "/")
                continue
            sizes = {"m": 1.0}
            for word in words[1:]:
                if "=" in word:
                    key, value = word.split("=", 1)
                    sizes[key] = float(value)
            self.devices.append((path, child, local, sizes))


def parent(path):
    return path.rsplit("/", 1)[0] if "/" in path else ""


def under(path, prefixes):
    while path:
        if path in prefixes:
            return True
        path = parent(path)
    return False


def choose_units(flat, rows, ports):
    # PERIPHERY
    kept = set()
    for port in ports:
        kept |= {f"xcontrol{port}", f"xrow_address{port}", f"xcol_address{port}",
                 f"xbank0/xcol_address_decoder{port}", f"xbank0/xport_address{port}/xrbl_driver"}
        for path in flat.instances:
            if re.fullmatch(rf"xbank0/xport_address{port}/xrow_decoder/xpre\w*", path):
                kept.add(path)
        for row in rows:
            kept.add(f"xbank0/xport_address{port}/xrow_decoder/xdec_and_{row}")
            kept.add(f"xbank0/xport_address{port}/xwordline_driver/xwl_driver_and{row}")
    for path in kept:
        if path not in flat.instances:
            sys.exit(f"instance {path} not found in the macro netlist")

    # WORD LINES
    word_lines = set()
    for port in ports:
        for row in rows:
            word_lines.add(flat.instances[f"xbank0/xport_address{port}/xwordline_driver/xwl_driver_and{row}"][1]["z"])
        word_lines.add(flat.instances[f"xbank0/xport_address{port}/xrbl_driver"][1]["z"])

    # SENSE AMPLIFIERS AND COLUMN MULTIPLEXERS
    amp_inputs = set()
    amplifiers = {}
    for path, (master, pins) in flat.instances.items():
        match = re.fullmatch(r"xbank0/xport_data(\d)/\w+/xsa_d(\d+)", path)
        if master == SENSE_MASTER and match and int(match.group(2)) in WATCHED_BITS:
            kept.add(path)
            amp_inputs |= {pins["bl"], pins["br"]}
            amplifiers[(int(match.group(1)), int(match.group(2)))] = path
    bit_lines = set()
    multiplexers = {}
    for path, (master, pins) in flat.instances.items():
        if master.startswith("column_mux") and "bl_out" in pins and pins["bl_out"] in amp_inputs:
            kept.add(path)
            bit_lines |= {pins["bl"], pins["br"]}
            multiplexers[path] = pins

    # REPLICA BIT LINES
    for port in ports:
        bit_lines.add(flat.instances[f"xcontrol{port}"][1]["rbl_bl"])

    # PRECHARGE
    for path, (master, pins) in flat.instances.items():
        if master.startswith("precharge") and "bl" in pins and (pins["bl"] in bit_lines or pins["br"] in bit_lines):
            kept.add(path)
            bit_lines |= {pins["bl"], pins["br"]}

    # CELLS ON A KEPT WORD LINE AND A KEPT BIT LINE
    cells = []
    for path, (master, pins) in flat.instances.items():
        if master not in CELL_MASTERS:
            continue
        on_word_line = pins["wl0"] in word_lines or pins["wl1"] in word_lines
        on_bit_line = any(pins[pin] in bit_lines for pin in ("bl0", "br0", "bl1", "br1"))
        if on_word_line and on_bit_line:
            kept.add(path)
            cells.append(path)
    return kept, word_lines, bit_lines, amplifiers, multiplexers, cells


def lump_loads(flat, kept_devices, dropped_devices):
    live = set()
    for _, _, nets, _ in kept_devices:
        live |= set(nets)
    live -= {VDD_NET, VSS_NET}

    # A dropped device whose gate is live takes its source and drain voltages
    # from a kept twin (same master, same device, same gate net), so that the
    # gate sees the channel charge it would see in the macro. Without a twin
    # the channel sits on the device's own rail.
    twins = {}
    for path, model, nets, _ in kept_devices:
        master = flat.instances.get(parent(path), ("",))[0]
        twins.setdefault((master, path.rsplit("/", 1)[1], nets[1]), nets)
    gate_loads = defaultdict(float)
    channel_loads = defaultdict(float)
    copies = set()
    for path, model, (drain, gate, source, bulk), sizes in dropped_devices:
        key = (model, sizes.get("w"), sizes.get("l"))
        if gate in live:
            master = flat.instances.get(parent(path), ("",))[0]
            twin = twins.get((master, path.rsplit("/", 1)[1], gate))
            rail = VDD_NET if "pfet" in model else VSS_NET
            if twin:
                sides = []
                for net in (twin[0], twin[2]):
                    if net in (VDD_NET, VSS_NET):
                        sides.append(net)
                    else:
                        copies.add(net)
                        sides.append("copy:" + net)
            else:
                sides = [rail, rail]
            gate_loads[key + (gate, sides[0], sides[1], bulk)] += sizes["m"]
        for net in (drain, source):
            if net in live:
                channel_loads[key + (net, bulk)] += sizes["m"]
    return live, gate_loads, channel_loads, copies


def node(net):
    if net.startswith("copy:"):
        return "copy_" + node(net[5:])
    return re.sub(r"[^a-z0-9_]", "_", net.replace("/", "__").replace("]", ""))


def pwl(points, vdd):
    return "PWL(" + " ".join(f"{time:.4f}n {level * vdd:.4f}" for time, level in points) + ")"


def steps(sequence, slew):
    points = [(0.0, sequence[0][1])]
    for time, level in sequence[1:]:
        if level != points[-1][1]:
            points.append((time, points[-1][1]))
            points.append((time + slew, level))
    return points


def liberty_min_load(path):
    text = path.read_text()
    match = re.search(r"bus\(dout0\)\{.*?min_capacitance\s*:\s*([0-9.eE+-]+)", text, re.S)
    if not match:
        sys.exit(f"{path}: no min_capacitance on dout0")
    return float(match.group(1)) * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cell-caps", type=Path, help="wire capacitance per cell, as written by cell_caps.py")
    args = parser.parse_args()
    out = args.out.resolve()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("PDK_ROOT is not set")
    kit = Path(pdk_root) / "sky130A"
    source = kit / "libs.ref/sky130_sram_macros/spice" / f"{args.macro}.spice"
    liberty = kit / "libs.ref/sky130_sram_macros/lib" / f"{args.macro}_TT_1p8V_25C.lib"
    models = kit / "libs.tech/combined/sky130.lib.spice"
    for path in (source, liberty, models):
        if not path.is_file():
            sys.exit(f"missing {path}")

    subckts = read_subckts(read_cards(source))
    if args.macro not in subckts:
        sys.exit(f"{source}: no subcircuit {args.macro}")
    flat = Flat(subckts, args.macro)
    pins = subckts[args.macro][0]

    # GEOMETRY
    column_bits = len([pin for pin in flat.instances["xcol_address0"][1] if pin.startswith("din_")])
    mux = 2 ** column_bits
    row_bits = len([pin for pin in flat.instances["xrow_address0"][1] if pin.startswith("din_")])
    address_bits = column_bits + row_bits
    ports = tuple(sorted(PORT_ROWS))
    rows = tuple(sorted(row for port in ports for row in PORT_ROWS[port]))

    # CUT
    kept_units, word_lines, bit_lines, amplifiers, multiplexers, cells = choose_units(flat, rows, ports)
    kept_devices = [device for device in flat.devices if under(device[0], kept_units)]
    dropped_devices = [device for device in flat.devices if not under(device[0], kept_units)]
    live, gate_loads, channel_loads, copies = lump_loads(flat, kept_devices, dropped_devices)

    # Every live net must be reached by a kept channel or a source, or it is a floating gate
    sources = {pin for pin in pins if pin.split("[")[0] in INPUTS}
    channel_nets = set(sources)
    for _, _, (drain, _, source_net, _), _ in kept_devices:
        channel_nets |= {drain, source_net}
    floating = sorted(net for net in live if net not in channel_nets)
    if floating:
        sys.exit(f"floating nets in the cut: {' '.join(floating[:10])}")

    # SCHEDULE
    corner = CORNERS[args.corner]
    vdd = corner["vdd"]
    edges = [FIRST_EDGE_NS + PERIOD_NS * index for index in range(len(SCHEDULE))]
    stop = edges[-1] + TAIL_NS
    address = {port: {name: PORT_ROWS[port][row] * mux + select for name, (row, select) in WORDS.items()}
               for port in ports}
    address_plan = {port: [(0.0, address[port][SCHEDULE[0][0]])] for port in ports}
    # Start deselected so that the flops settle, then select for edge 0
    select_plan = [(0.0, 1), (0.5, 0)]
    for index, (word, selected) in enumerate(SCHEDULE[1:]):
        launch = edges[index] + LAUNCH_NS
        for port in ports:
            address_plan[port].append((launch, address[port][word]))
        select_plan.append((launch, 0 if selected else 1))

    # CELL CONTENTS
    stored = {}
    for path in cells:
        match = re.search(r"xbit_r(\d+)_c(\d+)$", path)
        if not match:
            continue
        row, column = int(match.group(1)), int(match.group(2))
        bit, select = divmod(column, mux)
        for port in ports:
            for name, value in DATA.items():
                word_row, word_select = WORDS[name]
                if row != PORT_ROWS[port][word_row]:
                    continue
                level = value[WATCHED_BITS.index(bit)]
                # Other columns of a read row hold the opposite value, so the bit
                # lines that the sense amplifier meets after the edge pull against it
                stored[path] = level if select == word_select else 1 - level
    # C lies in A's row, in a column that holds the opposite value
    data = dict(DATA)
    data["C"] = tuple(1 - level for level in DATA["A"])

    # SOURCES
    out.mkdir(parents=True, exist_ok=True)
    min_load_ff = liberty_min_load(liberty)
    deck = [f"* read hold of {args.macro} at {args.corner}"]
    deck.append(f'.lib "{models}" {args.corner}')
    deck.append(f".temp {corner['temp']}")
    deck.append("")
    deck.append(f"Vvdd {VDD_NET} 0 {vdd}")
    deck.append(f"Vvss {VSS_NET} 0 0")
    clock_high = PERIOD_NS / 2 - CLOCK_SLEW_NS
    deck.append(f"Vclk clk 0 PULSE(0 {vdd} {edges[0] - CLOCK_SLEW_NS / 2:.4f}n {CLOCK_SLEW_NS}n "
                f"{CLOCK_SLEW_NS}n {clock_high:.4f}n {PERIOD_NS}n)")
    deck.append("Vclk0 clk0 clk 0")
    deck.append("Vclk1 clk1 clk 0")
    deck.append(f"Vweb0 web0 0 {vdd}")
    for port in ports:
        deck.append(f"Vcsb{port} csb{port} 0 {pwl(steps(select_plan, INPUT_SLEW_NS), vdd)}")
        for bit in range(address_bits):
            plan = [(time, (value >> bit) & 1) for time, value in address_plan[port]]
            deck.append(f"Vaddr{port}_{bit} {node(f'addr{port}[{bit}]')} 0 {pwl(steps(plan, INPUT_SLEW_NS), vdd)}")

    # KEPT DEVICES
    deck.append("")
    for path, model, nets, sizes in kept_devices:
        size_text = " ".join(f"{key}={value:g}" for key, value in sorted(sizes.items()))
        deck.append(f"X{node(path)} {' '.join(node(net) for net in nets)} {model} {size_text}")

    # LUMPED LOADS
    # Channel loads are turned off with source and drain on the same net, so
    # they carry the overlap capacitance without leakage, at half the count
    # because each device then counts its overlap twice.
    deck.append("")
    for net in sorted(copies):
        deck.append(f"E{node('copy:' + net)} {node('copy:' + net)} 0 {node(net)} 0 1")
    index = 0
    for (model, width, length, gate, drain, source_net, bulk), count in sorted(gate_loads.items()):
        deck.append(f"Xgate{index} {node(drain)} {node(gate)} {node(source_net)} {node(bulk)} {model} "
                    f"l={length:g} m={count:g} w={width:g}")
        index += 1
    for (model, width, length, net, bulk), count in sorted(channel_loads.items()):
        off = VDD_NET if "pfet" in model else VSS_NET
        deck.append(f"Xchannel{index} {node(net)} {off} {node(net)} {node(bulk)} {model} "
                    f"l={length:g} m={count / 2:g} w={width:g}")
        index += 1

    # WIRE LOADS
    # The kit's netlist has no wiring, so the bit and word lines can take the
    # extracted capacitance of the cells along them, lumped at one point.
    wire_loads = {}
    if args.cell_caps:
        per_cell = {}
        for line in args.cell_caps.read_text().splitlines():
            name, value = line.split()
            per_cell[name] = float(value)
        lines = set(bit_lines) | word_lines
        for path, (master, pins_map) in flat.instances.items():
            if master not in CELL_MASTERS:
                continue
            for pin, net in pins_map.items():
                if net in lines and pin in per_cell:
                    wire_loads[net] = wire_loads.get(net, 0.0) + per_cell[pin]
        for net, value in sorted(wire_loads.items()):
            deck.append(f"Cwire_{node(net)} {node(net)} 0 {value:.3f}f")

    # OUTPUT LOADS
    douts = {}
    for (port, bit), path in sorted(amplifiers.items()):
        douts[(port, bit)] = flat.instances[path][1]["dout"]
        deck.append(f"Cload{port}_{bit} {node(douts[(port, bit)])} 0 {min_load_ff:g}f")

    # INITIAL STATE
    # The bit lines float until the first precharge, so they start at the
    # supply. Flops start as if they had taken their present inputs.
    deck.append("")
    settings = [f"v({node(net)})={vdd}" for net in sorted(bit_lines)]
    for path in cells:
        if path in stored:
            level = stored[path]
            settings.append(f"v({node(path + '/q')})={level * vdd}")
            settings.append(f"v({node(path + '/q_bar')})={(1 - level) * vdd}")
    for start in range(0, len(settings), 6):
        deck.append(".ic " + " ".join(settings[start:start + 6]))
    start_levels = {"web0": 1, "csb0": 1, "csb1": 1}
    for port in ports:
        for bit in range(address_bits):
            start_levels[f"addr{port}[{bit}]"] = (address_plan[port][0][1] >> bit) & 1
    guesses = []
    for path, (master, pins_map) in flat.instances.items():
        if master == FLOP_MASTER and under(path, kept_units) and pins_map["d"] in start_levels:
            level = start_levels[pins_map["d"]]
            guesses.append(f"v({node(pins_map['q'])})={level * vdd}")
            guesses.append(f"v({node(path + '/on')})={(1 - level) * vdd}")
    for start in range(0, len(guesses), 6):
        deck.append(".nodeset " + " ".join(guesses[start:start + 6]))

    # PROBES
    probes = {"clk": "clk"}
    for (port, bit), net in douts.items():
        probes[f"dout{port}_{bit}"] = net
    for port in ports:
        for name in ("s_en", "p_en_bar", "wl_en", "clk_buf", "rbl_bl"):
            probes[f"{name}{port}"] = flat.instances[f"xcontrol{port}"][1][name]
    for (port, bit), path in sorted(amplifiers.items()):
        pins_map = flat.instances[path][1]
        probes[f"bl_out{port}_{bit}"] = pins_map["bl"]
        probes[f"br_out{port}_{bit}"] = pins_map["br"]
        probes[f"dint{port}_{bit}"] = path + "/dint"
        probes[f"dint_bar{port}_{bit}"] = path + "/dint_bar"
    for path, pins_map in sorted(multiplexers.items()):
        port = re.search(r"xport_data(\d)", path).group(1)
        probes[f"sel{port}_{node(pins_map['sel'])}"] = pins_map["sel"]
    deck.append("")
    deck.append(".control")
    deck.append("save " + " ".join(f"v({node(net)})" for net in probes.values()))
    deck.append(f"tran 5p {stop:.3f}n")
    deck.append("set wr_singlescale")
    deck.append("set wr_vecnames")
    deck.append(f"wrdata {out / 'waves.txt'} " + " ".join(f"v({node(net)})" for net in probes.values()))
    deck.append("quit")
    deck.append(".endc")
    deck.append(".end")
    (out / "deck.spice").write_text("\n".join(deck) + "\n")
    (out / ".spiceinit").write_text("set num_threads=1\n")

    plan = {
        "macro": args.macro,
        "corner": args.corner,
        "vdd": vdd,
        "temp": corner["temp"],
        "load_ff": min_load_ff,
        "period_ns": PERIOD_NS,
        "edges_ns": edges,
        "stop_ns": stop,
        "mux": mux,
        "ports": list(ports),
        "watched_bits": list(WATCHED_BITS),
        "schedule": [{"word": word, "selected": selected} for word, selected in SCHEDULE],
        "data": {name: list(value) for name, value in data.items()},
        "hold_cases": [{"edge": edge, "case": label} for edge, label in HOLD_CASES],
        "delay_edges": list(DELAY_EDGES),
        "probes": {name: f"v({node(net)})" for name, net in probes.items()},
        "devices": {"macro": len(flat.devices), "kept": len(kept_devices),
                    "gate_loads": len(gate_loads), "channel_loads": len(channel_loads),
                    "copies": len(copies)},
        "wire_loads_ff": {net: round(value, 3) for net, value in sorted(wire_loads.items())},
    }
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"{args.macro} {args.corner}: {len(kept_devices)} of {len(flat.devices)} devices kept, "
          f"{len(gate_loads) + len(channel_loads)} lumped loads, {len(copies)} copied nets")


if __name__ == "__main__":
    main()
