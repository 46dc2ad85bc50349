# ECO layout picture
import os
import re
import pya

# Check the inputs
for key in ("def_file", "start_def", "lefs", "png", "width"):
    if key not in globals():
        raise RuntimeError(f"eco_image: -rd {key}=... is missing")
for path in [def_file, start_def] + lefs.split():
    if not os.path.isfile(path):
        raise RuntimeError(f"eco_image: {path} does not exist")

# Leave out the physical cells, because the ECO takes the fillers out and places them again.
# Draw every marked cell at one size, since most are under 1 um and would vanish at 900 px.
physical = ("TAPCELL", "FILLER", "DECAP")
marker = 1.5

# Read the cell sizes and the macro masters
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


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master.startswith(physical):
            continue
        if master not in sizes:
            raise RuntimeError(f"eco_image: {path} places {name} as {master}, which no LEF defines")
        across, up = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            across, up = up, across
        left, bottom = int(x) / scale, int(y) / scale
        cells[name] = (master, pya.DBox(left, bottom, left + across, bottom + up))
    print(f"eco_image: {path}, {len(cells)} placed cells and macros")
    return die, cells


# Read both DEFs
die, start = read_def(start_def)
eco_die, eco = read_def(def_file)
if eco_die != die:
    raise RuntimeError(f"eco_image: the die {eco_die} differs from the start's {die}")

# Tell the netlist patch's cells by name: gates named eco_ inside their module, and new registers,
# which keep their synthesis names with the register kind after a '$_'
def is_patch(name):
    leaf = name.replace("\\", "").split("/")[-1]
    return leaf.startswith("eco_") or "$_" in leaf


# Sort the added cells by name, and find the removed ones
added = [name for name in eco if name not in start]
groups = [
    ("spare cells", 0x1f5fd0, [name for name in added if name.startswith("spare_")]),
    ("functional patch", 0xe07000, [name for name in added if is_patch(name)]),
    ("other added cells", 0x10a040, [name for name in added if not name.startswith("spare_") and not is_patch(name)]),
]
removed = [name for name in start if name not in eco]
macros = [(name, box) for name, (master, box) in start.items() if master in blocks]

# Set up the view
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


def square(centre, size):
    return pya.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


def cross(shapes, centre):
    for slope in (1, -1):
        ends = [pya.DPoint(centre.x - marker, centre.y - slope * marker),
                pya.DPoint(centre.x + marker, centre.y + slope * marker)]
        shapes.insert(pya.DPath(ends, 0.4))


# Draw the start cells in grey
right = die[2] + 12
labels = cell.shapes(layout.layer(1000, 0))
label(labels, f"die {die[2]:.1f} x {die[3]:.1f} um", right, die[3] - 2, 3.6, halign=pya.HAlign.HAlignLeft)
grey = add_layer(1, 0xdadada, 0xdadada)
for master, box in start.values():
    if master not in blocks:
        grey.insert(box)
grey.insert(pya.DBox(right, die[3] - 12, right + 5, die[3] - 8))
label(labels, f"start cells  {len(start) - len(macros):,}", right + 7, die[3] - 10, 3.6, halign=pya.HAlign.HAlignLeft)

# Outline the macros and name them
outlines = add_layer(2, 0xf2f2f2, 0x303030, 2)
for name, box in macros:
    outlines.insert(box)
    name = name.replace("\\", "").split("/")[-2]
    label(labels, name, box.center().x, box.center().y, 4, box.width() < 3.6 * len(name))

# Outline the die
corners = [pya.DPoint(die[0], die[1]), pya.DPoint(die[0], die[3]), pya.DPoint(die[2], die[3]),
           pya.DPoint(die[2], die[1]), pya.DPoint(die[0], die[1])]
add_layer(3, 0x000000, 0x000000).insert(pya.DPath(corners, 0.5))

# Cross out the removed cells
row = die[3] - 16.4
crosses = add_layer(10, 0xd00000, 0xd00000)
for name in removed:
    cross(crosses, start[name][1].center())
cross(crosses, pya.DPoint(right + 2.5, row))
label(labels, f"removed cells  {len(removed):,}", right + 7, row, 3.6, halign=pya.HAlign.HAlignLeft)

# Mark the added cells of each group with squares of one size
for index, (title, colour, names) in enumerate(groups):
    shapes = add_layer(11 + index, colour, colour)
    for name in names:
        shapes.insert(square(eco[name][1].center(), marker))
    row = die[3] - 22.8 - 6.4 * index
    shapes.insert(square(pya.DPoint(right + 2.5, row), 4))
    label(labels, f"{title}  {len(names):,}", right + 7, row, 3.6, halign=pya.HAlign.HAlignLeft)
print(f"eco_image: start {len(start) - len(macros)} cells, ECO {len(eco) - len(macros)} cells, "
      + ", ".join(f"{title} {len(names)}" for title, colour, names in groups) + f", removed {len(removed)}")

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
print(f"eco_image: {png}, {width} x {height} px")
