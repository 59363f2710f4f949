#!/usr/bin/env python3
"""Nets of a routed netlist that carry a given function of named registers and ports.

Usage: eco_anchors.py NETLIST ANCHORS OUT.tcl

Each anchor names its support (registers by their RTL name, ports) and a
function of it. Every net whose cone ends on that support alone and carries
exactly that function, in the same polarity, is a candidate. The result is
a Tcl file that sets eco_anchor(NAME) to the candidate nets.
"""
import glob
import gzip
import itertools
import re
import sys

LIBRARY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def cell_functions():
    functions = {}
    for path in sorted(glob.glob(LIBRARY + "/asap7sc7p5t_*_TT_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end(): pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                function = re.search(r'function\s*:\s*"([^"]+)"', block)
                if direction and direction.group(1) == "output" and function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.find("module "):]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    netlist, anchors_path, out_path = sys.argv[1:4]
    functions = cell_functions()
    instances = read_netlist(netlist)
    print(f"eco_anchors: {len(instances)} instances in {netlist}")

    # Drivers of every net, and the gates that each net feeds
    driver = {}
    fanout = {}
    registers = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        sequential = cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG"))
        for pin, net in pins.items():
            if not net:
                continue
            if sequential and pin in ("QN", "Q"):
                driver[net] = ("register", name, pin)
                registers.setdefault(name.split("$")[0], (name, pin, net))
            elif pin in outputs and not sequential:
                driver[net] = ("gate", name, pin)
            elif not sequential and cell in functions:
                fanout.setdefault(net, []).append(name)

    # Leaves of a net: register outputs and undriven nets (ports)
    def leaves(net, allowed, memo, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        source = driver.get(net)
        if source is None or source[0] == "register":
            result = {net} if net in allowed else None
        elif depth > 12:
            result = None
        else:
            cell, pins = instances[source[1]]
            result = set()
            for pin in re.findall(r"\b[A-Z]\w*\b", functions[cell][source[2]]):
                below = leaves(pins[pin], allowed, memo, depth + 1)
                if below is None:
                    result = None
                    break
                result |= below
        memo[net] = result
        return result

    def value(net, assignment, memo):
        if net in assignment:
            return assignment[net]
        if net in memo:
            return memo[net]
        cell, pins = instances[driver[net][1]]
        function = functions[cell][driver[net][2]]
        inputs = {pin: value(pins[pin], assignment, memo) for pin in re.findall(r"\b[A-Z]\w*\b", function)}
        result = bool(eval(python_expression(function), {}, {"v": inputs}))
        memo[net] = result
        return result

    lines = []
    with open(anchors_path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                lines.append([field.strip() for field in line.split("|")])

    out = ["# Anchor nets of the change, found by eco_anchors.py from the named registers and ports"]
    status = 0
    for name, support, target in lines:
        # Support nets: a register's output carries the complement of its state
        variables = {}
        inverted = {}
        for item in support.split():
            kind, signal = item.split(":", 1)
            if kind == "port":
                net = signal
                inverted[net] = False
            else:
                if signal not in registers:
                    print(f"eco_anchors: FAIL {name}: no register {signal}")
                    sys.exit(1)
                cell_name, pin, net = registers[signal]
                inverted[net] = pin == "QN"
            variable = re.sub(r"^.*\.", "", signal)
            variables[net] = variable
        nets = list(variables)

        # Expression over the RTL names, with vectors gathered by index
        def rtl_value(assignment):
            scope = {}
            for net, variable in variables.items():
                bit = assignment[net] != inverted[net]
                match = re.match(r"(\w+)\[(\d+)\]$", variable)
                if match:
                    scope.setdefault(match.group(1), 0)
                    scope[match.group(1)] |= int(bit) << int(match.group(2))
                scope[variable.replace("[", "_").replace("]", "")] = int(bit)
            expression = target.replace("[", "_").replace("]", "")
            return bool(eval(expression, {}, scope))

        # Candidates: nets reached forward from the support within a few gates
        frontier = set(nets)
        seen = set(nets)
        for _ in range(8):
            following = set()
            for net in frontier:
                for gate in fanout.get(net, []):
                    cell, pins = instances[gate]
                    for pin, out_net in pins.items():
                        if pin in functions.get(cell, {}) and out_net not in seen:
                            following.add(out_net)
            seen |= following
            frontier = following
        memo = {}
        found = []
        for net in sorted(seen):
            cone = leaves(net, set(nets), memo)
            if not cone:
                continue
            same = True
            for bits in itertools.product([False, True], repeat=len(nets)):
                assignment = dict(zip(nets, bits))
                got = assignment[net] if net in assignment else value(net, assignment, {})
                if got != rtl_value(assignment):
                    same = False
                    break
            if same:
                found.append(net)
        if not found:
            print(f"eco_anchors: FAIL {name}: no net carries {target}")
            status = 1
        else:
            print(f"eco_anchors: {name}: {len(found)} nets carry {target}")
        out.append(f"set eco_anchor({name}) {{{' '.join(found)}}}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
