#!/usr/bin/env python3
import argparse
import re
import sys

BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"


class Unreadable(Exception):
    pass


def read_lef(path, top):
    with open(path) as f:
        lines = f.read().splitlines()
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and len(words) == 2 and words[1] == pin["name"]:
                pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed rectangle: {raw.strip()}")
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise Unreadable(f"{path}:{number}: rectangle outside a pin or blockage")
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO {top} with a SIZE")
    return size, pins, obstructions


def read_ports(path, top):
    with open(path) as f:
        text = f.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    end = text.find("endmodule", start.start())
    body = text[start.start():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction = match.group(1).upper()
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


def covered(rects, width, height):
    """Whether the rectangles together cover the die, on a grid of their own edges."""
    xs = sorted({0.0, width} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({0.0, height} | {r[1] for r in rects} | {r[3] for r in rects})
    for x0, x1 in zip(xs, xs[1:]):
        if x1 <= 0 or x0 >= width:
            continue
        for y0, y1 in zip(ys, ys[1:]):
            if y1 <= 0 or y0 >= height:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    args = parser.parse_args()

    try:
        (width, height), pins, obstructions = read_lef(args.lef, args.top)
        ports = read_ports(args.netlist, args.top)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2

    results = []

    def check(ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    # SUPPLY PINS
    for name, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        pin = pins.get(name)
        if pin is None:
            check(False, f"supply pin {name} is missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        straps = [rect for layer, rect in pin["shapes"]
                  if layer == SUPPLY_LAYER and rect[0] <= 0 and rect[2] >= width]
        check(pin["use"] == use, f"supply pin {name} USE {pin['use']} (want {use})")
        check(layers == [SUPPLY_LAYER], f"supply pin {name} on {', '.join(layers) or 'no layer'} (want {SUPPLY_LAYER} only)")
        check(len(straps) > 0, f"supply pin {name} has {len(straps)} {SUPPLY_LAYER} straps across the die")

    # BLOCKAGES
    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        check(bool(rects) and covered(rects, width, height),
              f"{layer} blocked over the die {width} x {height} um ({len(rects)} rectangles)")
    check(SUPPLY_LAYER not in obstructions, f"no {SUPPLY_LAYER} blockage over the supply straps")

    # SIGNAL PINS
    signals = {name: pin for name, pin in pins.items() if name not in (args.power, args.ground)}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    bare = sorted(name for name, pin in signals.items() if not pin["shapes"])
    check(not missing, f"{len(ports)} netlist ports have a pin" + (f", missing {missing[:5]}" if missing else ""))
    check(not extra, "no pin outside the netlist" + (f", extra {extra[:5]}" if extra else ""))
    check(not wrong, "pin directions match the netlist" + (f", differ {wrong[:5]}" if wrong else ""))
    check(not bare, "every pin has a shape" + (f", bare {bare[:5]}" if bare else ""))

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
