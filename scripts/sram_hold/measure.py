#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

DEPARTURE = 0.1        # of the supply, away from the rail that the output held
SETTLED_NS = 0.2       # before an edge, where the output must sit on its rail
DELAY_TOLERANCE = 0.2  # relative, against the Liberty's clock-to-output figure at tt
CAPTURE_MARGIN_NS = 0.07


class Failure(Exception):
    pass


def load(run):
    plan_file = run / "plan.json"
    wave_file = run / "waves.txt"
    status_file = run / "status.txt"
    if not plan_file.is_file():
        raise Failure("no plan.json, the deck was not written")
    if not wave_file.is_file():
        status = status_file.read_text().strip() if status_file.is_file() else "no status"
        raise Failure(f"no waveform ({status})")
    plan = json.loads(plan_file.read_text())
    lines = wave_file.read_text().split("\n")
    names = lines[0].split()
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        values = line.split()
        if len(values) != len(names):
            raise Failure(f"waves.txt line {number} has {len(values)} columns, expected {len(names)}")
        rows.append([float(value) for value in values])
    if len(rows) < 2:
        raise Failure("empty waveform")
    columns = {name: [row[index] for row in rows] for index, name in enumerate(names)}
    for name, probe in plan["probes"].items():
        if probe not in columns:
            raise Failure(f"probe {name} ({probe}) missing from the waveform")
    times = [time * 1e9 for time in columns["time"]]
    if times[-1] < plan["stop_ns"] - 0.01:
        raise Failure(f"waveform ends at {times[-1]:.3f} ns, before {plan['stop_ns']:.3f} ns")
    waves = {name: columns[probe] for name, probe in plan["probes"].items()}
    return plan, times, waves


def crossing(times, values, start, end, level, rising):
    for index in range(1, len(times)):
        if times[index] <= start:
            continue
        if times[index - 1] >= end:
            break
        before, after = values[index - 1], values[index]
        if (rising and before < level <= after) or (not rising and before > level >= after):
            fraction = (level - before) / (after - before)
            moment = times[index - 1] + fraction * (times[index] - times[index - 1])
            if moment >= start:
                return moment if moment <= end else None
    return None


def value_at(times, values, moment):
    for index in range(1, len(times)):
        if times[index] >= moment:
            fraction = (moment - times[index - 1]) / (times[index] - times[index - 1])
            return values[index - 1] + fraction * (values[index] - values[index - 1])
    return values[-1]


def liberty_delay(macro):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    path = Path(pdk_root) / "sky130A/libs.ref/sky130_sram_macros/lib" / f"{macro}_TT_1p8V_25C.lib"
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    figures = {}
    for arc in ("cell_rise", "cell_fall"):
        match = re.search(rf"bus\(dout0\)\{{.*?{arc}\(CELL_TABLE\)\s*\{{\s*values\(\"([^\"]+)\"", text, re.S)
        if not match:
            raise Failure(f"{path}: no {arc} table on dout0")
        # First column is the minimum load, which the deck carries
        figures[arc] = float(match.group(1).split(",")[0])
    return figures


def measure(run):
    plan, times, waves = load(run)
    vdd = plan["vdd"]
    clock = waves["clk"]
    period = plan["period_ns"]
    schedule = plan["schedule"]
    data = plan["data"]
    bits = plan["watched_bits"]
    problems = []

    rising = []
    for edge in plan["edges_ns"]:
        moment = crossing(times, clock, edge - 1.0, edge + 1.0, vdd / 2, True)
        if moment is None:
            raise Failure(f"no rising clock edge near {edge} ns")
        rising.append(moment)

    def held_word(edge_index):
        for index in range(edge_index - 1, -1, -1):
            if schedule[index]["selected"]:
                return schedule[index]["word"]
        return None

    # READ DATA
    for index, step in enumerate(schedule[:-1]):
        if not step["selected"]:
            continue
        moment = rising[index + 1] - SETTLED_NS
        for port in plan["ports"]:
            for position, bit in enumerate(bits):
                expected = data[step["word"]][position]
                level = value_at(times, waves[f"dout{port}_{bit}"], moment)
                if abs(level - expected * vdd) > DEPARTURE * vdd:
                    problems.append(f"edge {index} read of {step['word']}: dout{port}[{bit}] at {level:.3f} V "
                                    f"{SETTLED_NS} ns before the next edge, expected {expected}")

    # HOLD AFTER THE RISING EDGE
    holds = []
    for case in plan["hold_cases"]:
        index = case["edge"]
        word = held_word(index)
        edge = rising[index]
        end = rising[index + 1] if index + 1 < len(rising) else times[-1]
        for port in plan["ports"]:
            for position, bit in enumerate(bits):
                values = waves[f"dout{port}_{bit}"]
                expected = data[word][position]
                level = value_at(times, values, edge - SETTLED_NS)
                if abs(level - expected * vdd) > DEPARTURE * vdd:
                    problems.append(f"edge {index}: dout{port}[{bit}] at {level:.3f} V before the edge, "
                                    f"expected {expected} of word {word}")
                    continue
                upward = expected == 0
                threshold = DEPARTURE * vdd if upward else (1 - DEPARTURE) * vdd
                depart = crossing(times, values, edge, end, threshold, upward)
                half = crossing(times, values, edge, end, vdd / 2, upward)
                holds.append({
                    "case": case["case"], "edge": index, "port": port, "bit": bit, "held": expected,
                    "departure_ns": None if depart is None else depart - edge,
                    "half_ns": None if half is None else half - edge,
                    "window_ns": end - edge,
                })

    # CONTROL AFTER THE RISING EDGE
    controls = []
    for case in plan["hold_cases"]:
        index = case["edge"]
        edge = rising[index]
        end = rising[index + 1] if index + 1 < len(rising) else times[-1]
        for port in plan["ports"]:
            for signal, upward in (("s_en", False), ("p_en_bar", False)):
                moment = crossing(times, waves[f"{signal}{port}"], edge, end, vdd / 2, upward)
                controls.append({"case": case["case"], "port": port, "signal": signal,
                                 "delay_ns": None if moment is None else moment - edge, "window_ns": end - edge})

    # CLOCK TO OUTPUT AFTER THE FALLING EDGE
    delays = []
    for index in plan["delay_edges"]:
        word = schedule[index]["word"]
        fall_time = rising[index] + period / 2
        falling = crossing(times, clock, fall_time - 1.0, fall_time + 1.0, vdd / 2, False)
        if falling is None:
            raise Failure(f"no falling clock edge near {fall_time:.3f} ns")
        for port in plan["ports"]:
            enable = crossing(times, waves[f"wl_en{port}"], falling, falling + period / 2, vdd / 2, True)
            if enable is None:
                problems.append(f"edge {index}: wl_en{port} did not rise after the falling edge")
            else:
                controls.append({"case": f"falling edge {index}", "port": port, "signal": "wl_en",
                                 "delay_ns": enable - falling, "window_ns": period / 2})
            for position, bit in enumerate(bits):
                values = waves[f"dout{port}_{bit}"]
                expected = data[word][position]
                if round(value_at(times, values, falling) / vdd) == expected:
                    continue
                half = crossing(times, values, falling, falling + period / 2, vdd / 2, expected == 1)
                if half is None:
                    problems.append(f"edge {index}: dout{port}[{bit}] did not reach {expected} after the falling edge")
                    continue
                low = crossing(times, values, falling, falling + period / 2, 0.1 * vdd, expected == 1)
                high = crossing(times, values, falling, falling + period / 2, 0.9 * vdd, expected == 1)
                slew = None if low is None or high is None else abs(high - low)
                delays.append({"edge": index, "port": port, "bit": bit,
                               "arc": "cell_rise" if expected == 1 else "cell_fall", "delay_ns": half - falling,
                               "transition_ns": slew})
    return plan, holds, delays, controls, problems


def show(value, window):
    return f">{window:.2f}" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    failures = 0
    table = []
    summaries = []
    for run in args.runs:
        try:
            plan, holds, delays, controls, problems = measure(run)
        except Failure as error:
            print(f"FAIL {run.name}: {error}")
            failures += 1
            continue
        for problem in problems:
            print(f"FAIL {run.name}: {problem}")
        failures += len(problems)

        for item in holds:
            table.append((run.name, plan["macro"], plan["corner"], "hold", item["case"], item["port"], item["bit"],
                          item["held"], show(item["departure_ns"], item["window_ns"]),
                          show(item["half_ns"], item["window_ns"])))
        for item in delays:
            table.append((run.name, plan["macro"], plan["corner"], "clock to output", item["arc"], item["port"],
                          item["bit"], "", "", f"{item['delay_ns']:.3f}"))
            table.append((run.name, plan["macro"], plan["corner"], "output transition", item["arc"], item["port"],
                          item["bit"], "", "", show(item["transition_ns"], plan["period_ns"] / 2)))

        for item in controls:
            table.append((run.name, plan["macro"], plan["corner"], "control", item["case"], item["port"],
                          item["signal"], "", "", show(item["delay_ns"], item["window_ns"])))

        trusted = None
        if plan["corner"] == "tt":
            try:
                reference = liberty_delay(plan["macro"])
            except Failure as error:
                print(f"FAIL {run.name}: {error}")
                failures += 1
                continue
            if not delays:
                print(f"FAIL {run.name}: no clock-to-output transition to compare with the Liberty")
                failures += 1
                continue
            trusted = True
            for item in delays:
                figure = reference[item["arc"]]
                error = (item["delay_ns"] - figure) / figure
                if abs(error) > DELAY_TOLERANCE:
                    trusted = False
                    print(f"FAIL {run.name}: port {item['port']} bit {item['bit']} {item['arc']} "
                          f"{item['delay_ns']:.3f} ns against the Liberty's {figure:.3f} ns "
                          f"({error * 100:+.0f}%, tolerance {DELAY_TOLERANCE * 100:.0f}%)")
                    failures += 1
        departures = [item["departure_ns"] for item in holds if item["departure_ns"] is not None]
        windows = [item["window_ns"] for item in holds if item["departure_ns"] is None]
        shortest = min(departures) if departures else None
        summaries.append((run.name, plan["corner"], shortest, min(windows) if windows else None, trusted,
                          len(problems)))

    header = ("run", "macro", "corner", "kind", "case", "port", "bit", "held", "departure_ns", "half_ns")
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(table)
    sys.stdout.flush()
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(table)

    for name, corner, shortest, window, trusted, problem_count in summaries:
        if problem_count:
            text = f"no hold figure, {problem_count} failed checks"
        elif shortest is None and window is None:
            text = "no hold measured"
        elif shortest is None:
            text = f"no departure within {window:.2f} ns"
        else:
            text = f"shortest hold {shortest:.3f} ns, skew bound {shortest - CAPTURE_MARGIN_NS:.3f} ns"
        note = {True: "deck matches the Liberty", False: "deck does not match the Liberty", None: "no reference"}[trusted]
        print(f"{name}: {text} ({note})")
    if failures:
        sys.exit(f"{failures} failures")


if __name__ == "__main__":
    main()
