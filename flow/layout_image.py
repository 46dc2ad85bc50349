# Layout picture
import re
import pya

# Give the engines shades of blue and every other unit a hue of its own
engine_colours = [0x08306b, 0x6baed6, 0x2171b5, 0x9ecae1, 0x08519c, 0x4292c6]
unit_colours = [0xf38400, 0xf3c300, 0x882d17, 0xe68fac, 0xc2b280, 0xbe0032, 0x875692,
                0x8db600, 0x2b3d26, 0xf99379, 0x008856, 0x00a3a3, 0x654522]
top_colour = 0xc0c0c0
physical = ("TAPCELL", "FILLER", "DECAP")

# Read the cell sizes and the macro masters from the LEF views
sizes = {}
blocks = set()
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(master)
        elif words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))

# Read the die, the placed components and the signal pins from the DEF
text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)
pin_text = text[text.index("\nPINS"):text.index("\nEND PINS")]
pins = re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL.*?PLACED \( (-?\d+) (-?\d+) \)", pin_text, re.S)

# Sort the cells into the top-level unit instances
units = {}
macros = []
for name, master, x, y, orient in placed:
    if master.startswith(physical):
        continue
    across, up = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        across, up = up, across
    box = pya.DBox(int(x) / scale, int(y) / scale, int(x) / scale + across, int(y) / scale + up)
    path = name.replace("\\", "").split("/")
    if master in blocks:
        macros.append((path[-2], box))
    else:
        unit = path[0].split(".")[0] if len(path) > 1 else "top-level buffers"
        units.setdefault(unit, []).append(box)

# Fold the synchronizers and other small units into the top level
for unit in [unit for unit in units if len(units[unit]) < 100]:
    units.setdefault("top-level buffers", []).extend(units.pop(unit))
names = sorted(units, key=lambda unit: (unit == "top-level buffers", unit))
print(f"layout_image: {len(placed)} components, {len(macros)} macros, {len(names)} groups, {len(pins)} pins")

# Make one layer for each group and for the macros, pins and labels
layout = pya.Layout()
cell = layout.create_cell("picture")
styles = []
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")


def add_layer(number, fill, frame, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    styles.append(properties)
    return cell.shapes(layout.layer(number, 0))


def label(shapes, string, x, y, size, rotate=False, halign=pya.HAlign.HAlignCenter):
    place = pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, pya.DVector(x, y))
    text = pya.DText(string, place, size, 2)
    text.halign = halign
    text.valign = pya.VAlign.VAlignCenter
    shapes.insert(text)


# Draw the standard cells of each group, and its legend entry
right = die[2] + 12
labels = cell.shapes(layout.layer(1000, 0))
label(labels, f"die {die[2]:.1f} x {die[3]:.1f} um", right, die[3] - 2, 3.6, halign=pya.HAlign.HAlignLeft)
engines = [unit for unit in names if unit.startswith("engine")]
others = [unit for unit in names if unit not in engines and unit != "top-level buffers"]
for index, unit in enumerate(names):
    colour = top_colour
    if unit in engines:
        colour = engine_colours[engines.index(unit) % len(engine_colours)]
    elif unit in others:
        colour = unit_colours[others.index(unit) % len(unit_colours)]
    shapes = add_layer(index + 1, colour, colour)
    for box in units[unit]:
        shapes.insert(box)
    row = die[3] - 10 - 6.4 * index
    shapes.insert(pya.DBox(right, row - 2, right + 5, row + 2))
    label(labels, f"{unit}  {len(units[unit]):,}", right + 7, row, 3.6, halign=pya.HAlign.HAlignLeft)

# Outline the macros and name them
outlines = add_layer(1001, 0xf2f2f2, 0x303030, 2)
for name, box in macros:
    outlines.insert(box)
    label(labels, name, box.center().x, box.center().y, 4, box.width() < 3.6 * len(name))

# Outline the die
corners = [pya.DPoint(die[0], die[1]), pya.DPoint(die[0], die[3]), pya.DPoint(die[2], die[3]),
           pya.DPoint(die[2], die[1]), pya.DPoint(die[0], die[1])]
add_layer(1002, 0x000000, 0x000000).insert(pya.DPath(corners, 0.5))

# Mark the pins on the die edge, and label each run of pins by its name prefixes
marks = add_layer(1003, 0xb00000, 0xb00000)
edges = {"west": [], "east": [], "south": [], "north": []}
for name, x, y in pins:
    x, y = int(x) / scale, int(y) / scale
    edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
    along = y if edge in ("west", "east") else x
    edges[edge].append((along, name))
    if edge in ("west", "east"):
        marks.insert(pya.DBox(x - 2, y - 0.2, x + 2, y + 0.2))
    else:
        marks.insert(pya.DBox(x - 0.2, y - 2, x + 0.2, y + 2))
for edge, found in edges.items():
    runs = []
    for along, name in sorted(found):
        if not runs or along - runs[-1][-1][0] > 5:
            runs.append([])
        runs[-1].append((along, name))
    for run in runs:
        prefixes = list(dict.fromkeys(name.split("_")[0] + "_*" for along, name in run))
        string = f"{' '.join(prefixes)} ({len(run)})"
        middle = (run[0][0] + run[-1][0]) / 2
        offset = {"west": -5, "east": 5, "south": -5, "north": 5}[edge]
        if edge in ("west", "east"):
            label(labels, string, die[0] + offset if edge == "west" else die[2] + offset, middle, 3.6, True)
        else:
            label(labels, string, middle, die[1] + offset if edge == "south" else die[3] + offset, 3.6)

# Draw the labels over everything else.
# The view marks each text origin with a dot in the frame colour, so the frame is white.
add_layer(1000, 0x000000, 0xffffff, 2)

# Save the picture at the given width
view.show_layout(layout, False)
for properties in styles:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = pya.DBox(die[0] - 9, die[1] - 9, right + 76, die[3] + 9)
height = round(int(width) * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(png, int(width), height, 0, 2, 0, frame, False)
print(f"layout_image: {png}, {width} x {height} px")
