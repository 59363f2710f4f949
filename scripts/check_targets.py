#!/usr/bin/env python3
# Cell and buffer targets of the top's final layout
import argparse
import os
import sys

# Each target: the figures of make cell-growth that add up to it, and its limit
TARGETS = [
    ("hold buffers in all", ["hold_buffers"], 3000),
    ("routed cells of the function, spare cells and their ties aside", ["routed_cells"], 50000),
    ("hold buffers on the port inputs (top ports and load-return bus)",
     ["hold_buffers_top_ports", "hold_buffers_load_return"], 500),
    ("hold buffers on the scan shift paths", ["hold_buffers_scan"], 349),
    ("clock buffers", ["clock_buffers"], 1014),
]


class ReadError(Exception):
    pass


def read_figures(path):
    """Return {figure: count} from the figures file of make cell-growth."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["figure", "value"]:
        raise ReadError(f"{path} has no figure and value header")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        figures[fields[0]] = int(fields[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="cell_growth.tsv of make cell-growth")
    parser.add_argument("--layout", required=True, help="the final database that the figures must be newer than")
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(ok, name, text):
        nonlocal passed, failed
        print(f"check_targets: {'pass' if ok else 'FAIL'} {name}: {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    # Read the figures, which must come from the layout as it stands
    print(f"check_targets: reading {args.figures}")
    try:
        figures = read_figures(args.figures)
        if not os.path.isfile(args.layout):
            raise ReadError(f"{args.layout} does not exist")
        if os.path.getmtime(args.figures) < os.path.getmtime(args.layout):
            raise ReadError(f"{args.figures} is older than {args.layout}")
    except (ReadError, OSError) as error:
        verdict(False, "read", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    # Judge each target
    for name, parts, limit in TARGETS:
        missing = [part for part in parts if part not in figures]
        if missing:
            verdict(False, name, f"no figure {', '.join(missing)} in {args.figures}")
            continue
        measured = sum(figures[part] for part in parts)
        detail = " + ".join(f"{figures[part]:,}" for part in parts) + " = " if len(parts) > 1 else ""
        verdict(measured <= limit, name, f"{detail}{measured:,}, at most {limit:,}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
