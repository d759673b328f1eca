#!/usr/bin/env python3
import argparse
import re
import sys


def via_layers(lef_paths, def_paths):
    """Via name -> its cut layer, from the technology LEF's fixed vias and the DEFs' generated ones."""
    cuts = set()
    layers = {}
    for path in lef_paths:
        layer = via = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "LAYER" and via is None:
                    layer = words[1]
                elif words[0] == "TYPE" and words[1] == "CUT" and layer:
                    cuts.add(layer)
                elif words[0] == "VIA":
                    via, layer = words[1], None
                elif words[0] == "LAYER" and words[1] in cuts:
                    layers[via] = words[1]
                elif words[0] == "END" and words[1] == via:
                    via = None
    for path in def_paths:
        with open(path) as file:
            for line in file:
                if line.startswith("END VIAS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s.*\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", line)
                if match:
                    layers[match.group(1)] = match.group(2)
    if not layers:
        raise SystemExit("FAIL no via definitions read")
    return layers


def read_def(path):
    """Component lines, supply section and each net's lines."""
    components = []
    special = []
    nets = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if section is None:
                for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "COMPONENTS":
                components.append(text)
            elif section == "SPECIALNETS":
                special.append(text)
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                else:
                    nets[net].append(text)
    return components, special, nets


SEGMENT = re.compile(r"^\+?\s*(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*?)\s*;?$")


def wiring(lines, vias):
    """Layer -> set of shapes, with each via counted on its cut layer too."""
    shapes = {}
    for line in lines:
        match = SEGMENT.match(line)
        if not match:
            continue
        layer, rest = match.groups()
        shapes.setdefault(layer, set()).add(rest)
        words = rest.split()
        if words and words[-1] in vias:
            shapes.setdefault(vias[words[-1]], set()).add(f"{layer} {rest}")
    return shapes


ALLOWED_LAYERS = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF for the via layers")
    parser.add_argument("--patch", required=True, help="the patch, for the nets that it touches")
    args = parser.parse_args()

    vias = via_layers(args.lef, [args.base, args.eco])
    base_components, base_special, base_nets = read_def(args.base)
    eco_components, eco_special, eco_nets = read_def(args.eco)
    failed = False
    if base_components != eco_components:
        changed = len(set(base_components) ^ set(eco_components))
        print(f"FAIL components differ ({changed} lines)")
        failed = True
    if base_special != eco_special:
        print("FAIL supply wiring differs")
        failed = True

    touched = set()
    deleted = set()
    with open(args.patch) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "move":
                touched.update(net for net in words[3:5] if net != "-")
            elif words and words[0] == "net":
                touched.add(words[1])
            elif words and words[0] == "delete":
                deleted.add(words[1])
    touched |= deleted

    rerouted = {}
    layers = set()
    for net in sorted(set(base_nets) | set(eco_nets)):
        old = wiring(base_nets[net], vias) if net in base_nets else {}
        new = wiring(eco_nets[net], vias) if net in eco_nets else {}
        differ = sorted(layer for layer in set(old) | set(new) if old.get(layer) != new.get(layer))
        if differ:
            rerouted[net] = differ
            layers.update(differ)
    others = sorted(set(rerouted) - touched)
    missing = sorted(touched - deleted - set(eco_nets))
    for net in missing:
        print(f"FAIL touched net {net} is not in {args.eco}")
        failed = True
    # A deleted net must be in the base and gone, wire and all, from the change.
    for net in sorted(deleted):
        if net not in base_nets:
            print(f"FAIL deleted net {net} is not in {args.base}")
            failed = True
        if net in eco_nets:
            print(f"FAIL deleted net {net} is still in {args.eco}")
            failed = True
    for net, differ in rerouted.items():
        origin = "deleted" if net in deleted else "patch" if net in touched else "router"
        print(f"rerouted {net} ({origin}): {' '.join(differ)}")
    # Every net that the patch leaves alone is held, and the change stays on
    # li1 to met4 and their vias.
    for net in others:
        print(f"FAIL {net} was moved, but the patch does not touch it")
        failed = True
    outside = sorted(layers - ALLOWED_LAYERS)
    if outside:
        print(f"FAIL wiring changed on {' '.join(outside)}")
        failed = True
    print(f"rerouted: {len(rerouted)} nets, {len(rerouted) - len(others)} touched by the patch, "
          f"{len(others)} moved by the router")
    print(f"changed layers: {' '.join(sorted(layers)) or 'none'}")
    print("except: [" + ", ".join(f'"{net}"' for net in rerouted) + "]")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
