#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design, and wire added by layer.

Usage: def_compare.py BEFORE.def AFTER.def [--nets FILE]

Prints every net whose routing differs, the count, and the wire length of
those nets in each layer before and after. With --nets, it fails when a net
outside the listed ones differs.
"""
import re
import sys


def read_nets(path, section):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = text.find(f"\nEND {section}", start.end())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    nets = {}
    for record in text[start.end():end].split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = record.split()[1]
        routing = record.find("+ ROUTED")
        nets[name] = record[routing:] if routing >= 0 else ""
    return nets, units


def lengths(routing, units):
    total = {}
    for segment in re.split(r"\bNEW\b|\+ ROUTED", routing):
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                total[layer] = total.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return {layer: value / units for layer, value in total.items()}


def main():
    before, units = read_nets(sys.argv[1], "NETS")
    after, _ = read_nets(sys.argv[2], "NETS")
    allowed = None
    if "--nets" in sys.argv:
        with open(sys.argv[sys.argv.index("--nets") + 1]) as handle:
            allowed = set(line.strip() for line in handle if line.strip())
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    layers_before = {}
    layers_after = {}
    for name in changed:
        for layer, value in lengths(before.get(name, ""), units).items():
            layers_before[layer] = layers_before.get(layer, 0) + value
        for layer, value in lengths(after.get(name, ""), units).items():
            layers_after[layer] = layers_after.get(layer, 0) + value
        marker = "" if allowed is None or name in allowed else "  (not a changed net)"
        print(f"def_compare: rerouted {name}{marker}")
    print(f"def_compare: {len(changed)} nets rerouted of {len(after)}")
    for layer in sorted(set(layers_before) | set(layers_after)):
        print(f"def_compare: {layer} {layers_before.get(layer, 0):.1f} um before, {layers_after.get(layer, 0):.1f} um after, "
              f"{layers_after.get(layer, 0) - layers_before.get(layer, 0):+.1f} um")
    special_before, _ = read_nets(sys.argv[1], "SPECIALNETS")
    special_after, _ = read_nets(sys.argv[2], "SPECIALNETS")
    special = [name for name in special_before if special_before[name] != special_after.get(name)]
    print(f"def_compare: {len(special)} special nets changed")
    if allowed is not None:
        outside = [name for name in changed if name not in allowed]
        if outside or special:
            print(f"def_compare: FAIL {len(outside)} nets rerouted beyond the changed ones, {len(special)} special nets changed")
            sys.exit(1)
        print("def_compare: pass, only the changed nets were rerouted")


main()
