#!/usr/bin/env python3
"""Registers and ports whose function differs between two netlists of one top.

Usage: eco_derive.py BEFORE.v AFTER.v [--rename AFTER=BEFORE ...] [--allow PATTERN ...]

Both netlists are simulated together on 64 x 64 random states of the
registers, black boxes and input ports that they share. The next state of
every register, every black-box input and every output is compared.
Registers that only one netlist has are listed. With --allow, it fails when
a point other than those matched differs, or when a register of BEFORE is
missing from AFTER. This finds a change; it is no proof of equivalence,
and a condition that few random states meet can escape it.
"""
import fnmatch
import random
import re
import sys

sys.setrecursionlimit(200000)
from eco_anchors import cell_functions, read_netlist

MASK = (1 << 64) - 1
SEQUENTIAL = ("DFF", "SDF", "ASYNC", "DHL", "DLL")


COMPILED = {}


def compile_function(function):
    if function not in COMPILED:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"\b[A-Z]\w*\b", function)))
        code = eval("lambda " + ", ".join(names) + ": " + text) if names else (lambda: 0)
        COMPILED[function] = (code, names)
    return COMPILED[function]


class Netlist:
    def __init__(self, path, functions, rename):
        self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.registers = {}
        self.boxes = {}
        for name, (cell, pins) in self.instances.items():
            key = rename.get(name.split("$")[0], name.split("$")[0])
            if cell.startswith(SEQUENTIAL):
                self.registers[key] = (cell, pins)
                for pin in ("Q", "QN"):
                    if pins.get(pin):
                        self.driver[pins[pin]] = ("register", key, pin)
            elif cell in functions:
                for pin, net in pins.items():
                    if pin in functions[cell] and net:
                        self.driver[net] = ("gate", name, pin)
            else:
                pins = self.expand(pins)
                self.boxes[name] = (cell, pins)
                for pin, net in pins.items():
                    if net and net not in self.driver:
                        self.driver.setdefault(net, ("box", name, pin))
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
            for width, names in re.findall(r"(\[\d+:\d+\])?\s*([^\[;]+)", body):
                for net in [n.strip() for n in names.split(",") if n.strip()]:
                    if width:
                        high, low = map(int, width[1:-1].split(":"))
                        bits = [f"{net}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [net]
                    (self.inputs if kind == "input" else self.outputs).update(bits)

    @staticmethod
    def expand(pins):
        """Bit pins of a black box, whose bus pins the netlist joins with braces."""
        bits = {}
        for pin, net in pins.items():
            if net.startswith("{"):
                nets = [item.strip() for item in net.strip("{}").split(",")]
                for index, item in enumerate(nets):
                    bits[f"{pin}[{len(nets) - 1 - index}]"] = item
            else:
                bits[pin] = net
        return bits

    def value(self, net, leaves, memo):
        if net in memo:
            return memo[net]
        if re.fullmatch(r"1'b[01]", net):
            return MASK if net.endswith("1") else 0
        source = self.driver.get(net)
        if source is None:
            result = leaves(("port", net))
        elif source[0] == "register":
            state = leaves(("register", source[1]))
            result = state if source[2] == "Q" else ~state & MASK
        elif source[0] == "box":
            result = leaves(("box", source[1] + "/" + source[2]))
        else:
            cell, pins = self.instances[source[1]]
            code, names = compile_function(self.functions[cell][source[2]])
            result = code(*[self.value(pins[name], leaves, memo) for name in names]) & MASK
        memo[net] = result
        return result

    def points(self):
        points = {}
        for key, (cell, pins) in self.registers.items():
            data = pins.get("D")
            if data:
                points["next " + key] = data
        for name, (cell, pins) in self.boxes.items():
            for pin, net in pins.items():
                if net and self.driver.get(net, ("",))[0] != "box":
                    points[f"input {name}/{pin}"] = net
        for net in self.outputs:
            points["output " + net] = net
        return points


def main():
    before_path, after_path = sys.argv[1:3]
    rename = {}
    allowed = None
    option = None
    for item in sys.argv[3:]:
        if item.startswith("--"):
            option = item
            if option == "--allow":
                allowed = []
        elif option == "--rename":
            new, old = item.split("=")
            rename[new] = old
        elif option == "--allow":
            allowed.append(item)
    functions = cell_functions()
    before = Netlist(before_path, functions, {})
    after = Netlist(after_path, functions, rename)
    only_before = sorted(set(before.registers) - set(after.registers))
    only_after = sorted(set(after.registers) - set(before.registers))
    print(f"eco_derive: {len(before.registers)} and {len(after.registers)} registers")
    for name in only_before:
        print(f"eco_derive: register only in {before_path}: {name}")
    for name in only_after:
        print(f"eco_derive: register only in {after_path}: {name}")
    before_points = before.points()
    after_points = after.points()
    shared = sorted(set(before_points) & set(after_points))
    differ = set()
    generator = random.Random(1)
    for round_number in range(64):
        values = {}

        def leaves(key):
            if key not in values:
                values[key] = generator.getrandbits(64)
            return values[key]

        memo_before = {}
        memo_after = {}
        for point in shared:
            if point in differ:
                continue
            if before.value(before_points[point], leaves, memo_before) != after.value(after_points[point], leaves, memo_after):
                differ.add(point)
    print(f"eco_derive: {len(shared)} points compared on 4,096 random states")
    for point in sorted(differ):
        print(f"eco_derive: differs: {point}")
    for point in sorted(set(after_points) - set(before_points)):
        print(f"eco_derive: new point: {point}")
    print(f"eco_derive: {len(differ)} points differ, {len(only_after)} registers added, {len(only_before)} removed")
    if allowed is not None:
        unexpected = [point for point in differ if not any(fnmatch.fnmatchcase(point, pattern) for pattern in allowed)]
        if unexpected:
            print(f"eco_derive: FAIL {len(unexpected)} points differ beyond {' '.join(allowed)}")
            sys.exit(1)
        if only_before:
            print(f"eco_derive: FAIL {len(only_before)} registers of {before_path} are missing")
            sys.exit(1)
        print(f"eco_derive: pass, no point differs beyond {' '.join(allowed)}")


main()
