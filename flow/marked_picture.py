import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of a routed GDS with instances marked")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell LEF giving instance sizes")
parser.add_argument("--mark", action="append", nargs=2, metavar=("PATTERN", "COLOUR"), default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

# cell sizes from the LEFs (um)
sizes = {}
for path in args.lef:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# placed instances of the DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
marked_layout = view.active_cellview().layout()
marked_top = marked_layout.top_cell()

colours = {}

# each mark on a layer of its own, drawn over the layout, a box a cell
for number, (pattern, colour) in enumerate(args.mark):
    matcher = re.compile(pattern.replace(".", r"\.").replace("*", ".*").replace("?", ".") + "$")
    layer = marked_layout.layer(1000 + number, 0)
    count = 0
    for name, master, x, y, orient in placed:
        if not matcher.match(name.replace("\\", "")):
            continue
        width, height = sizes.get(master, (1.0, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        marked_top.shapes(layer).insert(db.DBox(left - 1.0, bottom - 1.0, left + width + 1.0, bottom + height + 1.0))
        count += 1
    if not count:
        sys.exit(f"marked_picture: no instance matches {pattern}")
    colours[(1000 + number, 0)] = int(colour.lstrip("#"), 16)
    print(f"marked_picture: {count} instances of {pattern} in {colour}")

# the layout's own layers pale, the marks solid and on top
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
        node.width = 3
    else:
        node.fill_color = 0xd8d8d8
        node.frame_color = 0xc0c0c0
        node.dither_pattern = 1
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(args.output, 1000, 2000)
print(f"marked_picture: wrote {args.output}")
