#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

from units import TOP_LEVEL, unit_of

CLOCK_NETWORK = "(clock network)"
GATES = {"u_cg_estimator.u_cell": "est_clk", "u_cg_trellis.u_cell": "trellis_clk"}
ROOTS = {
    "u_clkmux_core.u_cell": "clk_core, ungated",
    "u_cg_estimator.u_cell": "est_clk (u_cg_estimator)",
    "u_cg_trellis.u_cell": "trellis_clk (u_cg_trellis)",
    "u_clkmux_cfg.u_cell": "clk_cfg",
    "u_clkmux_rx.u_cell": "clk_rx",
    "port:clk_core": "clk_core, ungated",
    "port:clk_cfg": "clk_cfg",
    "port:clk_rx": "clk_rx",
}
ANNOTATED_MIN = 0.95
MW = 1e3


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def read_tsv(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(row, key, path):
    try:
        return float(row[key]) if row[key] != "" else 0.0
    except (KeyError, ValueError):
        fail(f"{path}: unparsed {key} of {row.get('instance')}")


# UNITS OF UNNAMED CELLS
def assign_units(instances, connections):
    # Synthesis flattens the logic, and only registers and SRAMs keep their
    # hierarchical names. A cell without one counts to the unit of the
    # nearest register or SRAM that it feeds, else of the nearest that feeds it.
    drivers, loads = defaultdict(list), defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    for row in connections:
        if row["direction"] == "output":
            drivers[row["net"]].append(row["instance"])
            outputs[row["instance"]].append(row["net"])
        else:
            loads[row["net"]].append(row["instance"])
            inputs[row["instance"]].append(row["net"])
    unit = {}
    for name, row in instances.items():
        if row["kind"] == "clock":
            unit[name] = CLOCK_NETWORK
        elif row["kind"] in ("register", "sram") or unit_of(name) != TOP_LEVEL:
            unit[name] = unit_of(name)
    seeds = sorted(name for name, row in instances.items() if row["kind"] in ("register", "sram"))
    for across, forward in ((inputs, drivers), (outputs, loads)):
        queue = deque(seeds)
        while queue:
            name = queue.popleft()
            for net in across[name]:
                for other in forward[net]:
                    if other not in unit and instances.get(other, {}).get("kind") == "logic":
                        unit[other] = unit[name]
                        queue.append(other)
    for name in instances:
        unit.setdefault(name, TOP_LEVEL)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--analysis", required=True, help="folder written by analysis.tcl")
    parser.add_argument("--limits", required=True, help="limits with [power] macro_mw")
    parser.add_argument("--signoff-power", help="the sign-off's power folder, whose total must be met")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--label", default="workload")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()
    folder = Path(args.analysis)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    rows = read_tsv(folder / "instances.tsv")
    connections = read_tsv(folder / "connections.tsv")
    summary = {}
    if not (folder / "analysis.txt").is_file():
        fail(f"{folder}/analysis.txt is missing: the analysis did not finish")
    for line in (folder / "analysis.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{folder}/analysis.txt: unparsed line {line}")
        summary[fields[0]] = int(fields[1])
    for key in ("annotated_pins", "signal_pins", "registers", "macros"):
        if key not in summary:
            fail(f"{folder}/analysis.txt has no {key}")
    annotated = summary["annotated_pins"] / summary["signal_pins"]
    if summary["macros"] == 0 or summary["registers"] == 0:
        fail("no SRAM or no register was analysed")

    limits = tomllib.loads(Path(args.limits).read_text())
    allowance_of = limits.get("power", {}).get("macro_mw")
    if not allowance_of:
        fail(f"{args.limits} has no [power] macro_mw")

    instances = {}
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "clock_pin_w", "port1_clock_w"):
            row[key] = number(row, key, folder / "instances.tsv")
        instances[row["instance"]] = row
    unit = assign_units(instances, connections)

    # CLASSES
    classes = defaultdict(float)
    method = {}
    by_unit = defaultdict(lambda: defaultdict(float))
    sram_ports = []
    allowance = 0.0

    def add(name, key, value, how):
        classes[key] += value
        method[key] = how
        by_unit[unit[name]][key.split(":")[0]] += value

    for name, row in instances.items():
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        kind = row["kind"]
        add(name, "leakage", leakage, "leakage of every cell and SRAM")
        if kind == "clock":
            if row["cell"].startswith("sky130_fd_sc_hd__sdlclkp") or row["cell"].startswith("sky130_fd_sc_hd__dlclkp"):
                add(name, "clock: gates", internal, "internal power of the clock gate cells")
            elif name.startswith("u_clkmux_"):
                add(name, "clock: multiplexers", internal, "internal power of the clock multiplexers at the roots")
            elif "_pad" in name:
                add(name, "clock: delay pads", internal, "internal power of the pad cells that the tree builder added (named *_pad*)")
            else:
                add(name, "clock: tree buffers and inverters", internal, "internal power of the other cells that drive a clock net")
            add(name, "clock: net wire and sink pins", switching, "switching power of every clock net, charged to its driver")
        elif kind == "register":
            clock_pin = min(row["clock_pin_w"], internal)
            add(name, "register clock pins", clock_pin,
                "internal power with every other register pin held at zero transitions (pass 2)")
            add(name, "register outputs", internal - clock_pin + switching,
                "internal power less the clock pins, and the switching power of the output nets")
        elif kind == "sram":
            port0, port1 = row["clock_pin_w"], row["port1_clock_w"]
            if abs(port0 + port1 - internal) > 1e-6:
                fail(f"{name}: port clock pins {port0 + port1:.6e} W against internal power {internal:.6e} W")
            add(name, "SRAM clock pins", internal,
                "internal power with one clock pin at a time and every other SRAM pin at zero transitions (passes 2 and 3)")
            add(name, "SRAM outputs", switching, "switching power of the SRAM output nets")
            master_allowance = allowance_of.get(row["cell"])
            if master_allowance is None:
                fail(f"{name}: no allowance for {row['cell']} in {args.limits}")
            allowance += master_allowance
            by_unit[unit[name]]["SRAM allowance"] += master_allowance / MW
            sram_ports.append((name, row["cell"], port0, port1, master_allowance))
        else:
            add(name, "combinational logic", internal + switching,
                "internal and switching power of every other cell (logic, data buffers, hold buffers)")
    classes["SRAM allowance"] = allowance / MW
    method["SRAM allowance"] = "limits [power] macro_mw, added for each SRAM"

    total = sum(classes.values()) * MW
    liberty_total = sum(row["internal_w"] + row["switching_w"] + row["leakage_w"] for row in rows) * MW

    # CHECK AGAINST THE SIGN-OFF
    verdict = []
    if args.signoff_power:
        signoff_rows = read_tsv(Path(args.signoff_power) / "instances.tsv")
        signoff_total = 0.0
        for row in signoff_rows:
            signoff_total += number(row, "total_w", Path(args.signoff_power) / "instances.tsv")
        signoff_total = signoff_total * MW + allowance
        difference = total - signoff_total
        verdict.append(("sign-off total from its instances.tsv and the allowance", signoff_total, difference))
        report = Path(args.signoff_power).parent / "report.json"
        if report.is_file():
            figures = json.loads(report.read_text()).get("figures", {})
            if "power_mw" not in figures:
                fail(f"{report} has no power_mw")
            verdict.append(("sign-off power_mw", figures["power_mw"], total - figures["power_mw"]))
    else:
        verdict.append(("total of the analysis without the classes", liberty_total + allowance, total - liberty_total - allowance))

    # GATED CLOCK
    clock_pins = {row["pin"]: row for row in read_tsv(folder / "clock_pins.tsv")}
    with_clocks = {row["instance"]: row for row in read_tsv(folder / "with_clocks.tsv")}
    per_master = defaultdict(lambda: defaultdict(list))
    for name, row in instances.items():
        if row["kind"] == "register":
            source = GATES.get(row["clock_source"], "core" if row["clock_source"] == "u_clkmux_core.u_cell" else None)
            if source:
                per_master[row["cell"]][source].append(row["clock_pin_w"])

    # TABLES
    order = sorted(classes, key=lambda key: (not key.startswith("clock"), key.startswith("SRAM allowance"), key == "leakage", key))
    with open(out / "classes.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "mw", "share", "how"])
        for key in order:
            writer.writerow([key, f"{classes[key] * MW:.3f}", f"{classes[key] * MW / total:.4f}", method[key]])
        writer.writerow(["total", f"{total:.3f}", "1.0000", "sum of the classes"])

    columns = ["register clock pins", "register outputs", "combinational logic", "clock", "SRAM clock pins", "SRAM outputs", "SRAM allowance", "leakage"]
    with open(out / "units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + columns + ["total"])
        for name in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
            values = by_unit[name]
            writer.writerow([name] + [f"{values.get(column, 0.0) * MW:.3f}" for column in columns] + [f"{sum(values.values()) * MW:.3f}"])

    # CLOCK ROOTS
    # Every sink and tree cell by the first gate, multiplexer or port above it
    roots = defaultdict(lambda: defaultdict(float))
    for name, row in instances.items():
        source = row["clock_source"] or ""
        if row["kind"] == "clock":
            root = roots[ROOTS.get(source, source)]
            root["tree cells"] += 1
            root["tree internal"] += row["internal_w"] * MW
            root["clock net switching"] += row["switching_w"] * MW
        elif row["kind"] == "register":
            root = roots[ROOTS.get(source, "spare flops (clock tied off)" if source.startswith("spare_") else source)]
            root["registers"] += 1
            root["register clock pins"] += min(row["clock_pin_w"], row["internal_w"]) * MW
        elif row["kind"] == "sram":
            root = roots[ROOTS.get(source, source)]
            root["SRAM ports"] += 2
            root["SRAM clock pins"] += row["internal_w"] * MW
    root_columns = ["tree cells", "tree internal", "clock net switching", "registers", "register clock pins", "SRAM ports", "SRAM clock pins"]
    with open(out / "clock_roots.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["root"] + root_columns)
        for name in sorted(roots):
            writer.writerow([name] + [f"{roots[name][column]:.3f}" if "cells" not in column and column not in ("registers", "SRAM ports")
                                      else int(roots[name][column]) for column in root_columns])

    with open(out / "sram_ports.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["sram", "cell", "port 0 clock pin mw", "port 1 clock pin mw", "allowance mw"])
        for name, cell, port0, port1, master_allowance in sorted(sram_ports):
            writer.writerow([name, cell, f"{port0 * MW:.3f}", f"{port1 * MW:.3f}", f"{master_allowance:.1f}"])

    # REPORT
    lines = [f"POWER BREAKDOWN ({args.label}) at tt", ""]
    lines.append(f"activity: {summary['annotated_pins']} of {summary['signal_pins']} signal pins annotated ({annotated:.2%})")
    lines.append("No clock is defined, so every pin takes the transitions counted in simulation: the sinks of a")
    lines.append("clock gate those of its output, and each SRAM clock pin those of its own branch.")
    lines.append("")
    for key in order:
        lines.append(f"{key:40s} {classes[key] * MW:9.3f} mW  {method[key]}")
    lines.append(f"{'total':40s} {total:9.3f} mW")
    lines.append("")
    # The views charge the same energy per clock transition in every select
    # state, so power over transitions gives it back.
    lines.append("SRAM clock pins by port: mW, transitions per second, pJ per transition")
    for name, cell, port0, port1, _ in sorted(sram_ports):
        fields = []
        for port, power in (("clk0", port0), ("clk1", port1)):
            pin = clock_pins.get(f"{name}/{port}")
            if not pin:
                fail(f"{folder}/clock_pins.tsv has no activity of {name}/{port}")
            density = float(pin["transitions_per_s"])
            energy = power / density * 1e12 if density > 0 else 0.0
            fields.append(f"{port} {power * MW:6.3f} {density:9.4g} {energy:6.2f}")
        lines.append(f"  {name:42s} " + "   ".join(fields))
    lines.append("")
    lines.append("Clock roots: tree cells, their internal and net switching power, sinks and their clock-pin power (mW)")
    for name in sorted(roots):
        values = roots[name]
        lines.append(f"  {name:32s} {int(values['tree cells']):5d} cells {values['tree internal']:7.3f} {values['clock net switching']:7.3f}"
                     f"  {int(values['registers']):5d} registers {values['register clock pins']:7.3f}"
                     f"  {int(values['SRAM ports']):2d} SRAM ports {values['SRAM clock pins']:7.3f}")
    lines.append("")
    lines.append("Gated clock: mean clock-pin power per register, by cell, gated against ungated clk_core (uW)")
    for master in sorted(per_master):
        groups = per_master[master]
        if "core" not in groups:
            continue
        core = sum(groups["core"]) / len(groups["core"])
        for gate in ("est_clk", "trellis_clk"):
            if gate in groups:
                mean = sum(groups[gate]) / len(groups[gate])
                lines.append(f"  {master:28s} {gate:12s} {len(groups[gate]):5d} x {mean * 1e6:7.3f}   core {len(groups['core']):5d} x {core * 1e6:7.3f}   ratio {mean / core:.3f}")
    for gate in ("u_cg_estimator.u_cell", "u_cg_trellis.u_cell"):
        source, gated = clock_pins.get(f"{gate}/CLK"), clock_pins.get(f"{gate}/GCLK")
        if not source or not gated:
            fail(f"{folder}/clock_pins.tsv has no activity of {gate}")
        ratio = float(gated["transitions_per_s"]) / float(source["transitions_per_s"])
        lines.append(f"  {gate}: GCLK {float(gated['transitions_per_s']):.4g} transitions/s against CLK {float(source['transitions_per_s']):.4g} ({ratio:.3f})")
    lines.append("")
    lines.append("Internal power with the clocks defined (mW), to show whether the annotated activity is kept")
    for name, cell, port0, port1, _ in sorted(sram_ports):
        if name not in with_clocks:
            fail(f"{folder}/with_clocks.tsv has no {name}")
        lines.append(f"  {name:45s} as annotated {(port0 + port1) * MW:7.3f}  with clocks {float(with_clocks[name]['internal_w']) * MW:7.3f}")
    gated = defaultdict(lambda: [0.0, 0.0])
    for name, row in instances.items():
        if row["kind"] == "register" and name in with_clocks:
            root = ROOTS.get(row["clock_source"], "other")
            gated[root][0] += row["internal_w"] * MW
            gated[root][1] += float(with_clocks[name]["internal_w"]) * MW
    for root in sorted(gated):
        lines.append(f"  registers on {root:28s} as annotated {gated[root][0]:7.3f}  with clocks {gated[root][1]:7.3f}")
    lines.append("")
    failed = annotated < ANNOTATED_MIN
    lines.append(f"annotated pins {annotated:.4f} (at least {ANNOTATED_MIN}) {'FAIL' if failed else 'PASS'}")
    for what, value, difference in verdict:
        bad = abs(difference) > args.tolerance_mw
        failed |= bad
        lines.append(f"classes {total:.3f} mW against {what} {value:.3f} mW: {difference:+.4f} mW "
                     f"(tolerance {args.tolerance_mw} mW) {'FAIL' if bad else 'PASS'}")
    lines.append("POWER BREAKDOWN FAIL" if failed else "POWER BREAKDOWN PASS")
    (out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
