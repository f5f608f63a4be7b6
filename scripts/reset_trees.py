#!/usr/bin/env python3
import argparse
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
BUFFER = re.compile(r"reset_(sym_mgmt|sym|mgmt)_level(\d+)_\d+$")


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
                           "buffers": int(match.group(6)), "faults": int(match.group(7)), "fanout": {}}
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
        if fields[:1] == ["corner"] or not fields:
            section = None
        elif section == "levels" and len(fields) >= 6 and fields[0].isdigit():
            trees[tree]["fanout"][int(fields[0])] = (int(fields[3]), int(fields[5]))
        if line.startswith("Startpoint:"):
            break
    return trees


def read_clock_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r"(\w+)\s+insertion ([0-9.]+) ns, skew ([0-9.]+) ns over (\d+) registers", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    return figures


def plain(name):
    return name.replace("\\", "")


# TREE BUFFERS IN THE DEF
# Returns {tree: {buffer: (level, output net, loads)}} and the net on every pin.
def tree_buffers(def_path):
    _, nets = read_def(def_path)
    on_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            on_pin[(plain(inst), pin)] = net
    trees = {tree: {} for tree in TREES}
    for net, connections in nets.items():
        for inst, pin in connections:
            match = BUFFER.match(plain(inst))
            if match and pin == "X":
                loads = [(plain(load), load_pin) for load, load_pin in connections if load_pin != "X"]
                trees[match.group(1)][plain(inst)] = (int(match.group(2)), net, loads)
    return trees, nets, on_pin


# BAD INPUT
# The first reset pin of the first sym leaf moves one level up the tree, onto
# the input net of its leaf.
def write_bad(def_path, out_path):
    trees, nets, on_pin = tree_buffers(def_path)
    sym = trees["sym"]
    last = max((level for level, _, _ in sym.values()), default=0)
    for buffer in sorted(sym):
        level, net, loads = sym[buffer]
        resets = sorted(inst for inst, pin in loads if pin == "RESET_B")
        if level == last and resets:
            flop = resets[0]
            break
    else:
        raise SystemExit(f"error: no sym leaf with a reset pin in {def_path}")
    upper = on_pin.get((buffer, "A"))
    if upper is None:
        raise SystemExit(f"error: {buffer}/A is on no net of {def_path}")
    raw = next(inst for inst, pin in nets[net] if plain(inst) == flop and pin == "RESET_B")
    text = Path(def_path).read_text()
    text, removed = re.subn(r"\(\s*" + re.escape(raw) + r"\s+RESET_B\s*\)", "", text, count=1)
    text, added = re.subn(r"^(\s*- " + re.escape(upper) + r")(\s)", lambda match: f"{match.group(1)} ( {raw} RESET_B )"
                          + match.group(2), text, count=1, flags=re.M)
    if not removed or not added:
        raise SystemExit(f"error: could not move {flop}/RESET_B in {def_path}")
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    Path(out_path).write_text(text)
    print(f"bad   {out_path}: {flop}/RESET_B moved from {plain(net)} to {plain(upper)}, the input of {buffer}")


def main():
    parser = argparse.ArgumentParser(description="Reset trees, limits and clk_sym insertion and skew of the routed top.")
    parser.add_argument("--top", type=Path, required=True, help="the top's build folder")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF, the top's final.def by default")
    parser.add_argument("--write-bad", type=Path, help="first write a DEF with one reset pin moved up a level")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the check ran and failed")
    args = parser.parse_args()

    verdicts = Verdicts()
    inputs = {
        "trees": args.top / "reports/final_reset_tree.rpt",
        "clocks": args.top / "reports/clock_report.rpt",
        "limits": args.top / "reports/final_limits.rpt",
    }
    def_path = args.def_path or args.top / "final.def"
    missing = [str(path) for path in list(inputs.values()) + [def_path] if not path.is_file()]
    if missing:
        print(f"FAIL  missing inputs: {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    if args.write_bad:
        write_bad(def_path, args.write_bad)
        def_path = args.write_bad

    # RESET TREES
    # The report gives faults, levels and fanout, and the DEF where each load hangs.
    reported = read_trees(inputs["trees"])
    placed, _, _ = tree_buffers(def_path)
    for tree in TREES:
        report = reported.get(tree)
        if report is None:
            verdicts.check(False, f"reset tree {tree}: missing")
            continue
        worst_fanout = max(high for _, high in report["fanout"].values()) if report["fanout"] else None
        verdicts.check(report["faults"] == 0, f"reset tree {tree}: {report['faults']} faults")
        verdicts.check(len(report["fanout"]) == report["levels"] and worst_fanout is not None and worst_fanout <= FANOUT,
                       f"reset tree {tree}: {report['levels']} levels, fanout at most {worst_fanout} (limit {FANOUT})")

        buffers = placed[tree]
        last = max((level for level, _, _ in buffers.values()), default=0)
        misplaced = []
        sinks = 0
        for buffer, (level, net, loads) in sorted(buffers.items()):
            for inst, pin in loads:
                match = BUFFER.match(inst)
                wanted = level < last
                if bool(match) != wanted or (match and int(match.group(2)) != level + 1):
                    misplaced.append(f"{inst}/{pin} on {plain(net)}")
                elif not match:
                    sinks += 1
        verdicts.check(len(buffers) == report["buffers"] and last == report["levels"],
                       f"reset tree {tree}: {len(buffers)} buffers in {last} levels in the DEF, "
                       f"{report['buffers']} in {report['levels']} reported")
        verdicts.check(not misplaced and sinks == report["sinks"],
                       f"reset tree {tree}: {sinks} sinks on leaves, {report['sinks']} reported, "
                       f"{len(misplaced)} loads off their level" + (f", first {misplaced[0]}" if misplaced else ""))

    # LIMITS
    lines = [line.rstrip() for line in open(inputs["limits"]) if line.strip()]
    verdicts.check(not lines, f"{inputs['limits']}: {len(lines)} lines of slew, capacitance or fanout violators"
                   + (f", first: {lines[0]}" if lines else ""))

    # CLOCK
    clocks = read_clock_report(inputs["clocks"])
    for corner in CORNERS:
        figures = clocks.get(corner)
        if figures is None:
            verdicts.check(False, f"{corner}: clk_sym insertion and skew are not reported")
            continue
        verdicts.check(figures[0] <= INSERTION_NS and figures[1] <= SKEW_NS,
                       f"{corner}: clk_sym insertion {figures[0]:.3f} ns (at most {INSERTION_NS}), skew "
                       f"{figures[1]:.3f} ns (at most {SKEW_NS}) over {figures[2]} registers")

    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    if args.expect_fail:
        if verdicts.failed:
            print("the check failed, as expected")
            return 0
        print("error: the check passed a layout with a reset pin off its leaf")
        return 1
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
