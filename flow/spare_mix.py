"""Counts the cell kinds of the control logic in the synthesized netlist.

Synthesis flattens the design, so only registers keep their unit's name. A
gate belongs to the unit of the first named cell that it drives, searched
backwards from the registers through the gates that feed them.
"""
import argparse
import collections
import re

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}

# Registers of the estimator and trellis that sequence them, by name
CONTROL_NAMES = re.compile(r"(state|phase|count|valid|busy|done|start|pass|index|addr|select|enable|take|kind)", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="units counted whole")
    parser.add_argument("--control-of", nargs="+", required=True, help="units counted by their control registers")
    parser.add_argument("--rows", type=int, default=30)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = []
    drivers = {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        pins = dict(pin.findall(body))
        cells.append((master, name.lstrip("\\"), pins))
        for port, net in pins.items():
            if net and port in OUTPUTS:
                drivers[net] = len(cells) - 1
    if not cells:
        raise SystemExit(f"no cell found in {args.netlist}")

    # UNITS
    unit_of = {}
    for index, (master, name, _) in enumerate(cells):
        unit = name.split(".")[0]
        if "." not in name:
            continue
        if unit in args.units or (unit in args.control_of and CONTROL_NAMES.search(name.split(".", 1)[1])):
            unit_of[index] = unit
        else:
            unit_of[index] = None
    queue = collections.deque(unit_of)
    while queue:
        index = queue.popleft()
        for port, net in cells[index][2].items():
            if port in OUTPUTS or not net:
                continue
            driver = drivers.get(net)
            if driver is not None and driver not in unit_of:
                unit_of[driver] = unit_of[index]
                queue.append(driver)

    # COUNTS
    kinds = collections.Counter()
    per_unit = collections.Counter()
    for index, unit in unit_of.items():
        if unit is None:
            continue
        kind = re.sub(r"_\d+$", "", cells[index][0].replace("sky130_fd_sc_hd__", ""))
        kinds[kind] += 1
        per_unit[unit] += 1
    total = sum(kinds.values())
    print("cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(per_unit.items())))
    print(f"{'kind':12s} {'cells':>6s} {'share':>6s}")
    for kind, count in kinds.most_common(args.rows):
        print(f"{kind:12s} {count:6d} {100.0 * count / total:5.1f}%")
    print(f"{'all':12s} {total:6d}")


if __name__ == "__main__":
    main()
