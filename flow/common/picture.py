import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a routed layout as a PNG picture of its cells, macros and blocks.")
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
parser.add_argument("--lef", action="append", default=[], help="LEF of macros whose cells are empty in the GDS")
parser.add_argument("--skip", default="", help="regular expression for cells that are not drawn, such as fill and vias")
parser.add_argument("--def", dest="def_file", help="routed DEF of the GDS's top cell, for straps and the clock")
parser.add_argument("--straps", default="", help="layers whose supply stripes are drawn as thin lines, such as M5,M6")
parser.add_argument("--clock", help="clock port whose nets down to the hardened blocks are drawn")
parser.add_argument("gds_file")
parser.add_argument("png_file")
args = parser.parse_args()

# drawn in this order, so the clock lies over everything
background = "#101418"
colours = {
    "block_cells": 0x35597f,
    "top_cells": 0x4f8a5b,
    "macros": 0xe08a2c,
    "straps": 0x58b8b8,
    "blocks": 0xd8d8d8,
    "die": 0x707070,
    "clock": 0xffe040,
}
outlines = {"blocks", "die"}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Scale, placed components, special wires and clock net statements of a DEF, as lists of words."""
    section = None
    scale = 1.0
    components = {}
    special = []
    clock_nets = {}
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = 1.0 / float(words[3])
        elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and "(" in statement:
                at = statement.index("(")
                components[statement[1]] = (statement[2], float(statement[at + 1]) * scale, float(statement[at + 2]) * scale)
            elif section == "SPECIALNETS":
                special.append(statement)
            elif section == "NETS" and "CLOCK" in statement:
                clock_nets[statement[1]] = statement
            statement = []
    return scale, components, special, clock_nets


def connections(statement):
    """(instance, pin) pairs of a net statement, up to its first option."""
    end = statement.index("+") if "+" in statement else len(statement)
    words = statement[2:end]
    return [(words[i + 1], words[i + 2]) for i in range(len(words)) if words[i] == "("]


def wires(statement, scale, special=False):
    """(layer, shape, points) of each routed wire of a net; a special wire has its width after the layer."""
    if "ROUTED" not in statement:
        return []
    found = []
    words = statement[statement.index("ROUTED") + 1:]
    layer, shape, points = None, None, []
    i = 0
    while i < len(words):
        word = words[i]
        if word == "+" and words[i + 1] == "SHAPE":
            shape = words[i + 2]
            i += 2
        elif word in ("NEW", "+", ";"):
            if len(points) > 1:
                found.append((layer, shape, points))
            if word != "NEW":
                break
            layer, shape, points = None, None, []
        elif layer is None:
            layer = word
            i += 1 if special else 0
        elif word in ("RECT", "VIRTUAL"):
            i = words.index(")", i)
        elif word == "(":
            last = points[-1] if points else (0.0, 0.0)
            x, y = (last[k] if words[i + 1 + k] == "*" else float(words[i + 1 + k]) * scale for k in (0, 1))
            points.append((x, y))
            i = words.index(")", i)
        i += 1
    return found


def clock_trunk(nets, components, port, blocks):
    """Clock nets from the port through buffers and gates to pins of the blocks, found by walking down the tree."""
    root = next(name for name, statement in nets.items() if ("PIN", port) in connections(statement))
    nets_of = {}
    for name, statement in nets.items():
        for inst, _ in connections(statement):
            nets_of.setdefault(inst, []).append(name)
    below = {}
    order = [root]
    seen = {root}
    for net in order:
        below[net] = []
        for inst, _ in connections(nets[net]):
            if inst == "PIN" or components.get(inst, ("",))[0] in blocks:
                continue
            for output in nets_of.get(inst, []):
                if output not in seen:
                    seen.add(output)
                    below[net].append(output)
                    order.append(output)
    reaches = {}
    for net in reversed(order):
        reaches[net] = any(components.get(inst, ("",))[0] in blocks for inst, _ in connections(nets[net])) \
            or any(reaches[child] for child in below[net])
    return [net for net in order if reaches[net]]


def lines(found, width, dbu):
    return db.Region([db.DPath([db.DPoint(*point) for point in points], width).to_itype(dbu).polygon() for points in found])


layout = db.Layout()
layout.read(args.gds_file)
top = layout.top_cell()
dbu = layout.dbu
sizes = macro_sizes(args.lef)
skip = re.compile(args.skip) if args.skip else None

# A marker box in every drawn leaf cell lets one recursive query collect all placed outlines. Macros have no layout
# in the GDS, so their box comes from the LEF size.
cell_marker = layout.layer(1000, 0)
macro_marker = layout.layer(1001, 0)
block_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in sizes:
        cell.shapes(macro_marker).insert(db.DBox(0, 0, *sizes[cell.name]))
    elif cell.child_cells():
        block_cells.add(cell.cell_index())
    elif not cell.bbox().empty() and not (skip and skip.fullmatch(cell.name)):
        cell.shapes(cell_marker).insert(cell.bbox())
block_names = {layout.cell(index).name for index in block_cells}


def placed(layer, min_depth=0, max_depth=None):
    shapes = top.begin_shapes_rec(layer)
    shapes.min_depth = min_depth
    if max_depth is not None:
        shapes.max_depth = max_depth
    return db.Region(shapes).merged()


# top level cells apart from those inside the blocks
regions = {}
if block_cells:
    regions["top_cells"] = placed(cell_marker, max_depth=1)
    regions["block_cells"] = placed(cell_marker, min_depth=2)
else:
    regions["block_cells"] = placed(cell_marker)
regions["macros"] = placed(macro_marker)
regions["blocks"] = db.Region([db.Polygon(inst.bbox()) for inst in top.each_inst() if inst.cell_index in block_cells])
regions["die"] = db.Region(top.bbox())

# supply stripes and the clock at a fixed width in pixels, whatever their real width
die = top.dbbox()
pixel = die.width() / args.width
if args.def_file:
    scale, components, special, clock_nets = read_def(args.def_file)
    if args.straps:
        strap_layers = set(args.straps.split(","))
        stripes = [points for statement in special for layer, shape, points in wires(statement, scale, special=True)
                   if layer in strap_layers and shape == "STRIPE"]
        regions["straps"] = lines(stripes, pixel, dbu)
        print(f"straps: {len(stripes)} stripes on {', '.join(sorted(strap_layers))}")
    if args.clock:
        trunk = clock_trunk(clock_nets, components, args.clock, block_names)
        if not trunk:
            sys.exit(f"no clock net from {args.clock} reaches a block")
        routes = [points for net in trunk for _, _, points in wires(clock_nets[net], scale)]
        # cells that drive a trunk net as well as load one
        touched = collections.Counter(inst for net in trunk for inst, _ in connections(clock_nets[net]))
        buffers = [inst for inst, count in touched.items()
                   if count > 1 and inst in components and components[inst][0] not in block_names]
        half = 3 * pixel
        marks = [db.Polygon(db.DBox(x - half, y - half, x + half, y + half).to_itype(dbu))
                 for x, y in (components[inst][1:] for inst in buffers)]
        regions["clock"] = lines(routes, 3 * pixel, dbu) + db.Region(marks)
        print(f"clock: {len(trunk)} nets, {len(buffers)} cells")

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
view = lay.LayoutView()
view.show_layout(picture, True)
view.clear_layers()
for number, name in enumerate(colours, 1):
    if name not in regions:
        continue
    canvas.shapes(picture.layer(number, 0)).insert(regions[name])
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = colours[name]
    node.dither_pattern = 1 if name in outlines else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", background)
view.set_config("grid-visible", "false")
view.max_hier()
frame = die.enlarged(4 * pixel, 4 * pixel)
height = max(1, round(args.width * frame.height() / frame.width()))
view.save_image_with_options(args.png_file, args.width, height, 1, 1, 1, frame, False)
print(f"{args.png_file}: {args.width} x {height} px")
