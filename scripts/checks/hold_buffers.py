#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import fail, figure, is_logic, read_def, read_lef

LIMIT_PCT = 8.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pattern", required=True, help="regular expression of the hold repair's instance names")
args = parser.parse_args()

masters = read_lef(args.lef)
pattern = re.compile(args.pattern)
components = read_def(args.def_path)["components"]
if not components:
    fail(f"{args.def_path}: no components")

# AREAS
cell_area = 0.0
hold_area = 0.0
hold_count = 0
for name, master_name in components.items():
    master = masters.get(master_name)
    if master is None:
        fail(f"{name}: cell {master_name} is in no LEF given")
    if not is_logic(master_name, master):
        continue
    cell_area += master["area"]
    if pattern.search(name):
        hold_area += master["area"]
        hold_count += 1

share = 100.0 * hold_area / cell_area
ok = figure("hold_buffer_area_pct", f"{share:.2f}", LIMIT_PCT, share < LIMIT_PCT)
print(f"  {hold_count} hold cells of {hold_area:.0f} um2 in {cell_area:.0f} um2 of standard cells")
sys.exit(0 if ok else 1)
