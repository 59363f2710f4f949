#!/usr/bin/env python3
# Power up two copies of a design in one state

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--first", default="first")
parser.add_argument("--copies", nargs=2, default=["u_gold.", "u_gate."])
args = parser.parse_args()

with open(args.input) as handle:
    design = json.load(handle)
module = design["modules"][args.top]
cells = module["cells"]
netnames = module["netnames"]

# name and start value of every bit, and the names of whole vectors
names = {}
vectors = {}
start = {}
next_bit = 2
for name, net in netnames.items():
    bits = net["bits"]
    init = net.get("attributes", {}).get("init")
    if isinstance(init, str):
        init = init[::-1]
    for index, bit in enumerate(bits):
        if not isinstance(bit, int):
            continue
        next_bit = max(next_bit, bit + 1)
        if init is not None and index < len(init) and init[index] in "01":
            start[bit] = init[index]
        if net.get("hide_name") == 0 and name.startswith(tuple(args.copies)):
            names.setdefault(bit, []).append((name, index))
    if net.get("hide_name") == 0 and name.startswith(tuple(args.copies)):
        vectors.setdefault(tuple(bits), []).append(name)

for port in module["ports"].values():
    for bit in port["bits"]:
        if isinstance(bit, int):
            next_bit = max(next_bit, bit + 1)

first = netnames[args.first]["bits"][0]

# Refuse undefined constants, which the two copies could read apart
undefined = sorted(name for name, cell in cells.items()
                   if any(bit in ("x", "z") for bits in cell["connections"].values() for bit in bits))
if undefined:
    sys.exit(f"couple: FAIL, {len(undefined)} cells read undefined constants, such as {undefined[0]}")

# Only single-clock registers are expected here, after the clock gates became enables.
others = sorted({cell["type"] for cell in cells.values()
                 if re.search(r"(dff|dlatch|sr)", cell["type"], re.IGNORECASE) and cell["type"] != "$ff"})
if others:
    sys.exit(f"couple: FAIL, registers other than $ff remain: {', '.join(others)}")


# A register is known by the name of its whole vector where there is one,
# since a bit can also carry the name of logic that it drives.
def key_of(bit, q):
    if tuple(q) in vectors:
        name, index = min(vectors[tuple(q)]), q.index(bit)
    elif bit in names:
        name, index = min(names[bit])
    else:
        return None
    for copy in args.copies:
        if name.startswith(copy):
            return copy, (name[len(copy):], index)
    return None


# Put a multiplexer behind every register without a start value, which shows
# the shared power-up bits in the first cycle.
power_up = []
shared = {}
paired = 0
nameless = 0
new_cells = {}
for cell_name, cell in cells.items():
    if cell["type"] != "$ff":
        continue
    q = cell["connections"]["Q"]
    unset = [bit for bit in q if bit not in start]
    if not unset:
        continue
    if len(unset) != len(q):
        sys.exit(f"couple: FAIL, {cell_name} has start values on some bits only")

    held = list(range(next_bit, next_bit + len(q)))
    next_bit += len(q)
    values = []
    for bit in q:
        named = key_of(bit, q)
        if named is None:
            copy = key = None
        else:
            copy, key = named
        if key in shared:
            other, value = shared.pop(key)
            if other == copy:
                sys.exit(f"couple: FAIL, two registers of {copy} carry the name {key[0]}[{key[1]}]")
            values.append(value)
            paired += 1
            continue
        value = next_bit
        next_bit += 1
        power_up.append(value)
        values.append(value)
        if key is None:
            nameless += 1
        else:
            shared[key] = (copy, value)

    cell["connections"]["Q"] = held
    netnames[f"{cell_name}$held"] = {"hide_name": 1, "bits": held,
                                      "attributes": {"init": "0" * len(held)}}
    new_cells[f"{cell_name}$power_up"] = {
        "hide_name": 1,
        "type": "$mux",
        "parameters": {"WIDTH": format(len(q), "032b")},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": held, "B": values, "S": [first], "Y": q},
    }

cells.update(new_cells)
module["ports"]["power_up"] = {"direction": "input", "bits": power_up}
netnames["power_up"] = {"hide_name": 0, "bits": power_up, "attributes": {}}

# Bits left in the shared table had no partner in the other copy.
unpaired = len(shared) + nameless
for key in sorted(shared):
    print(f"couple: no partner for {key[0]}[{key[1]}]")
print(f"couple: {paired} register bits power up alike in both copies, {unpaired} have no partner")

with open(args.output, "w") as handle:
    json.dump(design, handle)
