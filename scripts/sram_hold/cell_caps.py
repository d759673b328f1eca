#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CELL = "sky130_fd_bd_sram__openram_dp_cell"
NETS = ("bl0", "br0", "bl1", "br1", "wl0", "wl1")

EXTRACT = """load {cell}
select top cell
extract do local
extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice format ngspice
ext2spice
quit -noprompt
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    out = args.out.resolve()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("PDK_ROOT is not set")
    kit = Path(pdk_root) / "sky130A"
    layout = kit / "libs.ref/sky130_sram_macros/mag" / f"{CELL}.mag"
    rcfile = kit / "libs.tech/magic/sky130A.magicrc"
    for path in (layout, rcfile):
        if not path.is_file():
            sys.exit(f"missing {path}")

    # Magic writes its results beside the layout, so it works on a copy
    out.mkdir(parents=True, exist_ok=True)
    shutil.copy(layout, out / layout.name)
    (out / "extract.tcl").write_text(EXTRACT.format(cell=CELL))
    with open(out / "magic.log", "w") as log:
        result = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(rcfile), "extract.tcl"],
                                cwd=out, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                timeout=300)
    netlist = out / f"{CELL}.spice"
    if result.returncode != 0 or not netlist.is_file():
        sys.exit(f"extraction failed, see {out / 'magic.log'}")

    # Every capacitor on a net counts as its load, the far side taken as still
    totals = defaultdict(float)
    units = {"f": 1.0, "a": 1e-3, "p": 1e3}
    for line in netlist.read_text().lower().splitlines():
        words = line.split()
        if not words or not words[0].startswith("c"):
            continue
        match = re.fullmatch(r"([0-9.e+-]+)([fap]?)", words[3])
        if not match:
            sys.exit(f"unparsed capacitor: {line}")
        value = float(match.group(1)) * units.get(match.group(2), 1e15)
        for net in words[1:3]:
            totals[net] += value
    missing = [net for net in NETS if net not in totals]
    if missing:
        sys.exit(f"no capacitance found on {' '.join(missing)}")
    lines = [f"{net} {totals[net]:.4f}" for net in NETS]
    (out / "cell_caps.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line + " fF per cell")


if __name__ == "__main__":
    main()
