#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from collections import Counter

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable"}
KEPT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
              "removal_rising", "removal_falling", "min_clock_tree_path", "max_clock_tree_path", "min_pulse_width",
              "minimum_period"}
DELAY_TABLE = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class InputError(Exception):
    pass


# DERATES
# Scaling a whole arc by one factor equals the timer's derating only where
# cells and nets share that factor and no object or path kind has its own.
def sdc_derates(path):
    factors = {}
    with open(path) as handle:
        for line in handle:
            words = shlex.split(line.split("#", 1)[0])
            if not words or words[0] != "set_timing_derate":
                continue
            options = {word for word in words[1:] if word.startswith("-")}
            values = [word for word in words[1:] if not word.startswith("-")]
            sides = options & {"-early", "-late"}
            kinds = options & {"-cell_delay", "-net_delay"}
            if len(sides) != 1 or options - sides - kinds or len(values) != 1:
                raise InputError(f"{path}: '{line.strip()}' is not a design-wide derate of cells or nets")
            side = sides.pop()[1:]
            for kind in kinds or {"-cell_delay", "-net_delay"}:
                factors[(side, kind[1:])] = float(values[0])
    result = {}
    for side in ("early", "late"):
        cell, net = factors.get((side, "cell_delay")), factors.get((side, "net_delay"))
        if cell is None or net is None:
            raise InputError(f"{path}: no {side} derate on both cells and nets")
        if cell != net:
            raise InputError(f"{path}: {side} derates of {cell} on cells and {net} on nets")
        result[side] = cell
    return result


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def scale_tables(text, factor):
    count = 0

    def tables(match):
        nonlocal count
        count += 1
        values = NUMBER.sub(lambda item: number(float(item.group(0)) * factor), match.group(2))
        return match.group(1) + values + match.group(3)

    return DELAY_TABLE.sub(tables, text), count


# The writer gives each clock-to-output arc twice, the late times in a plain
# group and the early ones in a group with an sdf_cond. Both are kept.
def derate(lines, late, early):
    out = []
    counts = Counter()
    pairs = Counter()
    pin = None
    group = None
    depth = 0
    for index, line in enumerate(lines, 1):
        if group is None:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = [line]
                depth = line.count("{") - line.count("}")
                start = index
                continue
            out.append(line)
            continue

        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        text = "".join(group)
        group = None
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        if not kind:
            raise InputError(f"line {start}: a timing group of {pin} without timing_type")
        kind = kind.group(1)
        if kind in KEPT_TYPES:
            counts["kept " + kind] += 1
            out.append(text)
            continue
        if kind not in DELAY_TYPES:
            raise InputError(f"line {start}: timing_type {kind} of {pin} is neither a delay nor a known check")
        side = "early" if re.search(r"\bsdf_cond\s*:", text) else "late"
        text, tables = scale_tables(text, early if side == "early" else late)
        if tables != 2:
            raise InputError(f"line {start}: {pin} from {related and related.group(1)}: {tables} delay tables, not 2")
        pairs[(pin, related and related.group(1), kind, side)] += 1
        counts[side] += 1
        out.append(text)
    if group is not None:
        raise InputError("the file ends inside a timing group")

    arcs = {key[:3] for key in pairs}
    for arc in sorted(arcs, key=str):
        if pairs[arc + ("early",)] != 1 or pairs[arc + ("late",)] != 1:
            raise InputError(f"{arc[0]} from {arc[1]} ({arc[2]}): {pairs[arc + ('early',)]} early and "
                             f"{pairs[arc + ('late',)]} late groups, not one of each")
    if not arcs:
        raise InputError("no clock-to-output arc")
    return out, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="the view as the model writer left it")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's SDC, whose derates are applied")
    parser.add_argument("--header", required=True, help="the first line of the derated view")
    args = parser.parse_args()

    try:
        derates = sdc_derates(args.sdc)
        late, early = derates["late"], derates["early"]
        with open(args.liberty) as handle:
            lines = handle.readlines()
        if lines and "generated-by:" in lines[0]:
            lines = lines[1:]
        lines, counts = derate(lines, late, early)
    except (InputError, OSError) as error:
        print(f"error: {args.liberty}: {error}", file=sys.stderr)
        return 1

    note = (f"Clock-to-output arcs are derated by {late:g} late and {early:g} early (the groups with an sdf_cond). "
            f"The checks and pulse widths were written with the same derates. Clock tree paths are not derated. "
            f"Set the cell delay derates of this cell to 1.0 at the chip.")
    text = "".join(lines)
    text, found = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"(\s*;)', lambda match: f'{match.group(1)}"{note}"{match.group(2)}',
                          text, count=1)
    if not found:
        print(f"error: {args.liberty}: no library comment to hold the derates", file=sys.stderr)
        return 1
    with open(args.out + ".part", "w") as handle:
        handle.write(args.header + "\n" + text)
    os.replace(args.out + ".part", args.out)
    kept = ", ".join(f"{count} {name[5:]}" for name, count in sorted(counts.items()) if name.startswith("kept "))
    print(f"{args.out}: {counts['late']} late arcs times {late:g}, {counts['early']} early arcs times {early:g}, "
          f"kept as written: {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
