#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

WIDE = 5.0  # um, a line is wide above this
SPACE = 5.0  # um, least space to a wide line
RUN = 50.0  # um, parallel run beyond which the space applies


def topmetal2_layer(layer_map):
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise SystemExit(f"error: no TopMetal2 drawing layer in {layer_map}")


# Two wide lines 3 um apart, alone or over the lower left corner of a copy
# of a given layout's top cell.
def write_bad_layout(path, layer, datatype, base=None):
    layout = db.Layout()
    if base:
        layout.read(base)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"error: {len(tops)} top cells in {base}")
        top = tops[0]
        corner = top.bbox().to_dtype(layout.dbu).p1
    else:
        layout.dbu = 0.001
        top = layout.create_cell("tm2_spacing_bad")
        corner = db.DPoint(0, 0)
    index = layout.layer(layer, datatype)
    width = 10.0
    length = 100.0
    gap = 3.0
    x, y = corner.x, corner.y
    top.shapes(index).insert(db.DBox(x, y, x + length, y + width))
    top.shapes(index).insert(db.DBox(x, y + width + gap, x + length, y + 2 * width + gap))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="layout to check, or to write with --write-bad")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer map (sg13g2.map)")
    parser.add_argument("--top", help="top cell, by default the layout's only top cell")
    parser.add_argument("--write-bad", action="store_true",
                        help="first write two wide lines 3 um apart over 100 um into GDS")
    parser.add_argument("--base", help="with --write-bad, add the lines to a copy of this layout")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if the check ran and found a violation")
    parser.add_argument("--report", help="write the violations as a KLayout marker database")
    args = parser.parse_args()

    layer, datatype = topmetal2_layer(args.layer_map)
    if args.write_bad:
        write_bad_layout(args.gds, layer, datatype, args.base)
    if not os.path.isfile(args.gds):
        raise SystemExit(f"error: no layout {args.gds}")

    # LAYOUT
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise SystemExit(f"error: no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"error: {len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"error: no TopMetal2 ({layer}/{datatype}) in {args.gds}")
    dbu = layout.dbu
    print(f"{args.gds}: cell {top.name}, TopMetal2 {layer}/{datatype}, dbu {dbu} um")

    # WIDE LINES
    # A negative then positive size by half the width keeps only parts wider
    # than it. One extra unit on the way down leaves out lines of exactly 5 um.
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half - 1).sized(half + 1) & metal
    wide.merge()
    if metal.is_empty():
        raise SystemExit(f"error: {args.gds} has no TopMetal2 shapes under {top.name}")
    widest = max(min(polygon.bbox().width(), polygon.bbox().height()) for polygon in metal.each()) * dbu
    print(f"TopMetal2: {metal.count()} polygons, {wide.count()} wider than {WIDE:g} um, "
          f"widest box side {widest:.2f} um")

    # SPACING
    # Every TopMetal2 shape is measured against the wide parts, so a narrow
    # line beside a strap counts too. Shielding is off, because each wide part
    # lies on its own line's edges and would otherwise hide every pair. Each
    # polygon passes unless it takes part in a violation.
    violations = metal.separation_check(
        wide, int(round(SPACE / dbu)), False, db.Region.Euclidian, None,
        int(round(RUN / dbu)) + 1, None, False)
    markers = violations.polygons(1)
    failed = metal.interacting(markers).count() if markers.count() else 0
    passed = metal.count() - failed

    # A pair of wide lines is found from either side: keep one marker a place.
    places = {}
    for pair in violations.each():
        places.setdefault(pair.bbox(), pair)
    for pair in list(places.values())[:20]:
        box = pair.bbox().to_dtype(dbu)
        print(f"  TM2.bR space {pair.distance() * dbu:.3f} um < {SPACE:g} um at "
              f"({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
    if len(places) > 20:
        print(f"  and {len(places) - 20} more")

    if args.report:
        database = rdb.ReportDatabase("tm2_spacing")
        database.top_cell_name = top.name
        report_cell = database.create_cell(top.name)
        category = database.create_category("TM2.bR")
        database.create_items(report_cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), violations)
        database.save(args.report)

    print(f"TM2.bR: {len(places)} violations between {failed} of {metal.count()} polygons")
    print(f"{passed} passed, {failed} failed")
    if args.expect_fail:
        if failed:
            print("the violation was found, as expected")
            return 0
        print("error: the check passed a layout that breaks TM2.bR")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
