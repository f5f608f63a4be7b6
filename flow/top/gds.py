import os
import sys

import pya


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"gds.py: -rd {name}=... is required")
    return value


def_file = setting("def_file")
out = setting("out")
tech_file = setting("tech")
lef_files = setting("lefs").split()
cell_gds = setting("cells").split()
block_gds = setting("blocks", "").split()
allow_missing = setting("allow_missing", "")

# READ
# The map file is given by its full path: the reader would look for it beside
# the DEF, and without it every via and layer would be dropped.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds.py: {def_file} read, top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
# Each cell that the DEF placed takes the layout of its own GDS in place of
# the LEF abstract. A block's GDS holds the kit's cells and vias again, under
# the same names: these are taken once, so that the merged file has one
# definition of each cell and no renamed copies.
def outline(source, cell):
    found = []
    for index in source.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            found.append((str(source.get_info(index)), region.area(), str(region.bbox())))
    return sorted(found)


sources = {}
for path in cell_gds + block_gds:
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        if cell.name not in sources:
            sources[cell.name] = (source, cell, path)
        elif outline(source, cell) != outline(*sources[cell.name][:2]):
            sys.exit(f"gds.py: {cell.name} differs between {sources[cell.name][2]} and {path}")

done = {}
counts = {}


def bring(name):
    if name in done:
        return done[name]
    source, source_cell, path = sources[name]
    target = layout.cell(name) or layout.create_cell(name)
    target.clear()
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = bring(source.cell(instance.cell_index).name)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    done[name] = target.cell_index()
    counts[path] = counts.get(path, 0) + 1
    return done[name]


missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in sources:
        bring(cell.name)
    else:
        missing.append(cell.name)

for path, count in counts.items():
    print(f"gds.py: {count} cells from {path}")

# A missing block stops the merge unless it is named in allow_missing, which
# keeps its LEF abstract and is for looking at the top alone.
unresolved = [name for name in missing if not (allow_missing and name == allow_missing)]
for name in missing:
    print(f"gds.py: no GDS for {name}, LEF abstract kept")
if unresolved:
    sys.exit(f"gds.py: no layout for {' '.join(unresolved)}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit(f"gds.py: more than one top cell: {' '.join(tops)}")

layout.write(out)
print(f"gds.py: wrote {out}, {layout.cells()} cells")
