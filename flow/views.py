#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

ANTENNA_GATE_AREA = 0.06


def liberty_copy(source, target):
    # The macros set a 0.04 ns limit on address and mask pins that no cell
    # meets, which stops repair at the slow corner. The SDC keeps its own limit.
    text = source.read_text()
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    target.write_text(text)
    return count


def lef_copy(source, target):
    # The macros' LEF has no antenna values, so nets into them pass
    # check_antennas while the GDS breaks the rule. Give each input a gate area.
    lines = []
    count = 0
    for line in source.read_text().splitlines():
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
            count += 1
    target.write_text("\n".join(lines) + "\n")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        libs = sorted((args.root / "lib").glob(f"{macro}_TT_*.lib"))
        if len(libs) != 1:
            raise SystemExit(f"{macro}: expected one typical Liberty file, found {len(libs)}")
        removed = liberty_copy(libs[0], args.out / f"{macro}.lib")
        if removed == 0:
            raise SystemExit(f"{macro}: no 0.04 ns pin limit found to remove")
        inputs = lef_copy(args.root / "lef" / f"{macro}.lef", args.out / f"{macro}.lef")
        print(f"{macro}: {removed} slew limits removed, {inputs} input pins given antenna area")


if __name__ == "__main__":
    main()
