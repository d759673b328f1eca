#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TARGETS
# Floorplan and scan targets of the specification and its design review.
UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 68.0
ASPECT_RATIO = 1.3
FROZEN_CORE = (2816.58, 2167.84)
FROZEN_DIE_AREA_MAX = 6246000.0
CHANNEL = 60.0
TOP_GRID = 6.9
TOP_OFFSET = 0.8
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_PIN_LAYER = "met5"
CHAINS = 8
CHAIN_DOMAINS = ["clk_core"] * 6 + ["clk_cfg", "clk_rx"]
CLOCK_PORTS = ["clk_core", "clk_cfg", "clk_rx", "scan_clk", "rst_core_n"]
TEST_PORTS = re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
PIN_SIDES = [
    (re.compile(r"^(rx_.*|rst_rx_n)$"), "west"),
    (re.compile(r"^sb_.*$"), "east"),
    (re.compile(r"^(cfg_.*|rst_cfg_n)$"), "north"),
]
MACROS = [
    ("sample", re.compile(r"^u_sample_store[./].*u_bank\d[./](.*[./])?u_macro$"), "R0", 4),
    ("coef", re.compile(r"^u_coef_store[./].*u_macro$"), "MX", 1),
    ("residual", re.compile(r"^u_residual_store[./].*u_macro$"), "R0", 1),
    ("survivor", re.compile(r"^u_trellis[./].*u_macro$"), "MX", 1),
    ("buffer", re.compile(r"^u_formatter[./].*u_macro$"), "R0", 1),
]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_MASTER = re.compile(r"sky130_fd_sc_hd__sdfx[bt]p_\d$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as f:
        text = f.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as f:
            text = f.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": [float(v) for v in rect.groups()] if rect else None,
                }
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pins": pins,
            }
    return macros


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    with open(path) as f:
        text = f.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "wire_layers": set()}

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "orient": DEF_ORIENT[orient]}
        else:
            name, master = item.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    for item in sections(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        layers = set(re.findall(r"\+ LAYER (\S+)", item))
        placed = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+ NET (\S+)", item)
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                                "net": net.group(1) if net else name,
                                "x": int(placed.group(1)) / units if placed else None,
                                "y": int(placed.group(2)) / units if placed else None}

    for item in sections(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if "PLACEMENT" in item and rect:
            design["blockages"].append({"soft": "SOFT" in item, "box": [int(v) / units for v in rect.groups()]})

    for item in sections(text, "NETS"):
        name = item.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["nets"][name] = [(inst, pin) for inst, pin in connections if not re.match(r"^-?\d+$", inst)]
        for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", item):
            design["wire_layers"].add(routed.group(1))
    return design


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_net = {name: p["net"] for name, p in design["pins"].items()}
        self.net_ports = defaultdict(list)
        for name, p in design["pins"].items():
            self.net_ports[p["net"]].append(name)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        cell = self.lef.get(self.master(inst))
        return cell["pins"].get(pin, {}).get("direction", "INOUT") if cell else "INOUT"

    def inputs(self, inst):
        cell = self.lef[self.master(inst)]
        return [p for p, info in cell["pins"].items() if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]

    def is_buffer(self, inst):
        return re.search(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp)_\d+$", self.master(inst)) is not None

    def is_inverter(self, inst):
        return re.search(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$", self.master(inst)) is not None

    def clock_ports(self, net, depth=0):
        # Back from a clock net to the functional clock port, through tree
        # buffers, clock gates and the root muxes.
        if depth > 60:
            return {"<loop>"}
        found = {p for p in self.net_ports.get(net, []) if p not in ("scan_clk", "test_mode", "scan_en")}
        driver = self.driver.get(net)
        if not driver:
            return found
        inst = driver[0]
        for pin in self.inputs(inst):
            if pin in ("GATE", "SCE", "S", "D", "SCD"):
                continue
            source = self.pin_net.get((inst, pin))
            if source:
                found |= self.clock_ports(source, depth + 1)
        return found

    def crosses(self, flop, domains):
        # The data cone of a flop, a few gates deep: does it reach a reset
        # port or a flop of another domain, as a synchronizer's first stage does?
        nets = [self.pin_net.get((flop, "D"))]
        for _ in range(6):
            following = []
            for net in nets:
                if net is None:
                    continue
                if any(p.startswith("rst_") for p in self.net_ports.get(net, [])):
                    return True
                driver = self.driver.get(net)
                if not driver:
                    continue
                inst = driver[0]
                if inst in domains:
                    if domains[inst] != domains[flop]:
                        return True
                    continue
                following += [self.pin_net.get((inst, pin)) for pin in self.inputs(inst)]
            nets = following
        return False

    def follow(self, net, wanted):
        # Loads of a net on the given pin, through the buffers and inverter
        # pairs that repair added, each with the count of inversions.
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if pin == wanted:
                    found.append((inst, inversions))
                elif self.is_buffer(inst):
                    output = next((p for p, info in self.lef[self.master(inst)]["pins"].items()
                                   if info["direction"] == "OUTPUT"), None)
                    if output and (inst, output) in self.pin_net:
                        stack.append((self.pin_net[(inst, output)], inversions + self.is_inverter(inst)))
        return found, seen


def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_sides(cell, orient):
    width, height = cell["size"]
    sides = set()
    for info in cell["pins"].values():
        if info["use"] != "SIGNAL" or not info["rect"]:
            continue
        x = (info["rect"][0] + info["rect"][2]) / 2
        y = (info["rect"][1] + info["rect"][3]) / 2
        if orient in ("MX", "R180"):
            y = height - y
        if orient in ("MY", "R180"):
            x = width - x
        if x < 5:
            sides.add("west")
        elif x > width - 5:
            sides.add("east")
        elif y < 5:
            sides.add("south")
        elif y > height - 5:
            sides.add("north")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not yet legalized, so only the rows are held to the keep-outs")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    netlist = Netlist(design, lef)
    components = design["components"]

    # SETTINGS
    outline = (settings.get("CORE_WIDTH", "missing"), settings.get("CORE_HEIGHT", "missing"))
    report.check("setting CORE_WIDTH and CORE_HEIGHT", outline == tuple(f"{v:.2f}" for v in FROZEN_CORE),
                 f"{outline[0]} x {outline[1]} um, frozen at {FROZEN_CORE[0]} x {FROZEN_CORE[1]}")
    report.check("setting MACRO_CHANNEL", float(settings.get("MACRO_CHANNEL", 0)) >= CHANNEL,
                 settings.get("MACRO_CHANNEL", "missing"))
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check("setting routing layers", layers == ("met1", "met4"), f"{layers[0]} to {layers[1]}")
    report.check("setting SCAN_CHAINS", settings.get("SCAN_CHAINS") == str(CHAINS), settings.get("SCAN_CHAINS", "missing"))

    # OUTLINE
    rows = design["rows"]
    if not rows:
        report.check("core rows", False, "the DEF has no rows")
        return finish(report)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 2.72)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    aspect = core_width / core_height
    report.check("core aspect ratio", abs(aspect - ASPECT_RATIO) < 0.01, f"{core_width:.1f} x {core_height:.1f} um, {aspect:.3f}")
    report.check("frozen core", all(abs(a - b) < 0.01 for a, b in zip((core_width, core_height), FROZEN_CORE)),
                 f"{core_width:.2f} x {core_height:.2f} um")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.check("die area", die_area <= FROZEN_DIE_AREA_MAX, f"{die_area:.0f} um2, at most {FROZEN_DIE_AREA_MAX:.0f}")

    macro_area = 0.0
    cell_area = 0.0
    start_area = 0.0
    unplaced = 0
    for name, c in components.items():
        cell = lef.get(c["master"])
        if cell is None:
            report.check(f"view of {name}", False, f"no LEF for {c['master']}")
            continue
        if c["status"] == "UNPLACED":
            unplaced += 1
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["block"]:
            macro_area += area
        elif not re.search(r"__(tapvpwrvgnd|fill|decap)", c["master"]):
            cell_area += area
            if not name.startswith(("input", "output", "rebuffer", "split", "max_length", "wire", "fanout", "place", "hold", "clkbuf", "clkload", "delay")):
                start_area += area
    report.check("every cell placed", unplaced == 0, f"{unplaced} unplaced")
    start = 100 * (start_area + macro_area) / core_area
    report.check("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{start:.1f}% of synthesized cells with scan flops and macros, target {UTILIZATION}%")
    placed = 100 * (cell_area + macro_area) / core_area
    report.check("placed utilization", placed <= PLACED_UTILIZATION_MAX, f"{placed:.1f}%, at most {PLACED_UTILIZATION_MAX}%")

    # MACROS
    macros = {n: c for n, c in components.items() if lef.get(c["master"], {}).get("block")}
    boxes = {n: box_of(c, lef) for n, c in macros.items()}
    roles = {}
    for name in macros:
        role = next((r for r, pattern, _, _ in MACROS if pattern.match(name.replace("\\", ""))), None)
        report.check(f"macro role {name}", role is not None, role or "unknown macro")
        roles[name] = role
    for role, _, orient, count in MACROS:
        members = [n for n, r in roles.items() if r == role]
        report.check(f"macro count {role}", len(members) == count, f"{len(members)} of {count}")
        for name in members:
            report.check(f"orientation {name}", macros[name]["orient"] == orient, f"{macros[name]['orient']}, planned {orient}")
            report.check(f"fixed {name}", macros[name]["status"] in ("FIXED", "FIRM"), macros[name]["status"])
            top = boxes[name][3] - TOP_OFFSET
            off = abs(top - round(top / TOP_GRID) * TOP_GRID)
            report.check(f"top edge {name}", off < 0.01, f"{boxes[name][3]:.2f} um, {off:.2f} um off the 6.9 um grid plus 0.8")

    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    for name, b in boxes.items():
        role = roles[name]
        where = {"sample": b[0] - core[0] < 300 and b[2] < centre_x,
                 "coef": b[1] > centre_y,
                 "survivor": b[1] > centre_y,
                 "residual": b[3] < centre_y and b[0] > centre_x,
                 "buffer": core[2] - b[2] < CHANNEL + 10 and b[1] < centre_y < b[3]}.get(role, True)
        report.check(f"data-flow place {name}", where, f"({b[0]:.1f}, {b[1]:.1f}) to ({b[2]:.1f}, {b[3]:.1f})")

    # R12: channels between macros, and to the core edge where pins face it
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            distance = gap(boxes[a], boxes[b])
            report.check(f"gap {a} to {b}", distance >= CHANNEL - 0.01, f"{distance:.1f} um")
        sides = pin_sides(lef[macros[a]["master"]], macros[a]["orient"])
        edges = {"west": boxes[a][0] - core[0], "south": boxes[a][1] - core[1],
                 "east": core[2] - boxes[a][2], "north": core[3] - boxes[a][3]}
        for side in sorted(sides):
            report.check(f"edge channel {a} {side}", edges[side] >= CHANNEL - 0.01, f"{edges[side]:.1f} um")

    # KEEP-OUTS
    halo = float(settings.get("MACRO_HALO", 0))
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    rows_in = [r for r in design["rows"] if any(overlaps((r[0], r[1], r[2], r[1] + 2.72), h) for h in halos)]
    report.check("rows clear of macro halos", not rows_in, f"{len(rows_in)} rows inside" if rows_in else f"{halo} um halo")
    if not args.global_placement:
        intruders = []
        for name, c in components.items():
            if c["status"] == "UNPLACED" or name in macros or c["master"] not in lef:
                continue
            width, height = lef[c["master"]]["size"]
            cell_box = (c["x"], c["y"], c["x"] + width, c["y"] + height)
            if any(overlaps(cell_box, h) for h in halos):
                intruders.append(name)
        report.check("cells clear of macro halos", not intruders,
                     f"{len(intruders)} inside, such as {intruders[:3]}" if intruders else f"{halo} um halo")
    soft = [bl["box"] for bl in design["blockages"] if bl["soft"]]
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ba, bb = boxes[a], boxes[b]
            if gap(ba, bb) > 2 * CHANNEL:
                continue
            if max(ba[0], bb[0]) < min(ba[2], bb[2]):
                channel = (max(ba[0], bb[0]), min(ba[3], bb[3]), min(ba[2], bb[2]), max(ba[1], bb[1]))
            elif max(ba[1], bb[1]) < min(ba[3], bb[3]):
                channel = (min(ba[2], bb[2]), max(ba[1], bb[1]), max(ba[0], bb[0]), min(ba[3], bb[3]))
            else:
                continue
            covered = any(overlaps(channel, s) for s in soft)
            report.check(f"soft blockage {a} to {b}", covered, "channel kept free of global placement")

    # R10: the strip north of the clock ports
    clock_pins = [design["pins"][p] for p in CLOCK_PORTS if p in design["pins"]]
    report.check("clock ports present", len(clock_pins) == len(CLOCK_PORTS), f"{len(clock_pins)} of {len(CLOCK_PORTS)}")
    half = float(settings.get("CLOCK_STRIP_HALF_WIDTH", 0))
    strip = (centre_x - half, core[1], centre_x + half, centre_y)
    outside = [p for p in CLOCK_PORTS if p in design["pins"] and not strip[0] <= design["pins"][p]["x"] <= strip[2]]
    report.check("clock ports inside the strip", not outside, ", ".join(outside))
    covering = [n for n, b in boxes.items() if overlaps(b, strip)]
    report.check("clock strip free of macros", not covering,
                 f"x {strip[0]:.0f} to {strip[2]:.0f}, y up to {strip[3]:.0f}" + (f", covered by {covering}" if covering else ""))

    # PINS
    die = design["die"]
    width = die[2] - die[0]

    def side(p):
        distances = {"west": p["x"] - die[0], "east": die[2] - p["x"], "south": p["y"] - die[1], "north": die[3] - p["y"]}
        return min(distances, key=distances.get)

    misplaced = []
    for name, p in design["pins"].items():
        if p["use"] in ("POWER", "GROUND"):
            report.check(f"supply pin {name}", p["layers"] == {SUPPLY_PIN_LAYER}, ", ".join(sorted(p["layers"])))
            continue
        if p["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if not p["layers"] <= SIGNAL_LAYERS:
            misplaced.append(f"{name} on {p['layers']}")
        plain = name.replace("\\", "")
        if plain in CLOCK_PORTS:
            wanted = "south"
            if abs(p["x"] - (die[0] + die[2]) / 2) > 0.05 * width:
                misplaced.append(f"{name} away from the south centre")
        elif TEST_PORTS.match(plain):
            wanted = "south"
            if clock_pins and min(abs(p["x"] - c["x"]) for c in clock_pins) > 200:
                misplaced.append(f"{name} not beside the clock ports")
        else:
            wanted = next((s for pattern, s in PIN_SIDES if pattern.match(plain)), None)
            if wanted in ("west", "east") and abs(p["y"] - (die[1] + die[3]) / 2) > 0.1 * (die[3] - die[1]):
                misplaced.append(f"{name} away from the {wanted} centre")
        if wanted is None:
            misplaced.append(f"{name} belongs to no interface")
        elif side(p) != wanted:
            misplaced.append(f"{name} on the {side(p)} edge, planned {wanted}")
    report.check("pin sides and layers", not misplaced, "; ".join(misplaced[:5]) if misplaced else f"{len(design['pins'])} pins")

    # ROUTING LAYERS
    wrong = design["wire_layers"] - SIGNAL_LAYERS
    report.check("signal wires on met1 to met4", not wrong, ", ".join(sorted(wrong)) if wrong else "")

    check_chains(report, design, netlist)
    return finish(report)


def check_chains(report, design, netlist):
    # SCAN CHAINS
    flops = {n for n, c in design["components"].items() if SCAN_MASTER.search(c["master"])}
    domains = {}
    for flop in flops:
        net = netlist.pin_net.get((flop, "CLK"))
        ports = netlist.clock_ports(net) if net else set()
        domains[flop] = ports.pop() if len(ports) == 1 else f"unclear {sorted(ports)}"
    on_chain = set()
    for index in range(CHAINS):
        start = netlist.port_net.get(f"scan_in[{index}]")
        end = netlist.port_net.get(f"scan_out[{index}]")
        if not start or not end:
            report.check(f"chain {index}", False, "scan ports missing")
            continue
        chain = []
        net = start
        problem = None
        while True:
            loads, reached = netlist.follow(net, "SCD")
            if end in reached and not loads:
                break
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs after {chain[-1] if chain else 'scan_in'}"
                break
            flop, inversions = loads[0]
            if inversions % 2:
                problem = f"the scan path into {flop} is inverted"
                break
            if flop in on_chain or flop in chain:
                problem = f"{flop} stitched twice"
                break
            chain.append(flop)
            net = netlist.pin_net.get((flop, "Q"))
            if net is None:
                problem = f"{flop} drives nothing"
                break
        on_chain.update(chain)
        if problem:
            report.check(f"chain {index}", False, problem)
            continue
        mixed = sorted({domains.get(f, "?") for f in chain})
        report.check(f"chain {index} domain", mixed == [CHAIN_DOMAINS[index]],
                     f"{len(chain)} flops on {', '.join(mixed)}, planned {CHAIN_DOMAINS[index]}")
        last = chain[-1] if chain else None
        first_stage = last is not None and netlist.crosses(last, domains)
        report.check(f"chain {index} end", last is not None and not first_stage,
                     f"ends on {last}" + (", a synchronizer's first stage" if first_stage else ""))
    missing = flops - on_chain
    report.check("every scan flop on a chain", not missing, f"{len(missing)} left out" if missing else f"{len(flops)} flops")


def finish(report):
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
