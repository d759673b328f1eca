#!/usr/bin/env python3
import argparse
import sys

# A late clk_cfg shortens the hold of clk_core to clk_cfg paths and the setup
# of clk_cfg to clk_core paths, and an early one the other two.
BOUNDS = {
    ("clk_core", "clk_cfg", "hold"): "late",
    ("clk_cfg", "clk_core", "setup"): "late",
    ("clk_cfg", "clk_core", "hold"): "early",
    ("clk_core", "clk_cfg", "setup"): "early",
}


def main():
    parser = argparse.ArgumentParser(description="Hold the published clk_cfg window to the crossing slacks.")
    parser.add_argument("--crossings", required=True, help="lines of corner, from, to, setup or hold, slack (ns)")
    parser.add_argument("--late", type=float, required=True, help="latest clk_cfg arrival after clk_core (ns)")
    parser.add_argument("--early", type=float, required=True, help="earliest clk_cfg arrival before clk_core (ns)")
    args = parser.parse_args()

    offsets = {"late": args.late, "early": args.early}
    seen = set()
    failures = []
    print(f"{'corner':8} {'from':9} {'to':9} {'check':6} {'slack':>8} {'end':6} {'window':>7} {'left':>8}")
    with open(args.crossings) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                corner, source, target, check = fields[:4]
                slack = float(fields[4])
            except (ValueError, IndexError):
                print(f"FAIL line {number} unreadable: {line.rstrip()}")
                return 1
            end = BOUNDS.get((source, target, check))
            if end is None or len(fields) != 5:
                print(f"FAIL line {number} unreadable: {line.rstrip()}")
                return 1
            left = slack - offsets[end]
            seen.add((corner, source, target, check))
            print(f"{corner:8} {source:9} {target:9} {check:6} {slack:8.3f} {end:6} {offsets[end]:7.3f} {left:8.3f}")
            if left < 0.0:
                failures.append(f"{corner} {source} to {target} {check} slack {slack:.3f} ns under the {end} end of {offsets[end]:.3f} ns")

    corners = {key[0] for key in seen}
    for corner in sorted(corners):
        for source, target, check in BOUNDS:
            if (corner, source, target, check) not in seen:
                failures.append(f"{corner} {source} to {target} {check} missing")
    if not corners:
        failures.append("no crossing read")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS clk_cfg window {args.late:.3f} ns late, {args.early:.3f} ns early, at {', '.join(sorted(corners))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
