#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MARKER = "# POWER SOURCES"
LAYER = "met5"


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    nets = {}
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            nets[name.group(1)] = statement
    return units, die, nets


def straps(statement, die):
    # Straps that cross the whole die, since only those meet the chip's straps
    # at both edges.
    found = []
    pattern = rf"{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    for width, x1, y1, x2, y2 in re.findall(pattern, statement):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2 and min(x1, x2) <= die[0] and max(x1, x2) >= die[2]:
            found.append((int(width), y1))
    return sorted(set(found), key=lambda strap: strap[1])


def sources(units, die, nets, names):
    table = {}
    for name in names:
        if name not in nets:
            raise SystemExit(f"no special net {name}")
        points = []
        for width, y in straps(nets[name], die):
            inset = width / 2
            for x in (die[0] + inset, die[2] - inset):
                points.append((round(x / units, 3), round(y / units, 3)))
        if not points:
            raise SystemExit(f"{name}: no {LAYER} strap crosses the die")
        table[name] = points
    return table


def render(table):
    lines = [
        MARKER,
        "# Both ends of every met5 strap that crosses the block, where the chip's",
        "# straps continue. Written by signoff/power_sources.py from the routed DEF.",
        "[power]",
    ]
    for name, points in table.items():
        lines.append(f"sources.{name} = [")
        lines += [f'  ["{LAYER}", {x}, {y}],' for x, y in points]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", default="signoff/camas_mud.common.toml")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    table = sources(*read_def(args.def_file), args.nets)
    block = render(table)
    config = Path(args.toml).read_text()
    head = config.split(MARKER)[0].rstrip("\n") + "\n\n"

    if args.write:
        Path(args.toml).write_text(head + block)
        print(f"{args.toml}: " + ", ".join(f"{len(p)} sources on {n}" for n, p in table.items()))
        return 0

    if MARKER not in config or config.split(MARKER, 1)[1] != block[len(MARKER):]:
        print(f"{args.toml}: power sources differ from the straps of {args.def_file}; rerun with --write")
        return 1
    print(f"{args.toml}: power sources match the straps of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
