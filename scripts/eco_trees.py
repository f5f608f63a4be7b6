#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_check import read_def  # noqa: E402

TREES = ("sym", "mgmt", "sym_mgmt")
FANOUT = 8
INSERTION_NS = 5.1          # clk_sym from the block port
SKEW_NS = 0.8               # clk_sym over every register of the block
CORNERS = ("slow", "fast")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# REPORTS
def read_trees(path):
    trees = {}
    tree = None
    section = None
    for line in open(path):
        match = re.match(r"reset tree (\w+): root (\S+) from (\S+), (\d+) sinks behind (\d+) levels of (\d+) buffers, "
                         r"(\d+) faults", line)
        if match:
            tree = match.group(1)
            trees[tree] = {"root": match.group(2), "sinks": int(match.group(4)), "levels": int(match.group(5)),
                           "buffers": int(match.group(6)), "faults": int(match.group(7)), "fanout": {}, "slew": {},
                           "insertion": {}}
            section = "levels"
            continue
        match = re.match(r"reset tree (\w+): missing", line)
        if match:
            trees[match.group(1)] = None
            tree = None
            continue
        if tree is None:
            continue
        fields = line.split()
        if fields[:1] == ["corner"]:
            section = "corners"
        elif fields[:1] == ["mode"] or not fields:
            section = None if not fields else "modes"
        elif section == "levels" and len(fields) >= 6 and fields[0].isdigit():
            trees[tree]["fanout"][int(fields[0])] = (int(fields[3]), int(fields[5]))
        elif section == "corners" and len(fields) == 5 and fields[0] in CORNERS:
            trees[tree]["slew"][fields[0]] = float(fields[2])
            trees[tree]["insertion"][fields[0]] = (float(fields[3]), float(fields[4]))
        if line.startswith("Startpoint:"):
            break
    return trees


def read_clock_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r"(\w+)\s+insertion ([0-9.]+) ns, skew ([0-9.]+) ns over (\d+) registers", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
        match = re.match(r"(\w+)\s+top\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", line)
        if match:
            figures[match.group(1) + " top"] = (float(match.group(3)), float(match.group(5)), int(match.group(2)))
    return figures


def read_slews(path):
    pins = {}
    registers = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["pin"] and len(fields) == 4:
            pins[fields[2]] = float(fields[3])
        elif fields[:1] == ["registers"] and len(fields) == 5:
            registers = (int(fields[2]), float(fields[3]), fields[4])
    return pins, registers


def used_flops(path):
    with open(path) as handle:
        return [row["instance"] for row in csv.DictReader(handle, delimiter="\t") if "sdfrb" in row["master"]]


def plain(name):
    return name.replace("\\", "")


# The net on a pin, its driver and its loads, from the routed DEF.
def pin_nets(def_path):
    _, nets = read_def(def_path)
    on_pin = {}
    for net, connections in nets.items():
        for connection in connections:
            on_pin[tuple(map(plain, connection))] = net
    return nets, on_pin


# BAD INPUT
# The flag's reset pin one level up the tree: onto the input net of its leaf.
def write_bad(def_path, flop, out_path):
    nets, on_pin = pin_nets(def_path)
    net = on_pin.get((flop, "RESET_B"))
    if net is None:
        raise SystemExit(f"error: {flop}/RESET_B is on no net of {def_path}")
    driver = next((inst for inst, pin in nets[net] if pin == "X"), None)
    upper = on_pin.get((plain(driver), "A")) if driver else None
    if upper is None:
        raise SystemExit(f"error: no buffer drives {net}")
    text = Path(def_path).read_text()
    text, removed = re.subn(r"\(\s*" + re.escape(flop) + r"\s+RESET_B\s*\)", "", text, count=1)
    text, added = re.subn(r"^(\s*- " + re.escape(upper) + r")(\s)", lambda match: f"{match.group(1)} ( {flop} RESET_B )"
                          + match.group(2), text, count=1, flags=re.M)
    if not removed or not added:
        raise SystemExit(f"error: could not move {flop}/RESET_B in {def_path}")
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    Path(out_path).write_text(text)
    print(f"bad   {out_path}: {flop}/RESET_B moved from {plain(net)} to {plain(upper)}, the input of {plain(driver)}")


def main():
    parser = argparse.ArgumentParser(description="Reset trees and clk_sym of a metal-only change against its release.")
    parser.add_argument("--eco", type=Path, required=True, help="the change's top folder")
    parser.add_argument("--release", type=Path, required=True, help="the release's top folder")
    parser.add_argument("--slews", type=Path, required=True, help="folder of the clock pin sessions")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF, the change's final.def by default")
    parser.add_argument("--write-bad", type=Path, help="first write a DEF with the flag's reset pin moved up a level")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the check ran and failed")
    args = parser.parse_args()

    verdicts = Verdicts()
    inputs = {
        "eco trees": args.eco / "reports/final_reset_tree.rpt",
        "release trees": args.release / "reports/final_reset_tree.rpt",
        "eco clocks": args.eco / "reports/clock_report.rpt",
        "release clocks": args.release / "reports/clock_report.rpt",
        "eco limits": args.eco / "reports/final_limits.rpt",
        "used spares": args.eco / "spares_used.tsv",
    }
    for corner in CORNERS:
        inputs[f"eco slews {corner}"] = args.slews / f"eco_{corner}.txt"
        inputs[f"release slews {corner}"] = args.slews / f"release_{corner}.txt"
    def_path = args.def_path or args.eco / "final.def"
    missing = [str(path) for path in list(inputs.values()) + [def_path] if not path.is_file()]
    if missing:
        print(f"FAIL  missing inputs: {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    flops = used_flops(inputs["used spares"])
    if len(flops) != 1:
        print(f"FAIL  {inputs['used spares']} lists {len(flops)} spare flops, the check expects the flag alone")
        print("0 passed, 1 failed")
        return 1
    flag = flops[0]
    if args.write_bad:
        write_bad(def_path, flag, args.write_bad)
        def_path = args.write_bad

    # RESET TREES
    eco = read_trees(inputs["eco trees"])
    release = read_trees(inputs["release trees"])
    for tree in TREES:
        new, old = eco.get(tree), release.get(tree)
        if new is None or old is None:
            verdicts.check(False, f"reset tree {tree}: {'missing' if new is None else 'missing in the release'}")
            continue
        wanted_sinks = old["sinks"] + (1 if tree == "sym" else 0)
        worst_fanout = max(high for _, high in new["fanout"].values()) if new["fanout"] else None
        verdicts.check(new["faults"] == 0, f"reset tree {tree}: {new['faults']} faults")
        verdicts.check(new["levels"] == old["levels"] and new["buffers"] == old["buffers"]
                       and len(new["fanout"]) == new["levels"],
                       f"reset tree {tree}: {new['levels']} levels of {new['buffers']} buffers, "
                       f"release {old['levels']} of {old['buffers']}")
        verdicts.check(new["sinks"] == wanted_sinks, f"reset tree {tree}: {new['sinks']} sinks, "
                       f"release {old['sinks']}" + (" and the flag" if tree == "sym" else ""))
        verdicts.check(worst_fanout is not None and worst_fanout <= FANOUT,
                       f"reset tree {tree}: fanout at most {worst_fanout} (limit {FANOUT})")

    # THE FLAG'S RESET
    nets, on_pin = pin_nets(def_path)
    net = on_pin.get((flag, "RESET_B"))
    connections = [tuple(map(plain, item)) for item in nets.get(net, [])]
    drivers = [inst for inst, pin in connections if pin == "X"]
    loads = [item for item in connections if item[1] != "X"]
    leaf = f"reset_sym_level{eco['sym']['levels']}_" if eco.get("sym") else None
    on_leaf = leaf is not None and len(drivers) == 1 and drivers[0].startswith(leaf) \
        and all(pin == "RESET_B" for _, pin in loads)
    verdicts.check(on_leaf, f"{flag}/RESET_B on {plain(net) if net else 'no net'}, driven by "
                   f"{' '.join(drivers) or 'nothing'}, a leaf of the clk_sym reset tree is {leaf}N")
    verdicts.check(0 < len(loads) <= FANOUT, f"{flag}/RESET_B shares its leaf with {len(loads) - 1} pins "
                   f"({len(loads)} of at most {FANOUT})")

    # LIMITS
    lines = [line.rstrip() for line in open(inputs["eco limits"]) if line.strip()]
    verdicts.check(not lines, f"{inputs['eco limits']}: {len(lines)} lines of slew, capacitance or fanout violators"
                   + (f", first: {lines[0]}" if lines else ""))

    # CLOCK
    table = []
    eco_clocks = read_clock_report(inputs["eco clocks"])
    release_clocks = read_clock_report(inputs["release clocks"])
    for corner in CORNERS:
        eco_pins, eco_registers = read_slews(inputs[f"eco slews {corner}"])
        _, release_registers = read_slews(inputs[f"release slews {corner}"])
        flag_pin = f"{flag}/CLK"
        new, old = eco_clocks.get(corner), release_clocks.get(corner)
        if new is None or old is None or eco_registers is None or release_registers is None \
                or flag_pin not in eco_pins:
            verdicts.check(False, f"{corner}: a clock figure is not reported")
            continue
        table += [(f"{flag_pin} slew (ns)", corner, "-", f"{eco_pins[flag_pin]:.3f}"),
                  ("worst clk_sym clock pin slew at the top (ns)", corner, f"{release_registers[1]:.3f}",
                   f"{eco_registers[1]:.3f}"),
                  ("clk_sym insertion from the port (ns)", corner, f"{old[0]:.3f}", f"{new[0]:.3f}"),
                  ("clk_sym skew over the block (ns)", corner, f"{old[1]:.3f}", f"{new[1]:.3f}"),
                  ("clk_sym registers", corner, str(old[2]), str(new[2]))]
        verdicts.check(eco_pins[flag_pin] <= release_registers[1],
                       f"{corner}: {flag_pin} slew {eco_pins[flag_pin]:.3f} ns, the release's worst top clock pin "
                       f"{release_registers[1]:.3f} ns ({release_registers[2]})")
        verdicts.check(new[0] <= INSERTION_NS and new[1] <= SKEW_NS,
                       f"{corner}: clk_sym insertion {new[0]:.3f} ns (at most {INSERTION_NS}), skew {new[1]:.3f} ns "
                       f"(at most {SKEW_NS}), release {old[0]:.3f} and {old[1]:.3f}")
        verdicts.check(new[2] == old[2] + 1, f"{corner}: {new[2]} clk_sym registers, release {old[2]} and the flag")
    print()
    print(f"{'figure':<48}{'corner':<8}{'release':>9}{'ECO':>9}")
    for row in table:
        print(f"{row[0]:<48}{row[1]:<8}{row[2]:>9}{row[3]:>9}")
    print()

    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    if args.expect_fail:
        if verdicts.failed:
            print("the check failed, as expected")
            return 0
        print("error: the check passed a layout with the flag's reset pin off its leaf")
        return 1
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
