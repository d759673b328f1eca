#!/usr/bin/env python3
import argparse
import math
import sys


def read(path):
    figures = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            figures[words[0]] = (float(words[1]), float(words[2]))
    if not figures:
        raise ValueError(f"{path}: no ports")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--project", required=True, help="port slacks under the project's SDC")
    parser.add_argument("--delivered", required=True, help="port slacks under the delivered SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    try:
        project = read(args.project)
        delivered = read(args.delivered)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    worst = 0.0
    for port in sorted(set(project) | set(delivered)):
        if port not in project or port not in delivered:
            print(f"FAIL {args.name} {port}: timed under one SDC only")
            failed += 1
            continue
        for kind, old, new in zip(("setup", "hold"), project[port], delivered[port]):
            if math.isinf(old) and old == new:
                continue
            diff = new - old
            worst = max(worst, abs(diff))
            if abs(diff) > args.tolerance:
                print(f"FAIL {args.name} {port} {kind} {old:.4f} {new:.4f} {diff:+.4f}")
                failed += 1
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {args.name}: {len(project)} ports, worst difference {worst:.4f} ns "
          f"(tolerance {args.tolerance} ns), {failed} over")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
