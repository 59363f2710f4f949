#!/usr/bin/env python3
# Static IR drop of partition and top together
import argparse
import json
import os
import re
import sys

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")


class ReadError(Exception):
    pass


class NoResult(ReadError):
    pass


def signoff_drops(path, level):
    """Return {rail: percent} from the ir check of a level's sign-off report.

    Raise NoResult when the report or its drops are absent, and ReadError
    when the report cannot be read."""
    if not os.path.isfile(path):
        raise NoResult(f"{path} does not exist")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReadError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise ReadError(f"{path} is the report of {report.get('name')}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise NoResult(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"^\s*([\d.]+)\s*%", item.get("text", ""))
        if not value:
            raise ReadError(f"{path}: ir item {item.get('name')} has no drop: '{item.get('text', '')[:80]}'")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        status = check.get("status", "no status")
        raise NoResult(f"{path}: the ir check ({status}) gives no drop on {', '.join(missing)}")
    return drops


def estimate_drops(path):
    """Return {rail: percent} from the top's own estimate log, or raise ReadError."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    drops = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("flow: ir "):
                continue
            match = re.match(r"^flow: ir (\w+) worst drop [\d.]+ mV, ([\d.]+)% of", line)
            if not match:
                raise ReadError(f"{path}: cannot read '{line.strip()}'")
            drops[match.group(1)] = float(match.group(2))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ReadError(f"{path} gives no drop on {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--top-estimate", required=True, help="the top's own IR estimate log")
    parser.add_argument("--top-name", default="rslv_top", help="the configuration that the top's report must be of")
    args = parser.parse_args()
    passed = 0
    failed = 0

    # Read the partition's drop from its sign-off
    print(f"check_ir_sum: reading the partition's drop from {args.partition_report}")
    try:
        partition = signoff_drops(args.partition_report, "rslv_bank")
    except (ReadError, OSError) as error:
        print(f"check_ir_sum: FAIL partition: {error}")
        print(f"{passed} passed, {len(RAILS)} failed")
        return 1

    # Read the top's drop from its sign-off, or else from its own estimate
    print(f"check_ir_sum: reading the top's drop from {args.top_report}")
    try:
        top = signoff_drops(args.top_report, args.top_name)
        source = f"sign-off report {args.top_report}"
    except (ReadError, OSError) as error:
        if not isinstance(error, NoResult):
            print(f"check_ir_sum: FAIL top: {error}")
            print(f"{passed} passed, {len(RAILS)} failed")
            return 1
        print(f"check_ir_sum: {error}, so the top's own estimate stands in")
        print(f"check_ir_sum: reading the top's drop from {args.top_estimate}")
        try:
            top = estimate_drops(args.top_estimate)
            source = f"own estimate before routing, {args.top_estimate}"
        except (ReadError, OSError) as error:
            print(f"check_ir_sum: FAIL top: {error}")
            print(f"{passed} passed, {len(RAILS)} failed")
            return 1
    print(f"check_ir_sum: the top's drop is from its {source}")

    # Add the worst drops of the two levels on each rail
    for rail in RAILS:
        total = partition[rail] + top[rail]
        ok = total <= LIMIT_PCT
        print(f"check_ir_sum: {'pass' if ok else 'FAIL'} {rail}: partition {partition[rail]:.3f}% + top "
              f"{top[rail]:.3f}% = {total:.3f}%, at most {LIMIT_PCT}%")
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
