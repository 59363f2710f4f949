#!/usr/bin/env python3
# Channels between partitions and the die outline
import argparse
import sys

from layout_reader import ReadError, read_def, read_lef_sizes

CHANNEL_MAX_UM = 12.0
ASPECT = 2.0
# The outline is rounded up to whole row pairs and sites, which moves the
# aspect by about 0.1%, so a drift of up to 0.5% is taken as 2:1.
ASPECT_TOLERANCE = 0.005
PARTITIONS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--lef", required=True, help="the partition's LEF")
    parser.add_argument("--partition", default="rslv_bank")
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(ok, name, text):
        nonlocal passed, failed
        print(f"check_channels: {'pass' if ok else 'FAIL'} {name}: {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    # Read the layout and the partition's size
    print(f"check_channels: reading {args.def_file} and {args.lef}")
    try:
        layout = read_def(args.def_file)
        sizes = read_lef_sizes([args.lef])
        if args.partition not in sizes:
            raise ReadError(f"{args.lef} has no macro {args.partition}")
    except (ReadError, OSError, ValueError) as error:
        verdict(False, "read", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1
    _, width, height = sizes[args.partition]
    print(f"check_channels: {args.partition} is {width:.3f} x {height:.3f} um")

    # Check the die outline
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    verdict(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
            f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}, target {ASPECT:.0f}:1")

    # Find the placed partitions
    boxes = []
    for component in layout["components"]:
        if component["master"] != args.partition:
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            verdict(False, f"placement/{component['name']}", "not placed")
            continue
        turned = component["orient"] in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        boxes.append((component["x"], component["y"], component["x"] + dx, component["y"] + dy, component["name"]))
    boxes.sort()
    verdict(len(boxes) == PARTITIONS, "partitions", f"{len(boxes)} placed, {PARTITIONS} expected")
    if len(boxes) < 2:
        print(f"{passed} passed, {failed} failed")
        return 1

    # Check that the partitions form one row
    bottoms = {round(box[1], 3) for box in boxes}
    verdict(len(bottoms) == 1, "row", "partitions at y " + ", ".join(f"{value:.3f}" for value in sorted(bottoms)))

    # Measure each channel between neighbours, west to east
    for west, east in zip(boxes, boxes[1:]):
        channel = round(east[0] - west[2], 6)
        verdict(0 < channel <= CHANNEL_MAX_UM, f"channel/{west[4]}-{east[4]}",
                f"{channel:.3f} um from x {west[2]:.3f} to {east[0]:.3f}, at most {CHANNEL_MAX_UM:.0f} um")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
