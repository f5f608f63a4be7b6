#!/usr/bin/env python3
import argparse
import os
import re
import sys

FILLERS = re.compile(r"^sg13g2_(fill|decap)_")
SPARES = "spare_"


# LEF
def read_lef(path, masters, sites):
    name = None
    kind = None
    definitions = False
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if name is None:
                if fields[0] in ("MACRO", "SITE") and len(fields) > 1:
                    name, kind = fields[1], fields[0]
                    table = masters if kind == "MACRO" else sites
                    table[name] = {"size": None, "class": ""}
            elif fields[0] == "END" and fields[1:2] == [name]:
                name = None
            elif fields[0] == "SIZE" and len(fields) >= 4:
                table[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS" and len(fields) > 1:
                table[name]["class"] = fields[1]


# DEF
def read_def(path):
    design = {"rows": [], "components": [], "units": 1000.0, "name": None}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section == "COMPONENTS":
                if fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
                    section = None
                    continue
                entry += fields
                if entry[-1] == ";" or line.rstrip().endswith(";"):
                    if entry[0] == "-" and len(entry) > 2:
                        design["components"].append((entry[1], entry[2]))
                    entry = []
                continue
            if fields[0] == "DESIGN" and len(fields) > 1:
                design["name"] = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(fields[3])
            elif fields[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                design["rows"].append((fields[2], int(fields[3]), int(fields[4]),
                                       int(fields[7]), int(fields[9])))
            elif fields[0] == "COMPONENTS":
                section = "COMPONENTS"
                design["declared"] = int(fields[1])
    if section:
        raise SystemExit(f"error: {path} ends inside COMPONENTS")
    if design.get("declared") != len(design["components"]):
        raise SystemExit(f"error: {path} declares {design.get('declared')} components and lists {len(design['components'])}")
    return design


def core_area(design, sites):
    units = design["units"]
    if not design["rows"]:
        raise SystemExit(f"error: {design['name']} has no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up in design["rows"]:
        if site not in sites:
            raise SystemExit(f"error: site {site} is in no LEF")
        width, height = sites[site]["size"]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + across * width)
        top = max(top, y / units + up * height)
    return (right - left) * (top - bottom)


def areas(design, masters):
    figures = {"cells": 0, "cell_area": 0.0, "spares": 0, "spare_area": 0.0, "fill": 0, "fill_area": 0.0,
               "macros": {}, "unknown": set()}
    for name, master in design["components"]:
        if master not in masters or masters[master].get("size") is None:
            figures["unknown"].add(master)
            continue
        width, height = masters[master]["size"]
        area = width * height
        if masters[master]["class"] == "BLOCK":
            figures["macros"].setdefault(master, []).append(area)
        elif FILLERS.match(master):
            figures["fill"] += 1
            figures["fill_area"] += area
        elif name.startswith(SPARES):
            figures["spares"] += 1
            figures["spare_area"] += area
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
    figures["macro_area"] = sum(sum(sizes) for sizes in figures["macros"].values())
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], help="LEF with sites or macros, repeatable")
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    parser.add_argument("--top", help="the top's final DEF")
    parser.add_argument("--range", nargs=2, type=float, default=(60.0, 75.0), metavar=("LOW", "HIGH"),
                        help="allowed partition utilization in percent")
    parser.add_argument("--write-bad", action="store_true",
                        help="first write a small partition DEF at about 90%% into the partition path")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if the partition's utilization check fails")
    args = parser.parse_args()

    masters, sites = {}, {}
    for path in args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f"error: no LEF {path}")
        read_lef(path, masters, sites)

    if args.write_bad:
        write_bad_def(args.partition, masters)

    for path in [args.partition] + ([args.top] if args.top else []):
        if not os.path.isfile(path):
            raise SystemExit(f"error: no DEF {path}")

    # PARTITION
    passed = failed = 0
    partition = read_def(args.partition)
    pair = areas(partition, masters)
    pair_core = core_area(partition, sites)
    pair_used = pair["cell_area"] + pair["spare_area"] + pair["macro_area"]
    rows = [(partition["name"], "own", pair_core, pair, pair_used)]

    # TOP
    if args.top:
        top = read_def(args.top)
        block = areas(top, masters)
        top_core = core_area(top, sites)
        top_used = block["cell_area"] + block["spare_area"] + block["macro_area"]
        rows.append((top["name"], "outline", top_core, block, top_used))
        copies = len(block["macros"].get(partition["name"], []))
        if not copies:
            raise SystemExit(f"error: {top['name']} holds no {partition['name']}")
        outline = sum(block["macros"][partition["name"]])
        contents = top_used - outline + copies * pair_used
        rows.append((top["name"], "contents", top_core, block, contents))

    print(f"{'level':<14}{'partitions':>11}{'core um2':>13}{'cells':>8}{'cell um2':>12}{'spares':>8}{'spare um2':>11}"
          f"{'fill':>8}{'fill um2':>12}{'macros':>7}{'macro um2':>12}{'used':>8}")
    for name, counted, core, figures, used in rows:
        macros = sum(len(sizes) for sizes in figures["macros"].values())
        print(f"{name:<14}{counted:>11}{core:>13.0f}{figures['cells']:>8}{figures['cell_area']:>12.0f}"
              f"{figures['spares']:>8}{figures['spare_area']:>11.0f}"
              f"{figures['fill']:>8}{figures['fill_area']:>12.0f}{macros:>7}{figures['macro_area']:>12.0f}"
              f"{100 * used / core:>7.1f}%")
    print("cells are the logic without the spares and their ties; used counts both")

    # CHECKS
    for name, counted, core, figures, used in rows:
        if counted == "contents":
            continue
        if figures["unknown"]:
            print(f"FAIL {name}: masters in no LEF: {' '.join(sorted(figures['unknown']))}")
            failed += 1
        else:
            print(f"PASS {name}: every master has a LEF size")
            passed += 1

    low, high = args.range
    utilization = 100 * pair_used / pair_core
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict} {partition['name']}: utilization {utilization:.1f}%, allowed {low:g}% to {high:g}%")
    passed += verdict == "PASS"
    failed += verdict == "FAIL"

    print(f"{passed} passed, {failed} failed")
    if args.expect_fail:
        if verdict == "FAIL":
            print("the utilization check failed, as expected")
            return 0
        print("error: the utilization check passed a partition that is out of range")
        return 1
    return 1 if failed else 0


# BAD INPUT
# A 100 um square core of 26 rows, filled to about 90% with one kit cell.
def write_bad_def(path, masters):
    cell = "sg13g2_inv_1"
    if cell not in masters:
        raise SystemExit(f"error: {cell} is in no LEF")
    width, height = masters[cell]["size"]
    site_width, row_height = 0.48, 3.78
    across = 208
    rows = 26
    per_row = int(0.9 * across * site_width / width)
    units = 1000
    lines = ["VERSION 5.8 ;", "DESIGN ec_pair ;", f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {int(across * site_width * units)} {int(rows * row_height * units)} ) ;"]
    for row in range(rows):
        lines.append(f"ROW ROW_{row} CoreSite 0 {int(row * row_height * units)} N DO {across} BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {rows * per_row} ;")
    for row in range(rows):
        for column in range(per_row):
            x = int(column * width * units)
            y = int(row * row_height * units)
            lines.append(f"    - cell_{row}_{column} {cell} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
