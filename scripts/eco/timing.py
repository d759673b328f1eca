#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    slack = {}
    with open(path) as file:
        for line in file:
            name, setup, hold = line.split()[:3]
            slack[name] = (float(setup), float(hold))
    if not slack:
        sys.exit(f"FAIL {path} is empty")
    return slack


def read_worst(path):
    text = Path(str(path) + ".rpt").read_text()
    setup = re.search(r"^worst slack max (\S+)", text, re.M)
    hold = re.search(r"^worst slack min (\S+)", text, re.M)
    if not setup or not hold:
        sys.exit(f"FAIL {path}.rpt has no worst slack")
    return float(setup.group(1)), float(hold.group(1))


def view(path):
    """Mode and corner from a table's name, such as eco_func_ss_100C_1v60.txt."""
    _, mode, corner = Path(path).stem.split("_", 2)
    return mode, corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", nargs="+", required=True)
    parser.add_argument("--eco", nargs="+", required=True)
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()

    base = {view(path): path for path in args.base}
    eco = {view(path): path for path in args.eco}
    if set(base) != set(eco):
        sys.exit("FAIL the base and the changed layout were timed in different modes or corners")
    modes = sorted({mode for mode, _ in base})
    for mode in modes:
        if (mode, args.slow) not in base or (mode, args.fast) not in base:
            sys.exit(f"FAIL {mode} lacks the slow or the fast corner")

    # Every path through a rerouted net still passes its old driver, so the
    # driver's slack covers the spares behind it. A clock leaf's slack is
    # that of the paths that its sinks launch.
    before_tables = {key: read_table(path) for key, path in base.items()}
    after_tables = {key: read_table(path) for key, path in eco.items()}
    nets = []
    known = before_tables[(modes[0], args.slow)]
    with open(args.patch) as file:
        lines = [line.split() for line in file]
    # A deleted net has no slack after the change; its old loads are timed
    # through the nets that now drive them.
    deleted = {words[1] for words in lines if words and words[0] == "delete"}
    for words in lines:
        if not words or words[0] != "move":
            continue
        for net in words[3:5]:
            if net in known and not net.startswith("spare_") and net not in nets and net not in deleted:
                nets.append(net)

    print(f"{'mode':6} {'corner':14} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    for key in sorted(base):
        before = read_worst(base[key])
        after = read_worst(eco[key])
        print(f"{key[0]:6} {key[1]:14} {before[0]:12.3f} {after[0]:12.3f} {before[1]:12.3f} {after[1]:12.3f}")

    print()
    print(f"{'net':40} {'mode':6} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    for net in nets:
        for mode in modes:
            slow, fast = (mode, args.slow), (mode, args.fast)
            old_setup = before_tables[slow].get(net, (float("nan"),) * 2)[0]
            new_setup = after_tables[slow].get(net, (float("nan"),) * 2)[0]
            old_hold = before_tables[fast].get(net, (float("nan"),) * 2)[1]
            new_hold = after_tables[fast].get(net, (float("nan"),) * 2)[1]
            print(f"{net:40} {mode:6} {old_setup:12.3f} {new_setup:12.3f} {old_hold:12.3f} {new_hold:12.3f}")
    for net in sorted(deleted):
        print(f"{net:40} deleted")
    print(f"setup at {args.slow}, hold at {args.fast}")


if __name__ == "__main__":
    main()
