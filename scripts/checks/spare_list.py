#!/usr/bin/env python3
import argparse
import csv
import sys

from netlist import fail
from spare_reach import natural, read_pins, read_placement, spare_of, spare_use

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True, help="the final netlist, which tells used spares from free ones")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the direction of the spares' pins")
parser.add_argument("--kinds", nargs="+", required=True)
parser.add_argument("--before", nargs="*", default=[],
                    help="netlists of earlier revisions, which tell freed spares from ones never used")
parser.add_argument("--out", required=True)
args = parser.parse_args()

units, _, components = read_placement(args.def_path)

# SPARE CELLS
rows = []
spares = []
unknown = []
for name, master, x, y, orient in components:
    spare = spare_of(name)
    if spare is None:
        if name.startswith("spare_"):
            unknown.append(name)
        continue
    group, kind = spare
    if kind not in args.kinds + ["tie"]:
        unknown.append(name)
        continue
    rows.append((group, natural(name), [name, kind, master, group, f"{x / units:.3f}", f"{y / units:.3f}", orient]))
    spares.append({"name": name, "group": group, "kind": kind, "master": master})
for name in unknown:
    print(f"  {name}: not a spare of a known kind", file=sys.stderr)
if unknown:
    sys.exit(1)
if not rows:
    fail(f"{args.def_path}: no spare cell")

# USE
pins = read_pins(args.lef, {spare["master"] for spare in spares})
use = spare_use(args.netlist, spares, pins)
earlier = [spare_use(path, spares, pins) for path in args.before]
for row in rows:
    name = row[2][0]
    if use[name]:
        row[2].append("used")
    elif any(before[name] for before in earlier):
        row[2].append("freed")
    else:
        row[2].append("free")

# LIST
# Places are the cells' DEF origins, which with the orientation are what an
# ECO placement takes.
rows.sort(key=lambda row: (row[0], row[1]))
with open(args.out, "w", newline="") as f:
    writer = csv.writer(f)
    writer.writerow(["instance", "kind", "master", "group", "x_um", "y_um", "orient", "use"])
    writer.writerows(row[2] for row in rows)
groups = len({row[0] for row in rows})
used = sum(1 for row in rows if row[2][-1] == "used")
freed = sum(1 for row in rows if row[2][-1] == "freed")
print(f"{args.out}: {len(rows)} spare cells in {groups} groups, {used} of them used, {freed} freed")
