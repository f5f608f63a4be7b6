import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--bin", type=float, default=15.12, help="bin edge in um")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# LEF SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["CLASS"] and macro and words[1] == "BLOCK":
            sizes.setdefault("#blocks", set()).add(macro)
blocks = sizes.pop("#blocks", set())

# DEF
units = None
die = None
cells = []
spares = 0
in_components = False
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
numbers = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
die = numbers
component_text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)[^;]*;", re.S)
for name, master, x, y, orient in pattern.findall(component_text):
    if master not in sizes:
        sys.exit(f"no LEF size for {master}")
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((float(x) / units, float(y) / units, width, height, master in blocks))
    spares += name.startswith("spare_")
if not cells:
    sys.exit("no placed cells in the DEF")

# DENSITY BY BIN
# Macros count as full, so that the bins beside them show the cells alone.
step = args.bin
columns = int((die[2] - die[0]) / step) + 1
rows = int((die[3] - die[1]) / step) + 1
area = [[0.0] * columns for _ in range(rows)]
for x, y, width, height, is_block in cells:
    for row in range(max(0, int((y - die[1]) / step)), min(rows, int((y + height - die[1]) / step) + 1)):
        for column in range(max(0, int((x - die[0]) / step)), min(columns, int((x + width - die[0]) / step) + 1)):
            left = max(x, die[0] + column * step)
            right = min(x + width, die[0] + (column + 1) * step)
            bottom = max(y, die[1] + row * step)
            top = min(y + height, die[1] + (row + 1) * step)
            if right > left and top > bottom:
                area[row][column] += (right - left) * (top - bottom)

# PICTURE
# Ten classes from blue (empty) to red (full), macros in grey.
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("density")
classes = [layout.layer(100 + index, 0) for index in range(10)]
macro_layer = layout.layer(200, 0)
counts = [0] * 10
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (step * step)
        index = min(9, int(density * 10))
        counts[index] += 1
        box = db.DBox(die[0] + column * step, die[1] + row * step,
                      die[0] + (column + 1) * step, die[1] + (row + 1) * step)
        top_cell.shapes(classes[index]).insert(box)
for x, y, width, height, is_block in cells:
    if is_block:
        top_cell.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
scratch = tempfile.NamedTemporaryFile(suffix=".gds")
layout.write(scratch.name)
index = view.load_layout(scratch.name, False)
colors = ["#2c3e91", "#3060b8", "#3a86d0", "#52aee0", "#7fd3e6",
          "#b8e6a8", "#f2e16b", "#f5a94a", "#e8643a", "#c42a2a"]
for number, color in enumerate(colors):
    node = lay.LayerPropertiesNode()
    node.source = f"{100 + number}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "200/0"
node.fill_color = 0x9a9a9a
node.frame_color = 0x404040
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.remove_unused_layers()
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.output, args.width, height)

total = rows * columns
print(f"{args.def_file}: {len(cells) - spares} cells and {spares} spares, bins of {step} um, {columns} x {rows}")
for number in range(10):
    print(f"density {number * 10:3d}-{number * 10 + 10:3d}%: {counts[number]:6d} bins ({100 * counts[number] / total:.1f}%)")
