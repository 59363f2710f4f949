#!/usr/bin/env python3
# Flat timing beside the sign-off figures
import argparse
import csv
import json
import os
import sys

MODES = ("func", "shift")
SIDES = ("setup", "hold")
CLASSES = ("end_inside", "start_inside", "crossing")


class ReadError(Exception):
    pass


def read_flat(path):
    """Return the corner, the mode and {figure: (value, start, end)} of one flat run, or raise ReadError."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist: that flat run did not finish")
    figures = {}
    runs = set()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                runs.add((row["corner"], row["mode"]))
                figures[row["figure"]] = (row["value"], row["start"], row["end"])
            except KeyError as error:
                raise ReadError(f"{path}: no column {error}")
    if len(runs) != 1:
        raise ReadError(f"{path} holds {len(runs)} corners and modes, not one")
    corner, mode = runs.pop()
    if mode not in MODES:
        raise ReadError(f"{path}: unknown mode {mode}")
    if "verdict" not in figures:
        raise ReadError(f"{path}: the flat run at {corner} in {mode} stopped before its verdict")
    wanted = [f"{side}_{kind}" for side in SIDES for kind in ("slack_ns", "tns_ns", "failing_endpoints")]
    wanted += [f"{side}_slack_{name}_ns" for side in SIDES for name in CLASSES]
    for figure in wanted:
        if figure not in figures:
            raise ReadError(f"{path}: no figure {figure}")
        try:
            float(figures[figure][0])
        except ValueError:
            raise ReadError(f"{path}: {figure} is not a number")
    return corner, mode, figures


def read_signoff(path, level):
    """Return the figures of a level's sign-off report, or raise ReadError."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReadError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise ReadError(f"{path} is the report of {report.get('name')}, not of {level}")
    figures = {}
    for name, entry in report.get("figures", {}).items():
        figures[name] = entry.get("value") if isinstance(entry, dict) else entry
    return figures


def signoff_slack(figures, path, side, mode, corner):
    """Return a slack figure in ns, or raise ReadError when the report lacks it."""
    name = f"{side}_slack_{mode}_{corner}_ns"
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise ReadError(f"{path} has no figure {name}: was the slack check run?")
    return float(value)


def ps(value):
    # Add zero to print a rounded -0.0 as +0.0
    return f"{round(float(value) * 1000, 1) + 0.0:+.1f}"


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def fail(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True, help="summaries of the flat runs, one for each corner and mode")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-name", default="rslv_top", help="the configuration that the top's report must be of")
    arguments = parser.parse_args()

    # Read every input, and stop with all that is missing
    faults = []
    runs = []
    for path in arguments.flat:
        print(f"flat_compare: reading {path}")
        try:
            runs.append(read_flat(path))
        except ReadError as error:
            faults.append(str(error))
    reports = {}
    for level, name, path in (("rslv_top", arguments.top_name, arguments.top_report),
                              ("rslv_bank", "rslv_bank", arguments.bank_report)):
        print(f"flat_compare: reading {path}")
        try:
            reports[level] = (path, read_signoff(path, name))
        except ReadError as error:
            faults.append(str(error))
    if faults:
        return fail(faults)

    # Put the flat figures beside the views' figures, in ps
    rows = []
    class_rows = []
    negative = []
    for corner, mode, figures in runs:
        row = [corner, mode]
        for side in SIDES:
            flat, start, end = figures[f"{side}_slack_ns"]
            try:
                top = signoff_slack(reports["rslv_top"][1], reports["rslv_top"][0], side, mode, corner)
                bank = signoff_slack(reports["rslv_bank"][1], reports["rslv_bank"][0], side, mode, corner)
            except ReadError as error:
                faults.append(str(error))
                continue
            row += [ps(flat), ps(top), ps(bank), ps(float(flat) - top)]
            row += [ps(figures[f"{side}_tns_ns"][0]), figures[f"{side}_failing_endpoints"][0]]
            if float(flat) < 0:
                negative.append(f"{side} at {corner} in {mode}: {ps(flat)} ps, {start} to {end}")
        rows.append(row)
        for name in CLASSES:
            class_row = [corner, mode, name.replace("_", " ")]
            for side in SIDES:
                value, start, end = figures[f"{side}_slack_{name}_ns"]
                class_row += [ps(value), f"{start} to {end}"]
                if float(value) < 0:
                    negative.append(f"{side} at {corner} in {mode}, paths {name}: {ps(value)} ps, {start} to {end}")
            class_rows.append(class_row)
    if faults:
        return fail(faults)

    # Print the tables
    print("Worst slack in ps: flat, the top's sign-off on the partition's views, the partition's own sign-off")
    header = ["Corner", "Mode"]
    for side in SIDES:
        title = side.capitalize()
        header += [f"{title} flat", f"{title} top", f"{title} partition", f"{title} flat - top", f"{title} TNS flat", f"{title} failing"]
    print_table(header, rows)
    print("Worst flat slack in ps by where the path meets a partition")
    print_table(["Corner", "Mode", "Paths", "Setup", "Setup path", "Hold", "Hold path"], class_rows)

    # Judge each run's own verdict and the slack
    for corner, mode, figures in runs:
        verdict = figures["verdict"][0]
        if verdict != "PASS":
            faults.append(f"the flat run at {corner} in {mode} gives {verdict}, see its log")
    faults += [f"negative flat slack, {line}" for line in negative]
    if faults:
        return fail(faults)
    print("PASS: flat slack is met at every corner and in every mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
