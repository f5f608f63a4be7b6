#!/usr/bin/env python3
"""Reset reach: where an asynchronously asserted reset reaches logic instead of reset pins.

Reads the gate-level form of one level of the RTL (Yosys JSON after proc, flatten
and techmap, with the partitions and memories as black boxes) and follows every
raw reset port forward: through logic, and through each register whose
asynchronous reset or set pin it reaches, since that register's output then
changes at once too. Such a net changes between clock edges. At each register
it may reach through logic, the register takes the old or the new value at the
next edge, each bit on its own, unless

  - the register is itself cleared at once by the same reset ports, so that its
    data input does not matter while the reset is asserted ("cleared"), or
  - its data input is that one net with no logic between, so that one register
    samples it and every load behind it sees one clean value an edge later
    ("sampled": a synchronizer stage).

Every other register data or enable pin, black box input and output port that
such a net reaches is a finding. A finding passes only where the allowed list
names it with its reset ports and a reason; an allowed entry that matches no
finding fails as well, so the list stays exact.

Exit 0 when every finding is allowed, 1 otherwise, 2 when the input can't be read.
"""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict

# Fine-grained cell types: output pin, input pins.
GATES = {
    "$_BUF_": ("Y", ("A",)),
    "$_NOT_": ("Y", ("A",)),
    "$_AND_": ("Y", ("A", "B")),
    "$_NAND_": ("Y", ("A", "B")),
    "$_OR_": ("Y", ("A", "B")),
    "$_NOR_": ("Y", ("A", "B")),
    "$_XOR_": ("Y", ("A", "B")),
    "$_XNOR_": ("Y", ("A", "B")),
    "$_ANDNOT_": ("Y", ("A", "B")),
    "$_ORNOT_": ("Y", ("A", "B")),
    "$_MUX_": ("Y", ("A", "B", "S")),
    "$_NMUX_": ("Y", ("A", "B", "S")),
    "$_AOI3_": ("Y", ("A", "B", "C")),
    "$_OAI3_": ("Y", ("A", "B", "C")),
    "$_AOI4_": ("Y", ("A", "B", "C", "D")),
    "$_OAI4_": ("Y", ("A", "B", "C", "D")),
}

# Registers: (asynchronous control pins, data pins). Types outside these tables fail.
REGISTERS = {}
for clock in "PN":
    REGISTERS[f"$_DFF_{clock}_"] = ((), ("D",))
    for enable in "PN":
        REGISTERS[f"$_DFFE_{clock}{enable}_"] = ((), ("D", "E"))
    for level in "PN":
        for value in "01":
            REGISTERS[f"$_DFF_{clock}{level}{value}_"] = (("R",), ("D",))
            for enable in "PN":
                REGISTERS[f"$_DFFE_{clock}{level}{value}{enable}_"] = (("R",), ("D", "E"))
        REGISTERS[f"$_ALDFF_{clock}{level}_"] = (("L", "AD"), ("D",))
        for enable in "PN":
            REGISTERS[f"$_ALDFFE_{clock}{level}{enable}_"] = (("L", "AD"), ("D", "E"))
        for reset in "PN":
            REGISTERS[f"$_DFFSR_{clock}{level}{reset}_"] = (("S", "R"), ("D",))
    REGISTERS[f"$_DLATCH_{clock}_"] = ((), ("D", "E"))
    for level in "PN":
        for value in "01":
            REGISTERS[f"$_DLATCH_{clock}{level}{value}_"] = (("R",), ("D", "E"))


class Design:
    def __init__(self, path, top, constants):
        data = json.load(open(path))
        if top not in data.get("modules", {}):
            raise ValueError(f"module {top} is not in {path}")
        module = data["modules"][top]
        self.module = module
        self.names = {}                  # bit -> readable name
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        self.ports = {}                  # port name -> (direction, bits)
        for name, port in module["ports"].items():
            self.ports[name] = (port["direction"], port["bits"])
        self.constant = {}               # bit -> 0 or 1
        for name, value in constants.items():
            if name not in self.ports:
                raise ValueError(f"constant {name} is not a port of {top}")
            for bit in self.ports[name][1]:
                self.constant[bit] = value
        self.driver = {}                 # bit -> (cell name, kind)
        self.gates = {}                  # cell -> (type, output bit, {pin: bit})
        self.registers = {}              # cell -> (type, q bit, {pin: bit})
        self.boxes = {}                  # cell -> (type, {pin: [bits]}, {pin: direction})
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                out, ins = GATES[kind]
                one = {pin: self.bit(pins[pin], name, pin) for pin in ins}
                y = self.bit(pins[out], name, out)
                self.gates[name] = (kind, y, one)
                self.driver[y] = (name, "gate")
            elif kind in REGISTERS:
                controls, data_pins = REGISTERS[kind]
                one = {pin: self.bit(pins[pin], name, pin) for pin in (*controls, *data_pins)}
                q = self.bit(pins["Q"], name, "Q")
                self.registers[name] = (kind, q, one)
                self.driver[q] = (name, "register")
            elif kind.startswith("$"):
                raise ValueError(f"cell {name} has type {kind}, which this check does not know")
            else:
                directions = cell.get("port_directions")
                if not directions or set(directions) != set(pins):
                    raise ValueError(f"black box {name} ({kind}) has no port directions")
                self.boxes[name] = (kind, pins, directions)
                for pin, bits in pins.items():
                    if directions[pin] != "input":
                        for bit in bits:
                            if isinstance(bit, int):
                                self.driver[bit] = (name, "box")
        self.fold_constants()

    @staticmethod
    def bit(bits, cell, pin):
        if len(bits) != 1:
            raise ValueError(f"pin {pin} of {cell} has {len(bits)} bits")
        return bits[0]

    def value(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        return self.constant.get(bit)

    def fold_constants(self):
        changed = True
        while changed:
            changed = False
            for kind, y, pins in self.gates.values():
                if y in self.constant:
                    continue
                v = {pin: self.value(bit) for pin, bit in pins.items()}
                out = None
                a, b = v.get("A"), v.get("B")
                if kind in ("$_BUF_", "$_NOT_") and a is not None:
                    out = a if kind == "$_BUF_" else 1 - a
                elif kind in ("$_AND_", "$_NAND_"):
                    if 0 in (a, b):
                        out = 0
                    elif a == 1 and b == 1:
                        out = 1
                    if out is not None and kind == "$_NAND_":
                        out = 1 - out
                elif kind in ("$_OR_", "$_NOR_"):
                    if 1 in (a, b):
                        out = 1
                    elif a == 0 and b == 0:
                        out = 0
                    if out is not None and kind == "$_NOR_":
                        out = 1 - out
                elif kind in ("$_MUX_", "$_NMUX_") and v["S"] is not None:
                    out = v["B"] if v["S"] else v["A"]
                    if out is not None and kind == "$_NMUX_":
                        out = 1 - out
                if out is not None:
                    self.constant[y] = out
                    changed = True

    def gate_inputs(self, cell):
        """The inputs that still decide a gate's output under the constants."""
        kind, y, pins = self.gates[cell]
        if y in self.constant:
            return []
        if kind in ("$_MUX_", "$_NMUX_"):
            s = self.value(pins["S"])
            if s is not None:
                return [pins["B"] if s else pins["A"]]
        return [bit for bit in pins.values() if self.value(bit) is None]

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def register_name(self, cell):
        return self.name(self.registers[cell][1])


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def asserting_nets(design, resets):
    """Bits that change at once when a reset port asserts, each with its reset ports."""
    families = defaultdict(frozenset)
    fanout = defaultdict(list)           # bit -> gates and registers that read it
    for cell, (kind, y, pins) in design.gates.items():
        for bit in design.gate_inputs(cell):
            fanout[bit].append(("gate", cell))
    for cell, (kind, q, pins) in design.registers.items():
        controls = REGISTERS[kind][0]
        for pin in controls:
            if design.value(pins[pin]) is None:
                fanout[pins[pin]].append(("register", cell))
    work = []
    for reset in resets:
        if reset not in design.ports:
            raise ValueError(f"reset {reset} is not a port")
        for bit in design.ports[reset][1]:
            families[bit] = frozenset([reset])
            work.append(bit)
    while work:
        bit = work.pop()
        for kind, cell in fanout[bit]:
            out = design.gates[cell][1] if kind == "gate" else design.registers[cell][1]
            merged = families[out] | families[bit]
            if merged != families[out]:
                families[out] = merged
                work.append(out)
    return {bit: family for bit, family in families.items() if family}


def cone(design, bit, asserting):
    """Asserting bits in the logic cone of a bit, and whether the bit is one of them with no logic between."""
    seen = set()
    found = {}
    stack = [bit]
    direct = None
    while stack:
        current = stack.pop()
        if current in seen or design.value(current) is not None:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if current in asserting and (driver is None or driver[1] != "gate"):
            found[current] = asserting[current]
            continue
        if driver and driver[1] == "gate":
            inputs = design.gate_inputs(driver[0])
            if current in asserting:
                found[current] = asserting[current]
            stack.extend(inputs)
    # Direct: the bit reaches one asserting source through buffers and
    # constant-selected multiplexers only.
    current = bit
    while True:
        driver = design.driver.get(current)
        if driver and driver[1] == "gate":
            kind = design.gates[driver[0]][0]
            inputs = design.gate_inputs(driver[0])
            if kind in ("$_BUF_", "$_MUX_") and len(inputs) == 1:
                current = inputs[0]
                continue
            break
        if current in asserting:
            direct = current
        break
    sources = {b: f for b, f in found.items() if design.driver.get(b) is None or design.driver[b][1] != "gate"}
    return sources, direct


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("json", help="Yosys JSON of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, help="raw reset port, asserted asynchronously")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in this mode")
    parser.add_argument("--allowed", help="TOML file with [[allowed]] entries")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        constants = {}
        for item in args.constant:
            port, value = item.split("=")
            constants[port] = int(value)
        design = Design(args.json, args.top, constants)
        allowed = []
        if args.allowed:
            with open(args.allowed, "rb") as handle:
                allowed = tomllib.load(handle).get("allowed", [])
            for entry in allowed:
                if set(entry) != {"level", "where", "resets", "reason"} or not entry["reason"].strip():
                    raise ValueError(f"allowed entry {entry} needs level, where, resets and reason")
            allowed = [entry for entry in allowed if entry["level"] == args.top]
        asserting = asserting_nets(design, args.reset)
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"reset reach: FAIL, input not read: {error}")
        return 2

    rows = []                            # (verdict, where, resets, detail)
    for cell in sorted(design.registers, key=design.register_name):
        kind, q, pins = design.registers[cell]
        controls, data_pins = REGISTERS[kind]
        own = frozenset()
        for pin in controls:
            own |= asserting.get(pins[pin], frozenset())
        for pin in data_pins:
            sources, direct = cone(design, pins[pin], asserting)
            if not sources:
                continue
            families = frozenset().union(*sources.values())
            where = f"{design.register_name(cell)} {pin}"
            detail = ", ".join(sorted(design.name(b) for b in sources))
            if families <= own:
                rows.append(("cleared", where, families, detail))
            elif pin == "D" and direct is not None and len(sources) == 1:
                rows.append(("sampled", where, families, detail))
            else:
                rows.append(("finding", where, families, detail))
    for cell in sorted(design.boxes):
        kind, pins, directions = design.boxes[cell]
        for pin in sorted(pins):
            if directions[pin] != "input":
                continue
            for index, bit in enumerate(pins[pin]):
                sources, direct = cone(design, bit, asserting)
                if sources:
                    families = frozenset().union(*sources.values())
                    label = pin if len(pins[pin]) == 1 else f"{pin}[{index}]"
                    detail = ", ".join(sorted(design.name(b) for b in sources))
                    rows.append(("finding", f"{cell}.{label}", families, detail))
    for port in sorted(design.ports):
        direction, bits = design.ports[port]
        if direction != "output":
            continue
        for index, bit in enumerate(bits):
            sources, direct = cone(design, bit, asserting)
            if sources:
                families = frozenset().union(*sources.values())
                label = port if len(bits) == 1 else f"{port}[{index}]"
                detail = ", ".join(sorted(design.name(b) for b in sources))
                rows.append(("finding", f"port {label}", families, detail))

    used = [0] * len(allowed)
    verdicts = []
    for verdict, where, families, detail in rows:
        if verdict == "finding":
            for index, entry in enumerate(allowed):
                if fnmatch.fnmatchcase(where, entry["where"]) and families <= frozenset(entry["resets"]):
                    verdict = "allowed"
                    used[index] += 1
                    break
        verdicts.append((verdict, where, families, detail))

    failed = [row for row in verdicts if row[0] == "finding"]
    stale = [entry for entry, count in zip(allowed, used) if count == 0]
    counts = defaultdict(int)
    for row in verdicts:
        counts[row[0]] += 1
    with open(args.report, "w") as out:
        out.write(f"reset reach, {args.top}: resets {', '.join(args.reset)}; held {', '.join(args.constant) or 'nothing'}\n")
        out.write(f"asserting nets: {len(asserting)} bits\n")
        for verdict, where, families, detail in verdicts:
            out.write(f"{verdict:8} {where}  <- {','.join(sorted(families))}: {detail}\n")
        for index, entry in enumerate(allowed):
            out.write(f"allowed entry {entry['where']} ({', '.join(entry['resets'])}): {used[index]} pins\n")
        for entry in stale:
            out.write(f"STALE allowed entry {entry['where']}: it matches no finding\n")
        summary = (f"{counts['cleared']} cleared, {counts['sampled']} sampled, {counts['allowed']} allowed, "
                   f"{len(failed)} findings, {len(stale)} stale allowed entries")
        verdict = "PASS" if not failed and not stale else "FAIL"
        out.write(f"reset reach, {args.top}: {verdict}: {summary}\n")
    print(f"reset reach, {args.top}: {verdict}: {summary}")
    for row in failed[:20]:
        print(f"  finding {row[1]} <- {','.join(sorted(row[2]))}: {row[3]}")
    for entry in stale:
        print(f"  stale allowed entry {entry['where']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
