"""DEF and LEF reader for the project's own checks."""
import os
import re


class ReadError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def read_lef_sizes(paths):
    """Return {macro: (class, width_um, height_um)} from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        kind = None
        size = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, kind, size = words[1], None, None
            elif macro and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                match = re.match(r"SIZE\s+([-\d.eE+]+)\s+BY\s+([-\d.eE+]+)\s*;", line.strip())
                if not match:
                    raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(match.group(1)), float(match.group(2)))
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                if size is None:
                    raise ReadError(f"{path}: macro {macro} has no SIZE")
                sizes[macro] = (kind or "", size[0], size[1])
                macro = None
    return sizes


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Return the units, die box, rows' box and components of a DEF file."""
    text = read_text(path)

    # Read the units and the die
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS line")
    units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not match:
        raise ReadError(f"{path} has no DIEAREA line")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    if len(points) < 2:
        raise ReadError(f"{path}: cannot read DIEAREA '{match.group(1).strip()}'")
    xs = [int(x) / units for x, _ in points]
    ys = [int(y) / units for _, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))

    # Take the core as the box around every row. A row of one site height
    # carries no height in DEF, so the height is the pitch of the rows.
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                      text, re.M)
    core = None
    if rows:
        starts = [int(x) / units for x, _, _, _ in rows]
        ends = [(int(x) + int(count) * int(step)) / units for x, _, count, step in rows]
        heights = sorted({int(y) / units for _, y, _, _ in rows})
        pitches = [second - first for first, second in zip(heights, heights[1:])]
        if not pitches:
            raise ReadError(f"{path} has a single row, so its height is unknown")
        core = (min(starts), heights[0], max(ends), heights[-1] + min(pitches))

    # Read every component
    count, body = section(text, "COMPONENTS", path)
    components = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: cannot read component '{statement[:80]}'")
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", None, None, None
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if match:
            status = match.group(1)
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            orient = match.group(4)
        elif re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
            raise ReadError(f"{path}: cannot read the location of '{statement[:80]}'")
        components.append({"name": name, "master": master, "status": status, "x": x, "y": y, "orient": orient})
    if len(components) != count:
        raise ReadError(f"{path}: COMPONENTS says {count}, read {len(components)}")
    return {"units": units, "die": die, "core": core, "components": components}
