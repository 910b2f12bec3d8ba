#!/usr/bin/env python3
# Static drop map of one level

import argparse
import math
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")

# Picture layers, well clear of the kit's numbers
OUTLINE_LAYER = db.LayerInfo(1000, 0)
LABEL_LAYER = db.LayerInfo(1001, 0)
BLOCK_LAYER = db.LayerInfo(1002, 0)
FIRST_STEP_LAYER = 2000

BACKGROUND_COLOUR = 0xffffff
OUTLINE_COLOUR = 0x303030
BLOCK_COLOUR = 0xe4e4e4

# Low drop in blue, high in red
PALETTE = [0x2c7bb6, 0x00a6ca, 0x7fd3c8, 0xd7efb0, 0xffffbf, 0xfee090, 0xfdae61, 0xf46d43, 0xd7191c]

# Sizes in picture pixels
MARGIN_PIXELS = 8
TITLE_PIXELS = 26
PANEL_LABEL_PIXELS = 22
BAR_PIXELS = 12
SCALE_LABEL_PIXELS = 16
TEXT_PIXELS = 13
BIN_PIXELS = 3
MARK_PIXELS = 7

# The view's plain sans-serif stroke font
LABEL_FONT = 2


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the static drop of one level at its cells' supply pins")
    parser.add_argument("--design", required=True, help="level name")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the tiles")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs giving the sizes of placed blocks")
    parser.add_argument("--vdd", required=True, help="node voltages of VDD (CSV)")
    parser.add_argument("--vss", required=True, help="node voltages of VSS (CSV)")
    parser.add_argument("--supply", type=float, required=True, help="VDD supply in volts")
    parser.add_argument("--title", required=True, help="text above the maps")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    return parser.parse_args()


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


# Read the die and the placed blocks, and stop after the components
def read_def(path, sizes):
    units = 1000
    die = None
    blocks = []
    in_components = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            values = [int(value) for value in stripped.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = [value / units for value in (min(values[0::2]), min(values[1::2]), max(values[0::2]),
                                               max(values[1::2]))]
        elif stripped.startswith("COMPONENTS"):
            in_components = True
        elif stripped.startswith("END COMPONENTS"):
            break
        elif in_components and stripped.startswith("-"):
            words = stripped.split()
            if words[2] in sizes and ("PLACED" in words or "FIXED" in words):
                index = words.index("(")
                x, y = int(words[index + 1]) / units, int(words[index + 2]) / units
                width, height = sizes[words[2]]
                if words[index + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((words[1], (x, y, x + width, y + height)))
    if die is None:
        raise RuntimeError(f"draw: no DIEAREA in {path}")
    return die, blocks


# Read each terminal's drop from the solver's node voltages
def read_drops(path, reference):
    drops = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"] or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise RuntimeError(f"draw: {path} does not start with the solver's voltage columns")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise RuntimeError(f"draw: {path}: cannot parse '{line.strip()}'")
            drops.append((fields[0], float(fields[3]), float(fields[4]), abs(reference - float(fields[5])) * 1000))
    if not drops:
        raise RuntimeError(f"draw: {path} holds no node")
    return drops


# Pick a round step that gives six to twelve steps up to the worst drop
def colour_steps(worst):
    for exponent in range(-3, 4):
        for mantissa in (1, 2, 2.5, 5):
            step = mantissa * 10 ** exponent
            count = math.ceil(worst / step - 1e-9)
            if count <= 12:
                return step, max(count, 1)
    raise RuntimeError(f"draw: no colour scale for a drop of {worst} mV")


def blend(low, high, share):
    channels = []
    for shift in (16, 8, 0):
        first, second = (low >> shift) & 0xff, (high >> shift) & 0xff
        channels.append(round(first + (second - first) * share))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def step_colour(index, count):
    position = index / max(count - 1, 1) * (len(PALETTE) - 1)
    lower = min(int(position), len(PALETTE) - 2)
    return blend(PALETTE[lower], PALETTE[lower + 1], position - lower)


def label_text(text, height, place, alignment=db.HAlign.HAlignCenter):
    label = db.Text(text, db.Trans(place))
    label.size = round(height)
    label.font = LABEL_FONT
    label.halign = alignment
    label.valign = db.VAlign.VAlignCenter
    return label


def add_layer(view, layer, name, colour, fill=True, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer.layer}/{layer.datatype}"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Name the picture's maker in a text chunk after the header
def add_png_text(path, key, value):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise RuntimeError(f"draw: {path} is not a PNG")
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    arguments = parse_arguments()
    start = time.time()

    # Read the die, the tiles and both rails
    sizes = read_block_sizes(arguments.lef)
    die, blocks = read_def(arguments.def_file, sizes)
    block_names = {name for name, _ in blocks}
    drops = {"VDD": read_drops(arguments.vdd, arguments.supply), "VSS": read_drops(arguments.vss, 0.0)}
    worst = {rail: max(drop for _, _, _, drop in drops[rail]) for rail in RAILS}
    step, count = colour_steps(max(worst.values()))
    print(f"draw: {arguments.design} die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(blocks)} blocks, "
          f"{len(drops['VDD'])} VDD and {len(drops['VSS'])} VSS nodes, worst {worst['VDD']:.3f} and "
          f"{worst['VSS']:.3f} mV, {count} steps of {step:g} mV, read in {time.time() - start:.0f} s")

    # Set the panels side by side for a tall die and one above the other for a wide one
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    side_by_side = die_height / die_width >= 0.8
    columns = 2 if side_by_side else 1
    panel_pixels = (arguments.width - (columns + 1) * MARGIN_PIXELS) / columns
    pixel = die_width / panel_pixels
    panel_height = die_height / pixel
    bar_top = MARGIN_PIXELS + SCALE_LABEL_PIXELS + BAR_PIXELS
    panel_bottom = bar_top + MARGIN_PIXELS
    if side_by_side:
        origins = {"VDD": (MARGIN_PIXELS, panel_bottom), "VSS": (2 * MARGIN_PIXELS + panel_pixels, panel_bottom)}
        panels_top = panel_bottom + panel_height + PANEL_LABEL_PIXELS
    else:
        origins = {"VSS": (MARGIN_PIXELS, panel_bottom),
                   "VDD": (MARGIN_PIXELS, panel_bottom + panel_height + PANEL_LABEL_PIXELS)}
        panels_top = panel_bottom + 2 * (panel_height + PANEL_LABEL_PIXELS)
    height = round(panels_top + TITLE_PIXELS)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.design)
    outline = layout.layer(OUTLINE_LAYER)
    label = layout.layer(LABEL_LAYER)
    block_layer = layout.layer(BLOCK_LAYER)
    step_layers = [layout.layer(db.LayerInfo(FIRST_STEP_LAYER + index, 0)) for index in range(count)]

    def point(x_pixels, y_pixels):
        return db.Point(round(x_pixels * pixel / layout.dbu), round(y_pixels * pixel / layout.dbu))

    def text_height(pixels):
        return pixels * pixel / layout.dbu

    def step_of(drop):
        return min(int(drop / step), count - 1)

    top.shapes(label).insert(label_text(arguments.title, text_height(TEXT_PIXELS),
                                        point(MARGIN_PIXELS, panels_top + TITLE_PIXELS / 2),
                                        db.HAlign.HAlignLeft))

    # Bin each rail's terminals and fill each bin with the colour of its worst drop
    bin_size = BIN_PIXELS * pixel
    for rail in RAILS:
        left, bottom = origins[rail]
        worst_bin = {}
        markers = []
        for instance, x, y, drop in drops[rail]:
            if instance in block_names:
                markers.append((x, y, drop))
                continue
            key = (int((x - die[0]) / bin_size), int((y - die[1]) / bin_size))
            if drop > worst_bin.get(key, -1.0):
                worst_bin[key] = drop
        regions = [db.Region() for _ in range(count)]
        for (column, row), drop in worst_bin.items():
            corner = point(left + column * BIN_PIXELS, bottom + row * BIN_PIXELS)
            regions[step_of(drop)].insert(db.Box(corner, point(left + (column + 1) * BIN_PIXELS,
                                                                bottom + (row + 1) * BIN_PIXELS)))
        for index, region in enumerate(regions):
            top.shapes(step_layers[index]).insert(region.merged())

        # Frame the die and the tiles, and mark each tile's supply terminal with its own drop
        top.shapes(outline).insert(db.Box(point(left, bottom), point(left + panel_pixels, bottom + panel_height)))
        for _, (x0, y0, x1, y1) in blocks:
            box = db.Box(point(left + (x0 - die[0]) / pixel, bottom + (y0 - die[1]) / pixel),
                         point(left + (x1 - die[0]) / pixel, bottom + (y1 - die[1]) / pixel))
            top.shapes(block_layer).insert(box)
            top.shapes(outline).insert(box)
        for x, y, drop in markers:
            centre_x, centre_y = left + (x - die[0]) / pixel, bottom + (y - die[1]) / pixel
            box = db.Box(point(centre_x - MARK_PIXELS / 2, centre_y - MARK_PIXELS / 2),
                         point(centre_x + MARK_PIXELS / 2, centre_y + MARK_PIXELS / 2))
            top.shapes(step_layers[step_of(drop)]).insert(box)
            top.shapes(outline).insert(box)
        caption = f"{rail}, worst {worst[rail]:.2f} mV"
        if markers:
            caption += ", squares at tile supply terminals"
        top.shapes(label).insert(label_text(caption, text_height(TEXT_PIXELS),
                                            point(left, bottom + panel_height + PANEL_LABEL_PIXELS / 2),
                                            db.HAlign.HAlignLeft))
        print(f"draw: {rail} {len(worst_bin)} bins of {bin_size:.2f} um, {len(markers)} tile terminals")

    # Draw the colour scale in mV under the maps
    unit_pixels = 36
    bar_width = (arguments.width - 2 * MARGIN_PIXELS - unit_pixels) / count
    label_every = 1 if count <= 8 else 2
    for index in range(count):
        x = MARGIN_PIXELS + index * bar_width
        box = db.Box(point(x, bar_top - BAR_PIXELS), point(x + bar_width, bar_top))
        top.shapes(step_layers[index]).insert(box)
        top.shapes(outline).insert(box)
    for index in range(0, count + 1, label_every):
        place = point(MARGIN_PIXELS + index * bar_width, MARGIN_PIXELS + SCALE_LABEL_PIXELS / 2)
        top.shapes(label).insert(label_text(f"{index * step:g}", text_height(TEXT_PIXELS - 1), place))
    top.shapes(label).insert(label_text("mV", text_height(TEXT_PIXELS), point(
        arguments.width - MARGIN_PIXELS - unit_pixels / 2, bar_top - BAR_PIXELS / 2)))

    # Show the steps, outlines and text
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
    # Later layers are painted over earlier ones, so the tiles go first and their terminals' marks over them
    add_layer(view, BLOCK_LAYER, "tiles", BLOCK_COLOUR)
    for index in range(count):
        add_layer(view, db.LayerInfo(FIRST_STEP_LAYER + index, 0), f"{index * step:g} mV", step_colour(index, count))
    add_layer(view, OUTLINE_LAYER, "outlines", OUTLINE_COLOUR, fill=False)
    # The view dots each text's origin in the layer's colour, so the text layer takes the background colour
    add_layer(view, LABEL_LAYER, "text", BACKGROUND_COLOUR)
    view.max_hier()

    # Write the picture
    picture_box = db.DBox(0, 0, arguments.width * pixel, height * pixel)
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 0, 0, picture_box, False)
    add_png_text(arguments.output, "Software", "scripts/draw_drop_map.py (make ir-record)")
    print(f"draw: wrote {arguments.output}, {arguments.width} x {height} px, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, ValueError) as error:
        print(error, file=sys.stderr)
        sys.exit(1)
