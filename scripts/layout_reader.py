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
    """Return the design name, units, die box, rows' box and components of a DEF file."""
    text = read_text(path)
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design = match.group(1) if match else None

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
    return {"design": design, "units": units, "die": die, "core": core, "components": components}


def read_lef_wire_widths(path):
    """Return {layer: default width in um} of the routing layers of a technology LEF."""
    widths = {}
    layer = None
    routing = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif layer and words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    if not widths:
        raise ReadError(f"{path} has no routing layer with a width")
    return widths


ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
ROUTE_SPLIT = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+")
ROUTE_EXTRA = re.compile(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)(?:\s*\([^)]*\))?")
ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def route_segments(routes, units, layers, special, path, net):
    """Return the straight segments of one net's routing as (layer, width, x1, y1, x2, y2) in um.

    The width is the DEF's own for special wiring and None for regular wiring."""
    segments = []
    for chunk in ROUTE_SPLIT.split(routes)[1:]:
        words = chunk.split(None, 2)
        if not words:
            raise ReadError(f"{path}: empty routing statement in net {net}")
        layer = words[0]
        if layers is not None and layer not in layers:
            continue
        width = None
        if special:
            if len(words) < 2 or not words[1].isdigit():
                raise ReadError(f"{path}: cannot read the width in '{chunk[:60]}' of net {net}")
            width = int(words[1]) / units
        points = []
        for x, y in ROUTE_POINT.findall(ROUTE_EXTRA.sub(" ", chunk)):
            previous = points[-1] if points else None
            if previous is None and "*" in (x, y):
                raise ReadError(f"{path}: '*' in the first point of '{chunk[:60]}' of net {net}")
            points.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
        for first, second in zip(points, points[1:]):
            segments.append((layer, width, first[0], first[1], second[0], second[1]))
    return segments


def read_nets(path, layers=None, special=False):
    """Return the nets of a DEF file with their connections and routed segments.

    Only segments on the given layers are kept. Vias, patches and virtual
    points are dropped."""
    text = read_text(path)
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS line")
    units = int(match.group(1))
    name = "SPECIALNETS" if special else "NETS"
    count, body = section(text, name, path)
    nets = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 2)
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}: cannot read net '{statement[:80]}'")
        start = ROUTE_START.search(statement)
        head = statement[:start.start()] if start else statement
        head = head.split("+", 1)[0]
        connections = CONNECTION.findall(head)
        segments = route_segments(statement[start.start():], units, layers, special, path, words[1]) if start else []
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        nets.append({"name": words[1], "use": use.group(1) if use else "SIGNAL", "connections": connections,
                     "segments": segments})
    if len(nets) != count:
        raise ReadError(f"{path}: {name} says {count}, read {len(nets)}")
    return nets
