#!/usr/bin/env python3
# Pictures of the routed levels
import argparse
import fnmatch
import os
import re
import sys
import time

from layout_reader import ReadError, read_def, read_lef_sizes, read_lef_wire_widths, read_nets

try:
    import klayout.db as db
    import klayout.lay as lay
    import numpy
except ImportError as error:
    sys.exit(f"picture: a Python module is missing ({error})")

BACKGROUND = "#010203"
WIRE_COLOURS = {
    "M1": ("#707070", 0.12),
    "M2": ("#707070", 0.12),
    "M3": ("#505070", 0.15),
    "M4": ("#1f4fbf", 0.35),
    "M5": ("#e0701f", 0.4),
}
REGION_COLOURS = {
    "south_strip": "#e9c46a",
    "north_strip": "#8fcf7f",
    "west_edge": "#c7b299",
    "west_channel": "#f4a259",
    "central_channel": "#b388d9",
    "east_channel": "#e889b5",
    "east_edge": "#9ad1f5",
}
started = time.time()


def say(message):
    print(f"picture: {message} ({time.time() - started:.0f} s)", flush=True)


def text_width(string, size):
    """Estimate the width of a string in the stroke font, in um, from glyph widths measured once."""
    widths = {"m": 1.46, "w": 1.13, "M": 1.2, "W": 1.3, "/": 1.1, "-": 1.2}
    widths.update(dict.fromkeys("ijlt,.:; ", 0.5))
    widths.update(dict.fromkeys("fr()[]", 0.67))
    return sum(widths.get(character, 0.94) for character in string) * size


def plain(name):
    return name.replace("\\", "")


def instance_box(component, sizes):
    _kind, width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def short_names(names):
    """Drop the hierarchy levels that every name shares at its end, as in g_sram[0].u_sram.u_macro."""
    parts = [plain(name).split(".") for name in names]
    while len(parts) > 1 and all(len(part) > 1 for part in parts) and len({part[-1] for part in parts}) == 1:
        parts = [part[:-1] for part in parts]
    if len(parts) > 1:
        while all(len(part) > 1 for part in parts) and len({part[0] for part in parts}) == 1:
            parts = [part[1:] for part in parts]
    return [".".join(part) for part in parts]


def is_spare(name):
    return re.split(r"[./]", plain(name))[-1].startswith("spare_")


class Picture:
    """A layout of coloured boxes, labels and a legend, drawn in the order the styles are added."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.texts = set()
        self.style("origin", "#000000")

    def style(self, key, fill, frame=None, text=False, opacity=1.0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.layers[key] = index
        self.styles.append((index, fill, frame or fill, opacity))
        if text:
            self.texts.add(index)

    def box(self, key, x0, y0, x1, y1):
        self.cell.shapes(self.layers[key]).insert(db.DBox(x0, y0, x1, y1))

    def text(self, key, string, x, y, size, rotate=False, centre=True):
        transform = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
        label = db.DText(string, transform)
        label.size = size
        if centre:
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
        else:
            label.valign = db.VAlign.VAlignCenter
        self.cell.shapes(self.layers[key]).insert(label)
        self.cell.shapes(self.layers["origin"]).insert(db.DText("", transform))

    def label(self, string, x, y, size, rotate=False):
        """Write a centred label on a white patch so that it stays readable over wiring."""
        half_width = 0.5 * text_width(string, size) + 0.4 * size
        half_height = 0.75 * size
        if rotate:
            self.box("patch", x - half_height, y - half_width, x + half_height, y + half_width)
        else:
            self.box("patch", x - half_width, y - half_height, x + half_width, y + half_height)
        self.text("text", string, x, y, size, rotate)

    def frame(self, key, x0, y0, x1, y1, thickness):
        self.box(key, x0, y0, x1, y0 + thickness)
        self.box(key, x0, y1 - thickness, x1, y1)
        self.box(key, x0, y0, x0 + thickness, y1)
        self.box(key, x1 - thickness, y0, x1, y1)

    def legend(self, rows, x, y, width, size):
        """Flow each row of swatches and text from (x, y) downwards, wrapping at the width, and return the lowest y."""
        for entries in rows:
            cursor = x
            for key, string in entries:
                extent = (1.6 * size if key else 0) + text_width(string, size)
                if cursor > x and cursor + extent > x + width:
                    cursor = x
                    y -= 1.7 * size
                if key == "outline":
                    self.frame(key, cursor, y - 0.45 * size, cursor + size, y + 0.45 * size, 0.15 * size)
                elif key:
                    self.box(key, cursor, y - 0.45 * size, cursor + size, y + 0.45 * size)
                if key:
                    cursor += 1.6 * size
                self.text("text", string, cursor, y, size, centre=False)
                cursor += text_width(string, size) + 2.0 * size
            y -= 1.7 * size
        return y

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for name, value in [("background-color", BACKGROUND), ("grid-visible", "false"), ("text-visible", "true"),
                            ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false")]:
            view.set_config(name, value)
        view.clear_layers()
        nodes = []
        for index, fill, frame, _opacity in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0
            node.width = 1
            nodes.append(view.insert_layer(view.end_layers(), node))
        view.max_hier()
        height = round(width * area.height() / area.width())
        key = numpy.uint32(0xff000000 | int(BACKGROUND[1:], 16))

        def render(shown, line_width):
            for node, (index, *_rest) in zip(nodes, self.styles):
                node.visible = index in shown
            data = view.get_pixels_with_options(width, height, line_width, 1, 0, area).to_bytes()
            return data[:8], numpy.frombuffer(data, dtype=numpy.uint32, offset=8)

        # Find the view's own marks: the cell origin, and a dot at every text
        # origin, which is kept out of the text
        header, marks = render(set(), 3)
        marks = marks != key
        _header, dots = render({self.layers["origin"]}, 3)
        dots = (dots != key).reshape(height, width)
        dots = dots | numpy.roll(dots, 1, 0) | numpy.roll(dots, -1, 0)
        dots = (dots | numpy.roll(dots, 1, 1) | numpy.roll(dots, -1, 1)).reshape(-1)

        # Draw each run of styles of one opacity in a pass of its own and
        # blend it over the passes before. Text takes wider strokes, since the
        # stroke font is one pixel thin at the line width of the shapes.
        image = numpy.full((width * height, 4), 255, dtype=numpy.float32)
        runs = []
        for index, _fill, _frame, opacity in self.styles:
            if index == self.layers["origin"]:
                continue
            text = index in self.texts
            if runs and runs[-1][1:] == (opacity, text):
                runs[-1][0].add(index)
            else:
                runs.append(({index}, opacity, text))
        for shown, opacity, text in runs:
            _header, pixels = render(shown, 3 if text else 1)
            drawn = (pixels != key) & ~marks
            if text:
                drawn &= ~dots
            colours = pixels.view(numpy.uint8).reshape(-1, 4)[drawn].astype(numpy.float32)
            image[drawn] = (1 - opacity) * image[drawn] + opacity * colours
        image[:, 3] = 255
        data = header + numpy.rint(image).astype(numpy.uint8).tobytes()
        lay.PixelBuffer.from_bytes(data).write_png(path)
        return width, height


def read_inputs(arguments):
    say(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    widths = read_lef_wire_widths(arguments.lef[0])
    missing = sorted({component["master"] for component in design["components"]} - set(sizes))
    if missing:
        raise ReadError(f"no LEF given has the masters {', '.join(missing[:5])}")
    unplaced = [component["name"] for component in design["components"] if component["x"] is None]
    if unplaced:
        raise ReadError(f"{arguments.def_file}: {len(unplaced)} components are not placed, {unplaced[0]} first")
    say(f"{len(design['components'])} components, die {design['die'][2]:.2f} x {design['die'][3]:.2f} um")
    return design, sizes, widths


def classify(design, sizes):
    """Split the components into partitions, macros, logic cells and spare cells."""
    blocks, cells, spares = [], [], []
    for component in design["components"]:
        kind = sizes[component["master"]][0]
        if kind.startswith("BLOCK"):
            blocks.append(component)
        elif kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        elif is_spare(component["name"]):
            spares.append(component)
        else:
            cells.append(component)
    return blocks, cells, spares


def draw_spares(picture, spares, sizes, marker):
    for component in spares:
        x0, y0, x1, y1 = instance_box(component, sizes)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        picture.box("spare", min(x0, cx - marker), min(y0, cy - marker), max(x1, cx + marker), max(y1, cy + marker))
    say(f"drew {len(spares)} spare cells")


def top_regions(core, partitions):
    """Name the top's regions as the floorplan does: strips north and south, edges, channels."""
    left, bottom, right, top = core
    boxes = sorted(partitions, key=lambda box: box[0])
    if len(boxes) != 4:
        raise ReadError(f"expected four partitions, found {len(boxes)}")
    x0, y0, x1, y1 = boxes[0]
    regions = {
        "south_strip": (left, bottom, right, y0),
        "north_strip": (left, y1, right, top),
        "west_edge": (left, y0, x0, y1),
    }
    for name, index in (("west_channel", 0), ("central_channel", 1), ("east_channel", 2)):
        regions[name] = (boxes[index][2], y0, boxes[index + 1][0], y1)
    regions["east_edge"] = (boxes[3][2], y0, right, y1)
    return regions


def bus_kinds(nets, partitions, arguments):
    """Mark the nets of the named bus and of the partition buses, traced through buffers and inverters.

    Clock nets and connections on the ignored pins (scan) make no net part of a bus."""
    repeater_pins = set(arguments.through_pins)
    pins = {}
    for index, net in enumerate(nets):
        for instance, pin in net["connections"]:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = index
    repeaters = {instance: found for instance, found in pins.items() if set(found) == repeater_pins}

    kinds = {}
    for kind in ("bus", "partition_bus"):
        queue = []
        for index, net in enumerate(nets):
            if index in kinds or net["use"] == "CLOCK":
                continue
            for instance, pin in net["connections"]:
                if instance != "PIN" and pin in arguments.ignore_pins:
                    continue
                if kind == "partition_bus":
                    member = instance in partitions
                else:
                    name = pin if instance == "PIN" else plain(instance)
                    member = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.bus)
                if member:
                    kinds[index] = kind
                    queue.append(index)
                    break
        while queue:
            for instance, pin in nets[queue.pop()]["connections"]:
                for other in repeaters.get(instance, {}).values():
                    if other not in kinds and nets[other]["use"] != "CLOCK":
                        kinds[other] = kind
                        queue.append(other)
    return kinds


def draw_top(arguments):
    design, sizes, widths = read_inputs(arguments)
    blocks, cells, spares = classify(design, sizes)
    partitions = sorted((c for c in blocks if c["master"] == arguments.partition), key=lambda c: c["x"])
    macros = [c for c in blocks if c["master"] != arguments.partition]
    if not partitions:
        raise ReadError(f"{arguments.def_file} places no {arguments.partition}")
    partition_boxes = {c["name"]: instance_box(c, sizes) for c in partitions}
    regions = top_regions(design["core"], partition_boxes.values())
    say(f"{len(partitions)} partitions, {len(macros)} macros, {len(cells)} cells, {len(spares)} spare cells")

    # Read the signal wiring and the supply straps over the partitions
    say("reading the signal wiring on " + ", ".join(arguments.signal_layers))
    nets = read_nets(arguments.def_file, layers=set(arguments.signal_layers))
    say("reading the supply straps on " + ", ".join(arguments.supply_layers))
    supplies = read_nets(arguments.def_file, layers=set(arguments.supply_layers), special=True)

    picture = Picture()
    left, bottom, right, top = design["die"]
    picture.style("die", "#f7f7f7", "#303030")
    picture.style("partition", "#eeeeee")
    picture.style("supply", "#d4d4d4")
    picture.style("other", "#a3a3a3")
    picture.style("partition_bus", "#1f4fbf")
    picture.style("bus", "#d7191c")

    # Draw the own cells above the wiring, so that the regions stay visible
    # where the wiring leaves the partitions
    for name, colour in REGION_COLOURS.items():
        picture.style(name, colour)
    picture.style("outside", "#5a5a5a")
    picture.style("macro", "#137a63", "#0b4d3e")
    picture.style("spare", "#ff00ff", "#a000a0")
    picture.style("outline", "#000000")
    picture.style("patch", "#ffffff")
    picture.style("text", "#000000", text=True)
    picture.box("die", left, bottom, right, top)

    # Draw the partitions and the supply straps above them
    for box in partition_boxes.values():
        picture.box("partition", *box)
    straps = 0
    for net in supplies:
        for layer, width, x0, y0, x1, y1 in net["segments"]:
            half = width / 2
            picture.box("supply", min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            straps += 1
    say(f"drew {straps} supply straps")

    # Colour the own cells by the region that holds their centre
    counts = dict.fromkeys(list(regions) + ["outside"], 0)
    for component in cells:
        x0, y0, x1, y1 = instance_box(component, sizes)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        region = next((name for name, (rx0, ry0, rx1, ry1) in regions.items()
                       if rx0 <= cx < rx1 and ry0 <= cy < ry1), "outside")
        counts[region] += 1
        picture.box(region, x0, y0, x1, y1)
    for name, count in counts.items():
        say(f"region {name:<16} {count:6d} cells")

    # Colour the signal wiring by the bus it carries
    kinds = bus_kinds(nets, set(partition_boxes), arguments)
    classes = {"bus": 0, "partition_bus": 0, "other": 0}
    for index, net in enumerate(nets):
        if not net["segments"]:
            continue
        kind = kinds.get(index, "other")
        classes[kind] += 1
        for layer, _width, x0, y0, x1, y1 in net["segments"]:
            half = widths[layer] / 2
            picture.box(kind, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    say(f"wired nets: {classes['bus']} {arguments.bus_name}, {classes['partition_bus']} partition buses, "
        f"{classes['other']} other")

    # Draw the nets of a change on every routing layer, widened, above the rest
    changed = 0
    if arguments.changed:
        with open(arguments.changed) as handle:
            names = {line.strip() for line in handle if line.strip()}
        picture.style("changed", "#00b050")
        for net in read_nets(arguments.def_file, layers=set(arguments.changed_layers)):
            if plain(net["name"]) not in names:
                continue
            changed += 1
            for layer, _width, x0, y0, x1, y1 in net["segments"]:
                half = max(widths[layer] / 2, 0.4)
                picture.box("changed", min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        if changed != len(names):
            raise ReadError(f"{arguments.def_file} wires {changed} of the {len(names)} nets in {arguments.changed}")
        say(f"drew the {changed} nets of {arguments.changed}")

    # Draw the macros, the spare cells and the labels
    for component, name in zip(macros, short_names([c["name"] for c in macros])):
        x0, y0, x1, y1 = instance_box(component, sizes)
        picture.box("macro", x0, y0, x1, y1)
        size = arguments.text * 0.75
        picture.label(name, x1 + 1.5 + 0.5 * text_width(name, size) + 0.4 * size, (y0 + y1) / 2, size)
    draw_spares(picture, spares, sizes, 1.5)
    for name, box in partition_boxes.items():
        picture.frame("outline", *box, 0.9)
        picture.label(plain(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, arguments.text)

    # Write the legend under the die
    size = arguments.text * 0.75
    masters = sorted({c["master"] for c in macros})
    rows = [[("outline", f"partition ({arguments.partition})"),
             ("macro", f"staging macro ({', '.join(masters)})"),
             ("spare", f"spare cells ({len(spares)})")],
            [(None, "own cells by region:")]
            + [(name, f"{name} ({count:,})") for name, count in counts.items() if name != "outside" or count],
            [(None, f"{'/'.join(arguments.signal_layers)} signal wiring:"),
             ("bus", arguments.bus_name),
             ("partition_bus", "partition buses"),
             ("other", "other nets and clocks"),
             ("supply", f"{arguments.supply_layers[0]} to {arguments.supply_layers[-1]} supply straps")]]
    if changed:
        rows.append([("changed", f"{arguments.changed_name} ({changed} nets on "
                                  f"{arguments.changed_layers[0]} to {arguments.changed_layers[-1]}, widened)")])
    lowest = picture.legend(rows, left, bottom - 2.0 * size, right - left, size)
    area = db.DBox(left - 2, lowest + 0.5 * size, right + 2, top + 2)
    return picture, area


def draw_partition(arguments):
    design, sizes, widths = read_inputs(arguments)
    blocks, cells, spares = classify(design, sizes)
    say(f"{len(blocks)} macros, {len(cells)} cells, {len(spares)} spare cells")
    say("reading the signal wiring on " + ", ".join(arguments.signal_layers))
    nets = read_nets(arguments.def_file, layers=set(arguments.signal_layers))
    say("reading the supply straps on " + ", ".join(arguments.supply_layers))
    supplies = read_nets(arguments.def_file, layers=set(arguments.supply_layers), special=True)

    picture = Picture()
    left, bottom, right, top = design["die"]
    picture.style("die", "#ffffff", "#303030")
    picture.style("cell", "#9fc3a0")
    picture.style("macro", "#137a63", "#0b4d3e")
    picture.style("supply", "#9a9a9a", opacity=0.3)
    for layer in arguments.signal_layers:
        colour, opacity = WIRE_COLOURS.get(layer, ("#606060", 0.5))
        picture.style(layer, colour, opacity=opacity)
    picture.style("spare", "#ff00ff", "#a000a0")
    picture.style("macro_text", "#ffffff", text=True)
    picture.style("patch", "#ffffff")
    picture.style("text", "#000000", text=True)
    picture.box("die", left, bottom, right, top)

    # Draw the cells, then the wiring layer by layer
    for component in cells:
        picture.box("cell", *instance_box(component, sizes))
    wired = dict.fromkeys(arguments.signal_layers, 0)
    for net in nets:
        for layer, _width, x0, y0, x1, y1 in net["segments"]:
            half = widths[layer] / 2
            picture.box(layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            wired[layer] += 1
    say("drew wire segments: " + ", ".join(f"{layer} {count}" for layer, count in wired.items()))
    straps = 0
    for net in supplies:
        for layer, width, x0, y0, x1, y1 in net["segments"]:
            half = width / 2
            picture.box("supply", min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            straps += 1
    say(f"drew {straps} supply straps")

    # Draw the macros with their names along them, and the spare cells
    for component, name in zip(blocks, short_names([c["name"] for c in blocks])):
        x0, y0, x1, y1 = instance_box(component, sizes)
        picture.box("macro", x0, y0, x1, y1)
        picture.text("macro_text", name, (x0 + x1) / 2, (y0 + y1) / 2, arguments.text, rotate=y1 - y0 > x1 - x0)
    draw_spares(picture, spares, sizes, 0.8)

    # Write the legend beside the die
    masters = sorted({c["master"] for c in blocks})
    entries = [(None, f"{design['design']}, {right - left:.2f} x {top - bottom:.2f} um"),
               ("macro", f"macro ({', '.join(masters)})"),
               ("cell", "standard cell"),
               ("spare", f"spare cells ({len(spares)})")]
    entries += [(layer, f"{layer} signal wiring") for layer in arguments.signal_layers]
    entries += [("supply", f"{'/'.join(arguments.supply_layers)} supply straps")]
    size = arguments.text
    width = max(text_width(string, size) for _key, string in entries) + 3 * size
    lowest = picture.legend([[entry] for entry in entries], right + 3 * size, top - size, width, size)
    area = db.DBox(left - 2, min(bottom - 2, lowest), right + 4 * size + width, top + 2)
    return picture, area


def main():
    parser = argparse.ArgumentParser(description="Draw a picture of a routed level from its DEF")
    parser.add_argument("level", choices=["top", "partition"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--text", type=float, default=8.0, help="label height in um")
    parser.add_argument("--signal-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--supply-layers", nargs="+", default=["M6", "M7", "M8", "M9"])
    parser.add_argument("--partition", default="rslv_bank", help="master of the partitions at the top")
    parser.add_argument("--bus", nargs="+", default=[], help="ports and instances whose nets form the named bus")
    parser.add_argument("--bus-name", default="bus")
    parser.add_argument("--changed", help="file of nets that a change routed, drawn above the rest")
    parser.add_argument("--changed-name", default="changed nets")
    parser.add_argument("--changed-layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="cell pins that make no net part of a bus")
    parser.add_argument("--through-pins", nargs="*", default=["A", "Y"],
                        help="the pins of the buffers and inverters that a bus is traced through")
    arguments = parser.parse_args()

    try:
        picture, area = (draw_top if arguments.level == "top" else draw_partition)(arguments)
    except (ReadError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"picture: {error}")
    say(f"drawing {arguments.out}")
    try:
        width, height = picture.save(arguments.out, area, arguments.width)
    except RuntimeError as error:
        sys.exit(f"picture: cannot write {arguments.out} ({error})")
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        sys.exit(f"picture: {arguments.out} was not written")
    say(f"wrote {arguments.out}, {width} x {height} px, {os.path.getsize(arguments.out) // 1024} kB")


if __name__ == "__main__":
    main()
