import argparse
import re

import klayout.db as db
import klayout.lay as lay

# LAYER STYLE
# The kit's layer file paints every metal in a near-white pastel, so the colours are set here.
STYLES = {
    "19/0": ("#7a8aa0", 0),
    "20/0": ("#3cb44b", 5),
    "21/0": ("#ffffff", 0),
    "25/0": ("#ffe119", 0),
    "30/0": ("#f58231", 9),
    "35/0": ("#ff5ac8", 0),
    "40/0": ("#4f8cff", 2),
    "45/0": ("#ffffff", 0),
    "50/0": ("#c050f0", 13),
    "55/0": ("#ffffff", 0),
    "60/0": ("#bfef45", 5),
    "65/0": ("#ffffff", 0),
    "70/0": ("#e6194b", 9),
    "100/0": ("#d0d0d0", 1),
}
DEFAULT_LAYERS = ["19/0", "20/0", "21/0", "25/0", "30/0", "35/0", "40/0"]
OUTLINE = (1000, 0)
LABEL_BACK = (1001, 0)
LABEL = (1002, 0)
LABEL_PIXELS = 14
LABEL_FONT = 2  # a sans-serif stroke font with lower case
CHARACTER_WIDTH = 0.85  # in text heights
LINE_HEIGHT = 1.6


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    placements = []
    section = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*numbers[:4])
            elif line.startswith("COMPONENTS"):
                section = [line]
            elif section:
                section.append(line)
                if line.startswith("END COMPONENTS"):
                    break

    # Placement point is the lower left of the oriented outline.
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for entry in "".join(section).split(";"):
        match = component.search(entry)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        placements.append((name.replace("\\", ""), db.DBox(x, y, x + width, y + height)))
    return die, placements


def add_label(layout, top, name, box, text_height):
    lines = [part + "." for part in name.split(".")]
    lines[-1] = lines[-1][:-1]
    columns = max(len(line) for line in lines)
    natural = (columns * CHARACTER_WIDTH, len(lines) * LINE_HEIGHT)

    # Upright or along the long side, whichever gives the larger text
    upright = min(text_height, 0.9 * box.width() / natural[0], 0.9 * box.height() / natural[1])
    turned = min(text_height, 0.9 * box.height() / natural[0], 0.9 * box.width() / natural[1])
    size = max(upright, turned)
    pad = 0.4 * size
    extent = db.DBox(0, 0, natural[0] * size, natural[1] * size).enlarged(pad)

    labels = top.shapes(layout.layer(*LABEL))
    for row, line in enumerate(lines):
        baseline = (row + 1) * LINE_HEIGHT * size - 0.4 * size
        if turned > upright:
            origin = db.DTrans(db.DTrans.R90, db.DVector(box.left + pad + baseline, box.top - pad - natural[0] * size))
        else:
            origin = db.DTrans(db.DVector(box.left + pad, box.top - pad - baseline))
        labels.insert(db.DText(line, origin, size, LABEL_FONT))

    # Dark patch under the name so that it reads over wiring
    if turned > upright:
        patch = db.DBox(box.left, box.top - extent.width(), box.left + extent.height(), box.top)
    else:
        patch = db.DBox(box.left, box.top - extent.height(), box.left + extent.width(), box.top)
    top.shapes(layout.layer(*LABEL_BACK)).insert(patch)


def layer_node(source, frame, fill, pattern, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF whose macros are outlined")
    parser.add_argument("--show", nargs="+", default=[], metavar="LAYER", help="layer/datatype to add")
    parser.add_argument("--hide", nargs="+", default=[], metavar="LAYER", help="layer/datatype to leave out")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="area in um, else the die")
    parser.add_argument("--width", type=int, help="picture width in pixels")
    parser.add_argument("--resolution", type=float, help="um per pixel")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die, placements = read_def(args.def_file, macro_sizes(args.lef))

    # PICTURE SIZE
    area = db.DBox(*args.window) if args.window else die
    if args.width:
        resolution = area.width() / args.width
    elif args.resolution:
        resolution = args.resolution
    else:
        parser.error("give --width or --resolution")
    width = round(area.width() / resolution)
    height = round(area.height() / resolution)

    # MACRO OUTLINES AND NAMES
    outlines = top.shapes(layout.layer(*OUTLINE))
    outlines.insert(die)
    for name, box in placements:
        outlines.insert(box)
        add_label(layout, top, name, box, LABEL_PIXELS * resolution)

    # LAYERS
    layers = [layer for layer in DEFAULT_LAYERS + args.show if layer not in args.hide]
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("drawing-workers", str(args.threads))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Later entries are drawn on top.
    for layer in sorted(dict.fromkeys(layers), key=lambda key: int(key.split("/")[0])):
        colour, pattern = STYLES.get(layer, ("#ffffff", 0))
        colour = int(colour[1:], 16)
        view.insert_layer(view.end_layers(), layer_node(layer, colour, colour, pattern))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % OUTLINE, 0xffffff, 0xffffff, 1, 2))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % LABEL_BACK, 0x000000, 0x000000, 0))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % LABEL, 0xffffff, 0xffffff, 0))

    view.save_image_with_options(args.out, width, height, 0, 1, 0, area, False)


if __name__ == "__main__":
    main()
