#!/usr/bin/env python3
import argparse
import csv
import re


def bad_lef(source, out):
    """The abstract with met3 left open and met5 blocked over the die."""
    with open(source) as f:
        lines = f.read().splitlines()
    size = next(re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if "SIZE" in line)
    kept = []
    in_obs = False
    layer = None
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
            kept.append(line)
            kept.append("    LAYER met5 ;")
            kept.append(f"     RECT  0 0 {size.group(1)} {size.group(2)} ;")
            continue
        if in_obs and line.strip() == "END":
            in_obs = False
        elif in_obs and line.strip().startswith("LAYER"):
            layer = line.split()[1]
        if in_obs and layer == "met3":
            continue
        kept.append(line)
    with open(out, "w") as f:
        f.write("\n".join(kept) + "\n")


def bad_sdc(source, out):
    """The SDC reaching for the sign-off helper and naming a unit that does not exist."""
    with open(source) as f:
        text = f.read()
    text += "\nsource /opt/signoff/sdc.tcl\nset_false_path -from [get_cells u_no_such_unit.*]\n"
    with open(out, "w") as f:
        f.write(text)


def bad_delay(source, out):
    """The SDC with the sample port's input budget 0.1 ns longer."""
    with open(source) as f:
        lines = f.read().splitlines()
    for i, line in enumerate(lines):
        match = re.match(r"^(set_input_delay -clock clk_rx -max )(\S+)( .*rx_data.*)$", line)
        if match:
            lines[i] = f"{match.group(1)}{float(match.group(2)) + 0.1:.3f}{match.group(3)}"
            break
    else:
        raise SystemExit(f"{source}: no clk_rx input delay")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")


def bad_table(source, out, group):
    """A clock table without one of its groups."""
    with open(source) as f:
        rows = list(csv.reader(f))
    with open(out, "w", newline="") as f:
        csv.writer(f, lineterminator="\n").writerows(row for row in rows if row[0] != group)


def bad_crossings(source, out):
    """The crossing slacks with every clk_core to clk_cfg hold cut to 0.1 ns."""
    with open(source) as f:
        lines = f.read().splitlines()
    kept = []
    for line in lines:
        fields = line.split()
        if fields[1:4] == ["clk_core", "clk_cfg", "hold"]:
            fields[4] = "0.100"
        kept.append(" ".join(fields))
    with open(out, "w") as f:
        f.write("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "sdc", "delay", "table", "crossings"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--group", default="trellis_acs")
    args = parser.parse_args()
    if args.kind == "lef":
        bad_lef(args.source, args.out)
    elif args.kind == "sdc":
        bad_sdc(args.source, args.out)
    elif args.kind == "delay":
        bad_delay(args.source, args.out)
    elif args.kind == "crossings":
        bad_crossings(args.source, args.out)
    else:
        bad_table(args.source, args.out, args.group)


if __name__ == "__main__":
    main()
