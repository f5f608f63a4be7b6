#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

PAIR_GRID_X = 0.48
PAIR_GRID_Y = 3.78
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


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


def check_pair(args, die, components, pins, nets, sizes, failures):
    xlo, ylo, xhi, yhi = die
    width, height = xhi - xlo, yhi - ylo
    failures.check(on_grid(width, PAIR_GRID_X) and on_grid(height, PAIR_GRID_Y),
                   f"outline {width:.2f} x {height:.2f} um lies on the {PAIR_GRID_X} x {PAIR_GRID_Y} um grids")

    macros = {name: location for name, (master, location) in components.items() if master == SRAM}
    failures.check(len(macros) == 3, f"three table macros ({len(macros)})")
    macro_w, macro_h = sizes[SRAM]
    north = [name for name, (x, y, orient) in macros.items() if orient == "N" and abs(y + macro_h - yhi) < args.edge_um]
    corner = [name for name, (x, y, orient) in macros.items() if orient == "FS" and abs(x - xlo) < args.edge_um and abs(y - ylo) < args.edge_um]
    failures.check(len(north) == 2, f"two macros stand on the north edge in R0 with pins facing south ({len(north)})")
    failures.check(len(corner) == 1, f"one macro stands at the south-west corner mirrored (MX) with pins facing north ({len(corner)})")

    corner_east = max((x + macro_w for name, (x, y, orient) in macros.items() if name in corner), default=xlo)
    wrong = [name for name, (x, y, layer) in pins.items() if side_of(die, x, y) != "south" or x < corner_east]
    failures.check(not wrong, f"every pin is on the south edge east of the corner macro ({len(wrong)} elsewhere: {wrong[:4]})")

    check_common(args, die, components, sizes, failures, macros)
    trace_chains(components, nets, 2, failures)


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
        master = components[name][0]
        w, h = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((location[0], location[1], location[0] + w, location[1] + h))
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
        x, y, _ = location
        if any(bx0 - 1e-3 < x + w / 2 < bx1 + 1e-3 and by0 - 1e-3 < y + h / 2 < by1 + 1e-3 for bx0, by0, bx1, by1 in boxes):
            inside_macro.append(name)
    core = args.core_area if args.core_area else (xhi - xlo) * (yhi - ylo)
    if args.pair_def:
        # A partition counts with what it holds, not its whole outline.
        _, pair_components, _, _ = read_def(args.pair_def)
        held = sum(sizes[master][0] * sizes[master][1] for master, _ in pair_components.values()
                   if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
        macro_area = len(macros) * held
    utilization = (cell_area + macro_area) / core
    failures.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                   f"placed utilization {100 * utilization:.1f}% within {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")
    failures.check(not unplaced, f"every cell is placed ({len(unplaced)} unplaced)")
    failures.check(not inside_macro, f"no cell stands on a macro ({len(inside_macro)})")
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
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the check ran and failed")
    args = parser.parse_args()

    failures = Failures()
    for path in [args.def_file, *args.lef, *args.settings] + ([args.used_spares] if args.used_spares else []):
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            print("0 passed, 1 failed")
            return 1
    sizes = read_lef_sizes([path for pattern in args.lef for path in glob.glob(pattern)])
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
        check_pair(args, die, components, pins, nets, sizes, failures)
    else:
        check_top(args, die, components, pins, nets, sizes, failures)
    if args.used:
        check_used_wires(args, components, nets, failures)
    check_settings(args, failures)
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    if args.expect_fail:
        if failures.items:
            print("the check failed, as expected")
            return 0
        print("error: the check passed a bad layout")
        return 1
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
