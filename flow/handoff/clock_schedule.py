#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

REPORT_COLUMNS = ["group", "sinks", "planned_ns", "min_ns", "mean_ns", "max_ns"]
CORNERS = {"slow": "ss", "fast": "ff"}

# Groups each mode must report. The schedule's own groups are added to func.
CLOCK_GROUPS = {"func": ["clk_core", "clk_cfg", "clk_rx"], "shift": ["scan_clk"]}


class Unreadable(Exception):
    pass


def read_schedule(path):
    groups = {}
    with open(path) as f:
        rows = [line for line in f if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    for row in reader:
        groups[row["group"]] = float(row["latency_ns"])
    if not groups:
        raise Unreadable(f"{path}: no scheduled group")
    return groups


def read_report(path):
    match = re.match(r"^clock_(\w+?)_(slow|fast)\.csv$", os.path.basename(path))
    if not match:
        raise Unreadable(f"{path}: name is not clock_MODE_CORNER.csv")
    with open(path) as f:
        reader = csv.reader(f)
        header = next(reader, None)
        if header != REPORT_COLUMNS:
            raise Unreadable(f"{path}: header {header}, want {REPORT_COLUMNS}")
        rows = {}
        for number, row in enumerate(reader, 2):
            if len(row) != len(REPORT_COLUMNS):
                raise Unreadable(f"{path}:{number}: {len(row)} fields")
            group, sinks, planned, low, mean, high = row
            try:
                rows[group] = (int(sinks), planned, float(low), float(mean), float(high), (low, mean, high))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed figures {row}")
            if not float(low) <= float(mean) <= float(high) or int(sinks) < 1:
                raise Unreadable(f"{path}:{number}: figures out of order {row}")
    return match.group(1), match.group(2), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        schedule = read_schedule(args.schedule)
        reports = {}
        for path in args.report:
            mode, corner, rows = read_report(path)
            reports[(mode, corner)] = rows
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    # GROUPS
    problems = []
    out = []
    for mode, clocks in CLOCK_GROUPS.items():
        wanted = clocks + (list(schedule) if mode == "func" else [])
        for corner in CORNERS:
            if (mode, corner) not in reports:
                problems.append(f"no {corner} report for {mode}")
        if any((mode, corner) not in reports for corner in CORNERS):
            continue
        slow, fast = reports[(mode, "slow")], reports[(mode, "fast")]
        for group in wanted:
            if group not in slow or group not in fast:
                problems.append(f"{mode}: group {group} missing")
                continue
            if slow[group][0] != fast[group][0]:
                problems.append(f"{mode}: group {group} has {slow[group][0]} sinks slow and {fast[group][0]} fast")
            if group in schedule and float(slow[group][1]) != schedule[group]:
                problems.append(f"{mode}: group {group} planned {slow[group][1]}, schedule says {schedule[group]}")
        for group in slow:
            if group not in wanted:
                problems.append(f"{mode}: unknown group {group}")
        if problems:
            continue

        # Every group of a port, and the port as a whole
        for clock in clocks:
            members = [clock] + (list(schedule) if (mode, clock) == ("func", "clk_core") else [])
            for group in members:
                out.append([mode, clock, group, slow[group][0], slow[group][1], *slow[group][5], *fast[group][5]])
            figures = []
            for rows in (slow, fast):
                count = sum(rows[g][0] for g in members)
                figures += [min(rows[g][2] for g in members),
                            sum(rows[g][3] * rows[g][0] for g in members) / count,
                            max(rows[g][4] for g in members)]
            out.append([mode, clock, "all", sum(slow[g][0] for g in members), "-"] + [f"{v:.4f}" for v in figures])

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    with open(args.out, "w", newline="") as f:
        writer = csv.writer(f, lineterminator="\n")
        writer.writerow(["mode", "clock", "group", "sinks", "planned_ns", "ss_min_ns", "ss_mean_ns", "ss_max_ns",
                         "ff_min_ns", "ff_mean_ns", "ff_max_ns"])
        writer.writerows(out)
    print(f"{args.out}: {len(out)} rows")
    for row in out:
        print("  " + ",".join(str(value) for value in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
