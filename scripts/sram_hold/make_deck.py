#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": {"words": 512, "mux": 4},
    "sky130_sram_1kbyte_1rw1r_32x256_8": {"words": 256, "mux": 2},
}

CORNERS = {
    "tt": {"vdd": 1.80, "temp": 25},
    "ss": {"vdd": 1.60, "temp": 100},
    "ff": {"vdd": 1.95, "temp": -40},
}

WATCHED_BITS = (0, 1)
READ_ROWS = (0, 1, 2, 3)
PERIOD_NS = 12.0
FIRST_EDGE_NS = 2.0
CLOCK_SLEW_NS = 0.1
INPUT_SLEW_NS = 0.1


def read_lines(path):
    # Join continuation lines so that every card is one line
    cards = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+") and cards:
                cards[-1] += " " + line[1:].strip()
            else:
                cards.append(line)
    return cards


CELL_PINS = ("BL0", "BR0", "BL1", "BR1", "WL0", "WL1", "VDD", "GND")


def cell_bodies(cards):
    bodies = {}
    name = None
    for card in cards:
        words = card.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT" and words[2:] == list(CELL_PINS):
            name = words[1]
            bodies[name] = []
        elif words[0].upper() == ".ENDS":
            name = None
        elif name and words[0][0] in "Xx":
            bodies[name].append(words[1:])
    return bodies


def lumped(master, nets, live, bodies):
    # Keep the transistors that touch a live net, tie the rest off
    pins = dict(zip(CELL_PINS, nets))
    lines = []
    for device in bodies[master]:
        terminals, model, sizes = device[:4], device[4], device[5:]
        mapped = []
        for terminal in terminals:
            net = pins.get(terminal)
            if net is None:
                net = pins["GND"]
            elif terminal.startswith("WL") and net not in live:
                net = pins["GND"]
            elif terminal.startswith("B") and net not in live:
                net = pins["VDD"]
            mapped.append(net)
        if not any(net in live for net in mapped):
            continue
        sizes = tuple(size.lower() for size in sizes if not size.lower().startswith("m="))
        lines.append((tuple(mapped), model, sizes))
    return lines


def cut_macro(cards, mux):
    kept_columns = {bit * mux + select for bit in WATCHED_BITS for select in range(mux)}
    bodies = cell_bodies(cards)
    cell = re.compile(r"^X(?:bit_r(\d+)_c(\d+)|rbc_(\d+))\s", re.IGNORECASE)
    out = []
    subckt = None
    groups = {}
    kept = dropped = 0
    for card in cards:
        words = card.split()
        if words and words[0].upper() == ".SUBCKT":
            subckt = words[1]
            groups = {}
        elif words and words[0].upper() == ".ENDS":
            for index, ((nets, model, sizes), count) in enumerate(sorted(groups.items())):
                out.append(f"Xload{index} {' '.join(nets)} {model} {' '.join(sizes)} m={count}")
            subckt = None
        match = cell.match(card)
        if not match or subckt not in ("bitcell_array", "dummy_array", "replica_column", "replica_column_0"):
            out.append(card)
            continue
        nets, master = words[1:9], words[9]
        if match.group(3) is not None:
            # Replica cells on the replica word lines and on the read rows work
            index = int(match.group(3))
            whole = index in (1, 130) or index - 2 in READ_ROWS
            live = set(nets[0:4])
        else:
            row, column = int(match.group(1)), int(match.group(2))
            if subckt == "dummy_array":
                row = -1
            whole = column in kept_columns and row in READ_ROWS
            live = set()
            if column in kept_columns:
                live |= set(nets[0:4])
            if row in READ_ROWS:
                live |= set(nets[4:6])
        if whole:
            kept += 1
            out.append(card)
            continue
        dropped += 1
        for line in lumped(master, nets, live, bodies):
            groups[line] = groups.get(line, 0) + 1
    return out, kept, dropped, sorted(kept_columns)


def flatten(cards, top):
    # One level only, because the simulator expands deep hierarchies slowly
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
    lines = []

    def expand(master, nets, prefix):
        pins, body = subckts[master]
        mapping = dict(zip(pins, nets))
        for words in body:
            fixed = [word for word in words[1:] if "=" not in word]
            sizes = [word for word in words[1:] if "=" in word]
            child, terminals = fixed[-1], fixed[:-1]
            local = [mapping.get(net, f"{prefix}{net}") for net in terminals]
            if child in subckts:
                expand(child, local, f"{prefix}{words[0].lower()}__")
            else:
                lines.append(" ".join([f"X{prefix}{words[0].lower()}"] + local + [child] + sizes))

    pins = subckts[top.lower()][0]
    expand(top.lower(), pins, "")
    return [f".SUBCKT {top} {' '.join(pins)}"] + lines + [f".ENDS {top}"]


def top_pins(cards, name):
    for card in cards:
        words = card.split()
        if len(words) > 2 and words[0].upper() == ".SUBCKT" and words[1] == name:
            return words[2:]
    sys.exit(f"subcircuit {name} not found")


def plan(mux):
    # Port 0 reads A then B then A, port 1 reads C then D then C
    words = {
        "A": (0, 0),
        "B": (1, 1 % mux),
        "C": (2, 2 % mux),
        "D": (3, 3 % mux),
    }
    data = {"A": (1, 0), "B": (0, 1), "C": (1, 0), "D": (0, 1)}
    return words, data


def cell_value(row, column, mux, words, data):
    bit, select = divmod(column, mux)
    for name, (word_row, word_select) in words.items():
        if row != word_row:
            continue
        value = data[name][WATCHED_BITS.index(bit)] if bit in WATCHED_BITS else 0
        # Other columns of the read row hold the opposite value, so that the
        # bit lines that the sense amplifier meets after the edge pull hardest
        # against the held data.
        return value if select == word_select else 1 - value
    return (row + column) % 2


def pwl(points, vdd):
    text = " ".join(f"{time:.4f}n {level * vdd:.4f}" for time, level in points)
    return f"PWL({text})"


def bus_waves(sequence, width, slew):
    waves = []
    for bit in range(width):
        points = [(0.0, (sequence[0][1] >> bit) & 1)]
        for time, value in sequence[1:]:
            level = (value >> bit) & 1
            if level != points[-1][1]:
                points.append((time, points[-1][1]))
                points.append((time + slew, level))
        waves.append(points)
    return waves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", choices=sorted(MACROS), required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--load-ff", type=float, default=1.7)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out = args.out.resolve()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("PDK_ROOT is not set")
    kit = Path(pdk_root) / "sky130A"
    source = kit / "libs.ref/sky130_sram_macros/spice" / f"{args.macro}.spice"
    models = kit / "libs.tech/combined/sky130.lib.spice"
    for path in (source, models):
        if not path.is_file():
            sys.exit(f"missing {path}")

    mux = MACROS[args.macro]["mux"]
    address_bits = (MACROS[args.macro]["words"] - 1).bit_length()
    corner = CORNERS[args.corner]
    vdd = corner["vdd"]

    cards = read_lines(source)
    reduced, kept, dropped, columns = cut_macro(cards, mux)
    args.out.mkdir(parents=True, exist_ok=True)
    macro_file = args.out / f"{args.macro}.cut.spice"
    macro_file.write_text("\n".join(flatten(reduced, args.macro)) + "\n")

    words, data = plan(mux)
    address = {name: row * mux + select for name, (row, select) in words.items()}

    # SCHEDULE
    edges = [FIRST_EDGE_NS + PERIOD_NS * index for index in range(4)]
    launch = 1.0
    stop = edges[-1] + 3.0
    port0 = [(0.0, address["A"]), (edges[1] + launch, address["B"])]
    port1 = [(0.0, address["C"]), (edges[1] + launch, address["D"])]
    # Selected for edges 1 and 2, deselected at edges 0 and 3
    select_points = [(0.0, 1), (edges[0] + launch, 1), (edges[0] + launch + INPUT_SLEW_NS, 0),
                     (edges[2] + launch, 0), (edges[2] + launch + INPUT_SLEW_NS, 1)]

    pins = top_pins(cards, args.macro)
    deck = []
    deck.append(f"* read hold of {args.macro} at {args.corner}")
    deck.append(f'.lib "{models}" {args.corner}')
    deck.append(f'.include "{macro_file}"')
    deck.append(f".temp {corner['temp']}")
    deck.append(".options method=gear reltol=1e-4 savecurrents=0")
    deck.append("")
    deck.append(f"Vvdd vccd1 0 {vdd}")
    deck.append("Vvss vssd1 0 0")
    high = PERIOD_NS / 2 - CLOCK_SLEW_NS
    clock = (f"PULSE(0 {vdd} {edges[0] - CLOCK_SLEW_NS / 2:.4f}n {CLOCK_SLEW_NS}n "
             f"{CLOCK_SLEW_NS}n {high:.4f}n {PERIOD_NS}n)")
    deck.append(f"Vclk clk 0 {clock}")
    deck.append(f"Vweb0 web0 0 {vdd}")
    deck.append(f"Vcsb0 csb0 0 {pwl(select_points, vdd)}")
    deck.append(f"Vcsb1 csb1 0 {pwl(select_points, vdd)}")

    nets = []
    for pin in pins:
        base = pin.split("[")[0]
        index = int(pin.split("[")[1].rstrip("]")) if "[" in pin else None
        if base in ("clk0", "clk1"):
            nets.append("clk")
        elif base in ("vccd1", "csb0", "csb1", "web0", "vssd1"):
            nets.append(base)
        elif base in ("din0", "wmask0"):
            nets.append("vssd1")
        elif base in ("addr0", "addr1"):
            nets.append(f"{base}_{index}")
        elif base in ("dout0", "dout1"):
            nets.append(f"{base}_{index}")
        else:
            sys.exit(f"unknown pin {pin}")
    for port, sequence in (("addr0", port0), ("addr1", port1)):
        for bit, points in enumerate(bus_waves(sequence, address_bits, INPUT_SLEW_NS)):
            deck.append(f"V{port}_{bit} {port}_{bit} 0 {pwl(points, vdd)}")
    deck.append(f"Xsram {' '.join(nets)} {args.macro}")

    # LOADS
    for pin in pins:
        if pin.startswith("dout"):
            net = pin.replace("[", "_").rstrip("]")
            deck.append(f"Cload_{net} {net} 0 {args.load_ff}f")

    # CELL CONTENTS
    path = "xsram.xbank0__xbitcell_array__xbitcell_array"
    settings = []
    for column in columns:
        for row in READ_ROWS:
            value = cell_value(row, column, mux, words, data)
            settings.append(f"v({path}__xbit_r{row}_c{column}__q)={value * vdd}")
            settings.append(f"v({path}__xbit_r{row}_c{column}__q_bar)={(1 - value) * vdd}")
    for start in range(0, len(settings), 8):
        deck.append(".ic " + " ".join(settings[start:start + 8]))

    probes = ["clk"] + [f"dout{port}_{bit}" for port in (0, 1) for bit in WATCHED_BITS]
    probes += ["csb0", "csb1", "xsram.s_en0", "xsram.s_en1", "xsram.p_en_bar0", "xsram.p_en_bar1"]
    deck.append("")
    deck.append(".control")
        # Skip the operating point, which took longer than the transient, and let the
    # periphery settle from the stored cells before the first edge
    deck.append(f"tran 20p {stop:.3f}n uic")
    deck.append("set wr_singlescale")
    deck.append("set wr_vecnames")
    deck.append(f"wrdata {args.out / 'waves.txt'} " + " ".join(f"v({probe})" for probe in probes))
    deck.append("quit")
    deck.append(".endc")
    deck.append(".end")
    (args.out / "deck.spice").write_text("\n".join(deck) + "\n")
    (args.out / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")

    summary = {
        "macro": args.macro,
        "corner": args.corner,
        "vdd": vdd,
        "temp": corner["temp"],
        "load_ff": args.load_ff,
        "period_ns": PERIOD_NS,
        "edges_ns": edges,
        "addresses": address,
        "data": {name: list(value) for name, value in data.items()},
        "watched_bits": list(WATCHED_BITS),
        "kept_cells": kept,
        "dropped_cells": dropped,
        "kept_columns": columns,
        "read_rows": list(READ_ROWS),
    }
    (args.out / "plan.txt").write_text(repr(summary) + "\n")
    print(f"{args.macro} {args.corner}: kept {kept} cells, dropped {dropped}")


if __name__ == "__main__":
    main()
