#!/usr/bin/env python3
"""Write port-only Verilog modules for kit cells, read from their Liberty files."""

import argparse
import re
import sys


def blocks(text):
    """Yield (kind, name, body) for every group of the form kind(name) { body }."""
    pattern = re.compile(r"\b(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([\w.]+)\"?\s*;", body)
    return match.group(1) if match else None


def top_level(body):
    """The body with every nested group removed, so attributes of the group itself remain."""
    return "".join(part for part in re.split(r"\{[^{}]*\}", body))


def read_cells(path, wanted, types, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for kind, name, body in blocks(text):
        if kind == "type":
            types[name] = (int(attribute(body, "bit_from")), int(attribute(body, "bit_to")))
        elif kind == "library":
            read_nested(body, wanted, types, cells)
    return cells


def read_nested(library, wanted, types, cells):
    for kind, name, body in blocks(library):
        if kind == "type":
            types[name] = (int(attribute(body, "bit_from")), int(attribute(body, "bit_to")))
        elif kind == "cell" and name in wanted:
            ports = []
            for pin_kind, pin_name, pin_body in blocks(body):
                own = pin_body
                while "{" in own:
                    stripped = top_level(own)
                    if stripped == own:
                        break
                    own = stripped
                direction = attribute(own, "direction")
                if pin_kind == "pin" and direction in ("input", "output", "inout"):
                    ports.append((direction, pin_name, None))
                elif pin_kind == "bus" and direction in ("input", "output", "inout"):
                    ports.append((direction, pin_name, types[attribute(own, "bus_type")]))
            cells[name] = ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()

    types = {}
    cells = {}
    for path in arguments.lib:
        read_cells(path, set(arguments.cells), types, cells)

    missing = [name for name in arguments.cells if name not in cells]
    if missing:
        print("kit_stubs: no Liberty cell for " + " ".join(missing) + ", left out", file=sys.stderr)

    with open(arguments.output, "w") as output:
        for name in arguments.cells:
            if name not in cells:
                continue
            declarations = []
            for direction, port, width in cells[name]:
                bits = f"[{width[0]}:{width[1]}] " if width else ""
                declarations.append(f"  {direction} wire {bits}{port}")
            output.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n\n")


if __name__ == "__main__":
    main()
