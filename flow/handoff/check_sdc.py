#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

# Words by which an SDC reaches for a file outside itself
OUTSIDE = [
    (re.compile(r"^\s*source\b|[\[;]\s*source\b"), "source"),
    (re.compile(r"\b(open|read_sdc|file|glob|exec|load|package)\b"), "file access"),
    (re.compile(r"info\s+script"), "info script"),
    (re.compile(r"/opt/|\.csv\b|\.tcl\b|\bconstraints/"), "outside path"),
]

# Timing-session lines that tell of an object or option the SDC did not match
UNMATCHED = re.compile(r"warning|error|not found|no match|unknown|ignored", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sta", required=True, help="timing session command, without its script")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open(args.sdc) as f:
            lines = f.read().splitlines()
    except OSError as error:
        print(f"ERROR {error}")
        return 2

    results = []

    def check(ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    # SELF-CONTAINED
    found = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        code = line.split(";#")[0]
        for pattern, what in OUTSIDE:
            if pattern.search(code):
                found.append(f"line {number} ({what}): {line.strip()}")
    check(not found, f"{args.sdc} reads no file outside itself")
    for text in found:
        print(f"  {text}")

    # FRESH SESSION
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "load_sdc.tcl")
    env = dict(os.environ, LOAD_SDC=args.sdc, LOAD_NETLIST=args.netlist, LOAD_LIBS=" ".join(args.libs), DESIGN=args.top)
    try:
        run = subprocess.run(shlex.split(args.sta) + [script], env=env, capture_output=True, text=True,
                             timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR timing session: {error}")
        return 2
    output = run.stdout + run.stderr
    with open(args.log, "w") as f:
        f.write(output)
    if run.returncode != 0 or not re.search(r"^read \d+ clocks$", output, re.M):
        print(f"ERROR timing session ended with {run.returncode} before the SDC was read, see {args.log}")
        return 2

    # Only what the session printed while reading the SDC counts.
    reading = output[output.index(f"reading {args.sdc}"):]
    complaints = [line for line in reading.splitlines() if UNMATCHED.search(line)]
    clocks = re.search(r"^read (\d+) clocks$", reading, re.M).group(1)
    check(not complaints, f"{args.sdc} loads on the netlist without warnings ({clocks} clocks)")
    for line in complaints[:20]:
        print(f"  {line}")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
