#!/usr/bin/env python3
import argparse
import math

# The core holds the synthesized cells with their scan flops and the SRAMs
# at the starting utilization, as a rectangle of the given aspect ratio,
# with its height a whole number of rows and its width of sites.
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

parser = argparse.ArgumentParser()
parser.add_argument("--measure", required=True)
parser.add_argument("--utilization", type=float, default=0.45)
parser.add_argument("--aspect", type=float, default=1.3)
parser.add_argument("--margin", nargs=2, type=float, default=(10.12, 10.88), help="die margin in x and y, um")
args = parser.parse_args()

values = {}
macro_area = 0.0
with open(args.measure) as f:
    for line in f:
        fields = line.split()
        if fields and fields[0] == "macro":
            macro_area += float(fields[3]) * float(fields[4])
        elif len(fields) == 2:
            values[fields[0]] = float(fields[1])
for key in ("cell_area", "scan_area"):
    if key not in values:
        raise SystemExit(f"{args.measure}: no {key}")
if macro_area == 0.0:
    raise SystemExit(f"{args.measure}: no macro")

cells = values["cell_area"] + values["scan_area"]
core_area = (cells + macro_area) / args.utilization
height = math.sqrt(core_area / args.aspect)
rows = round(height / ROW_HEIGHT)
sites = round(args.aspect * height / SITE_WIDTH)
width, height = sites * SITE_WIDTH, rows * ROW_HEIGHT
die = (width + 2 * args.margin[0]) * (height + 2 * args.margin[1])
print(f"standard cells with scan flops {cells:.0f} um2, SRAMs {macro_area:.0f} um2")
print(f"core {width:.2f} x {height:.2f} um ({sites} sites, {rows} rows), "
      f"{(cells + macro_area) / (width * height):.2%} at start, aspect {width / height:.3f}")
print(f"die {width + 2 * args.margin[0]:.2f} x {height + 2 * args.margin[1]:.2f} um, {die:.0f} um2")
