#!/usr/bin/env python3
import argparse
import json
import os
import re

from floorplan import read_measure, write_outputs

# TRACKS
# Offsets and pitches of the kit's routing grid, from the die origin.
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
PIN_WIDTH = 0.3
PIN_DEPTH = 1.0

CLOCKS = ["clk_rx", "clk_cfg", "clk_core", "rst_core_n", "scan_clk"]

# INTERFACES
GROUPS = [
    ("west", re.compile(r"^(rx_.*|rst_rx_n)$")),
    ("east", re.compile(r"^sb_.*$")),
    ("north", re.compile(r"^(cfg_.*|rst_cfg_n)$")),
    ("test", re.compile(r"^(test_mode|scan_en|scan_in.*|scan_out.*)$")),
]


def bit_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, centre, layer):
    pitch = TRACKS[layer][1] * int(os.environ["PIN_PITCH_TRACKS"])
    start = centre - pitch * (len(names) - 1) / 2
    return [(name, on_track(start + i * pitch, layer)) for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measure", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = [p["name"] for p in read_measure(args.measure)["ports"]]
    with open(args.floorplan) as f:
        plan = json.load(f)
    die = plan["die"]
    core = plan["core"]
    horizontal = os.environ["IO_PLACER_H"]
    vertical = os.environ["IO_PLACER_V"]

    groups = {edge: [] for edge, _ in GROUPS}
    clocks = []
    for name in ports:
        if name in CLOCKS:
            clocks.append(name)
            continue
        for edge, pattern in GROUPS:
            if pattern.match(name):
                groups[edge].append(name)
                break
        else:
            raise SystemExit(f"port {name} belongs to no interface")
    missing = set(CLOCKS) - set(clocks)
    if missing:
        raise SystemExit(f"clock ports missing: {sorted(missing)}")
    for names in groups.values():
        names.sort(key=bit_order)

    pins = []

    def add(names, edge, layer):
        for name, position in names:
            if edge in ("west", "east"):
                x = die[0] if edge == "west" else die[2] - PIN_DEPTH
                pins.append({"name": name, "edge": edge, "layer": layer, "x": x, "y": round(position - PIN_WIDTH / 2, 3),
                             "width": PIN_DEPTH, "height": PIN_WIDTH})
            else:
                y = die[1] if edge == "south" else die[3] - PIN_DEPTH
                pins.append({"name": name, "edge": edge, "layer": layer, "x": round(position - PIN_WIDTH / 2, 3), "y": y,
                             "width": PIN_WIDTH, "height": PIN_DEPTH})

    # WEST AND EAST
    middle = (core[1] + core[3]) / 2
    add(spread(groups["west"], middle, horizontal), "west", horizontal)
    add(spread(groups["east"], middle, horizontal), "east", horizontal)

    # NORTH
    # The AXI pins face the strip between the sample column and the
    # coefficient table, where the register block sits.
    column = next(m for m in plan["macros"] if m["role"] == "sample")
    coef = next(m for m in plan["macros"] if m["role"] == "coef")
    add(spread(groups["north"], (column["x"] + column["width"] + coef["x"]) / 2, vertical), "north", vertical)

    # CLOCKS
    # Clock and core reset pins stand apart at the south centre, in the
    # strip that no macro covers.
    spacing = float(os.environ["CLOCK_PIN_SPACING"])
    centre = (core[0] + core[2]) / 2
    clock_positions = [(name, on_track(centre + (i - (len(CLOCKS) - 1) / 2) * spacing, vertical))
                       for i, name in enumerate(CLOCKS)]
    add(clock_positions, "south", vertical)

    # TEST
    test = groups["test"]
    pitch = TRACKS[vertical][1] * int(os.environ["PIN_PITCH_TRACKS"])
    first_clock = clock_positions[0][1]
    add([(name, on_track(first_clock - spacing - (len(test) - 1 - i) * pitch, vertical))
         for i, name in enumerate(test)], "south", vertical)

    write_outputs({"pins": pins}, args.out)
    print(f"{len(pins)} pins placed")


if __name__ == "__main__":
    main()
