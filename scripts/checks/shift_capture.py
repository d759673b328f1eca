#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, figure
from spare_reach import loose_pins, low_nets, spare_of

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default=None)
parser.add_argument("--enable", default="scan_en", help="the scan enable port")
parser.add_argument("--left-out", help="registers that a metal-only change put outside the chains, a name and "
                    "its reason on each line")
parser.add_argument("--unused-from", nargs="*", default=["u_rx_front.write_gray", "u_rx_front.read_gray",
                                                          "u_rx_front.storage"],
                    help="registers whose paths to D inputs the shift SDC lifts")
args = parser.parse_args()

left_out = {}
if args.left_out:
    try:
        with open(args.left_out) as file:
            for line in file:
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split(None, 1)
                if len(words) != 2:
                    print(f"{args.left_out}: no reason on the line for {words[0]}", file=sys.stderr)
                    sys.exit(2)
                left_out[words[0]] = words[1].strip()
    except OSError as error:
        print(f"cannot read {args.left_out}: {error}", file=sys.stderr)
        sys.exit(2)

design = Netlist(args.netlist, args.top)
if args.enable not in design.ports:
    print(f"{args.netlist}: no port {args.enable}", file=sys.stderr)
    sys.exit(2)

# SCAN ENABLE TREE
# Each net with its polarity against the port, through buffers, inverters
# and assigns.
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(clkinv|inv|bufinv|clkinvlp)_\d+$")
polarity = {args.enable: True}
grown = True
while grown:
    grown = False
    for cell, name, pins in design.instances:
        source = pins.get("A")
        if source not in polarity:
            continue
        if BUFFER.search(cell):
            target, value = pins.get("X"), polarity[source]
        elif INVERTER.search(cell):
            target, value = pins.get("Y"), not polarity[source]
        else:
            continue
        if target is not None and target not in polarity:
            polarity[target] = value
            grown = True
    for left, right in design.assigns:
        if right in polarity and left not in polarity:
            polarity[left] = polarity[right]
            grown = True
tree = {net for net, same in polarity.items() if same}

# REGISTERS
# In shift the SDC holds scan_en at 1 and lifts the timing of the functional
# D inputs. That holds only where every register with a D input is a scan
# flop whose scan enable is scan_en itself.
# Spare flops are left out by name only where clock, data and scan enable
# are tied low, since they then capture nothing in either mode.
SCAN_FLOP = re.compile(r"__sdfx")
low = low_nets(design)

# A register left outside the chains takes its D input in shift. That holds
# only where none of the registers whose paths to D inputs the shift SDC
# lifts reaches it.
drivers = {}
for cell, name, pins in design.instances:
    for pin, net in pins.items():
        if pin in ("X", "Y", "Q", "Q_N"):
            drivers[net] = (cell, name, pins)
aliases = {left: right for left, right in design.assigns}


def registers_behind(net):
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        current = aliases.get(current, current)
        if current in seen:
            continue
        seen.add(current)
        driver = drivers.get(current)
        if driver is None:
            continue
        cell, name, pins = driver
        if "CLK" in pins:
            found.add(name)
            continue
        pending.extend(other for pin, other in pins.items() if pin not in ("X", "Y", "Q", "Q_N"))
    return found


scan_flops = 0
spares = 0
faults = []
for cell, name, pins in design.instances:
    if "D" not in pins or "CLK" not in pins:
        continue
    if name in left_out:
        reason = left_out.pop(name)
        lifted = sorted(source for source in registers_behind(pins["D"])
                        if source.startswith(tuple(args.unused_from)))
        if lifted:
            faults.append(f"  {name} ({cell}) is left outside the chains, but {lifted[0]} reaches its D input "
                          f"on a path that the shift SDC lifts")
        else:
            print(f"  {name} ({cell}): left out of the chains, {reason}; no lifted path reaches its D input")
    elif spare_of(name) and not loose_pins(cell, pins, low):
        print(f"  {name} ({cell}): spare flop, left out since clock, data and scan enable are tied low")
        spares += 1
    elif not SCAN_FLOP.search(cell):
        faults.append(f"  {name} ({cell}) takes its D input in shift")
    elif pins.get("SCE") not in tree:
        faults.append(f"  {name} ({cell}) has its scan enable on {pins.get('SCE')}, not on {args.enable}")
    else:
        scan_flops += 1

for name in sorted(left_out):
    faults.append(f"  {name}: listed as left out of the chains, but no such register takes a D input")
if scan_flops == 0 and not faults:
    print(f"{args.netlist}: no register with a D input found", file=sys.stderr)
    sys.exit(2)
for fault in faults:
    print(fault)
print(f"scan flops on {args.enable}: {scan_flops}, spare flops left out: {spares}")
ok = figure("shift_capture_faults", len(faults), 0, not faults)
sys.exit(0 if ok else 1)
