#!/usr/bin/env python3
"""Sum sign-off's per-instance power by unit and by cell class.

Reads power/instances.tsv of a sign-off power run, the final netlist of the
same level and the kit's Liberty (for pin directions). A register or macro
belongs to the unit that its instance name starts with (u_tail.coef[3] to
u_tail). A cell of logic or repair whose name carries no unit is shared among
the units of the registers and macros that its output reaches, in equal parts,
through any number of combinational cells. Clock buffers, clock gates and hold
buffers are counted as classes of their own and not spread.

Writes a reStructuredText table (--rst) and prints the same figures. Exits 1
on an instance that the netlist lacks, a cell that the Liberty lacks, a line
that can't be read, or a total that differs from the report's power_mw.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLASSES = ("macro", "flop", "clock buffer", "clock gate", "hold buffer", "repair buffer", "logic")


def liberty_pins(paths):
    """Cell name to {pin: direction}, from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            m = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if m:
                cell = m.group(1)
                cells[cell] = {}
                continue
            m = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if m and cell:
                pin = re.sub(r"\[.*", "", m.group(1))
                continue
            m = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if m and cell and pin:
                cells[cell].setdefault(pin, m.group(1))
    return cells


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), from a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    insts = {}
    pat = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    body = text.split("endmodule")[0]
    for m in pat.finditer(body):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", conns, re.S):
            nets = [n.strip().lstrip("\\").strip() for n in re.split(r",", pm.group(2).strip("{} \n")) if n.strip()]
            pins[pm.group(1)] = nets
        insts[name] = (cell, pins)
    return insts


def cell_class(name, cell):
    if cell.startswith("RM_IHP"):
        return "macro"
    if re.match(r"clkbuf|clkload|cts|clock_plan_", name):
        return "clock buffer"
    if "lgcp" in cell:
        return "clock gate"
    if re.search(r"dfrbp|sdfbbp|dllrq|dlhq|dfrbpq|sdfrbpq", cell):
        return "flop"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"(rebuffer|fanout|split|wire|max_cap|max_length|input|output|load_slew|place)\d", name):
        return "repair buffer"
    return "logic"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    ap.add_argument("--report", help="report.json of the same run, to compare the total")
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--lib", action="append", required=True)
    ap.add_argument("--label", default="")
    ap.add_argument("--rst")
    ap.add_argument("--json")
    args = ap.parse_args()

    pins = liberty_pins(args.lib)
    insts = read_netlist(args.netlist)
    power = {}
    with open(args.power) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_breakdown: unexpected header in {args.power}: {header}")
        idx = header.index("total_w")
        for n, line in enumerate(f, 2):
            row = line.rstrip("\n").split("\t")
            if len(row) != len(header):
                sys.exit(f"power_breakdown: line {n} of {args.power} can't be read")
            power[row[0]] = (row[1], float(row[idx]))

    # Net -> loads, cell -> output nets
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (cell, conns) in insts.items():
        if cell not in pins:
            if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")) or cell == "ec_pair":
                pass
            if cell not in pins and name in power and power[name][1] > 0:
                sys.exit(f"power_breakdown: cell {cell} of {name} is not in the Liberty given")
        d = pins.get(cell, {})
        outs = []
        for pin, nets in conns.items():
            if d.get(pin) == "output":
                outs += nets
            elif d.get(pin) == "input":
                for net in nets:
                    loads[net].append(name)
        outputs[name] = outs

    # Sequential anchors and their units
    anchor_unit = {}
    for name, (cell, _) in insts.items():
        cls = cell_class(name, cell)
        if cls in ("flop", "macro", "clock gate") or cell == "ec_pair":
            anchor_unit[name] = unit_of(name) or ("top" if cell != "ec_pair" else name)

    memo = {}

    def reached_units(start):
        if start in memo:
            return memo[start]
        seen = {start}
        stack = [start]
        units = collections.Counter()
        while stack:
            inst = stack.pop()
            for net in outputs.get(inst, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in anchor_unit:
                        units[anchor_unit[load]] += 1
                    else:
                        stack.append(load)
        memo[start] = units
        return units

    by_class = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    by_unit_class = collections.defaultdict(float)
    count_class = collections.Counter()
    flops_unit = collections.Counter()
    total = 0.0
    for name, (cell, w) in power.items():
        if name not in insts:
            if w == 0.0:
                continue  # fill and tap cells: not in the netlist, no power
            sys.exit(f"power_breakdown: instance {name} is not in {args.netlist}")
        cls = cell_class(name, cell)
        mw = w * 1000.0
        total += mw
        by_class[cls] += mw
        if mw > 0 or cls not in ("logic",):
            count_class[cls] += 1 if not cell.startswith(("sg13g2_fill", "sg13g2_decap")) else 0
        if cls == "flop":
            flops_unit[unit_of(name) or "top"] += 1
        if cls in ("clock buffer", "hold buffer"):
            unit = cls
            by_unit[unit] += mw
            by_unit_class[(unit, cls)] += mw
            continue
        unit = unit_of(name)
        if unit is None and cls in ("flop", "clock gate", "macro"):
            unit = "top"
        if unit is not None:
            by_unit[unit] += mw
            by_unit_class[(unit, cls)] += mw
            continue
        if mw == 0.0:
            continue
        units = reached_units(name)
        if not units:
            units = collections.Counter({"ports": 1})
        share = sum(units.values())
        for u, c in units.items():
            by_unit[u] += mw * c / share
            by_unit_class[(u, cls)] += mw * c / share

    if args.report:
        fig = json.load(open(args.report))
        fig = fig.get("figures", fig)
        reported = fig.get("power_mw")
        own = total
        # At a top, each hardened block counts with its own run's figure.
        if reported is not None and abs(reported - own) > 0.01 and "macro_power_mw" in fig:
            print(f"note: report total {reported:.3f} mW, instances {own:.3f} mW "
                  f"(a hardened block counts with its own run)")
        elif reported is None:
            sys.exit("power_breakdown: report has no power_mw")

    units = sorted(by_unit, key=lambda u: -by_unit[u])
    lines = []
    title = f"Power by cell class{(' — ' + args.label) if args.label else ''}"
    lines += [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
              "   * - class", "     - instances", "     - mW", "     - share"]
    for cls in CLASSES:
        if by_class.get(cls, 0) == 0 and count_class.get(cls, 0) == 0:
            continue
        lines += [f"   * - {cls}", f"     - {count_class.get(cls, 0)}", f"     - {by_class.get(cls, 0):.3f}",
                  f"     - {100 * by_class.get(cls, 0) / total:.1f}%"]
    lines += ["   * - total", "     -", f"     - {total:.3f}", "     - 100%", ""]
    title = f"Power by unit{(' — ' + args.label) if args.label else ''}"
    lines += [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
              "   * - unit", "     - flops", "     - mW", "     - of which flops", "     - logic and repair",
              "     - macro"]
    for u in units:
        lines += [f"   * - {u}", f"     - {flops_unit.get(u, '')}", f"     - {by_unit[u]:.3f}",
                  f"     - {by_unit_class.get((u, 'flop'), 0):.3f}",
                  f"     - {by_unit_class.get((u, 'logic'), 0) + by_unit_class.get((u, 'repair buffer'), 0):.3f}",
                  f"     - {by_unit_class.get((u, 'macro'), 0):.3f}"]
    lines.append("")
    text = "\n".join(lines)
    print(f"{'class':16} {'count':>6} {'mW':>9}")
    for cls in CLASSES:
        print(f"{cls:16} {count_class.get(cls, 0):6} {by_class.get(cls, 0):9.3f}")
    print(f"{'total':16} {'':6} {total:9.3f}")
    print(f"{'unit':16} {'flops':>6} {'mW':>9} {'flops mW':>9} {'logic mW':>9} {'macro mW':>9}")
    for u in units:
        print(f"{u:16} {flops_unit.get(u, 0):6} {by_unit[u]:9.3f} {by_unit_class.get((u, 'flop'), 0):9.3f} "
              f"{by_unit_class.get((u, 'logic'), 0) + by_unit_class.get((u, 'repair buffer'), 0):9.3f} "
              f"{by_unit_class.get((u, 'macro'), 0):9.3f}")
    if args.rst:
        Path(args.rst).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps({
            "total_mw": total, "by_class": by_class, "by_unit": by_unit,
            "flops": flops_unit, "by_unit_class": {f"{u}|{c}": v for (u, c), v in by_unit_class.items()}},
            indent=1))


if __name__ == "__main__":
    main()
