#!/usr/bin/env python3
# SLVT share of each level
import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^\\?spare_\d+_")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
            "parameter", "localparam", "specify", "endspecify", "defparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)


class ParseError(Exception):
    pass


def statements(text):
    """Split a netlist into statements, keeping escaped names whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for part in re.split(r"(\\\S+\s)", text):
        if part.startswith("\\"):
            current.append(part)
            continue
        pieces = part.split(";")
        for piece in pieces[:-1]:
            current.append(piece)
            yield " ".join("".join(current).split())
            current = []
        current.append(pieces[-1])
    rest = " ".join("".join(current).split())
    if rest:
        yield rest


def count_cells(path, top):
    """Return the instance count of each cell in the top module of a flat netlist, and of its spare cells apart."""
    if not os.path.isfile(path):
        raise ParseError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    spares = {}
    module = None
    for statement in statements(text):
        words = statement.split()
        if words[0] == "module":
            module = words[1].split("(")[0]
            modules[module] = {}
            spares[module] = 0
            continue
        if words[0] == "endmodule":
            module = None
            if len(words) == 1:
                continue
            statement = statement[len("endmodule"):].strip()
            words = statement.split()
            if words[0] == "module":
                module = words[1].split("(")[0]
                modules[module] = {}
                spares[module] = 0
                continue
        if module is None:
            raise ParseError(f"{path}: statement outside a module: '{statement[:80]}'")
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"{path}: cannot read '{statement[:80]}'")
        cell = match.group(1)
        if SPARE.match(match.group(2)):
            spares[module] += 1
            continue
        modules[module][cell] = modules[module].get(cell, 0) + 1
    if top not in modules:
        raise ParseError(f"{path} has no module {top}")
    nested = [name for name in modules if name != top and modules[name] and name in
              {cell for counts in modules.values() for cell in counts}]
    if nested:
        raise ParseError(f"{path} is hierarchical (modules {', '.join(nested[:3])}), and only flat netlists are read")
    return modules[top], spares[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "NETLIST"), required=True)
    args = parser.parse_args()
    passed = 0
    failed = 0

    for level, path in args.level:
        print(f"check_slvt: reading {level} from {path}")
        try:
            counts, spares = count_cells(path, level)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"check_slvt: FAIL {level}: {error}")
            failed += 1
            continue

        # Sort the instances into logic cells by threshold, physical cells and macros
        by_vt = {"L": 0, "R": 0, "SL": 0}
        physical = 0
        macros = {}
        for cell, number in counts.items():
            match = CELL.search(cell)
            if match and PHYSICAL.match(cell):
                physical += number
            elif match:
                by_vt[match.group(1)] += number
            else:
                macros[cell] = macros.get(cell, 0) + number
        logic = sum(by_vt.values())
        macro_text = ", ".join(f"{number} {cell}" for cell, number in sorted(macros.items())) or "none"
        print(f"check_slvt: {level} leaves out {physical} taps, fill and decaps, {spares} spare cells and ties, "
              f"and macros ({macro_text})")
        if logic == 0:
            print(f"check_slvt: FAIL {level}: no standard logic cells in {path}")
            failed += 1
            continue

        # Judge the share
        share = 100.0 * by_vt["SL"] / logic
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        print(f"check_slvt: {verdict} {level}: {by_vt['SL']} of {logic} cells SLVT ({share:.1f}%), at most "
              f"{LIMIT_PCT:.0f}%, with {by_vt['L']} LVT and {by_vt['R']} RVT")
        if verdict == "pass":
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
