#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF with a capacitance to ground added on one net.")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="the net, by its name in the design")
    parser.add_argument("--add-pf", type=float, required=True, help="capacitance added at the net's first node")
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()

    unit = None
    index = None
    for line in lines:
        match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", line)
        if match:
            unit = float(match.group(1)) * UNITS[match.group(2).upper()]
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() \
                and fields[1].replace("\\", "") == args.net:
            index = fields[0]
        if line.startswith("*D_NET"):
            break
    if unit is None:
        sys.exit(f"spef_add_load: no *C_UNIT in {args.spef}")
    name = index or args.net

    # The net's section: its total on the *D_NET line, then the first
    # ground capacitance of its *CAP list.
    added = args.add_pf / unit
    inside = False
    in_cap = False
    done = False
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["*D_NET", name]:
            inside = True
            lines[number] = f"*D_NET {name} {float(fields[2]) + added:g}\n"
            continue
        if not inside:
            continue
        if fields[:1] == ["*CAP"]:
            in_cap = True
            continue
        if in_cap and len(fields) == 3:
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) + added:g}\n"
            done = True
            break
        if fields[:1] in (["*RES"], ["*END"]):
            break
    if not done:
        sys.exit(f"spef_add_load: no ground capacitance of net {args.net} in {args.spef}")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"spef_add_load: {args.output}: {args.add_pf:g} pF added to {args.net} ({name})")


if __name__ == "__main__":
    main()
