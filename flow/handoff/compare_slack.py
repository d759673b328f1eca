#!/usr/bin/env python3
import argparse
import sys


def read(path):
    figures = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            figures[(words[0], words[1])] = float(words[2])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--project", required=True, help="slacks under the project's SDC")
    parser.add_argument("--delivered", required=True, help="slacks under the delivered SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    try:
        project = read(args.project)
        delivered = read(args.delivered)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    failed = False
    for key in sorted(set(project) | set(delivered)):
        if key not in project or key not in delivered:
            print(f"FAIL {args.name} {key[0]} {key[1]}: timed under one SDC only")
            failed = True
            continue
        diff = delivered[key] - project[key]
        ok = abs(diff) <= args.tolerance
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {args.name} {key[0]:9s} {key[1]:13s} "
              f"{project[key]:9.4f} {delivered[key]:9.4f} {diff:+8.4f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
