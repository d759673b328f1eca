#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def parse(text):
    # Nested lists of atoms, escapes kept
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("unbalanced parentheses or more than one SAIF body")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as ingest_tb/dut")
    parser.add_argument("--out", required=True, help="net, transitions per second and duty, one net a line")
    args = parser.parse_args()

    if not Path(args.saif).is_file():
        fail(f"{args.saif} is missing")
    body = parse(re.sub(r"^\s*//[^\n]*", "", Path(args.saif).read_text(), flags=re.M))
    if not body or body[0] != "SAIFILE":
        fail(f"{args.saif} is not a SAIF file")
    header = {item[0]: item[1:] for item in body[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            fail(f"{args.saif} has no {key}")
    timescale = "".join(header["TIMESCALE"])
    scale = re.fullmatch(r"(\d+)\s*([a-z]+)", timescale)
    if not scale or scale.group(2) not in UNITS:
        fail(f"unparsed TIMESCALE {timescale}")
    tick = int(scale.group(1)) * UNITS[scale.group(2)]
    duration = float(header["DURATION"][0]) * tick
    if duration <= 0:
        fail("the SAIF window is empty")

    # The design's scope, one instance level at a time
    level = body
    for name in args.scope.split("/"):
        found = [item for item in level if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            fail(f"scope {name} of {args.scope} not found")
        level = found[0]
    nets = [item for item in level if isinstance(item, list) and item and item[0] == "NET"]
    if len(nets) != 1:
        fail(f"{args.scope} has {len(nets)} NET sections")

    count = 0
    unknown = 0
    with open(args.out, "w") as handle:
        for entry in nets[0][1:]:
            values = {item[0]: float(item[1]) for item in entry[1:] if isinstance(item, list) and len(item) == 2}
            if "TC" not in values or "T0" not in values or "T1" not in values:
                fail(f"unparsed net entry {entry[:1]}")
            known = values["T0"] + values["T1"]
            # A net unknown for the whole window keeps half duty.
            duty = values["T1"] / known if known > 0 else 0.5
            unknown += known == 0
            handle.write(f"{unescape(entry[0])}\t{values['TC'] / duration:.6g}\t{duty:.6g}\n")
            count += 1
    if count == 0:
        fail(f"{args.scope} has no nets")
    print(f"{count} nets over {duration * 1e6:.1f} us, {unknown} unknown for the whole window")


if __name__ == "__main__":
    main()
