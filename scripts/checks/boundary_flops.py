#!/usr/bin/env python3
import argparse
import sys

from netlist import Netlist, asynchronous_cells, figure

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--top", default=None)
parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
args = parser.parse_args()

cells = asynchronous_cells(args.liberty)
if not cells:
    print(f"{args.liberty}: no cell with an asynchronous clear or preset, so the query would find nothing", file=sys.stderr)
    sys.exit(2)

# QUERY
# Every register takes a synchronous reset from its own domain, so any
# asynchronous clear or preset is a fault.
missed = False
for item in args.netlists:
    label, _, path = item.rpartition("=")
    label = label or path
    found = [(name, cell) for cell, name, _ in Netlist(path, args.top).instances if cell in cells]
    for name, cell in found:
        print(f"  {label}: {name} ({cell})")
    missed |= not figure(f"async_flops_{label}", len(found), 0, not found)

sys.exit(1 if missed else 0)
