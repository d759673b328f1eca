#!/usr/bin/env python3
import argparse
import json
import math
import os
import re

# MACRO ROLES
ROLES = [
    ("sample", re.compile(r"^u_sample_store[./].*u_bank(\d)[./](.*[./])?u_macro$")),
    ("coef", re.compile(r"^u_coef_store[./].*u_macro$")),
    ("residual", re.compile(r"^u_residual_store[./].*u_macro$")),
    ("survivor", re.compile(r"^u_trellis[./].*u_macro$")),
    ("buffer", re.compile(r"^u_formatter[./].*u_macro$")),
]

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def setting(name, kind=float):
    return kind(os.environ[name])


def snap(value, step, origin=0.0, how=round):
    return round(origin + how((value - origin) / step) * step, 3)


class Floorplan:
    def __init__(self, measure):
        self.channel = setting("MACRO_CHANNEL")
        self.grid = setting("MACRO_TOP_GRID")
        self.offset = setting("MACRO_TOP_OFFSET")
        self.macros = measure["macros"]
        self.placed = []

        # OUTLINE
        # The core is fixed at the outline frozen with the RTL, so that a later
        # change in synthesis or repair can't move it.
        macro_area = sum(m["width"] * m["height"] for m in self.macros)
        self.cell_area = measure["cell_area"] + measure["scan_area"]
        width = setting("CORE_WIDTH")
        height = setting("CORE_HEIGHT")
        margin_x, margin_y = (float(v) for v in os.environ["CORE_MARGIN"].split())
        self.core = (margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3))
        self.die = (0.0, 0.0, round(width + 2 * margin_x, 3), round(height + 2 * margin_y, 3))
        self.macro_area = macro_area
        self.utilization = (self.cell_area + macro_area) / (width * height)

    def top_below(self, y):
        # Top edges sit 0.8 um above a multiple of 6.9 um: the SRAM pins then
        # line up with the router's cells, where other offsets overflowed.
        return snap(y - self.offset, self.grid, how=math.floor) + self.offset

    def top_above(self, y):
        return snap(y - self.offset, self.grid, how=math.ceil) + self.offset

    def column_x(self, x, how=round):
        return snap(x, SITE_WIDTH, self.core[0], how)

    def place(self, macro, role, x, top, orient):
        self.placed.append({
            "name": macro["name"], "master": macro["master"], "role": role, "orient": orient,
            "x": round(x, 3), "y": round(top - macro["height"], 3),
            "width": macro["width"], "height": macro["height"],
        })

    def by_role(self):
        found = {}
        for macro in self.macros:
            for role, pattern in ROLES:
                match = pattern.match(macro["name"])
                if match:
                    key = f"{role}{match.group(1)}" if role == "sample" else role
                    if key in found:
                        raise SystemExit(f"two macros for {key}: {found[key]['name']}, {macro['name']}")
                    found[key] = macro
                    break
            else:
                raise SystemExit(f"macro {macro['name']} has no place in the floorplan")
        missing = {"sample0", "sample1", "sample2", "sample3", "coef", "residual", "survivor", "buffer"} - set(found)
        if missing:
            raise SystemExit(f"macros missing from the netlist: {sorted(missing)}")
        return found

    def build(self):
        macros = self.by_role()
        x0, y0, x1, y1 = self.core
        c = self.channel

        # SAMPLE COLUMN
        # Four banks in R0 stand west of the array. Port 0 pins face the
        # ingest strip and the south channel, port 1 pins the array.
        bank = macros["sample0"]
        pitch = snap(bank["height"] + c, self.grid, how=math.ceil)
        span = 3 * pitch + bank["height"]
        room = (y1 - c) - (y0 + c)
        if span > room:
            raise SystemExit(f"sample column needs {span:.1f} um, core leaves {room:.1f} um")
        top = self.top_below(y1 - c - (room - span) / 2)
        column_x = self.column_x(x0 + setting("SAMPLE_COLUMN_X"))
        for index in range(4):
            self.place(macros[f"sample{3 - index}"], "sample", column_x, top - index * pitch, "R0")
        column_east = column_x + bank["width"]

        # NORTH ROW
        # The coefficient table and the survivor store are mirrored, so that
        # their read ports face the array and the trellis below them.
        coef = macros["coef"]
        coef_x = self.column_x(column_east + setting("CFG_STRIP_WIDTH"))
        self.place(coef, "coef", coef_x, self.top_below(y1 - c), "MX")
        survivor = macros["survivor"]
        survivor_x = self.column_x(coef_x + coef["width"] + c, math.ceil)
        self.place(survivor, "survivor", survivor_x, self.top_below(y1 - c), "MX")

        # RESIDUAL STORE
        # Placed east of the clock ports, so the clock trunk enters free.
        residual = macros["residual"]
        residual_x = self.column_x((x0 + x1) / 2 + setting("RESIDUAL_EAST_OF_CENTRE"))
        self.place(residual, "residual", residual_x, self.top_above(y0 + c + residual["height"]), "R0")

        # FORMATTER BUFFER
        buffer = macros["buffer"]
        buffer_x = self.column_x(x1 - c - buffer["width"], math.floor)
        self.place(buffer, "buffer", buffer_x, self.top_below((y0 + y1) / 2 + buffer["height"] / 2), "R0")

        self.clock_strip = self.strip()
        self.validate()
        self.blockages = self.channels()

    def strip(self):
        x0, y0, x1, y1 = self.core
        centre = (x0 + x1) / 2
        half = setting("CLOCK_STRIP_HALF_WIDTH")
        return [round(centre - half, 3), y0, round(centre + half, 3), round((y0 + y1) / 2, 3)]

    def validate(self):
        x0, y0, x1, y1 = self.core
        c = self.channel
        for m in self.placed:
            if m["x"] < x0 + c - 1e-6 or m["y"] < y0 + c - 1e-6 or \
               m["x"] + m["width"] > x1 - c + 1e-6 or m["y"] + m["height"] > y1 - c + 1e-6:
                raise SystemExit(f"{m['name']} lies within {c} um of the core edge")
            if overlap(box(m), self.clock_strip):
                raise SystemExit(f"{m['name']} covers the strip north of the clock ports")
        for i, a in enumerate(self.placed):
            for b in self.placed[i + 1:]:
                if gap(box(a), box(b)) < c - 1e-6:
                    raise SystemExit(f"{a['name']} and {b['name']} lie {gap(box(a), box(b)):.1f} um apart")

    def channels(self):
        # Soft blockages keep global placement out of the channels between
        # macros and along the core edge, where routing overflowed at the mouths.
        x0, y0, x1, y1 = self.core
        reach = 2 * self.channel
        result = []
        boxes = [box(m) for m in self.placed]
        for i, a in enumerate(boxes):
            for b in boxes[i + 1:]:
                if b[0] < a[2] and a[0] < b[2] and 0 < max(a[1], b[1]) - min(a[3], b[3]) <= reach:
                    result.append([max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])])
                if b[1] < a[3] and a[1] < b[3] and 0 < max(a[0], b[0]) - min(a[2], b[2]) <= reach:
                    result.append([min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])])
            if a[1] - y0 <= reach:
                result.append([a[0], y0, a[2], a[1]])
            if y1 - a[3] <= reach:
                result.append([a[0], a[3], a[2], y1])
            if a[0] - x0 <= reach:
                result.append([x0, a[1], a[0], a[3]])
            if x1 - a[2] <= reach:
                result.append([a[2], a[1], x1, a[3]])
        return [[round(v, 3) for v in r] for r in result]

    def report(self):
        return {
            "die": list(self.die), "core": list(self.core),
            "cell_area_um2": round(self.cell_area, 1), "macro_area_um2": round(self.macro_area, 1),
            "utilization": round(self.utilization, 4),
            "macros": self.placed, "clock_strip": self.clock_strip, "soft_blockages": self.blockages,
        }


def box(m):
    return (m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def read_measure(path):
    measure = {"macros": [], "ports": []}
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "macro":
                measure["macros"].append({"name": words[1], "master": words[2],
                                          "width": float(words[3]), "height": float(words[4])})
            elif words[0] == "port":
                measure["ports"].append({"name": words[1], "direction": words[2]})
            else:
                measure[words[0]] = float(words[1])
    return measure


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, str):
        return "{" + value + "}"
    return repr(value)


def write_outputs(result, path):
    with open(path, "w") as f:
        json.dump(result, f, indent=1)
    # Tcl reads the same data as a dict, since the layout tool has no JSON reader.
    with open(os.path.splitext(path)[0] + ".dict", "w") as f:
        f.write(tcl_value(result)[1:-1] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measure", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = Floorplan(read_measure(args.measure))
    plan.build()
    result = plan.report()
    write_outputs(result, args.out)

    x0, y0, x1, y1 = result["core"]
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, utilization {100 * result['utilization']:.1f}%")
    for m in result["macros"]:
        print(f"{m['role']:9} {m['orient']:3} {m['x']:9.2f} {m['y']:9.2f}  {m['name']}")


if __name__ == "__main__":
    main()
