#!/usr/bin/env python3
# Layout picture with cells, tiles and clock trunk

import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Picture layers, well clear of the kit's numbers
OUTLINE_LAYER = db.LayerInfo(1000, 0)
LABEL_LAYER = db.LayerInfo(1001, 0)
TRUNK_LAYER = db.LayerInfo(1002, 0)
LEAF_LAYER = db.LayerInfo(1003, 0)
MARKER_LAYER = db.LayerInfo(1004, 0)
NEW_CELL_LAYER = db.LayerInfo(1005, 0)
BOUNDARY_LAYER = "100/0"

TOP_CELL_COLOUR = 0x7fa7d1
TILE_CELL_COLOUR = 0xb9c3b0
OUTLINE_COLOUR = 0x303030
BACKGROUND_COLOUR = 0xffffff
TRUNK_COLOUR = 0xe01010
LEAF_COLOUR = 0xf4b0b0
NEW_CELL_COLOUR = 0xf08c00

# Sizes in picture pixels
MARGIN_PIXELS = 6
TITLE_PIXELS = 22
LABEL_PIXELS = 15
MARK_PIXELS = 4

# The view's plain sans-serif stroke font
LABEL_FONT = 2


def layer_source(info):
    return f"{info.layer}/{info.datatype}"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a routed level for the documents")
    parser.add_argument("--design", required=True, help="top cell name")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True, help="merged GDS of the same level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs giving the sizes of placed blocks")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--clock-port", default="clk", help="port where the highlighted clock starts")
    parser.add_argument("--stop", default="", help="instances (regular expression) where the clock trace ends")
    parser.add_argument("--gate-cells", default=r"^ICG", help="clock gate cells (regular expression)")
    parser.add_argument("--hide-cells", default=r"^(FILLER|TAPCELL|DECAP)",
                        help="library cells (regular expression) left out of the picture")
    parser.add_argument("--mark-cells", default="",
                        help="instances (regular expression) drawn as dots, such as the cells of an ECO")
    parser.add_argument("--trunk-pixels", type=float, default=3.0, help="drawn width of the clock's branch wires")
    parser.add_argument("--leaf-pixels", type=float, default=1.0,
                        help="drawn width of the clock's leaf and gated wires")
    return parser.parse_args()


# Read block sizes from the LEFs
def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        block = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                block = False
            elif name and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif name and block and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


# Read the die, the blocks, the port and the clock nets from the DEF
def read_def(path, block_names, clock_port, stop, gate):
    design = {"units": 1000, "die": None, "blocks": [], "stops": {}, "gates": set(), "port": None, "nets": {}}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("-"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            if gate.search(words[2]):
                design["gates"].add(words[1])
            keep_block = words[2] in block_names
            keep_stop = stop is not None and stop.search(words[1])
            if not keep_block and not keep_stop:
                continue
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not placed:
                continue
            location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
            if keep_block:
                design["blocks"].append((words[1], words[2], location))
            if keep_stop:
                design["stops"][words[1]] = (words[2], location)
        elif section == "PINS" and words[1] == clock_port:
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if placed:
                design["port"] = (int(placed.group(2)), int(placed.group(3)))
        elif section == "NETS":
            if "+ USE CLOCK" not in text and words[1] != clock_port:
                continue
            header, wiring = split_wiring(words)
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(header))
            design["nets"][words[1]] = {"connections": connections, "wiring": wiring}
    return design


def split_wiring(words):
    for index in range(len(words) - 1):
        if words[index] == "+" and words[index + 1] in WIRE_KEYWORDS:
            return words[:index], words[index + 2:]
    return words, []


# Follow the clock from its port through clock cells to the stop instances
def trace_clock(design, clock_port, stop):
    nets_of_instance = {}
    for name, net in design["nets"].items():
        for instance, _ in net["connections"]:
            nets_of_instance.setdefault(instance, []).append(name)
    port_nets = [name for name, net in design["nets"].items() if ("PIN", clock_port) in net["connections"]]
    if not port_nets:
        raise RuntimeError(f"draw: no net on port {clock_port}")
    traced = set(port_nets)
    gated = set()
    reached_stops = set()
    frontier = list(port_nets)
    while frontier:
        name = frontier.pop()
        for instance, _ in design["nets"][name]["connections"]:
            if instance == "PIN":
                continue
            if stop is not None and stop.search(instance):
                reached_stops.add(instance)
                continue
            for following in nets_of_instance.get(instance, []):
                if following not in traced:
                    traced.add(following)
                    frontier.append(following)
                    if name in gated or instance in design["gates"]:
                        gated.add(following)

    # Draw thin the leaf nets, which reach a cell that drives no clock onwards, and all behind a clock gate
    thin = set(gated)
    for name in traced:
        for instance, _ in design["nets"][name]["connections"]:
            if instance == "PIN" or instance in reached_stops:
                continue
            if sum(1 for other in nets_of_instance[instance] if other in traced) == 1:
                thin.add(name)
                break
    return sorted(traced), sorted(reached_stops), thin


# Turn a net's routed wiring into centre-line segments
def wire_segments(wiring):
    segments = []
    position = 0
    previous = None
    while position < len(wiring):
        word = wiring[position]
        if word == "NEW":
            previous = None
            position += 2
        elif word == "(":
            closing = wiring.index(")", position)
            values = wiring[position + 1:closing]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
            position = closing + 1
        elif word in ("RECT", "VIRTUAL"):
            # A patch or a jump, not a wire: skip its bracket and start afresh after a jump
            closing = wiring.index(")", position)
            if word == "VIRTUAL":
                values = wiring[position + 2:closing]
                previous = (int(values[0]), int(values[1]))
            position = closing + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        else:
            position += 1
    return segments


def orientation_swaps(orientation):
    return orientation in ("E", "W", "FE", "FW")


def label_text(text, height, place, alignment=db.HAlign.HAlignCenter):
    label = db.Text(text, db.Trans(place))
    label.size = round(height)
    label.font = LABEL_FONT
    label.halign = alignment
    label.valign = db.VAlign.VAlignCenter
    return label


def wire_paths(wiring, scale, width):
    for first, second in wire_segments(wiring):
        points = [db.Point(round(first[0] * scale), round(first[1] * scale)),
                  db.Point(round(second[0] * scale), round(second[1] * scale))]
        yield db.Path(points, width, width // 2, width // 2)


def add_layer(view, layer, name, colour, fill=True, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = layer
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    arguments = parse_arguments()
    stop = re.compile(arguments.stop) if arguments.stop else None
    start = time.time()

    # Read the level's DEF and trace its clock
    sizes = read_block_sizes(arguments.lef)
    design = read_def(arguments.def_file, set(sizes), arguments.clock_port, stop, re.compile(arguments.gate_cells))
    if design["die"] is None:
        raise RuntimeError(f"draw: no DIEAREA in {arguments.def_file}")
    traced, reached_stops, thin = trace_clock(design, arguments.clock_port, stop)
    print(f"draw: read {arguments.def_file} in {time.time() - start:.0f} s, {len(design['blocks'])} blocks, "
          f"{len(traced)} clock nets from {arguments.clock_port}, {len(thin)} of them leaves or gated")
    branches = [name for name in traced if name not in thin]
    for name in branches[:12]:
        print(f"draw:   {name}")
    if len(branches) > 12:
        print(f"draw:   and {len(branches) - 12} more branch nets")
    for name in reached_stops:
        print(f"draw: trace ends at {name}")
    if stop is not None and not reached_stops:
        raise RuntimeError(f"draw: the clock trace reached no instance matching {arguments.stop}")

    # Read the GDS and blank the fill and tap cells
    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.design):
        raise RuntimeError(f"draw: no cell {arguments.design} in {arguments.gds}")
    top = layout.cell(arguments.design)
    hidden = re.compile(arguments.hide_cells)
    blanked = 0
    for cell in layout.each_cell():
        if hidden.search(cell.name):
            cell.clear_shapes()
            blanked += 1
    print(f"draw: read {arguments.gds}, blanked {blanked} fill and tap cells")

    # Scale DEF units to the layout's and frame the die with a title strip above it
    scale = 1.0 / (design["units"] * layout.dbu)
    die_box = db.Box(*(round(value * scale) for value in design["die"]))
    pixel = die_box.width() / (arguments.width - 2 * MARGIN_PIXELS)
    picture_box = die_box.enlarged(round(MARGIN_PIXELS * pixel))
    picture_box.top += round(TITLE_PIXELS * pixel)
    height = round(picture_box.height() / pixel)
    outline = layout.layer(OUTLINE_LAYER)
    label = layout.layer(LABEL_LAYER)
    trunk = layout.layer(TRUNK_LAYER)
    leaf = layout.layer(LEAF_LAYER)
    marker = layout.layer(MARKER_LAYER)

    # Draw the die and every block outline with its name
    top.shapes(outline).insert(die_box)
    title_place = db.Point(die_box.left, die_box.top + round((TITLE_PIXELS / 2 + MARGIN_PIXELS) * pixel))
    top.shapes(label).insert(label_text(arguments.design, LABEL_PIXELS * pixel, title_place, db.HAlign.HAlignLeft))
    for instance, master, (x, y, orientation) in design["blocks"]:
        width, length = sizes[master]
        if orientation_swaps(orientation):
            width, length = length, width
        corner = db.Point(round(x * scale), round(y * scale))
        box = db.Box(corner.x, corner.y, corner.x + round(width / layout.dbu), corner.y + round(length / layout.dbu))
        top.shapes(outline).insert(box)
        top.shapes(label).insert(label_text(instance, LABEL_PIXELS * pixel, box.center()))

    # Draw the clock's branch and leaf wires
    segment_count = 0
    for name in traced:
        if name in thin:
            layer, width = leaf, round(arguments.leaf_pixels * pixel)
        else:
            layer, width = trunk, round(arguments.trunk_pixels * pixel)
        for path in wire_paths(design["nets"][name]["wiring"], scale, width):
            top.shapes(layer).insert(path)
            segment_count += 1
    if segment_count == 0:
        raise RuntimeError("draw: the traced clock nets carry no routed wires")

    # Mark the clock port and the instances where the trace ends
    centres = []
    if design["port"]:
        centres.append(design["port"])
    for instance in reached_stops:
        master, (x, y, orientation) = design["stops"][instance]
        box = layout.cell(master).bbox() if layout.has_cell(master) else db.Box()
        width, length = box.width(), box.height()
        if orientation_swaps(orientation):
            width, length = length, width
        centres.append((x + width / scale / 2, y + length / scale / 2))
    mark = round(MARK_PIXELS * pixel)
    for x, y in centres:
        centre = db.Point(round(x * scale), round(y * scale))
        top.shapes(marker).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
    print(f"draw: {segment_count} clock wire segments, {len(centres)} marks")

    # Dot each marked cell, larger than the cell so that it shows at this scale
    new_cells = layout.layer(NEW_CELL_LAYER)
    if arguments.mark_cells:
        wanted = re.compile(arguments.mark_cells)
        placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        dot = round(MARK_PIXELS * pixel / 2)
        marked = 0
        with open(arguments.def_file) as handle:
            for line in handle:
                match = placed.match(line)
                if match and wanted.search(match.group(1)):
                    centre = db.Point(round(int(match.group(2)) * scale), round(int(match.group(3)) * scale))
                    top.shapes(new_cells).insert(db.Box(centre.x - dot, centre.y - dot, centre.x + dot, centre.y + dot))
                    marked += 1
        if marked == 0:
            raise RuntimeError(f"draw: no instance matches {arguments.mark_cells}")
        print(f"draw: {marked} cells marked")

    # Show cell outlines, block outlines, names and the clock, leaving every metal out
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND_COLOUR:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{OUTLINE_COLOUR:06x}")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    # Cells one level down are the design's own, and those deeper belong to its blocks
    own_colour = TOP_CELL_COLOUR if design["blocks"] else TILE_CELL_COLOUR
    add_layer(view, BOUNDARY_LAYER + " #2..", "block cells", TILE_CELL_COLOUR)
    add_layer(view, BOUNDARY_LAYER + " #1..2", "own cells", own_colour)
    add_layer(view, layer_source(LEAF_LAYER), "clock leaves", LEAF_COLOUR)
    add_layer(view, layer_source(TRUNK_LAYER), "clock branches", TRUNK_COLOUR)
    add_layer(view, layer_source(MARKER_LAYER), "marks", TRUNK_COLOUR, fill=False, width=2)
    add_layer(view, layer_source(NEW_CELL_LAYER), "marked cells", NEW_CELL_COLOUR)
    add_layer(view, layer_source(OUTLINE_LAYER), "outlines", OUTLINE_COLOUR, fill=False, width=2)
    # The view dots each text's origin in the layer's colour, so the names' layer takes the background colour
    # and the text colour comes from the view's setting
    add_layer(view, layer_source(LABEL_LAYER), "names", BACKGROUND_COLOUR)
    view.max_hier()

    # Write the picture
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 0, 0,
                                 picture_box.to_dtype(layout.dbu), False)
    print(f"draw: wrote {arguments.output}, {arguments.width} x {height} px, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        print(error, file=sys.stderr)
        sys.exit(1)
