#!/usr/bin/env python3
import argparse
import re
import sys

# Timing types of the model and the figure each stands for. Outputs carry an
# early group (with an sdf_cond) and a late one. The sign turns a difference
# into pessimism: a model is safe where its setup, hold and late output times
# are larger than the block's, and its early output times smaller.
KINDS = {
    "setup": ("setup_rising", False, ("rise_constraint", "fall_constraint"), max, 1),
    "hold": ("hold_rising", False, ("rise_constraint", "fall_constraint"), max, 1),
    "max": ("rising_edge", False, ("cell_rise", "cell_fall"), max, 1),
    "min": ("rising_edge", True, ("cell_rise", "cell_fall"), min, -1),
}


class Unreadable(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(path):
    """Liberty groups as (name, arguments, attributes, children)."""
    with open(path) as f:
        words = tokens(f.read())
    root = ("root", [], {}, [])
    stack = [root]
    i = 0
    while i < len(words):
        word = words[i]
        if word == "}":
            stack.pop()
            i += 1
            continue
        if word == ";":
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == ":":
            value = []
            i += 2
            while words[i] != ";":
                value.append(words[i].strip('"'))
                i += 1
            stack[-1][2][word] = " ".join(value)
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == "(":
            arguments = []
            i += 2
            while words[i] != ")":
                if words[i] != ",":
                    arguments.append(words[i].strip('"'))
                i += 1
            i += 1
            if i < len(words) and words[i] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(word, arguments)
            i += 1
            continue
        raise Unreadable(f"{path}: unparsed word {word!r} near word {i}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return root


def find_pin(root, name):
    for library in root[3]:
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            stack = list(cell[3])
            while stack:
                group = stack.pop()
                if group[0] == "pin" and group[1] == [name]:
                    return group
                stack.extend(group[3])
    return None


def first_value(table, templates):
    """The table's value at its first index point, which must be zero slew."""
    rows = table[2].get("values")
    if not rows:
        raise Unreadable(f"table {table[0]} has no values")
    template = templates.get(table[1][0]) if table[1] else None
    if template is None:
        raise Unreadable(f"table {table[0]} names no known template")
    for n in (1, 2):
        variable = template.get(f"variable_{n}")
        index = table[2].get(f"index_{n}") or template.get(f"index_{n}")
        if variable in ("input_net_transition", "related_pin_transition", "constrained_pin_transition"):
            if not index or float(index[0].split(",")[0]) != 0.0:
                raise Unreadable(f"table {table[0]} does not start at zero {variable}")
    return float(rows[0].split(",")[0])


def model_value(root, templates, port, clock, kind):
    timing_type, early, tables, pick, _ = KINDS[kind]
    pin = find_pin(root, port)
    if pin is None:
        raise Unreadable(f"no pin {port} in the model")
    found = []
    for group in pin[3]:
        if group[0] != "timing":
            continue
        attributes = group[2]
        if attributes.get("related_pin") != clock or attributes.get("timing_type") != timing_type:
            continue
        if ("sdf_cond" in attributes) != early:
            continue
        for table in group[3]:
            if table[0] in tables:
                found.append(first_value(table, templates))
    if not found:
        raise Unreadable(f"no {timing_type} arc from {clock} at {port}")
    return pick(found)


def read_templates(root):
    templates = {}
    for library in root[3]:
        for group in library[3]:
            if group[0] == "lu_table_template" and group[1]:
                templates[group[1][0]] = group[2]
    return templates


def read_figures(path):
    figures = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if len(words) != 4 or words[2] not in KINDS:
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()!r}")
            figures.append((words[0], words[1], words[2], float(words[3])))
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "FIGURES"))
    parser.add_argument("--optimistic", type=float, required=True, help="ns the model may be optimistic by")
    parser.add_argument("--pessimistic", type=float, required=True, help="ns the model may be pessimistic by")
    args = parser.parse_args()

    failed = False
    print(f"{'corner':14s} {'port':16s} {'clock':9s} {'kind':6s} {'model':>9s} {'block':>9s} {'pessimism':>10s}")
    for name, lib, figures_path in args.corner:
        try:
            root = parse(lib)
            templates = read_templates(root)
            figures = read_figures(figures_path)
            rows = [(port, clock, kind, model_value(root, templates, port, clock, kind), block)
                    for port, clock, kind, block in figures]
        except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
            print(f"ERROR {name}: {error}")
            return 2
        for port, clock, kind, model, block in rows:
            pessimism = (model - block) * KINDS[kind][4]
            ok = -args.optimistic <= pessimism <= args.pessimistic
            failed |= not ok
            print(f"{name:14s} {port:16s} {clock:9s} {kind:6s} {model:9.4f} {block:9.4f} {pessimism:+10.4f} "
                  f"{'PASS' if ok else 'FAIL'}")
    print(f"allowed: {args.optimistic} ns optimistic, {args.pessimistic} ns pessimistic")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
