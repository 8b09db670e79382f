#!/usr/bin/env python3
"""Unit picture"""

import colorsys
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600          # image width in pixels
LEGEND = 410          # pixels right of the die kept for the legend
OVERSAMPLING = 3      # sub-pixels per pixel along each axis
TOP_LEVEL = "-"       # unit field of top-level and clock tree instances
TOP_LABEL = "top level and clock tree"
TOP_COLOUR = 0xa8a8a8

# Well-separated colours, given to the units in name order so that a unit
# keeps its colour from one run or stage to the next
PALETTE = [
    0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324,
    0xbfef45, 0x000075, 0xffd500, 0x469990, 0x800000, 0xfa9fb5, 0x808000, 0x9d8df1,
    0x303030, 0x00e0a0,
]


class ListingError(Exception):
    pass


def parse(path):
    """Return die, core and the instances [(unit, box, macro, name)] of a listing."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ListingError(f"cannot read the listing: {error}")
    boxes = {}
    instances = []
    number = r"-?\d+(?:\.\d+)?"

    def box(fields, where):
        for field in fields:
            if not re.fullmatch(number, field):
                raise ListingError(f"{where}: '{field}' is not a coordinate in um")
        x0, y0, x1, y1 = map(float, fields)
        if x0 > x1 or y0 > y1:
            raise ListingError(f"{where}: box {' '.join(fields)} has its corners swapped")
        return db.DBox(x0, y0, x1, y1)

    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise ListingError(f"{path}: the listing is empty")
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if line.startswith("#"):
            continue
        fields = line.split(" ")
        kind = fields[0]
        if kind in ("die", "core") and len(fields) == 5:
            if kind in boxes:
                raise ListingError(f"{where}: second {kind} line")
            boxes[kind] = box(fields[1:], where)
        elif kind == "inst" and len(fields) == 8 and fields[1] and fields[7]:
            if fields[6] not in ("0", "1"):
                raise ListingError(f"{where}: macro flag '{fields[6]}' is neither 0 nor 1")
            instances.append((fields[1], box(fields[2:6], where), fields[6] == "1", fields[7]))
        elif not line.strip():
            raise ListingError(f"{where}: empty line")
        else:
            raise ListingError(f"{where}: malformed line, expected 'die|core XMIN YMIN XMAX YMAX' "
                               f"or 'inst UNIT XMIN YMIN XMAX YMAX 0|1 NAME': {line[:120]!r}")
    for kind in ("die", "core"):
        if kind not in boxes:
            raise ListingError(f"{path}: no {kind} line")
    if boxes["die"].width() <= 0 or boxes["die"].height() <= 0:
        raise ListingError(f"{path}: the die box is empty")
    if not instances:
        raise ListingError(f"{path}: no instances")
    return boxes["die"], boxes["core"], instances


def split_path(name):
    """Split a hierarchical name at its unescaped slashes."""
    return re.findall(r"(?:[^\\/]|\\.)+", name)


def short_name(name):
    """u_linebuf_l/left.u_lb_l2/u_macro gives u_lb_l2: the macro's parent scope."""
    parts = split_path(name)
    scope = parts[-2] if len(parts) > 1 else parts[-1]
    return scope.split(".")[-1].replace("\\", "")


def colours(units):
    """Palette colours in unit name order, golden-angle hues past it, the top level grey."""
    result = {TOP_LEVEL: TOP_COLOUR}
    for rank, unit in enumerate(sorted(u for u in units if u != TOP_LEVEL)):
        if rank < len(PALETTE):
            result[unit] = PALETTE[rank]
        else:
            r, g, b = colorsys.hsv_to_rgb((rank * 0.618034) % 1.0, 0.85, 0.8)
            result[unit] = (int(r * 255) << 16) | (int(g * 255) << 8) | int(b * 255)
    return result


def text(string, x, y, size, centred=False):
    """A text of the given height in um at x, y, centred or left-aligned."""
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    return label


def draw(die, core, instances, png, title):
    units = sorted({unit for unit, _, _, _ in instances}, key=lambda u: (u == TOP_LEVEL, u))
    counts = {unit: 0 for unit in units}
    macros = {unit: 0 for unit in units}
    for unit, _, macro, _ in instances:
        if macro:
            macros[unit] += 1
        else:
            counts[unit] += 1
    colour = colours(units)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    # Layers 1.. cells by unit, 1000.. macro tints by unit, then the outlines and texts
    cell_layer = {unit: layout.layer(1 + i, 0, unit) for i, unit in enumerate(units)}
    tint_layer = {unit: layout.layer(1000 + i, 0, unit + " macros") for i, unit in enumerate(units)}
    macro_layer = layout.layer(2000, 0, "macro outline")
    die_layer = layout.layer(2001, 0, "die")
    core_layer = layout.layer(2002, 0, "core")
    text_layer = layout.layer(2003, 0, "text")
    label_layer = layout.layer(2004, 0, "macro label")

    labels = []
    for unit, box, macro, name in instances:
        if macro:
            top.shapes(tint_layer[unit]).insert(box)
            top.shapes(macro_layer).insert(box)
            labels.append((short_name(name), box))
        else:
            top.shapes(cell_layer[unit]).insert(box)
    top.shapes(die_layer).insert(die)
    top.shapes(core_layer).insert(core)

    # The picture: the die on the left, the legend in LEGEND pixels on its
    # right; px is one pixel in um
    px = die.width() / (WIDTH - LEGEND - 30)
    row = 28
    height = max(int(math.ceil(die.height() / px)) + 75, 90 + row * (len(units) + 3))
    left = die.left - 15 * px
    bottom = die.top + 60 * px - height * px
    window = db.DBox(left, bottom, left + WIDTH * px, bottom + height * px)
    if title:
        top.shapes(text_layer).insert(text(title, die.left, die.top + 30 * px, 15 * px))
    for label, box in labels:
        top.shapes(label_layer).insert(text(label, box.center().x, box.center().y, 11 * px, True))

    # Legend: a swatch on each unit's layer, its name and counts beside
    x = die.right + 30 * px
    y = die.top - 8 * px
    top.shapes(text_layer).insert(text("unit  cells, macros", x, y, 13 * px))
    y -= 8 * px
    for unit in units:
        y -= row * px
        top.shapes(cell_layer[unit]).insert(db.DBox(x, y - 9 * px, x + 34 * px, y + 9 * px))
        name = TOP_LABEL if unit == TOP_LEVEL else unit
        extra = f", {macros[unit]} macro{'s' if macros[unit] != 1 else ''}" if macros[unit] else ""
        top.shapes(text_layer).insert(text(f"{name}  {counts[unit]}{extra}", x + 46 * px, y, 12 * px))
    y -= (row + 12) * px
    top.shapes(macro_layer).insert(db.DBox(x, y - 9 * px, x + 34 * px, y + 9 * px))
    top.shapes(text_layer).insert(text("macro, hatched in its unit's colour", x + 46 * px, y, 12 * px))
    y -= row * px
    top.shapes(core_layer).insert(db.DBox(x, y - 9 * px, x + 34 * px, y + 9 * px))
    top.shapes(text_layer).insert(text("core outline", x + 46 * px, y, 12 * px))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("cell-box-visible", "false"),
                       ("text-font", "2")):
        view.set_config(key, value)

    # Cells solid, macro tints in a sparse hatch that leaves the labels readable,
    # outlines and texts dark
    hatch = view.add_stipple("sparse hatch", ["".join("*" if (i + j) % 16 == 0 else "." for j in range(16))
                                             for i in range(16)])
    style = {}
    for unit in units:
        style[(1 + units.index(unit), 0)] = (colour[unit], colour[unit], 0, 0)
        style[(1000 + units.index(unit), 0)] = (colour[unit], colour[unit], hatch, 0)
    style[(2000, 0)] = (0x000000, 0x000000, 1, 2)
    style[(2001, 0)] = (0x000000, 0x000000, 1, 1)
    style[(2002, 0)] = (0x707070, 0x707070, 1, 1)
    style[(2003, 0)] = (0x000000, 0x000000, 1, 1)
    style[(2004, 0)] = (0x000000, 0x000000, 1, 1)
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        info = layout.get_info(props.layer_index())
        fill, frame, dither, width = style[(info.layer, info.datatype)]
        props.fill_color, props.frame_color, props.dither_pattern = fill, frame, dither
        props.width = width
        props.visible = True
        view.set_layer_properties(node, props)
        node.next()

    # Render OVERSAMPLING sub-pixels a pixel, so that cells far below a pixel
    # blend into a shade that follows their density; write beside and rename
    part = png + ".part.png"
    view.save_image_with_options(part, WIDTH, height, 0, OVERSAMPLING, 0, window, False)
    os.replace(part, png)
    return counts, macros


def main():
    hosted = hasattr(lay, "Application")
    if hosted:
        # klayout -zz -r unit_picture.py -rd listing=... -rd png=...
        given = globals()
        args = [given.get("listing"), given.get("png"), given.get("title")]
    elif len(sys.argv) > 1:
        args = (sys.argv[1:] + [None, None, None])[:3]
        if len(sys.argv) > 4:
            raise ListingError("usage: unit_picture.py LISTING PNG [TITLE]")
    else:
        args = [None, None, None]
    env = [os.environ.get(name) for name in ("UNIT_LISTING", "UNIT_PNG", "UNIT_TITLE")]
    listing, png, title = (a if a else e for a, e in zip(args, env))
    if not listing or not png:
        raise ListingError("give the listing and the PNG: unit_picture.py LISTING PNG [TITLE], "
                           "or UNIT_LISTING and UNIT_PNG")
    if not png.endswith(".png"):
        raise ListingError(f"the picture must be a .png file: {png}")
    die, core, instances = parse(listing)
    counts, macros = draw(die, core, instances, png, title)
    print(f"unit_picture: {sum(counts.values())} cells in {len(counts)} classes, "
          f"{sum(macros.values())} macros, wrote {png}")


if __name__ == "__main__":
    try:
        main()
    except ListingError as error:
        if hasattr(lay, "Application"):
            # KLayout reports an uncaught exception and exits with 1, but ignores sys.exit
            raise
        sys.exit(f"unit_picture: {error}")
