#!/usr/bin/env python3
import argparse
import sys

from netlist import Netlist, fail, figure, is_logic, is_macro, read_def, read_lef, read_sites

# TARGETS
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
UTILISATION = 45.0
UTILISATION_TOLERANCE = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default=None)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--scan-swap", default="", help="pairs PLAIN:SCAN, blank separated")
args = parser.parse_args()

masters = read_lef(args.lef)
sites = read_sites(args.lef)
design = read_def(args.def_path)

# OUTLINE
x0, y0, x1, y1 = design["die"]
die = (x1 - x0, y1 - y0)
if not design["rows"]:
    fail(f"{args.def_path}: no rows, so the core is unknown")
left = bottom = float("inf")
right = top = float("-inf")
for site, x, y, across, up, step_x, step_y in design["rows"]:
    if site not in sites:
        fail(f"site {site} is in no LEF given")
    width, height = sites[site]
    left, bottom = min(left, x), min(bottom, y)
    right = max(right, x + (across - 1) * step_x + width)
    top = max(top, y + (up - 1) * step_y + height)
core = (right - left, top - bottom)

# STARTING AREA
# Cells of the synthesized netlist count at the area of their scan twins,
# because the floorplan is sized for the netlist after the swap.
twins = dict(pair.split(":") for pair in args.scan_swap.split())
cell_area = 0.0
macro_area = 0.0
for cell, name, _ in Netlist(args.netlist, args.top).instances:
    master = masters.get(twins.get(cell, cell))
    if master is None:
        fail(f"{name}: cell {cell} is in no LEF given")
    if is_macro(master):
        macro_area += master["area"]
    elif is_logic(cell, master):
        cell_area += master["area"]
utilisation = 100.0 * (cell_area + macro_area) / (core[0] * core[1])

# FIGURES
low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
results = []
for label, (width, height) in (("die", die), ("core", core)):
    ratio = width / height
    results.append(figure(f"outline_{label}_aspect", f"{ratio:.4f}", f"{low:.3f}..{high:.3f}", low <= ratio <= high))
low, high = UTILISATION - UTILISATION_TOLERANCE, UTILISATION + UTILISATION_TOLERANCE
results.append(figure("outline_start_utilisation_pct", f"{utilisation:.2f}", f"{low:.1f}..{high:.1f}",
                      low <= utilisation <= high))
print(f"  die {die[0]:.2f} x {die[1]:.2f} um, core {core[0]:.2f} x {core[1]:.2f} um, "
      f"cells with scan flops {cell_area:.0f} um2, macros {macro_area:.0f} um2")
sys.exit(0 if all(results) else 1)
