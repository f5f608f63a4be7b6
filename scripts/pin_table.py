#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


# DEF

def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None
    return int(match.group(1)), match.group(2)


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def point(words, at, context):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise InputError(f"{context}: expected a point at '{' '.join(words[at:at + 4])}'")
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise InputError(f"{context}: point '{' '.join(words[at:at + 4])}' is not two integers")


def orient(x, y, code):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[code]


def place_rect(rect, origin, code):
    (x0, y0), (x1, y1) = orient(rect[0], rect[1], code), orient(rect[2], rect[3], code)
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def skip_layer_options(words, at):
    while at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        at += 2
    return at


def parse_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path}: PINS holds a statement that is not a pin: '{' '.join(words[:6])}'")
    name = words[1]
    context = f"{path}: pin {name}"
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif clauses:
            clauses[-1].append(word)
        else:
            raise InputError(f"{context}: unexpected '{word}'")

    for clause in clauses:
        if not clause:
            raise InputError(f"{context}: empty clause")
        keyword = clause[0]
        if keyword in ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            continue
        if keyword == "DIRECTION":
            pin["direction"] = clause[1]
        elif keyword == "USE":
            pin["use"] = clause[1]
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            layer = clause[1]
            at = skip_layer_options(clause, 2)
            points = []
            while at < len(clause):
                xy, at = point(clause, at, context)
                points.append(xy)
            if (keyword == "LAYER" and len(points) != 2) or len(points) < 2:
                raise InputError(f"{context}: {keyword} {layer} has {len(points)} points")
            xs = [xy[0] for xy in points]
            ys = [xy[1] for xy in points]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            origin, at = point(clause, 1, context)
            if at != len(clause) - 1 or clause[at] not in ORIENTS:
                raise InputError(f"{context}: {keyword} has no orientation")
            port["placement"] = (origin, clause[at])
        else:
            raise InputError(f"{context}: unparsed clause '+ {' '.join(clause)}'")

    if pin["direction"] is None:
        raise InputError(f"{context}: no DIRECTION")
    if not pin["ports"]:
        raise InputError(f"{context}: no shape and no placement")
    shapes = []
    for number, port in enumerate(pin["ports"], 1):
        if port["placement"] is None:
            raise InputError(f"{context}: port {number} has no placement (PLACED, FIXED or COVER)")
        if not port["shapes"]:
            raise InputError(f"{context}: port {number} has no shape")
        origin, code = port["placement"]
        shapes += [(layer, place_rect(rect, origin, code)) for layer, rect in port["shapes"]]
    pin["shapes"] = shapes
    return pin


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    text = open(path, errors="replace").read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not design or not units or not die:
        raise InputError(f"{path}: DESIGN, UNITS DISTANCE MICRONS or DIEAREA is missing")
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [xy[0] for xy in corners]
    ys = [xy[1] for xy in corners]

    found = section(text, "PINS")
    if found is None:
        raise InputError(f"{path}: no PINS section")
    count, body = found
    statements = []
    current = []
    for word in tokens(body):
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise InputError(f"{path}: the PINS section ends inside a pin: '{' '.join(current[:6])}'")
    pins = [parse_pin(words, path) for words in statements]
    if len(pins) != count:
        raise InputError(f"{path}: PINS declares {count} pins and holds {len(pins)}")
    if count == 0:
        raise InputError(f"{path}: the PINS section is empty")

    blockages = []
    found = section(text, "BLOCKAGES")
    if found is not None:
        for words in " ".join(tokens(found[1])).split(";"):
            words = words.split()
            if not words:
                continue
            kind = words[1] if len(words) > 1 else "?"
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
            soft = "SOFT" in words
            rects = []
            at = 0
            while "RECT" in words[at:]:
                at = words.index("RECT", at) + 1
                low, at = point(words, at, f"{path}: blockage")
                high, at = point(words, at, f"{path}: blockage")
                rects.append(low + high)
            if kind not in ("PLACEMENT", "LAYER") or not rects:
                raise InputError(f"{path}: unparsed blockage '{' '.join(words)}'")
            blockages.append({"kind": "placement" if kind == "PLACEMENT" else "routing",
                              "layer": layer, "soft": soft, "rects": rects})

    return {
        "path": path, "design": design.group(1), "units": int(units.group(1)),
        "die": (min(xs), min(ys), max(xs), max(ys)), "pins": pins, "blockages": blockages,
    }


# LEF

def read_lef(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    macros = {}
    macro = pin = None
    shapes = layer = None
    obstruction = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        head = words[0]
        if head == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}, "obstructions": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif head == "SIZE" and pin is None and not obstruction:
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif head == "OBS":
            obstruction = True
            shapes = macro["obstructions"]
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head == "LAYER" and shapes is not None:
            layer = words[1]
        elif head in ("RECT", "POLYGON") and shapes is not None:
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                raise InputError(f"{where}: unparsed {head}")
            if len(numbers) < 4 or len(numbers) % 2 or (head == "RECT" and len(numbers) != 4):
                raise InputError(f"{where}: {head} with {len(numbers)} numbers")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif head == "VIA" and shapes is not None:
            raise InputError(f"{where}: a VIA in a pin or obstruction is not read")
        elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = shapes = None
        elif head == "END" and obstruction and len(words) == 1:
            obstruction = False
            shapes = None
        elif head == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    return macros


def compare_lef(design, macro):
    problems = []
    unit = design["units"]
    die = design["die"]
    size = ((die[2] - die[0]) / unit, (die[3] - die[1]) / unit)
    if macro["size"] is None or any(abs(a - b) > 1.0 / unit for a, b in zip(size, macro["size"])):
        problems.append(f"size {macro['size']} against the DEF's die {size}")
    def_pins = {pin["name"]: pin for pin in design["pins"]}
    for name in sorted(set(def_pins) - set(macro["pins"])):
        problems.append(f"pin {name} is in the DEF only")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        problems.append(f"pin {name} is in the LEF only")
    for name in sorted(set(def_pins) & set(macro["pins"])):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        lef_shapes = {(layer, tuple(round(value * unit) for value in rect)) for layer, rect in lef_pin["shapes"]}
        def_shapes = {(layer, tuple(value - die[index % 2] for index, value in enumerate(rect)))
                      for layer, rect in def_pin["shapes"]}
        if lef_shapes != def_shapes:
            problems.append(f"pin {name}: {len(lef_shapes - def_shapes)} LEF shapes and "
                            f"{len(def_shapes - lef_shapes)} DEF shapes have no match")
    if problems:
        raise InputError(f"{macro['name']}: the LEF differs from {design['path']}: " + "; ".join(problems[:10]))


# TABLES

def microns(value, unit):
    return f"{value / unit:.2f}"


def edge_of(box, die):
    hits = {"west": box[0] == die[0], "north": box[3] == die[3], "east": box[2] == die[2], "south": box[1] == die[1]}
    return [edge for edge in EDGES if hits[edge]]


def bits_text(indices):
    indices = sorted(set(indices), reverse=True)
    runs = []
    for index in indices:
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def signal_rows(design):
    die = design["die"]
    unit = design["units"]
    groups = defaultdict(lambda: {"bits": [], "layers": set(), "positions": []})
    for pin in design["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        box = bounding_box([rect for _, rect in pin["shapes"]])
        touched = edge_of(box, die)
        if len(touched) != 1:
            raise InputError(f"{design['path']}: pin {pin['name']} touches {len(touched) or 'no'} edges of the die")
        edge = touched[0]
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups[(edge, base, pin["direction"])]
        group["bits"].append(bit)
        group["layers"].update(layer for layer, _ in pin["shapes"])
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        group["positions"].append(along)

    tables = {edge: [] for edge in EDGES}
    for (edge, base, direction), group in groups.items():
        bits = group["bits"]
        if None in bits and len(bits) > 1:
            raise InputError(f"{design['path']}: {base} is both a pin and a bus on the {edge} edge")
        name = base if None in bits else f"{base}[{bits_text(bits)}]"
        low = min(group["positions"])
        position = span_text(group["positions"], unit)
        tables[edge].append((low, [f"``{name}``", direction.lower(), ", ".join(sorted(group["layers"])),
                                   position, str(len(bits))]))
    return {edge: [row for _, row in sorted(rows, key=lambda item: (item[0], item[1][0]))]
            for edge, rows in tables.items()}


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Shapes of one layer that touch are joined, so that the end pieces of a strap
# count as the strap.
def merge(rects):
    merged = list(rects)
    joined = True
    while joined:
        joined = False
        for i in range(len(merged)):
            for j in range(i + 1, len(merged)):
                if overlaps(merged[i], merged[j]):
                    merged[i] = bounding_box([merged[i], merged[j]])
                    del merged[j]
                    joined = True
                    break
            if joined:
                break
    return merged


def span_text(values, unit):
    low, high = min(values), max(values)
    return microns(low, unit) if low == high else f"{microns(low, unit)} to {microns(high, unit)}"


def supply_rows(design):
    die = design["die"]
    unit = design["units"]
    rows = []
    for pin in sorted(design["pins"], key=lambda item: item["name"]):
        if pin["use"] not in SUPPLY_USES:
            continue
        by_layer = defaultdict(list)
        for layer, rect in pin["shapes"]:
            by_layer[layer].append(rect)
        for layer in sorted(by_layer):
            rects = merge(by_layer[layer])
            edges = sorted({edge for rect in rects for edge in edge_of(rect, die)}, key=EDGES.index)
            if edges and set(edges) <= {"west", "east"}:
                axis = "y"
            elif edges and set(edges) <= {"north", "south"}:
                axis = "x"
            else:
                axis = "y" if all(r[2] - r[0] >= r[3] - r[1] for r in rects) else "x"
            across = [r[2] - r[0] for r in rects]
            up = [r[3] - r[1] for r in rects]
            centres = sorted((r[1] + r[3]) / 2 if axis == "y" else (r[0] + r[2]) / 2 for r in rects)
            rows.append([f"``{pin['name']}``", pin["use"].lower(), layer, str(len(rects)),
                         f"{span_text(across, unit)} x {span_text(up, unit)}",
                         f"{axis} {span_text(centres, unit)}", ", ".join(edges) or "none"])
    return rows


def simple_table(header, rows, caption):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {caption}", ""] + ["   " + text for text in body] + [""]


EDGE_AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}


def design_text(design, macro):
    unit = design["units"]
    name = design["design"]
    lines = [name, "~" * len(name), ""]
    signals = [pin for pin in design["pins"] if pin["use"] not in SUPPLY_USES]
    lines.append(f"``{name}`` has {len(signals)} signal pins and {len(design['pins']) - len(signals)} supply pins.")
    if macro is not None:
        lines.append("Every pin of the abstract matches the layout in layer and shape.")
    lines.append("")

    header = ["pin", "direction", "layer", "position (um)", "count"]
    for edge, rows in signal_rows(design).items():
        if not rows:
            continue
        caption = f"{name}, {edge} edge, pin centres in {EDGE_AXIS[edge]}"
        lines += simple_table(header, rows, caption)

    supply = supply_rows(design)
    if supply:
        lines += simple_table(["pin", "use", "layer", "shapes", "size, x by y (um)", "centres (um)", "edges"],
                              supply,
                              f"{name}, supply pins")

    rows = []
    for blockage in design["blockages"]:
        for rect in blockage["rects"]:
            kind = ("soft " if blockage["soft"] else "") + blockage["kind"]
            box = f"({microns(rect[0], unit)}, {microns(rect[1], unit)}) to ({microns(rect[2], unit)}, {microns(rect[3], unit)})"
            rows.append([kind, blockage["layer"] or "all", box])
    if rows:
        lines += simple_table(["blockage", "layer", "area (um)"], rows, f"{name}, blockages")

    if macro is not None and macro["obstructions"]:
        rows = []
        by_layer = defaultdict(list)
        for layer, rect in macro["obstructions"]:
            by_layer[layer].append(rect)
        for layer, rects in by_layer.items():
            box = bounding_box(rects)
            rows.append([layer, str(len(rects)), f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"])
        lines += simple_table(["layer", "rectangles", "extent (um)"], rows, f"{name}, obstructions of the abstract")
    return lines


def provenance(command):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return f"made by {command}, commit unknown"
    changed = ", ".join(line.split(maxsplit=1)[1] for line in changes.splitlines())
    return f"made by {command} on commit {head}" + (f" with changes to {changed}" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", metavar="DEF", help="a routed layout, the block's first")
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract, checked against its DEF")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    parser.add_argument("--command", default="scripts/pin_table.py", help="the command named in the second line")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        designs = [read_def(path) for path in args.defs]
        macros = {}
        for path in args.lef:
            macros.update(read_lef(path))
        matched = []
        body = []
        for design in designs:
            macro = macros.get(design["design"])
            if macro is not None:
                compare_lef(design, macro)
                matched.append(design["design"])
            body += design_text(design, macro)
        for name in sorted(set(macros) - set(matched)):
            raise InputError(f"the LEF's macro {name} has no DEF among {', '.join(args.defs)}")
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    sources = " and ".join(args.defs)
    if args.lef:
        sources += ", checked against " + " and ".join(args.lef)
    text = [f".. generated by scripts/pin_table.py from {sources}", f".. {provenance(args.command)}", ""] + body
    partial = args.out + ".part"
    with open(partial, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    os.replace(partial, args.out)
    print(f"wrote {args.out}: " + ", ".join(f"{d['design']} {len(d['pins'])} pins" for d in designs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
