#!/usr/bin/env python3
# =============================================================================
# spare_image.py           Picture of the spare pool on a routed layout
# =============================================================================
"""Draws a routed layout with its spare clusters and the spares that each
metal-only ECO took, with a close view of each ECO's spares below it."""

import argparse
import re
import struct
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^(spare_\d+)_(\w+?)_\d+$")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# -----------------------------------------------------------------------------
# Colours and sizes
# -----------------------------------------------------------------------------
BACKGROUND = 0xffffff
WIRE_COLOURS = {"met1": 0xd5dbe8, "met2": 0xdcd3e3, "met3": 0xd3e3d8, "met4": 0xe6e1c8}
MACRO_COLOUR = 0xa7afbb
CLUSTER_COLOUR = 0x1f3a93
FREE_COLOUR = 0x6f8fe0
ECO_COLOURS = [0xf07800, 0xd0007a, 0x008a3a]
TEXT_COLOUR = 0x111111

# The marks are sized in pixels, so that they read at the picture's width.
CLUSTER_PIXELS = 9
TAKEN_PIXELS = 15
TAKEN_STEP_PIXELS = 5
FREE_MARK_PIXELS = 4
TAKEN_MARK_PIXELS = 8
HEADING_PIXELS = 26
LEGEND_PIXELS = 34
LABEL_PIXELS = 14
CHARACTER_PIXELS = 7
CLOSE_PIXELS = 420
GAP_PIXELS = 8
CLOSE_MARGIN_UM = 25.0


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_spares(path):
    """Cell and lower left corner of every spare in DEF units, the units and the die."""
    spares = {}
    units = None
    die = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "spare_" in line:
                match = COMPONENT.match(line)
                if match and SPARE.match(match.group(1)):
                    spares[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not spares or units is None or die is None:
        sys.exit(f"spare_image.py: {path} has no spares, units or die")
    return spares, units, die


def read_macros(paths):
    """Size of every LEF macro, and the names of the blocks."""
    sizes = {}
    blocks = set()
    cell = None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                cell = fields[1]
            elif cell and fields[:1] == ["SIZE"]:
                sizes[cell] = (float(fields[1]), float(fields[3]))
            elif cell and fields[:2] == ["CLASS", "BLOCK"]:
                blocks.add(cell)
    return sizes, blocks


def read_taken(path):
    taken = []
    for line in open(path):
        fields = line.split()
        if len(fields) > 2 and not fields[0].startswith("#") and SPARE.match(fields[2]):
            taken.append(fields[2])
    if not taken:
        sys.exit(f"spare_image.py: {path} lists no spares")
    return taken


def load_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_fills = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def square(centre, size):
    half = size / 2
    return db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def grown(box, size):
    """The box, widened about its centre to at least size in each direction."""
    centre = box.center()
    half_x = max(box.width(), size) / 2
    half_y = max(box.height(), size) / 2
    return db.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y)


def fitted(box, width, height):
    """The box, widened about its centre to the aspect of a panel."""
    centre = box.center()
    scale = max(box.width() / width, box.height() / height)
    return db.DBox(centre.x - scale * width / 2, centre.y - scale * height / 2,
                   centre.x + scale * width / 2, centre.y + scale * height / 2)


def show(view, styles):
    """Layers to draw, bottom first: (index, colour, frame, dither, width)."""
    view.clear_layers()
    for index, colour, frame, dither, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)


def compose(rows, width):
    """One picture from rows of panels, each row a list of pixel buffers."""
    white = struct.pack("<I", 0xff000000 | BACKGROUND)
    data = bytearray()
    height = 0
    for index, panels in enumerate(rows):
        if index:
            data += white * width * GAP_PIXELS
            height += GAP_PIXELS
        panel_height = max(panel.height() for panel in panels)
        raws = [panel.to_bytes()[8:] for panel in panels]
        for y in range(panel_height):
            line = bytearray()
            for panel, raw in zip(panels, raws):
                if line:
                    line += white * GAP_PIXELS
                if y < panel.height():
                    line += raw[y * panel.width() * 4:(y + 1) * panel.width() * 4]
                else:
                    line += white * panel.width()
            data += line + white * (width - len(line) // 4)
        height += panel_height
    return lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + bytes(data))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco", nargs=3, action="append", default=[], metavar=("LABEL", "TITLE", "SPARES"),
                        help="an ECO in order, with a title and its list of spares taken")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares, units, die = read_spares(args.def_file)
    sizes, blocks = read_macros(args.lef)
    layout = load_layout(args.def_file, args.lef)
    top = layout.top_cell()
    um = 1.0 / units
    die_box = db.DBox(die[0] * um, die[1] * um, die[2] * um, die[3] * um)
    um_per_pixel = die_box.width() / args.width

    def spare_box(name):
        cell, x, y = spares[name]
        width, height = sizes.get(cell, (2.0, 2.72))
        return db.DBox(x * um, y * um, x * um + width, y * um + height)

    def new_layer(number):
        return layout.layer(db.LayerInfo(number, 0))

    clusters = {}
    for name in spares:
        cluster = SPARE.match(name).group(1)
        clusters[cluster] = clusters[cluster] + spare_box(name) if cluster in clusters else spare_box(name)

    ecos = []
    for label, title, path in args.eco:
        names = read_taken(path)
        unknown = [name for name in names if name not in spares]
        if unknown:
            sys.exit(f"spare_image.py: {unknown[0]} of {path} is not a spare of {args.def_file}")
        ecos.append({"label": label, "title": title, "names": names})
    taken = {name for eco in ecos for name in eco["names"]}

    # -------------------------------------------------------------------------
    # Layers of the marks
    # -------------------------------------------------------------------------
    macro_layer = new_layer(899)
    for instance in top.each_inst():
        if instance.cell.name in blocks:
            top.shapes(macro_layer).insert(instance.dbbox())
    cluster_layer = new_layer(900)
    free_layer = new_layer(901)
    text_layer = new_layer(902)
    for box in clusters.values():
        top.shapes(cluster_layer).insert(grown(box, CLUSTER_PIXELS * um_per_pixel))

    # Each ECO: a square on every cluster it took from, smaller for each
    # later ECO so that both show on a shared cluster, and its spares
    for index, eco in enumerate(ecos):
        eco["colour"] = ECO_COLOURS[index % len(ECO_COLOURS)]
        eco["cluster_layer"] = new_layer(910 + index)
        eco["spare_layer"] = new_layer(920 + index)
        size = (TAKEN_PIXELS - TAKEN_STEP_PIXELS * index) * um_per_pixel
        used = sorted({SPARE.match(name).group(1) for name in eco["names"]})
        eco["clusters"] = used
        for cluster in used:
            top.shapes(eco["cluster_layer"]).insert(square(clusters[cluster].center(), size))
        eco["box"] = db.DBox()
        for name in eco["names"]:
            eco["box"] += spare_box(name)

    # Legend in a band below the die, and room above it for the labels of
    # the close views' frames
    band = LEGEND_PIXELS * um_per_pixel
    view_box = db.DBox(die_box.left, die_box.bottom - band, die_box.right,
                       die_box.top + LABEL_PIXELS * um_per_pixel)
    row_y = die_box.bottom - band / 2
    x = die_box.left + 10 * um_per_pixel
    entries = [(cluster_layer, "spare cluster, 22 spares and a tie")]
    entries += [(eco["cluster_layer"], f"{eco['label']}: {eco['title']}, {len(eco['names'])} spares taken")
                for eco in ecos]
    for layer, text in entries:
        top.shapes(layer).insert(square(db.DPoint(x + 6 * um_per_pixel, row_y), 11 * um_per_pixel))
        label = db.DText(text, db.DTrans(db.DVector(x + 18 * um_per_pixel, row_y - 4 * um_per_pixel)))
        top.shapes(text_layer).insert(label)
        x += (len(text) * CHARACTER_PIXELS + 60) * um_per_pixel

    # -------------------------------------------------------------------------
    # Overview
    # -------------------------------------------------------------------------
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")

    wires = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in WIRE_COLOURS:
            wires.append((index, WIRE_COLOURS[name], None, 0, 1))

    frame_layers = []
    for index, eco in enumerate(ecos):
        eco["frame_layer"] = new_layer(930 + index)
        frame_layers.append((eco["frame_layer"], eco["colour"], None, 1, 2))
    overview_styles = [(macro_layer, MACRO_COLOUR, None, 0, 1)] + wires
    overview_styles += [(cluster_layer, CLUSTER_COLOUR, None, 1, 2)]
    overview_styles += [(eco["cluster_layer"], eco["colour"], 0x000000, 0, 1) for eco in ecos]
    overview_styles += frame_layers + [(text_layer, TEXT_COLOUR, None, 0, 1)]

    # -------------------------------------------------------------------------
    # Close views, one for each ECO, framed on the overview
    # -------------------------------------------------------------------------
    count = max(len(ecos), 1)
    close_width = (args.width - GAP_PIXELS * (count - 1)) // count
    for index, eco in enumerate(ecos):
        area = fitted(eco["box"].enlarged(CLOSE_MARGIN_UM, CLOSE_MARGIN_UM), close_width,
                      CLOSE_PIXELS - HEADING_PIXELS)
        close_scale = area.width() / close_width
        area = db.DBox(area.left, area.bottom, area.right, area.top + HEADING_PIXELS * close_scale)
        eco["area"] = area
        eco["scale"] = close_scale
        top.shapes(eco["frame_layer"]).insert(area)
        corner = db.DTrans(db.DVector(area.left, area.top + 3 * um_per_pixel))
        top.shapes(text_layer).insert(db.DText(eco["label"], corner))
        close_text_layer = eco["text_layer"] = new_layer(950 + index)
        sources = len(eco["clusters"])
        heading = (f"{eco['label']}: {eco['title']}, {len(eco['names'])} spares from {sources} "
                   + ("cluster" if sources == 1 else "clusters"))
        top.shapes(close_text_layer).insert(db.DText(heading, db.DTrans(db.DVector(
            area.left + 8 * close_scale, area.top - 16 * close_scale))))
        for cluster in eco["clusters"]:
            box = clusters[cluster]
            top.shapes(close_text_layer).insert(db.DText(cluster, db.DTrans(db.DVector(
                box.left, box.top + 3 * close_scale))))

    show(view, overview_styles)
    height = round(args.width * view_box.height() / view_box.width())
    overview = view.get_pixels_with_options(args.width, height, 1, 1, 0, view_box)

    # Spares are drawn a few pixels wide at least, however far the view
    # reaches.
    panels = []
    for eco in ecos:
        layout.clear_layer(free_layer)
        for name in spares:
            if name not in taken:
                top.shapes(free_layer).insert(grown(spare_box(name), FREE_MARK_PIXELS * eco["scale"]))
        for other in ecos:
            shapes = top.shapes(other["spare_layer"])
            shapes.clear()
            for name in other["names"]:
                shapes.insert(grown(spare_box(name), TAKEN_MARK_PIXELS * eco["scale"]))
        close_styles = wires + [(cluster_layer, CLUSTER_COLOUR, None, 1, 2)]
        close_styles += [(free_layer, FREE_COLOUR, None, 0, 1)]
        close_styles += [(other["spare_layer"], other["colour"], 0x000000, 0, 1) for other in ecos]
        close_styles += [(eco["text_layer"], TEXT_COLOUR, None, 0, 1)]
        show(view, close_styles)
        panels.append(view.get_pixels_with_options(close_width, CLOSE_PIXELS, 1, 1, 0, eco["area"]))

    rows = [[overview]] + ([panels] if panels else [])
    compose(rows, args.width).write_png(args.out)
    taken_counts = "".join(f", {eco['label']} {len(eco['names'])}" for eco in ecos)
    print(f"spare_image.py: {len(clusters)} clusters, {len(spares)} spares{taken_counts}, {args.out}")


if __name__ == "__main__":
    main()
