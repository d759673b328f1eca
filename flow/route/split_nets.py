#!/usr/bin/env python3
"""Nets whose extracted resistor network leaves their pins in more than one part."""
import argparse
import re
import sys


def read_nets(path):
    names = {}
    name = None
    section = None
    pins, edges = [], []
    with open(path) as spef:
        for line in spef:
            if name is None and not line.startswith("*D_NET"):
                match = re.match(r"\*(\d+) (\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET"):
                name = line.split()[1]
                section = None
                pins, edges = [], []
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line[1:4]
            elif line.startswith("*END"):
                yield names.get(name, name), pins, edges
                name = None
            elif section == "CON" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "RES":
                fields = line.split()
                if len(fields) >= 4:
                    edges.append((fields[1], fields[2]))


def parts(pins, edges):
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    return len({root(pin) for pin in pins})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--fail", action="store_true", help="exit 1 where a net is split")
    args = parser.parse_args()
    count = 0
    split = []
    for name, pins, edges in read_nets(args.spef):
        count += 1
        if len(pins) > 1 and edges and parts(pins, edges) > 1:
            split.append(name)
    if count == 0:
        print(f"{args.spef}: no nets read", file=sys.stderr)
        sys.exit(2)
    for name in split:
        print(name)
    print(f"{len(split)} of {count} nets split", file=sys.stderr)
    sys.exit(1 if args.fail and split else 0)


if __name__ == "__main__":
    main()
