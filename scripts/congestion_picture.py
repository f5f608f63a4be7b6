#!/usr/bin/env python3
"""Picture of a global route: the placed cells, macros and placement
keep-outs of a DEF, with the gcell edges of the router's congestion report
over them in red. Prints the overflow by region of 50 um."""

import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True, help="the router's congestion report")
parser.add_argument("--log", required=True, help="the global route log, for its final overflow")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--max-overflow", type=int, help="fail when the final overflow exceeds this many tracks")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# Cells come as points (their size is not needed at this scale); macros and
# keep-outs with their boxes, from the DEF's own COMPONENTS and BLOCKAGES.
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = [(float(x) / units, float(y) / units) for x, y in
         re.findall(r"\+ (?:PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components)]
macros = [(float(x) / units, float(y) / units, name) for name, x, y in
          re.findall(r"- (\S+) RM_IHPSG13\S+[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", components)]
sizes = {"RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97), "RM_IHPSG13_2P_64x32_c2": (702.83, 74.87)}
macro_boxes = []
for name, master, x, y in re.findall(r"- (\S+) (RM_IHPSG13\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", components):
    if master not in sizes:
        sys.exit(f"no size for {master}")
    width, height = sizes[master]
    macro_boxes.append(db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
# Soft and partial blockages admit some cells, so they are only outlined.
keep_outs = []
soft_outs = []
if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for options, x0, y0, x1, y1 in re.findall(
            r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
        box = db.DBox(*(float(value) / units for value in (x0, y0, x1, y1)))
        (soft_outs if re.search(r"\+ (SOFT|PARTIAL)\b", options) else keep_outs).append(box)

# CONGESTION
# Each marker is one gcell edge with its overflow.
report = open(args.report).read()
markers = []
for block in report.split("violation type:")[1:]:
    found = re.search(r"congestion:(\d+)", block)
    box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
    if not found or not box:
        sys.exit(f"unparsed marker in {args.report}: {block[:120]!r}")
    markers.append((int(found.group(1)), db.DBox(*(float(value) for value in box.groups()))))
final = None
for line in open(args.log):
    match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
    if match:
        final = int(match.group(3))
if final is None:
    sys.exit(f"no final congestion line in {args.log}")
if final == 0 and markers:
    sys.exit(f"{args.report} lists {len(markers)} congested edges, but the log's final overflow is 0: a stale report")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
keep_layer = layout.layer(3, 0)
soft_layer = layout.layer(5, 0)
levels = [layout.layer(10 + index, 0) for index in range(3)]
top.shapes(layout.layer(4, 0)).insert(db.DBox(*die))
for x, y in cells:
    top.shapes(cell_layer).insert(db.DBox(x, y, x + 1.5, y + 1.5))
for box in macro_boxes:
    top.shapes(macro_layer).insert(box)
for box in keep_outs:
    top.shapes(keep_layer).insert(box)
for box in soft_outs:
    top.shapes(soft_layer).insert(box)
for amount, box in markers:
    top.shapes(levels[min(2, (amount - 1) // 2)]).insert(box.enlarged(2.0, 2.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
scratch = tempfile.NamedTemporaryFile(suffix=".gds")
layout.write(scratch.name)
view.load_layout(scratch.name, False)
styles = [("4/0", 0xffffff, 0x000000, 0), ("1/0", 0x9fc5e8, 0x9fc5e8, 0), ("3/0", 0xfff2a8, 0xc9a800, 0),
          ("2/0", 0xb0b0b0, 0x404040, 0), ("5/0", 0xfff2a8, 0xc9a800, 1), ("10/0", 0xf5a94a, 0xf5a94a, 0),
          ("11/0", 0xe8643a, 0xe8643a, 0), ("12/0", 0xb01010, 0xb01010, 0)]
for source, fill, frame, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.output, args.width, height)

regions = {}
for amount, box in markers:
    key = (int(box.left // 50) * 50, int(box.bottom // 50) * 50)
    regions[key] = regions.get(key, 0) + amount
print(f"{args.def_file}: {len(cells)} cells, {len(macro_boxes)} macros, {len(keep_outs)} keep-outs, "
      f"{len(soft_outs)} soft")
print(f"final overflow {final} tracks; {len(markers)} congested gcell edges in {args.report}")
for (x, y), amount in sorted(regions.items(), key=lambda item: -item[1])[:12]:
    print(f"  region x {x}-{x + 50} y {y}-{y + 50} um: {amount} tracks")
print(f"wrote {args.output}")
if args.max_overflow is not None and final > args.max_overflow:
    sys.exit(f"FAIL: final overflow {final} tracks, at most {args.max_overflow} allowed ({args.log})")
if args.max_overflow is not None:
    print(f"PASS: final overflow {final} tracks, at most {args.max_overflow} allowed")
