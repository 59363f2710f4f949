#!/usr/bin/env python3
"""Cell growth of the top between stages"""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["1_synth", "2_floorplan", "3_place", "4_detail", "5_clock", "6_1_global", "6_route", "6_eco", "6_eco2", "6_final"]
CLASSES = ["load_return", "bank_in", "bank_out", "top_ports", "control", "scan", "macro", "clock", "fill", "other"]
CLASS_NAMES = {
    "load_return": "Load-return bus",
    "bank_in": "Partition inputs",
    "bank_out": "Partition outputs",
    "top_ports": "Top ports",
    "control": "Scan enable, resets, gate enables",
    "scan": "Scan shift paths",
    "macro": "Staging macro pins",
    "clock": "Clock tree",
    "fill": "Taps and fill",
    "other": "Between the top's own cells",
}
KINDS = ["slew", "setup", "hold", "clock", "port_buffer", "tie", "tap", "fill", "repeater", "logic", "flop", "block",
         "spare"]
KIND_NAMES = {
    "slew": "Slew and load repair",
    "setup": "Placement and setup buffers",
    "hold": "Hold repair",
    "clock": "Clock tree",
    "port_buffer": "Input port buffers",
    "tie": "Tie cells",
    "tap": "Taps",
    "fill": "Fill",
    "repeater": "Other buffers",
    "logic": "Other logic",
    "flop": "Flops",
    "block": "Blocks",
    "spare": "Spare cells and their ties",
}
STAGE_LOGS = {
    "2_floorplan": ["2_floorplan"],
    "3_place": ["3_place"],
    "4_detail": ["4_detail"],
    "5_clock": ["5_clock", "5_clock_fast"],
    "6_1_global": ["6_route"],
    "6_route": [],
    "6_eco": ["6_eco"],
    "6_eco2": ["6_eco2"],
    "6_final": ["6_final"],
}
GENERATOR = "made by scripts/cell_growth.tcl"
# Load bits of the inventory that mark a chain into or over a partition
INTO_BANK_LOADS = 8 | 16 | 32 | 64 | 128
OVER_BANK_LOAD = 65536
INTO_BANK_DRIVERS = 64 | 128
OVER_BANK_DRIVER = 16384


def read_cells(path):
    with open(path, newline="") as channel:
        return {row["name"]: row for row in csv.DictReader(channel, delimiter="\t")}


def table(header, rows):
    """Write a simple reStructuredText table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_limits(path):
    """Slew limit and slew at the worst pin of each net"""
    limits = {}
    pin = None
    limit = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Pin (\S+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"max slew\s+([\d.]+)", line)
        if match:
            limit = float(match.group(1))
            continue
        match = re.match(r"slew\s+([\d.]+)", line)
        if match and pin:
            limits[pin] = (limit, float(match.group(1)))
            pin = None
    return limits


def read_hold_path(path, hold_names):
    """Launch and capture clock arrival, slack and hold-cell delay of one path"""
    text = Path(path).read_text()
    start = re.search(r"Startpoint: (\S+)", text).group(1)
    end = re.search(r"Endpoint: (\S+)", text).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack", text).group(1))
    arrival, required = text.split("data arrival time", 1)
    clock_pin = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(CLK|clk|wclk|rclk)\s")
    launch = None
    hold_delay = 0.0
    hold_cells = set()
    for line in arrival.splitlines():
        match = clock_pin.match(line)
        if match and match.group(3) == start:
            launch = float(match.group(2))
        match = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+([^/\s]+)/", line)
        if match and match.group(3) in hold_names:
            hold_delay += float(match.group(1))
            hold_cells.add(match.group(3))
        if launch is None and "input external delay" in line:
            launch = float(line.split()[1])
    capture = None
    for line in required.split("clock uncertainty")[0].splitlines():
        match = clock_pin.match(line)
        if match and match.group(3) == end:
            capture = float(match.group(2))
    return start, end, launch, capture, slack, hold_delay, len(hold_cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="folder of the per-stage inventories")
    parser.add_argument("--counts", required=True, help="repair counts of the stage logs")
    parser.add_argument("--run", required=True, help="the run whose layout is read, for the title")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.cells)

    # Read every stage
    stages = {}
    for stage in STAGES:
        path = folder / f"cells_{stage}.tsv"
        if not path.exists():
            sys.exit(f"cell_growth: missing {path}")
        stages[stage] = read_cells(path)
        print(f"cell_growth: read {len(stages[stage])} cells of {stage}")

    # Diff each pair of stages
    added = {}
    removed = {}
    resized = {}
    for before, after in zip(STAGES, STAGES[1:]):
        old, new = stages[before], stages[after]
        added[after] = [new[name] for name in new if name not in old]
        removed[after] = [old[name] for name in old if name not in new]
        resized[after] = sum(1 for name in new if name in old and new[name]["master"] != old[name]["master"])
        with open(folder / f"changes_{after}.tsv", "w") as channel:
            channel.write("change\tname\tmaster\tkind\tclass\tdriver\n")
            for change, rows in (("added", added[after]), ("removed", removed[after])):
                for row in rows:
                    channel.write(f"{change}\t{row['name']}\t{row['master']}\t{row['kind']}\t{row['class']}\t{row['driver']}\n")
        print(f"cell_growth: {before} to {after}: {len(added[after])} added, {len(removed[after])} removed, "
              f"{resized[after]} changed master")

    report = []
    placed = {stage: sum(1 for row in cells.values() if row["kind"] not in ("tap", "fill", "block", "spare"))
              for stage, cells in stages.items()}
    spares = {stage: sum(1 for row in cells.values() if row["kind"] == "spare") for stage, cells in stages.items()}
    report.append(table(["Stage", "Cells, taps, fill and spares aside", "Spare cells and ties", "Added", "Removed",
                         "Master changed"],
                        [[stage, f"{placed[stage]:,}", f"{spares[stage]:,}",
                          f"{len(added.get(stage, [])):,}" if stage in added else "",
                          f"{len(removed.get(stage, [])):,}" if stage in removed else "",
                          f"{resized.get(stage, 0):,}" if stage in resized else ""] for stage in STAGES]))

    # Count added cells by class and by kind, stage by stage
    def by_stage(key, keys, names, rows_of, area=False):
        rows = []
        for item in keys:
            counts = []
            total = 0.0
            for stage in STAGES[1:]:
                value = sum(float(row["area"]) if area else 1 for row in rows_of[stage] if row[key] == item)
                counts.append(value)
                total += value
            if total:
                format_value = (lambda value: f"{value:,.1f}" if value else "") if area else (lambda value: f"{int(value):,}" if value else "")
                rows.append([names[item]] + [format_value(value) for value in counts] + [format_value(total)])
        return rows

    header = ["Class"] + STAGES[1:] + ["All"]
    grown = {stage: [row for row in added[stage] if row["kind"] not in ("fill", "spare")] for stage in STAGES[1:]}
    report.append(table(header, by_stage("class", CLASSES, CLASS_NAMES, grown)))
    report.append(table(["Class, um2"] + STAGES[1:] + ["All"], by_stage("class", CLASSES, CLASS_NAMES, grown, area=True)))
    report.append(table(["Kind"] + STAGES[1:] + ["All"], by_stage("kind", KINDS, KIND_NAMES, added)))
    report.append(table(["Removed kind"] + STAGES[1:] + ["All"], by_stage("kind", KINDS, KIND_NAMES, removed)))

    # Kind against class for the cells that stand in the final layout
    final = stages["6_final"]
    synthesized = stages["1_synth"]
    grown_final = [row for name, row in final.items() if name not in synthesized and row["kind"] not in ("fill", "tap", "spare")]
    kinds = [kind for kind in KINDS if any(row["kind"] == kind for row in grown_final)]
    rows = []
    for item in CLASSES:
        counts = [sum(1 for row in grown_final if row["class"] == item and row["kind"] == kind) for kind in kinds]
        if sum(counts):
            rows.append([CLASS_NAMES[item]] + [f"{count:,}" if count else "" for count in counts] + [f"{sum(counts):,}"])
    rows.append(["All"] + [f"{sum(1 for row in grown_final if row['kind'] == kind):,}" for kind in kinds] + [f"{len(grown_final):,}"])
    report.append(table(["Class (6_final, not in 1_synth)"] + [KIND_NAMES[kind] for kind in kinds] + ["All"], rows))

    # Reconcile with the logs' own counts
    counts = defaultdict(int)
    with open(arguments.counts, newline="") as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            counts[(row["log"], row["kind"])] += int(row["count"])
    rows = []
    for stage in STAGES[1:]:
        logs = STAGE_LOGS[stage]
        for kind, log_kinds in (("slew", ["slew"]), ("hold", ["hold"]), ("clock", ["clock"]), ("tie", ["tie buffers"]),
                                ("setup", ["setup inserted"]), ("port_buffer", ["port buffer"]), ("tap", ["tap"]), ("fill", ["fill"])):
            logged = sum(counts[(log, log_kind)] for log in logs for log_kind in log_kinds)
            found = sum(1 for row in added[stage] if row["kind"] == kind)
            gone = sum(1 for row in removed[stage] if row["kind"] == kind)
            if logged or found or gone:
                rows.append([stage, KIND_NAMES[kind], f"{logged:,}", f"{found:,}", f"{gone:,}"])
    report.append(table(["Stage", "Kind", "Log", "Added in database", "Removed in database"], rows))

    # Route-stage slew buffers: wires, limits, and chains into or over partitions
    wires = {}
    with open(folder / "wires_6_route.tsv", newline="") as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            wires[row["net"]] = row
    limits = read_limits(folder / "limits_6_route.rpt")
    limit_by_net = {}
    route = stages["6_route"]
    for pin, value in limits.items():
        instance = pin.rsplit("/", 1)[0]
        if instance in route:
            limit_by_net.setdefault(route[instance]["input_net"], value)
    # Take the routed stage's rows, whose bits include the wires over partitions
    route_slew = [route[row["name"]] for row in added["6_1_global"] if row["kind"] == "slew"]
    rows = []
    into_total = over_total = either_total = 0
    for item in CLASSES:
        members = [row for row in route_slew if row["class"] == item]
        if not members:
            continue
        into = [row for row in members if int(row["loads"]) & INTO_BANK_LOADS or int(row["driver_bits"]) & INTO_BANK_DRIVERS]
        over = [row for row in members if int(row["loads"]) & OVER_BANK_LOAD or int(row["driver_bits"]) & OVER_BANK_DRIVER]
        either = [row for row in members if row in into or row in over]
        into_total += len(into)
        over_total += len(over)
        either_total += len(either)
        lengths = [float(wires[row["output_net"]]["length"]) for row in members if row["output_net"] in wires]
        inputs = [float(wires[row["input_net"]]["length"]) for row in members if row["input_net"] in wires]
        layers = Counter(wires[row["output_net"]]["main_layer"] for row in members if row["output_net"] in wires)
        net_limits = [limit_by_net[row["input_net"]] for row in members if row["input_net"] in limit_by_net]
        limit_values = sorted({round(limit) for limit, slew in net_limits})
        slews = [slew for limit, slew in net_limits]
        rows.append([CLASS_NAMES[item], f"{len(members):,}", f"{len(into):,}", f"{len(over):,}",
                     f"{statistics.median(inputs):.1f}" if inputs else "-",
                     f"{statistics.median(lengths):.1f}" if lengths else "-",
                     ", ".join(f"{layer} {count}" for layer, count in layers.most_common(3)),
                     f"{limit_values[0]} to {limit_values[-1]}" if limit_values else "-",
                     f"{statistics.median(slews):.0f} / {max(slews):.0f}" if slews else "-"])
    rows.append(["All", f"{len(route_slew):,}", f"{into_total:,}", f"{over_total:,}", "", "", "", "", ""])
    report.append(table(["Class", "Slew buffers", "Into a partition", "Over a partition", "Input net, um",
                         "Output net, um", "Main layer of output net", "Limit, ps", "Slew, median / max, ps"], rows))
    print(f"cell_growth: {either_total} of {len(route_slew)} route-stage slew buffers sit on chains into or over a partition")
    report.append(f"Route-stage slew buffers on chains into or over a partition: {either_total:,} of {len(route_slew):,}.")

    # Hold buffers of the final layout by class and by the step that added them
    hold_rows = []
    for item in CLASSES:
        counts = [sum(1 for row in added[stage] if row["kind"] == "hold" and row["class"] == item) for stage in STAGES[1:]]
        standing = sum(1 for row in final.values() if row["kind"] == "hold" and row["class"] == item)
        if sum(counts) or standing:
            hold_rows.append([CLASS_NAMES[item]] + [f"{count:,}" if count else "" for count in counts] + [f"{standing:,}"])
    report.append(table(["Hold buffers"] + STAGES[1:] + ["In 6_final"], hold_rows))

    # Sample hold paths at the fast corner
    hold_names = {name for name, row in final.items() if row["kind"] == "hold"}
    rows = []
    for item in CLASSES:
        path = folder / f"hold_6_final_{item}.rpt"
        if not path.exists():
            continue
        start, end, launch, capture, slack, delay, cells = read_hold_path(path, hold_names)
        rows.append([CLASS_NAMES[item], start, end, f"{launch:.1f}" if launch is not None else "-",
                     f"{capture:.1f}" if capture is not None else "-", f"{slack:.1f}", str(cells), f"{slack - delay:.1f}"])
    report.append(table(["Class", "Startpoint", "Endpoint", "Launch clock, ps", "Capture clock, ps", "Hold slack, ps",
                         "Hold cells", "Slack less their delay, ps"], rows))

    text = f"Cell growth of rslv_top, {arguments.run} ({GENERATOR})\n\n" + "\n\n".join(report) + "\n"
    Path(arguments.out).write_text(text)
    print(f"cell_growth: wrote {arguments.out}")

    # Write the final layout's figures for the target check. Every class is
    # listed, an empty one as 0, so that a missing figure is a fault.
    figures = {"routed_cells": placed["6_final"], "spare_cells_and_ties": spares["6_final"],
               "hold_buffers": sum(1 for row in final.values() if row["kind"] == "hold"),
               "clock_buffers": sum(1 for row in final.values() if row["kind"] == "clock")}
    for item in CLASSES:
        figures[f"hold_buffers_{item}"] = sum(1 for row in final.values() if row["kind"] == "hold" and row["class"] == item)
    figures_path = Path(arguments.out).with_suffix(".tsv")
    figures_path.write_text("figure\tvalue\n" + "".join(f"{name}\t{value}\n" for name, value in figures.items()))
    print(f"cell_growth: wrote {figures_path}")


if __name__ == "__main__":
    main()
