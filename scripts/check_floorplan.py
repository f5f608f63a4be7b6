#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

PAIR_GRID_X = 0.48
PAIR_GRID_Y = 3.78
INNER_BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
OUTER_BANK = "RM_IHPSG13_2P_64x32_c2"
BANKS = {"inner": ("u_bank_low", INNER_BANK), "outer": ("u_bank_high", OUTER_BANK)}
STACKS = {                        # slot, orientation of both banks, pin channel in um
    "echo": ("north-east", "N", 24.0),
    "next_high": ("north-west", "N", 24.0),
    "next_low": ("south-west", "FS", 34.0),
}
CHANNEL_ROWS = 2
WEST_CORRIDOR = 12.0
NORTH_CORRIDOR = 33.0
PIN_HALO = 12.0
SOUTH_LANE = 2 * PAIR_GRID_Y
WIDTH_TOLERANCE = 0.5             # um, on channels and corridors
PLACE_TOLERANCE = 0.01            # um, on edges and alignment
ROW_END_SHORT = 5.0 + 0.48        # um, a channel row may stop a side halo and a site short of a corridor
UTILIZATION = (0.55, 0.72)        # placed, before the tree and repair add their share of the 66%
CHANNEL_MAX_UM = 30.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
TOP_LAYER = {"ec_pair": "Metal5", "greengage_ec": "TopMetal2"}
PARTITION_ORIENT = {"u_pair0": "N", "u_pair1": "FN", "u_pair2": "FS", "u_pair3": "S"}
PORT_SIDES = {
    "west": [r"clk_sym$", r"afe_sample"],
    "north": [r"pcs_"],
    "east": [r"dec_"],
    "south": [r"cfg_", r"rst_", r"scan_", r"clk_mgmt$", r"clk_scan$"],
}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfrbp|sdfbb|dfrbpq|sdfrbp|dllr|dlh|dll|dfh)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dll")
BUFFER_PINS = {"A": "X"}
ECO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")   # a metal-only change stays below TopMetal1


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print(f"ok    {text}")
        else:
            self.items.append(text)
            print(f"FAIL  {text}")


class Library:
    def __init__(self):
        self.sizes = {}
        self.blocks = set()
        self.pin_edges = {}          # edge of a block's signal pins in R0


def read_lefs(paths):
    library = Library()
    for path in paths:
        name = pin = None
        use = "SIGNAL"
        bottoms, tops = [], []
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, pin, bottoms, tops = words[1], None, [], []
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    library.sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and words[1:2] == ["BLOCK"]:
                    library.blocks.add(name)
                elif words[0] == "PIN" and len(words) >= 2:
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use in ("SIGNAL", "CLOCK"):
                    y0, y1 = float(words[-3]), float(words[-1])
                    bottoms.append(min(y0, y1))
                    tops.append(max(y0, y1))
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    height = library.sizes.get(name, (0.0, 0.0))[1]
                    edge = "mixed"
                    if tops and max(tops) <= 1.0:
                        edge = "south"
                    elif bottoms and min(bottoms) >= height - 1.0:
                        edge = "north"
                    library.pin_edges[name] = edge
                    name = None
    return library


# Orientations that keep a block upright; a rotated one leaves its pins sideways.
FLIPS = {"N": {}, "S": {"south": "north", "north": "south"}, "FN": {}, "FS": {"south": "north", "north": "south"}}


def placed_pin_edge(library, master, orient):
    edge = library.pin_edges.get(master, "mixed")
    if orient not in FLIPS:
        return "sideways"
    return FLIPS[orient].get(edge, edge)


def read_rows_and_keep_outs(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        height = PAIR_GRID_Y if count_y == 1 else count_y * step_y / units
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + height))

    keep_outs = []
    soft = 0
    unread = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        if not re.match(r"\s*-\s+PLACEMENT\b", entry):
            continue
        if re.search(r"\+\s+(SOFT|PARTIAL)\b", entry):
            soft += 1
            continue
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rects or re.search(r"\bPOLYGON\b", entry):
            unread.append(" ".join(entry.split()))
        for rect in rects:
            x0, y0, x1, y1 = (int(value) / units for value in rect)
            keep_outs.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rows, keep_outs, soft, unread


def overlap(first, second):
    return (max(0.0, min(first[2], second[2]) - max(first[0], second[0]))
            * max(0.0, min(first[3], second[3]) - max(first[1], second[1])))


def uncovered(region, rects):
    x0, y0, x1, y1 = region
    if x1 <= x0 or y1 <= y0:
        return 0.0
    clipped = [(max(r[0], x0), max(r[1], y0), min(r[2], x1), min(r[3], y1)) for r in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({x0, x1, *(r[0] for r in clipped), *(r[2] for r in clipped)})
    ys = sorted({y0, y1, *(r[1] for r in clipped), *(r[3] for r in clipped)})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                area += (right - left) * (top - bottom)
    return area


def box_text(box):
    return f"({box[0]:.2f} {box[1]:.2f}) to ({box[2]:.2f} {box[3]:.2f})"


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[name.replace("\\", "")] = (master, location)

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if match and place and not re.search(r"USE\s+(POWER|GROUND)", entry):
            pins[match.group(1).replace("\\", "")] = (float(place.group(2)) / units, float(place.group(3)) / units,
                                                      layer.group(1) if layer else None)

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return die, components, pins, nets


def read_wire_layers(path, names):
    text = open(path, errors="replace").read()
    layers = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match and match.group(1).replace("\\", "") in names:
            layers[match.group(1).replace("\\", "")] = set(re.findall(r"\b(?:ROUTED|NEW)\s+(\S+)", match.group(2)))
    return layers


def side_of(die, x, y, tolerance=1.0):
    xlo, ylo, xhi, yhi = die
    if abs(x - xlo) <= tolerance:
        return "west"
    if abs(x - xhi) <= tolerance:
        return "east"
    if abs(y - ylo) <= tolerance:
        return "south"
    if abs(y - yhi) <= tolerance:
        return "north"
    return "inside"


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-3


def trace_chains(components, nets, count, failures, used=()):
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    # Spare flops are held in reset with their scan inputs tied, off every
    # chain. One that a metal-only change has used is stitched like the rest.
    spares = {name for name, (master, _) in components.items()
              if SCAN_FLOP.match(master) and name.startswith("spare_") and name not in used}
    scan_flops = {name for name, (master, _) in components.items() if SCAN_FLOP.match(master)} - spares

    # next_stage: from a net, through buffers only, to the next scan input or the chain's output port
    def next_stage(net, out_port):
        frontier = [net]
        for _ in range(60):
            following = []
            for current in frontier:
                connections = nets.get(current, [])
                if ("PIN", out_port) in connections:
                    return "end", None
                for inst, pin in connections:
                    if inst in scan_flops and pin == "SCD":
                        return "flop", inst
                for inst, pin in connections:
                    chain = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if chain and components.get(inst, ("", None))[0] == "ec_pair":
                        return "block", net_of.get((inst, f"scan_out[{chain.group(1)}]"))
                for inst, pin in connections:
                    master = components.get(inst, ("", None))[0]
                    if pin == "A" and re.search(r"_(buf|inv|dlygate)", master):
                        output = net_of.get((inst, "Y" if "_inv" in master else "X"))
                        if output:
                            following.append(output)
                    elif pin == "D" and LATCH.match(master):
                        output = net_of.get((inst, "Q"))
                        if output:
                            following.append(output)
            frontier = following
        return "lost", None

    reached = set()
    for chain in range(count):
        port = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        net = next((name for name, connections in nets.items() if ("PIN", port) in connections), None)
        length = 0
        blocks = 0
        ended = False
        while net is not None:
            kind, inst = next_stage(net, out_port)
            if kind == "end":
                ended = True
                break
            if kind == "block":
                blocks += 1
                net = inst
                continue
            if kind == "lost" or inst in reached:
                break
            reached.add(inst)
            length += 1
            net = net_of.get((inst, "Q"))
        through = f" and {blocks} partition" if blocks else ""
        failures.check(ended and length + blocks > 0, f"scan chain {chain} runs from {port} to {out_port} through {length} flops{through}")
    used_flops = sorted(scan_flops & set(used))
    taken = f", used spares {' '.join(used_flops)} among them" if used_flops else ""
    failures.check(reached == scan_flops, f"every scan flop is on a chain ({len(reached)} of {len(scan_flops)}, "
                   f"{len(spares)} spare flops apart{taken})")


def check_pair(args, die, components, pins, nets, library, failures):
    sizes = library.sizes
    xlo, ylo, xhi, yhi = die
    width, height = xhi - xlo, yhi - ylo
    failures.check(on_grid(width, PAIR_GRID_X) and on_grid(height, PAIR_GRID_Y),
                   f"outline {width:.2f} x {height:.2f} um lies on the {PAIR_GRID_X} x {PAIR_GRID_Y} um grids")

    rows, blockages, soft, unread = read_rows_and_keep_outs(args.def_file)
    core = tuple(die)
    if rows:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
    failures.check(bool(rows), f"core {box_text(core)} from {len(rows)} rows")
    failures.check(bool(blockages) and not unread, f"BLOCKAGES hold {len(blockages)} hard placement rectangles "
                   f"({soft} soft or partial apart, {len(unread)} unread: {unread[:2]})")

    # BANKS
    macros = {name: location for name, (master, location) in components.items() if master in library.blocks}
    counts = {}
    for name in macros:
        counts[components[name][0]] = counts.get(components[name][0], 0) + 1
    failures.check(len(macros) == 6 and counts.get(INNER_BANK) == 3 and counts.get(OUTER_BANK) == 3,
                   f"six table banks, three of each master ({len(macros)} macros: {counts})")

    stacks = {}
    for table, (slot, orient, channel) in STACKS.items():
        boxes = {}
        for role, (suffix, master) in BANKS.items():
            pattern = re.compile(rf"(^|[./])u_table_{table}[./]{suffix}$")
            found = [name for name in macros if pattern.search(name)]
            right = len(found) == 1 and components[found[0]][0] == master and macros[found[0]] is not None
            seen = ", ".join(f"{name} {components[name][0]}" for name in found) or "none"
            failures.check(right, f"{table}: u_table_{table}.{suffix} is one placed {master} ({seen})")
            if right:
                x, y, orientation = macros[found[0]]
                bank_width, bank_height = sizes[master]
                boxes[role] = (master, orientation, (x, y, x + bank_width, y + bank_height))
        if len(boxes) == 2:
            stacks[table] = check_stack(table, slot, orient, channel, boxes, core, library, failures)
        else:
            failures.check(False, f"{table}: stack not measured, a bank is missing or of another master")

    # KEEP-OUTS
    # Rows lie on the core's grid. A channel keeps the two rows nearest the
    # inner bank's back, and the rest of it up to the outer bank is blocked.
    # The rows end within a side halo of a corridor, which NW.b1 needs.
    regions = []
    for table, stack in stacks.items():
        label = stack["label"]
        if not stack["in_order"]:
            failures.check(False, f"{label}: channel rows and keep-outs not measured, the banks are out of order")
            continue
        inner, outer = stack["inner"], stack["outer"]
        if stack["north"]:
            back = inner[3]
            rows_edge = core[1] + (math.ceil((back - core[1]) / PAIR_GRID_Y - 1e-6) + CHANNEL_ROWS) * PAIR_GRID_Y
            band = (inner[0], back, inner[2], rows_edge)
            regions.append((f"{label} channel", (inner[0], rows_edge, inner[2], outer[1])))
            regions.append((f"{label} pin halo", (inner[0], inner[1] - PIN_HALO, inner[2], inner[1])))
        else:
            back = inner[1]
            rows_edge = core[1] + (math.floor((back - core[1]) / PAIR_GRID_Y + 1e-6) - CHANNEL_ROWS) * PAIR_GRID_Y
            band = (inner[0], rows_edge, inner[2], back)
            regions.append((f"{label} channel", (inner[0], outer[3], inner[2], rows_edge)))
            regions.append((f"{label} pin halo", (inner[0], inner[3], inner[2], inner[3] + PIN_HALO)))
        free = []
        for row in rows:
            span = (max(row[0], inner[0]), row[1], min(row[2], inner[2]), row[3])
            if (row[1] >= band[1] - PLACE_TOLERANCE and row[3] <= band[3] + PLACE_TOLERANCE
                    and row[0] <= inner[0] + ROW_END_SHORT and row[2] >= inner[2] - ROW_END_SHORT
                    and not any(overlap(span, blockage) > 1e-6 for blockage in blockages)):
                free.append(row[1])
        failures.check(len(free) == CHANNEL_ROWS, f"{label}: {CHANNEL_ROWS} rows across the channel free of keep-outs "
                       f"against the inner bank's back ({len(free)} at y {', '.join(f'{y:.2f}' for y in sorted(free))})")

    north_west, north_east = stacks.get("next_high"), stacks.get("echo")
    if north_west and north_east:
        west_width = north_west["x0"] - core[0]
        north_width = north_east["x0"] - north_west["x1"]
        failures.check(abs(west_width - WEST_CORRIDOR) <= WIDTH_TOLERANCE,
                       f"west corridor {west_width:.2f} um (within {WIDTH_TOLERANCE} of {WEST_CORRIDOR})")
        failures.check(abs(north_width - NORTH_CORRIDOR) <= WIDTH_TOLERANCE,
                       f"north corridor {north_width:.2f} um between next_high and echo "
                       f"(within {WIDTH_TOLERANCE} of {NORTH_CORRIDOR})")
        regions.append(("west corridor", (core[0], north_west["bottom"] - PIN_HALO, north_west["x0"], core[3])))
        regions.append(("north corridor", (north_west["x1"], min(north_west["bottom"], north_east["bottom"]) - PIN_HALO,
                                           north_east["x0"], core[3])))
    else:
        failures.check(False, "corridors not measured, a north stack is missing")
    south_west = stacks.get("next_low")
    if south_west:
        regions.append(("south-west lane", (core[0], core[1], south_west["x1"], south_west["bottom"])))
    else:
        failures.check(False, "south-west lane not measured, its stack is missing")

    for label, region in regions:
        missing = uncovered(region, blockages)
        failures.check(missing < 0.01, f"keep-out over the {label} {box_text(region)}: {missing:.2f} um2 uncovered")

    inside = []
    keep_outs = [(f"blockage {box_text(blockage)}", blockage) for blockage in blockages] + regions
    for name, (master, location) in components.items():
        if name in macros or location is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (location[0], location[1], location[0] + cell_width, location[1] + cell_height)
        hit = next((label for label, region in keep_outs if overlap(box, region) > 1e-6), None)
        if hit:
            inside.append(f"{name} in {hit}")
    failures.check(not inside, f"no cell stands in a keep-out ({len(inside)}: {inside[:3]})")

    # PINS
    # Release 1.2's pins start under the south-west stack's east end. The lane
    # below that stack, one row kept free of cells, takes them east, so a pin
    # may stand west of the stack's east end only where the lane runs.
    lane_east = south_west["x1"] if south_west else core[0]
    lane_height = south_west["bottom"] - core[1] if south_west else 0.0
    off_edge = sorted(name for name, (x, y, layer) in pins.items() if side_of(die, x, y) != "south")
    under = sorted((x, name) for name, (x, y, layer) in pins.items() if side_of(die, x, y) == "south" and x < lane_east)
    unserved = [name for x, name in under if x < core[0] or lane_height < SOUTH_LANE - PLACE_TOLERANCE]
    first = f", from x {under[0][0]:.2f}" if under else ""
    failures.check(not off_edge and not unserved,
                   f"every pin is on the south edge, the {len(under)} west of the south-west stack's east end "
                   f"({lane_east:.2f} um) over its {lane_height:.2f} um lane{first} "
                   f"({len(off_edge)} off the edge: {off_edge[:4]}, {len(unserved)} with no lane: {unserved[:4]})")

    check_common(args, die, components, sizes, failures, macros)
    if not args.floorplan_only:
        trace_chains(components, nets, 2, failures)


def check_stack(table, slot, orient, channel, boxes, core, library, failures):
    inner_master, inner_orient, inner = boxes["inner"]
    outer_master, outer_orient, outer = boxes["outer"]
    label = f"{table} ({slot})"
    failures.check(inner_orient == orient and outer_orient == orient,
                   f"{label}: both banks in {orient} ({inner_orient}, {outer_orient})")
    inner_width, outer_width = inner[2] - inner[0], outer[2] - outer[0]
    failures.check(abs(inner_width - outer_width) < PLACE_TOLERANCE and abs(inner[0] - outer[0]) < PLACE_TOLERANCE,
                   f"{label}: banks of equal width and aligned ({inner_width:.2f} and {outer_width:.2f} um at x "
                   f"{inner[0]:.2f} and {outer[0]:.2f})")

    # Both banks' pins face the same way: the outer bank's toward the inner
    # bank's back, the inner bank's away from it, toward the logic.
    outer_above = outer[1] + outer[3] > inner[1] + inner[3]
    facing = "south" if outer_above else "north"
    inner_edge = placed_pin_edge(library, inner_master, inner_orient)
    outer_edge = placed_pin_edge(library, outer_master, outer_orient)
    failures.check(inner_edge == facing and outer_edge == facing,
                   f"{label}: the outer bank's pins face the inner bank's back, the inner bank's the logic "
                   f"({facing}: inner {inner_edge}, outer {outer_edge})")

    north = slot.startswith("north")
    if north:
        in_order = outer[1] >= inner[3] - PLACE_TOLERANCE
        gap = outer[1] - inner[3]
        failures.check(abs(outer[3] - core[3]) < PLACE_TOLERANCE and in_order,
                       f"{label}: outer bank at the core's top edge ({outer[3]:.2f}, core {core[3]:.2f}), inner bank below it")
    else:
        in_order = inner[1] >= outer[3] - PLACE_TOLERANCE
        gap = inner[1] - outer[3]
        lane = outer[1] - core[1]
        failures.check(abs(outer[0] - core[0]) < PLACE_TOLERANCE and abs(lane - SOUTH_LANE) < PLACE_TOLERANCE and in_order,
                       f"{label}: at the core's west edge (x {outer[0]:.2f}, core {core[0]:.2f}), outer bank {lane:.2f} um "
                       f"above its bottom edge ({SOUTH_LANE}), inner bank above it")
    failures.check(abs(gap - channel) <= WIDTH_TOLERANCE,
                   f"{label}: pin channel {gap:.2f} um (within {WIDTH_TOLERANCE} of {channel})")
    return {"label": label, "inner": inner, "outer": outer, "north": north, "in_order": in_order,
            "x0": min(inner[0], outer[0]), "x1": max(inner[2], outer[2]), "bottom": min(inner[1], outer[1])}


def check_top(args, die, components, pins, nets, sizes, failures):
    xlo, ylo, xhi, yhi = die
    width, height = xhi - xlo, yhi - ylo
    failures.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"die {width:.1f} x {height:.1f} um is 3:2 ({width / height:.3f})")

    blocks = {name: location for name, (master, location) in components.items() if master == "ec_pair"}
    for name, orient in PARTITION_ORIENT.items():
        location = blocks.get(name)
        failures.check(location is not None and location[2] == orient, f"{name} is placed in {orient} ({location[2] if location else 'missing'})")
    if len(blocks) == 4 and "ec_pair" in sizes:
        block_w, block_h = sizes["ec_pair"]
        west = blocks["u_pair0"][0] + block_w
        channel = blocks["u_pair1"][0] - west
        failures.check(0 < channel <= CHANNEL_MAX_UM, f"north channel {channel:.2f} um wide (at most {CHANNEL_MAX_UM})")
        channel = blocks["u_pair3"][0] - (blocks["u_pair2"][0] + block_w)
        failures.check(0 < channel <= CHANNEL_MAX_UM, f"south channel {channel:.2f} um wide (at most {CHANNEL_MAX_UM})")
        corners = {"u_pair0": (xlo, yhi - block_h), "u_pair1": (xhi - block_w, yhi - block_h), "u_pair2": (xlo, ylo), "u_pair3": (xhi - block_w, ylo)}
        for name, (x, y) in corners.items():
            bx, by, _ = blocks[name]
            failures.check(abs(bx - x) < args.edge_um and abs(by - y) < args.edge_um, f"{name} stands in its corner")
            failures.check(on_grid(bx, PAIR_GRID_X) and on_grid(by, PAIR_GRID_Y), f"{name} origin on the partition grids")

    wrong = []
    for name, (x, y, layer) in pins.items():
        wanted = [side for side, patterns in PORT_SIDES.items() if any(re.match(pattern, name) for pattern in patterns)]
        if wanted and side_of(die, x, y) not in wanted:
            wrong.append(f"{name}:{side_of(die, x, y)}")
    failures.check(not wrong, f"every port is on its interface's edge ({len(wrong)} elsewhere: {wrong[:4]})")

    check_common(args, die, components, sizes, failures, blocks)
    if not args.floorplan_only:
        trace_chains(components, nets, 8, failures, args.used)


def check_common(args, die, components, sizes, failures, macros):
    xlo, ylo, xhi, yhi = die
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    plain_flops = []
    inside_macro = []
    boxes = []
    for name, location in macros.items():
        if location is None:
            unplaced.append(name)
            continue
        w, h = sizes[components[name][0]]
        if location[2] in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((location[0], location[1], location[0] + w, location[1] + h))
    unsized = sorted({master for master, _ in components.values() if master not in sizes})
    failures.check(not unsized, f"every master has a LEF size ({len(unsized)} without: {unsized[:3]})")
    for name, (master, location) in components.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        if name in macros:
            macro_area += w * h
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        cell_area += w * h
        if location is None:
            unplaced.append(name)
            continue
        if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master) and not LATCH.match(master):
            plain_flops.append(name)
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if any(overlap((x, y, x + w, y + h), box) > 1e-6 for box in boxes):
            inside_macro.append(name)
    if not args.floorplan_only:
        core = args.core_area if args.core_area else (xhi - xlo) * (yhi - ylo)
        if args.pair_def:
            # A partition counts with what it holds, not its whole outline.
            _, pair_components, _, _ = read_def(args.pair_def)
            masters = [master for master, _ in pair_components.values()]
            unsized = sorted({master for master in masters if master not in sizes})
            banks = sum(master in (INNER_BANK, OUTER_BANK) for master in masters)
            failures.check(not unsized and banks == 6, f"the partition holds six table banks ({banks}) and every master "
                           f"it places has a LEF size ({len(unsized)} without: {unsized[:3]})")
            held = sum(sizes[master][0] * sizes[master][1] for master in masters
                       if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
            macro_area = len(macros) * held
        utilization = (cell_area + macro_area) / core
        failures.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                       f"placed utilization {100 * utilization:.1f}% within {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")
    failures.check(not unplaced, f"every cell and macro is placed ({len(unplaced)} unplaced)")
    failures.check(not inside_macro, f"no cell stands on a macro ({len(inside_macro)}: {inside_macro[:3]})")
    if not args.floorplan_only:
        failures.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain: {plain_flops[:3]})")


def read_used(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if len(rows) < 2 or rows[0][:1] != ["instance"]:
        raise ValueError(f"{path} lists no used spares")
    return {row[0] for row in rows[1:]}


# The change routes below TopMetal1, which stays as released.
def check_used_wires(args, components, nets, failures):
    missing = sorted(name for name in args.used if name not in components)
    failures.check(not missing, f"every used spare is in the layout ({len(args.used) - len(missing)} of {len(args.used)})")
    touched = sorted({net for net, connections in nets.items()
                      if any(inst in args.used for inst, _ in connections) and len(connections) > 1})
    layers = read_wire_layers(args.def_file, set(touched))
    high = sorted(net for net in touched if layers.get(net, set()) - set(ECO_LAYERS))
    unrouted = sorted(net for net in touched if not layers.get(net))
    failures.check(touched and not high and not unrouted,
                   f"the {len(touched)} nets of the used spares are routed on {ECO_LAYERS[0]} to {ECO_LAYERS[-1]} "
                   f"({len(high)} higher: {high[:3]}, {len(unrouted)} unrouted: {unrouted[:3]})")


# BAD INPUT
# The flop after each used spare flop takes the spare's own scan input, so the
# spare is left off its chain.
def write_bypass(def_path, used, out_path):
    _, components, _, nets = read_def(def_path)
    text = open(def_path, errors="replace").read()
    moved = []
    for flop in sorted(name for name in used if SCAN_FLOP.match(components.get(name, ("", None))[0])):
        scan_net = next((net for net, connections in nets.items() if (flop, "SCD") in connections), None)
        output = next((net for net, connections in nets.items() if (flop, "Q") in connections), None)
        followers = [inst for inst, pin in nets.get(output, []) if pin == "SCD"]
        if scan_net is None or len(followers) != 1:
            raise ValueError(f"{flop} has no single chain successor")
        raw = re.escape(followers[0]).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
        text, removed = re.subn(r"\(\s*" + raw + r"\s+SCD\s*\)", "", text, count=1)
        target = re.escape(scan_net).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
        text, added = re.subn(r"^(\s*-\s+" + target + r")(\s)",
                              lambda match: match.group(1) + f" ( {escape_def(followers[0])} SCD )" + match.group(2),
                              text, count=1, flags=re.M)
        if not removed or not added:
            raise ValueError(f"could not move the scan input of {followers[0]}")
        moved.append(f"{followers[0]}/SCD moved from {output} to {scan_net}")
    if not moved:
        raise ValueError("no used spare flop to take off its chain")
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"bad   {out_path}: {'; '.join(moved)}")


def escape_def(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def check_settings(args, failures):
    wanted = TOP_LAYER[args.level]
    texts = "\n".join(open(path, errors="replace").read() for path in args.settings)
    layers = re.findall(r"set_routing_layers\b[^\n]*-signal\s+\S+-(\S+)", texts)
    failures.check(bool(layers) and all(layer == wanted for layer in layers), f"signal routing ends on {wanted} ({layers})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=TOP_LAYER, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--core-area", type=float, default=0.0)
    parser.add_argument("--pair-def", default="")
    parser.add_argument("--edge-um", type=float, default=5.0)
    parser.add_argument("--used-spares", default="", help="spares used by a metal-only change, as the change lists them")
    parser.add_argument("--write-bad", choices=["bypass"], help="check a copy of the DEF with a used spare flop off its chain")
    parser.add_argument("--bad-def", default="", help="where the copy goes")
    parser.add_argument("--floorplan-only", action="store_true",
                        help="a cut-down DEF: no utilization, scan flops, chains or routing layers")
    parser.add_argument("--expect-fail", nargs="*", metavar="PATTERN",
                        help="exit 0 only if the check ran and failed, each failure matching a pattern and each pattern a failure")
    args = parser.parse_args()

    failures = Failures()
    inputs = [args.def_file, *args.lef, *args.settings] + [path for path in (args.used_spares, args.pair_def) if path]
    for path in inputs:
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            print("0 passed, 1 failed")
            return 1
    library = read_lefs([path for pattern in args.lef for path in glob.glob(pattern)])
    args.used = set()
    if args.used_spares:
        try:
            args.used = read_used(args.used_spares)
        except (ValueError, IndexError) as error:
            print(f"FAIL  {error}")
            print("0 passed, 1 failed")
            return 1
    if args.write_bad:
        if not args.used or not args.bad_def:
            print("FAIL  --write-bad needs --used-spares and --bad-def")
            print("0 passed, 1 failed")
            return 1
        write_bypass(args.def_file, args.used, args.bad_def)
        args.def_file = args.bad_def
    die, components, pins, nets = read_def(args.def_file)
    if args.level == "ec_pair":
        check_pair(args, die, components, pins, nets, library, failures)
    else:
        check_top(args, die, components, pins, nets, library.sizes, failures)
    if args.used:
        check_used_wires(args, components, nets, failures)
    if args.floorplan_only:
        print("not checked here: utilization, scan flops and chains, routing layers")
    else:
        check_settings(args, failures)
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    if args.expect_fail is not None:
        if not failures.items:
            print("error: the check passed a bad layout")
            return 1
        patterns = args.expect_fail
        unmatched = [pattern for pattern in patterns if not any(re.search(pattern, item) for item in failures.items)]
        stray = [item for item in failures.items if patterns and not any(re.search(pattern, item) for pattern in patterns)]
        if unmatched or stray:
            print(f"error: the bad layout failed otherwise than expected ({len(unmatched)} patterns unmatched: "
                  f"{unmatched}, {len(stray)} other failures: {stray[:3]})")
            return 1
        print("the check failed, as expected")
        return 0
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
