#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import fail, figure, is_logic, read_def, read_lef
from spare_reach import spare_of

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
# Spare cells are left out by name from both areas, whatever the pattern,
# because their buffers and gates are no part of the hold repair or of the
# logic that it pads.
cell_area = 0.0
hold_area = 0.0
hold_count = 0
spare_area = 0.0
spare_count = 0
for name, master_name in components.items():
    master = masters.get(master_name)
    if master is None:
        fail(f"{name}: cell {master_name} is in no LEF given")
    if not is_logic(master_name, master):
        continue
    if spare_of(name):
        spare_area += master["area"]
        spare_count += 1
        continue
    cell_area += master["area"]
    if pattern.search(name):
        hold_area += master["area"]
        hold_count += 1

share = 100.0 * hold_area / cell_area
ok = figure("hold_buffer_area_pct", f"{share:.2f}", LIMIT_PCT, share < LIMIT_PCT)
print(f"  {hold_count} hold cells of {hold_area:.0f} um2 in {cell_area:.0f} um2 of standard cells")
print(f"  {spare_count} spare cells of {spare_area:.0f} um2 left out by name")
sys.exit(0 if ok else 1)
