#!/usr/bin/env python3
"""Put the routing of some nets from one DEF into another of the same design.

Usage: def_splice.py BASE.def ROUTES.def NETS OUT.def

BASE holds every other net as it was, with the listed nets unrouted. ROUTES
holds the listed nets routed. Every listed net must be a plain net in both,
with the same pins.
"""
import re
import sys


def net_records(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    records = {}
    position = start.end()
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", text[start.end():end + 1], re.M | re.S):
        records[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return records


def pins(record):
    head = record.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    base_path, routes_path, nets_path, out_path = sys.argv[1:5]
    base = open(base_path).read()
    routes = open(routes_path).read()
    nets = [line.strip() for line in open(nets_path) if line.strip()]
    base_records = net_records(base)
    route_records = net_records(routes)
    pieces = []
    last = 0
    for name in sorted(nets, key=lambda net: base_records[net][0] if net in base_records else -1):
        if name not in base_records or name not in route_records:
            print(f"def_splice: FAIL {name} is not a plain net of both files")
            sys.exit(1)
        begin, end = base_records[name]
        old = base[begin:end]
        new = routes[route_records[name][0]:route_records[name][1]]
        if pins(old) != pins(new):
            print(f"def_splice: FAIL {name} has other pins in {routes_path}")
            sys.exit(1)
        if "+ ROUTED" in old:
            print(f"def_splice: FAIL {name} is routed already in {base_path}")
            sys.exit(1)
        if "+ ROUTED" not in new:
            print(f"def_splice: FAIL {name} is not routed in {routes_path}")
            sys.exit(1)
        pieces.append(base[last:begin])
        pieces.append(new)
        last = end
    pieces.append(base[last:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    print(f"def_splice: {len(nets)} nets routed into {out_path}")


main()
