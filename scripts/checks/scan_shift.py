#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from netlist import Netlist, fail, figure
from spare_reach import loose_pins, low_nets, spare_of

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)\w*_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w*_\d+$")
REGISTER = re.compile(r"__(sdf|df|edf|sedf|dlx|dlr)\w*_\d+$")
SCAN_PERIOD_NS = 40

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="camas_mud")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--report", help="the flow's chain report, whose lengths must agree")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--left-out", help="registers that a metal-only change put outside the chains, a name and "
                    "its reason on each line")
args = parser.parse_args()

# Registers that a metal-only change added from spare flops cannot join a chain
# without moving a cell, so they are named with their reason.
left_out = {}
if args.left_out:
    try:
        with open(args.left_out) as file:
            for line in file:
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split(None, 1)
                if len(words) != 2:
                    fail(f"{args.left_out}: no reason on the line for {words[0]}")
                left_out[words[0]] = words[1].strip()
    except OSError as error:
        fail(f"cannot read {args.left_out}: {error}")

netlist = Netlist(args.netlist, args.top)
loads = defaultdict(list)
for index, (cell, name, pins) in enumerate(netlist.instances):
    for pin, net in pins.items():
        loads[net].append((index, pin))
aliases = defaultdict(list)
for target, source in netlist.assigns:
    aliases[source].append(target)


# TRACE
# From a net, buffers and inverters are followed to every scan data pin and
# scan output port that they reach. The chain continues only where exactly
# one is found.
def reach(net, inverted, seen):
    found = []
    if net in seen:
        return found
    seen.add(net)
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverted))
    for alias in aliases[net]:
        found += reach(alias, inverted, seen)
    for index, pin in loads[net]:
        cell, _, pins = netlist.instances[index]
        if SCAN_FLOP.search(cell) and pin == "SCD":
            found.append(("flop", index, inverted))
        elif BUFFER.search(cell) and pin == "A" and "X" in pins:
            found += reach(pins["X"], inverted, seen)
        elif INVERTER.search(cell) and pin == "A" and "Y" in pins:
            found += reach(pins["Y"], not inverted, seen)
    return found


def trace(chain):
    net = f"scan_in[{chain}]"
    inverted = False
    length = 0
    visited = set()
    while True:
        found = reach(net, inverted, set())
        if len(found) != 1:
            where = ", ".join(str(item[1]) if item[0] == "port" else netlist.instances[item[1]][1] for item in found)
            return None, None, f"net {net} reaches {len(found)} chain elements ({where or 'none'})"
        kind, item, inverted = found[0]
        if kind == "port":
            if item != f"scan_out[{chain}]":
                return None, None, f"chain ends on {item}"
            return length, inverted, None
        if item in visited:
            return None, None, f"loop at {netlist.instances[item][1]}"
        visited.add(item)
        chained.add(item)
        length += 1
        net = netlist.instances[item][2].get("Q")
        if net is None:
            return None, None, f"{netlist.instances[item][1]} has no Q connection"


reported = {}
if args.report:
    with open(args.report) as f:
        for line in f:
            match = re.match(r"chain (\d+) \S+ (\d+)", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))

results = []
lengths = []
inversions = []
chained = set()
for chain in range(args.chains):
    length, inverted, problem = trace(chain)
    if problem:
        print(f"  chain {chain}: {problem}")
        results.append(figure(f"scan_chain{chain}_length", "none", reported.get(chain, "traced"), False))
        continue
    expected = reported.get(chain, length) if args.report else length
    results.append(figure(f"scan_chain{chain}_length", length, expected, length == expected))
    lengths.append((chain, length))
    inversions.append((chain, inverted))
if len(lengths) != args.chains:
    sys.exit(1)

# REGISTERS OUTSIDE THE CHAINS
# Spare flops stay out of the chains with clock, data and scan enable tied
# low. Any other register outside them is a fault.
low = low_nets(netlist)
spares = 0
outside = 0
for index, (cell, name, pins) in enumerate(netlist.instances):
    if index in chained or not REGISTER.search(cell):
        continue
    loose = loose_pins(cell, pins, low)
    if name in left_out:
        print(f"  {name} ({cell}): left out of the chains, {left_out.pop(name)}")
    elif spare_of(name) and not loose:
        print(f"  {name} ({cell}): spare flop, held out of the chains with clock, data and scan enable tied low")
        spares += 1
    elif spare_of(name):
        print(f"  {name} ({cell}): spare outside the chains with {', '.join(loose)} not tied low")
        outside += 1
    else:
        print(f"  {name} ({cell}): outside the chains and not a spare")
        outside += 1
print(f"spare flops held out of the chains: {spares}")
for name in sorted(left_out):
    print(f"  {name}: listed as left out of the chains, but no register of that name is outside them")
    outside += 1
results.append(figure("scan_flops_outside_chains", outside, 0, outside == 0))

# HARNESS
# Shift mode with every reset port asserted, so that test_mode alone keeps
# the synchronized resets inactive. Each chain gets its own pseudo-random
# pattern, and scan_out must repeat it after the traced length.
os.makedirs(args.out, exist_ok=True)
longest = max(length for _, length in lengths)
cycles = longest + 64
connections = []
for port, (direction, width) in netlist.ports.items():
    if direction == "output":
        if port == "scan_out":
            connections.append(f".{port}(scan_out)")
        continue
    value = {"scan_clk": "scan_clk", "scan_in": "scan_in", "test_mode": "1'b1", "scan_en": "1'b1"}.get(port, "'0")
    connections.append(f".{port}({value})")
if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
    fail("the netlist has no scan_in or scan_out port")

harness = f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic scan_clk = 1'b0;
  logic [{args.chains - 1}:0] scan_in = '0;
  wire [{args.chains - 1}:0] scan_out;
  int length [{args.chains}] = '{{{", ".join(str(length) for _, length in lengths)}}};
  bit inverted [{args.chains}] = '{{{", ".join(str(int(inverted)) for _, inverted in inversions)}}};
  bit sent [{args.chains}][{cycles + 1}];
  int errors [{args.chains}];
  int checked [{args.chains}];
  logic [31:0] state [{args.chains}];

  {args.top} dut ({", ".join(connections)});

  initial begin
    for (int c = 0; c < {args.chains}; c++) begin
      state[c] = 32'h1234_5678 + 32'h9e37_79b9 * (c + 1);
    end
    for (int cycle = 1; cycle <= {cycles}; cycle++) begin
      for (int c = 0; c < {args.chains}; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[c][cycle] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #{SCAN_PERIOD_NS // 2} scan_clk = 1'b1;
      #{SCAN_PERIOD_NS // 4};
      for (int c = 0; c < {args.chains}; c++) begin
        if (cycle >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][cycle - length[c] + 1] ^ inverted[c])) errors[c]++;
        end
      end
      #{SCAN_PERIOD_NS // 4} scan_clk = 1'b0;
    end
    for (int c = 0; c < {args.chains}; c++) begin
      $display("chain %0d checked %0d errors %0d", c, checked[c], errors[c]);
    end
    $finish;
  end
endmodule
"""
harness_path = os.path.join(args.out, "scan_shift_tb.sv")
with open(harness_path, "w") as f:
    f.write(harness)

# SIMULATION
# Cell models run functional and without delay. The macro models only need
# their ports, because test_mode holds every select inactive.
build = os.path.join(args.out, "obj")
command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", build,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
           "--top-module", "scan_shift_tb", *args.models, args.netlist, harness_path]
with open(os.path.join(args.out, "build.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"the shift simulation did not build, see {args.out}/build.log")
run = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                     capture_output=True, text=True)
with open(os.path.join(args.out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)

seen = {}
for match in re.finditer(r"chain (\d+) checked (\d+) errors (\d+)", run.stdout):
    seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
for chain, length in lengths:
    checked, errors = seen.get(chain, (0, None))
    ok = errors == 0 and checked == cycles - length + 1
    results.append(figure(f"scan_chain{chain}_shift_errors", errors if errors is not None else "none", 0, ok))
sys.exit(0 if all(results) and run.returncode == 0 else 1)
