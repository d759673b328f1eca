#!/usr/bin/env python3
import argparse
import re


def strip(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",")]
    missing = [p for p in ports if p not in names]
    if missing:
        raise SystemExit(f"ports not in the netlist: {missing}")
    kept = ",\n    ".join(n for n in names if n not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration for {port}")
    return text


def main():
    # The scan outputs exist only in the stitched netlist, so a copy without
    # them is compared with the RTL.
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.source) as f:
        text = f.read()
    with open(args.out, "w") as f:
        f.write(strip(text, args.ports))


if __name__ == "__main__":
    main()
