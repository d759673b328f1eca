#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from units import segments, unit_of

# Clock nets of the top, by the names in camas_mud.sv
CLOCKS = {
    "core_clk": "core",
    "est_clk": "est_clk",
    "trellis_clk": "trellis_clk",
    "cfg_clk": "cfg",
    "rx_clk": "rx",
}
GATES = {"est_clk": "u_cg_estimator", "trellis_clk": "u_cg_trellis"}
LOAD_RULES = {"$dff": "every edge", "$sdff": "every edge", "$adff": "every edge"}
BANK_MIN = 8


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


# RTL STRUCTURE
def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def instances(body, names):
    # Instance names of known modules, parameter lists skipped
    found = {}
    for module in names:
        for match in re.finditer(rf"\b{module}\b\s*", body):
            rest = body[match.end():]
            if rest.startswith("#"):
                depth, index = 0, rest.index("(")
                for index in range(index, len(rest)):
                    depth += {"(": 1, ")": -1}.get(rest[index], 0)
                    if depth == 0:
                        break
                rest = rest[index + 1:]
            name = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", rest)
            if name:
                found[name.group(1)] = module
    return found


def assigned(body):
    # Identifiers on the left of a non-blocking assignment
    return set(re.findall(r"^\s*(\w+)\s*(?:\[[^;]*?\])*\s*<=", body, re.M))


def module_at(path, top, children):
    module = top
    for part in path:
        base = re.sub(r"\[.*$", "", part)
        module = children[module].get(base, module)
    return module


# REGISTER NAMES
def owner(candidates, top, children, owned):
    # A bit of a register is known under every name of the nets it drives.
    # The name that a module assigns with <= wins, then the deepest.
    def rank(candidate):
        name, _ = candidate
        parts = segments(name)
        base = re.sub(r"\[.*$", "", parts[-1])
        module = module_at(parts[:-1], top, children)
        return (base not in owned[module], -len(parts), len(name), name)
    return min(candidates, key=rank)


def bit_range(indices):
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(i) for i in reversed(indices)) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="generic netlist before the counters")
    parser.add_argument("--log", required=True, help="the counted run")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--banks", required=True, help="CSV of register banks")
    parser.add_argument("--srams", required=True, help="CSV of SRAM ports")
    args = parser.parse_args()

    # COUNTS
    log = Path(args.log).read_text().splitlines()
    if not any(line.startswith("BENCH PASS") for line in log):
        fail(f"{args.log}: the run did not end with BENCH PASS")
    counts, sram_counts = {}, {}
    for line in log:
        fields = line.split()
        if line.startswith("DUTY "):
            if len(fields) != 7:
                fail(f"unparsed line: {line}")
            counts[fields[1].split(".")[-1]] = [int(value) for value in fields[2:6]] + [fields[6]]
        elif line.startswith("SRAM_DUTY "):
            if len(fields) != 7:
                fail(f"unparsed line: {line}")
            sram_counts[fields[1]] = [int(value) for value in fields[2:]]

    # NETLIST
    design = json.loads(Path(args.json).read_text())["modules"][args.top]
    names = defaultdict(list)
    for name, net in design["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    registers = {name: cell for name, cell in design["cells"].items() if cell["type"].startswith("$") and "ff" in cell["type"]}
    if not registers:
        fail(f"{args.json}: no registers")
    missing = sorted(set(registers) - set(counts))
    if missing:
        fail(f"{len(missing)} registers without counts, {missing[0]} first")

    modules = read_modules(args.rtl)
    if args.top not in modules:
        fail(f"module {args.top} not in the RTL")
    children = {module: instances(body, modules) for module, body in modules.items()}
    owned = {module: assigned(body) for module, body in modules.items()}

    # CLOCK CYCLES
    clock_of = {}
    for name, cell in registers.items():
        bit = cell["connections"]["CLK"][0]
        found = {CLOCKS[net] for net, _ in names.get(bit, []) if net in CLOCKS}
        if len(found) != 1:
            fail(f"{name}: clock {sorted(net for net, _ in names.get(bit, []))[:4]} is none of {sorted(CLOCKS)}")
        clock_of[name] = found.pop()
    core_edges = {counts[name][1] for name in registers if clock_of[name] == "core"}
    if len(core_edges) != 1:
        fail(f"core registers disagree on the clk_core edges: {sorted(core_edges)[:5]}")
    cycles = core_edges.pop()
    if cycles == 0:
        fail("no clk_core edge in the run")

    # BANKS
    # A bank is the bits of one register (one element of an array) that share
    # a clock and load in the same cycles. Synthesis often gives each bit an
    # enable net of its own, so bits are matched by the edges at which they
    # load, not by their enable nets.
    banks = defaultdict(lambda: {"bits": [], "loads": set(), "changes": 0, "edges": 0, "rule": ""})
    for name, cell in registers.items():
        connections = cell["connections"]
        width, edges, loads, changes, pattern = counts[name]
        if width != len(connections["Q"]):
            fail(f"{name}: {width} bits counted, {len(connections['Q'])} in the netlist")
        for bit in connections["Q"]:
            candidates = names.get(bit)
            if not candidates:
                fail(f"{name}: a register bit without a name")
            register, index = owner(candidates, args.top, children, owned)
            bank = banks[(register, clock_of[name], pattern)]
            bank["bits"].append(index)
            bank["loads"].add(loads)
            bank["changes"] = max(bank["changes"], changes)
            bank["edges"] = edges
            rule = LOAD_RULES.get(cell["type"], "enable")
            bank["rule"] = rule if bank["rule"] in ("", rule) else "enable"

    rows = []
    for (register, clock, _), bank in banks.items():
        if len(bank["loads"]) != 1:
            fail(f"{register}: bits of one load condition counted {sorted(bank['loads'])} loads")
        loads = bank["loads"].pop()
        flops = len(bank["bits"])
        split = sum(1 for key in banks if key[0] == register) > 1
        label = register + (bit_range(bank["bits"]) if split else "")
        duty = loads / cycles
        rows.append({
            "unit": unit_of(register),
            "bank": label,
            "flops": flops,
            "clock": clock,
            "below_gate": GATES.get(clock, ""),
            "load": bank["rule"],
            "loads": loads,
            "clock_duty": round(bank["edges"] / cycles, 5),
            "duty": round(duty, 5),
            "change_duty": round(bank["changes"] / cycles, 5),
            "saving": round(flops * (1 - duty), 1),
        })
    rows.sort(key=lambda row: (-row["saving"], row["bank"]))
    with open(args.banks, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(row for row in rows if row["flops"] >= BANK_MIN)

    # SRAM PORTS
    macros = {name.replace("\\", ""): cell for name, cell in design["cells"].items() if cell["type"].startswith("sky130_sram_")}
    found = {}
    for path, values in sram_counts.items():
        instance = re.sub(r"^.*?\.dut\.", "", path).replace("\\", "").replace(" ", "")
        found[re.sub(r"\.u_duty$", "", instance)] = values
    if sorted(found) != sorted(macros):
        fail(f"SRAMs counted {sorted(found)}, in the netlist {sorted(macros)}")
    with open(args.srams, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "sram", "port", "clock", "accesses", "writes", "duty"])
        for instance, (edges0, accesses0, writes0, edges1, accesses1) in sorted(found.items()):
            clock = set()
            for port in ("clk0", "clk1"):
                bit = macros[instance]["connections"][port][0]
                clock |= {CLOCKS[net] for net, _ in names.get(bit, []) if net in CLOCKS}
            if len(clock) != 1:
                fail(f"{instance}: clock pins on {sorted(clock)}")
            clock = clock.pop()
            writer.writerow([unit_of(instance), instance, "0 (read-write)", clock, accesses0, writes0, round(accesses0 / cycles, 5)])
            writer.writerow([unit_of(instance), instance, "1 (read)", clock, accesses1, 0, round(accesses1 / cycles, 5)])

    large = [row for row in rows if row["flops"] >= BANK_MIN]
    print(f"clk_core cycles {cycles}")
    print(f"registers {sum(row['flops'] for row in rows)} flops in {len(rows)} banks, "
          f"{sum(row['flops'] for row in large)} flops in {len(large)} banks of {BANK_MIN} or more")
    print(f"SRAMs {len(sram_counts)}")


if __name__ == "__main__":
    main()
