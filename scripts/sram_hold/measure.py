#!/usr/bin/env python3
import argparse
import ast
import sys
from pathlib import Path

DEPARTURE = 0.1  # of the supply, away from the rail that the output held


def load(run):
    plan_file = run / "plan.txt"
    wave_file = run / "waves.txt"
    if not plan_file.is_file() or not wave_file.is_file():
        sys.exit(f"{run}: no plan or waveform, the simulation did not finish")
    plan = ast.literal_eval(plan_file.read_text())
    lines = wave_file.read_text().split("\n")
    names = lines[0].split()
    rows = [[float(value) for value in line.split()] for line in lines[1:] if line.strip()]
    if not rows:
        sys.exit(f"{run}: empty waveform")
    columns = {name: [row[index] for row in rows] for index, name in enumerate(names)}
    return plan, columns


def crossing(times, values, start, level, rising):
    for index in range(1, len(times)):
        if times[index] <= start:
            continue
        before, after = values[index - 1], values[index]
        if (rising and before < level <= after) or (not rising and before > level >= after):
            fraction = (level - before) / (after - before)
            return times[index - 1] + fraction * (times[index] - times[index - 1])
    return None


def value_at(times, values, moment):
    for index in range(1, len(times)):
        if times[index] >= moment:
            return values[index]
    return values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    results = []
    failures = 0
    for run in args.runs:
        plan, columns = load(run)
        vdd = plan["vdd"]
        times = [time * 1e9 for time in columns["time"]]
        clock = columns["v(clk)"]
        edges = plan["edges_ns"]
        # Edge 2 starts the next read, edge 3 deselects the port
        cases = (("next read", 2, {0: "A", 1: "C"}), ("deselected", 3, {0: "B", 1: "D"}))
        for label, edge_index, held in cases:
            edge = crossing(times, clock, edges[edge_index] - 1.0, vdd / 2, True)
            if edge is None:
                sys.exit(f"{run}: no clock edge near {edges[edge_index]} ns")
            for port in (0, 1):
                for position, bit in enumerate(plan["watched_bits"]):
                    name = f"v(dout{port}_{bit})"
                    values = columns[name]
                    expected = plan["data"][held[port]][position]
                    level = value_at(times, values, edge - 0.2)
                    seen = 1 if level > vdd / 2 else 0
                    if seen != expected or abs(level - expected * vdd) > DEPARTURE * vdd:
                        print(f"FAIL {run.name} port {port} bit {bit}: read {level:.3f} V before the edge, "
                              f"expected word {held[port]} bit {expected}")
                        failures += 1
                        continue
                    rising = expected == 0
                    depart_level = DEPARTURE * vdd if rising else (1 - DEPARTURE) * vdd
                    depart = crossing(times, values, edge, depart_level, rising)
                    half = crossing(times, values, edge, vdd / 2, rising)
                    results.append({
                        "run": run.name,
                        "macro": plan["macro"],
                        "corner": plan["corner"],
                        "case": label,
                        "port": port,
                        "bit": bit,
                        "held": expected,
                        "departure_ns": None if depart is None else depart - edge,
                        "half_ns": None if half is None else half - edge,
                        "window_ns": times[-1] - edge,
                    })

    def show(value):
        return "none" if value is None else f"{value:.3f}"

    print("run,corner,case,port,bit,held,departure_ns,half_ns,window_ns")
    for item in results:
        print(f"{item['run']},{item['corner']},{item['case']},{item['port']},{item['bit']},{item['held']},"
              f"{show(item['departure_ns'])},{show(item['half_ns'])},{item['window_ns']:.3f}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("run,macro,corner,case,port,bit,held,departure_ns,half_ns,window_ns\n")
            for item in results:
                handle.write(f"{item['run']},{item['macro']},{item['corner']},{item['case']},{item['port']},"
                             f"{item['bit']},{item['held']},{show(item['departure_ns'])},"
                             f"{show(item['half_ns'])},{item['window_ns']:.3f}\n")
    if failures:
        sys.exit(f"{failures} outputs did not hold the planned data before the edge")


if __name__ == "__main__":
    main()
