#!/usr/bin/env python3

import argparse
import re
import sys


def drop_outputs(text, names):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("netlist_copy: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"netlist_copy: {name} is not a port")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The output's drivers stay, on a wire of the same name.
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"netlist_copy: no output declaration of {name}")
    return text


def open_pins(text, cell, pin):
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    opened = 0
    for match in reversed(list(instance.finditer(text))):
        end = text.index(");", match.end())
        found = connection.search(text, match.end(), end)
        if not found:
            continue
        depth = 1
        position = found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        text = text[:found.end()] + text[position - 1:]
        opened += 1
    if not opened:
        sys.exit(f"netlist_copy: no instance of {cell} has the pin {pin}")
    print(f"netlist_copy: {pin} opened on {opened} instances of {cell}")
    return text


def swap_gate(text, old_cell, new_cell, skip, name=None):
    # Instances are matched at the start of a line, as the router writes them.
    instance = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s+)(\S+)(\s*\()", re.M)
    matches = [match for match in instance.finditer(text) if name is None or match.group(3) == name]
    if len(matches) <= skip:
        sys.exit(f"netlist_copy: fewer than {skip + 1} instances of {old_cell}")
    match = matches[skip]
    print(f"netlist_copy: {match.group(3)} changed from {old_cell} to {new_cell}")
    return text[:match.start()] + match.group(1) + new_cell + match.group(2) + match.group(3) + match.group(4) \
        + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with outputs taken off or one gate changed.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="take this output off the port list and keep it as a wire")
    parser.add_argument("--open-pin", action="append", default=[], metavar="CELL.PIN",
                        help="leave this pin of every instance of CELL unconnected")
    parser.add_argument("--swap", metavar="OLD:NEW",
                        help="change one instance of cell OLD into cell NEW, which must have the same pins")
    parser.add_argument("--skip", type=int, default=0,
                        help="instances of OLD passed over before the one that is changed")
    parser.add_argument("--instance", help="change this instance of OLD, by name")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.drop_output:
        text = drop_outputs(text, args.drop_output)
    for name in args.open_pin:
        cell, pin = name.split(".")
        text = open_pins(text, cell, pin)
    if args.swap:
        old_cell, new_cell = args.swap.split(":")
        text = swap_gate(text, old_cell, new_cell, args.skip, args.instance)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
