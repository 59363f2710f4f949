#!/usr/bin/env python3
# Utilization of each level and of the top's regions
import argparse
import re
import sys

from layout_reader import ReadError, read_def, read_lef_sizes

# Starting utilization of the specification, judged at the floorplan
TARGETS_PCT = {"rslv_bank": 54.0, "rslv_top": 52.0}
# The floorplan sizes the core for the target exactly, and rounding to rows
# and sites moves the figure by well under a point.
TOLERANCE_PCT = 1.0
# No region of the top may hold more once placed than the floorplan check
# allows a placed level. The outline starts at 52%, and placement then adds
# buffers where the logic sits, most of them in the south strip.
REGION_MAX_PCT = 70.0
REGIONS = ["south_strip", "north_strip", "west_edge", "west_channel", "central_channel", "east_channel",
           "east_edge"]
PARTITION = "rslv_bank"
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_\d+_")


def utilization(path, sizes):
    """Return cells and macros over the level's own core area, in percent, and the figures behind it.

    The spare cells count as cells, and their area is returned apart.
    """
    layout = read_def(path)
    if layout["core"] is None:
        raise ReadError(f"{path} has no rows, so its core is unknown")
    x0, y0, x1, y1 = layout["core"]
    own_area = (x1 - x0) * (y1 - y0)
    cells = macros = spares = 0.0
    placed_logic = 0
    for component in layout["components"]:
        master = component["master"]
        if FILL.match(master):
            continue
        if master not in sizes:
            raise ReadError(f"{path}: no LEF gives the size of {master}")
        kind, width, height = sizes[master]
        if master == PARTITION:
            own_area -= width * height
        elif kind.startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
            if SPARE.match(component["name"]):
                spares += width * height
            if not TAP.match(master) and component["status"] == "PLACED":
                placed_logic += 1
    return 100.0 * (cells + macros) / own_area, cells, macros, own_area, placed_logic, spares


def read_regions(path):
    regions = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:4] != ["region", "area_um2", "cells_um2", "percent"]:
        raise ReadError(f"{path} has no region table header")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = re.match(r"^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        regions[match.group(1)] = tuple(float(match.group(index)) for index in (2, 3, 4))
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--floorplan", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"),
                        help="a level's floorplan, judged against its starting utilization")
    parser.add_argument("--placed", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"),
                        help="a later stage of a level, reported only")
    parser.add_argument("--regions", help="the top's region report after placement")
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(ok, name, text):
        nonlocal passed, failed
        print(f"check_utilization: {'pass' if ok else 'FAIL'} {name}: {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    # Read the cell and macro sizes
    try:
        sizes = read_lef_sizes(args.lef)
    except (ReadError, OSError, ValueError) as error:
        verdict(False, "lef", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1
    print(f"check_utilization: {len(sizes)} cells and macros read from {len(args.lef)} LEFs")

    # Judge each level's starting utilization at its floorplan
    for level, path in args.floorplan:
        print(f"check_utilization: reading the {level} floorplan {path}")
        if level not in TARGETS_PCT:
            verdict(False, f"{level}/floorplan", f"no target for {level}")
            continue
        try:
            percent, cells, macros, area, placed_logic, spares = utilization(path, sizes)
        except (ReadError, OSError, ValueError) as error:
            verdict(False, f"{level}/floorplan", str(error))
            continue
        if placed_logic:
            verdict(False, f"{level}/floorplan", f"{path} is past the floorplan: {placed_logic} logic cells placed")
            continue
        target = TARGETS_PCT[level]
        without = 100.0 * (cells - spares + macros) / area
        verdict(abs(percent - target) <= TOLERANCE_PCT, f"{level}/floorplan",
                f"{percent:.1f}% with the spare cells, {without:.1f}% without ({cells:.0f} um2 cells and taps, "
                f"{spares:.0f} um2 of them spares, {macros:.0f} um2 macros, {area:.0f} um2 own area), "
                f"target {target:.0f}% within {TOLERANCE_PCT:.0f} point")

    # Report later stages without judging them
    for level, path in args.placed:
        print(f"check_utilization: reading the {level} layout {path}")
        try:
            percent, cells, macros, area, _, spares = utilization(path, sizes)
        except (ReadError, OSError, ValueError) as error:
            verdict(False, f"{level}/placed", str(error))
            continue
        print(f"check_utilization: {level} {percent:.1f}% in {path} ({cells:.0f} um2 cells and taps, {spares:.0f} um2 spares, "
              f"{macros:.0f} um2 macros, {area:.0f} um2 own area), not judged")

    # Judge each region of the top after placement
    if args.regions:
        print(f"check_utilization: reading the top's regions {args.regions}")
        try:
            regions = read_regions(args.regions)
        except (ReadError, OSError) as error:
            verdict(False, "regions", str(error))
            regions = None
        if regions is not None:
            for name in REGIONS:
                if name not in regions:
                    verdict(False, f"regions/{name}", f"missing from {args.regions}")
                    continue
                area, cells, percent = regions[name]
                verdict(percent <= REGION_MAX_PCT, f"regions/{name}",
                        f"{percent:.1f}% ({cells:.0f} of {area:.0f} um2), at most {REGION_MAX_PCT:.0f}%")
            for name in sorted(set(regions) - set(REGIONS)):
                verdict(False, f"regions/{name}", "not a region of the floorplan")

    if passed + failed == 0:
        verdict(False, "inputs", "nothing to check")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
