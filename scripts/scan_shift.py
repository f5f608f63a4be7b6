#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
CLOCK_GATES = ROOT / "tests/models/clock_gates.v"


# LIBERTY

def read_liberty(path, cells):
    """Adds each cell's pins to cells as {pin: (direction, function)}."""
    cell = None
    pin = None
    for line in open(path, errors="replace"):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {})
            pin = None
            continue
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)', line)
        if match and cell is not None:
            pin = match.group(2)
            if pin not in cell:
                cell[pin] = [None, None]
            continue
        match = re.match(r'\s*(direction|function)\s*:\s*"?([^";]+)"?\s*;', line)
        if match and cell is not None and pin is not None:
            field = 0 if match.group(1) == "direction" else 1
            if cell[pin][field] is None:
                cell[pin][field] = match.group(2).strip()
    return cells


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> direction
        self.ranges = {}     # name -> (msb, lsb)
        self.instances = {}  # name -> (cell, {pin: [bit nets]})
        self.assigns = []    # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def net_name(self):
        value = self.take()
        return value[1:] if value.startswith("\\") else value

    def expression(self, module):
        """Returns the bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        first = self.peek()
        if re.match(r"\d*'", first) or first.isdigit():
            literal = self.take()
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(\S+)", literal)
            if not match:
                return [f"const:{literal}"]
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const:x"] * width
            value = int(digits, base)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        # Escaped names keep their backslash, so that none is taken for a bit of a bus.
        name = self.take()
        if name.startswith("\\"):
            return [name]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() != "module":
                continue
            module = Module(self.net_name())
            while self.take() != ";":
                pass
            self.body(module)
            found[module.name] = module
        return found

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.net_name()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def body(self, module):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word)
                continue
            if word == "assign":
                self.take()
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                module.assigns += list(zip(targets, sources[-len(targets):]))
                continue
            cell = self.net_name()
            name = self.net_name()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.net_name()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances[name] = (cell, pins)


def read_netlist(path):
    return Parser(Path(path).read_text()).modules()


# CHAIN TRACE

class Level:
    """One module's connectivity, with the pin directions of its cells."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    width = len(nets)
                    pin_bit = self.pin_bit(cell, pin, width, bit)
                    if self.direction(cell, pin) == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
        self.out_ports = set()
        for name, direction in module.ports.items():
            if direction == "output":
                self.out_ports.update(module.bits(name))

    def pin_bit(self, cell, pin, width, bit):
        if width == 1 and cell not in self.blocks:
            return pin
        if cell in self.blocks:
            ranges = self.blocks[cell].ranges
            if pin in ranges:
                msb, lsb = ranges[pin]
                step = -1 if msb >= lsb else 1
                return f"{pin}[{list(range(msb, lsb + step, step))[bit]}]"
            return pin
        return f"{pin}[{width - 1 - bit}]"

    def direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].ports.get(pin)
        info = self.cells.get(cell, {}).get(pin)
        return info[0] if info else None

    def output_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        base = pin.split("[")[0]
        nets = pins.get(base, [])
        if not nets:
            return None
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            msb, lsb = self.blocks[cell].ranges[base]
            step = -1 if msb >= lsb else 1
            return nets[list(range(msb, lsb + step, step)).index(index)]
        return nets[0]

    def buffer_like(self, cell):
        """Returns the input pin, output pin and inversion of a one-input cell."""
        pins = self.cells.get(cell)
        if not pins:
            return None
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
            return None
        function = re.sub(r"[()\s]", "", outputs[0][1])
        if function == inputs[0]:
            return inputs[0], outputs[0][0], 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], outputs[0][0], 1
        return None

    def next_stops(self, net):
        """Scan elements reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.out_ports and net.startswith("scan_out"):
                stops.append(("port", net, parity))
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append((pin, parity))
                    continue
                cell = self.module.instances[instance][0]
                if pin == "SCD":
                    stops.append(("flop", instance, parity))
                elif pin == "D" and {"GATE", "GATE_N"} & set(self.cells.get(cell, {})):
                    stops.append(("latch", instance, parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (instance, pin), parity))
                else:
                    buffer = self.buffer_like(cell)
                    if buffer and pin == buffer[0]:
                        output = self.output_net(instance, buffer[1])
                        if output is not None:
                            pending.append((output, parity ^ buffer[2]))
        return stops


def trace_chain(level, start, block_chains):
    """Follows one chain from its input port bit. Returns a record."""
    record = {"start": start, "flops": [], "latches": 0, "parity": 0, "end": None,
              "error": None, "blocks": [], "length": 0}
    net = start
    visited = set()
    while True:
        stops = level.next_stops(net)
        if not stops:
            record["error"] = f"breaks after {record['length']} flops at net {net}"
            return record
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops)
            record["error"] = f"forks after {record['length']} flops at net {net} into {names}"
            return record
        kind, item, parity = stops[0]
        record["parity"] ^= parity
        if kind == "port":
            record["end"] = item
            return record
        if kind == "block":
            instance, pin = item
            chain = pin.replace("scan_in", "scan_out")
            inner = block_chains[level.module.instances[instance][0]][pin]
            if inner["error"]:
                record["error"] = f"enters {instance}/{pin}, whose chain {inner['error']}"
                return record
            record["blocks"].append((instance, pin, inner["length"]))
            record["length"] += inner["length"]
            record["parity"] ^= inner["parity"]
            net = level.output_net(instance, chain)
            if net is None:
                record["error"] = f"{instance}/{chain} is not connected"
                return record
            continue
        if item in visited:
            record["error"] = f"loops at {item} after {record['length']} flops"
            return record
        visited.add(item)
        if kind == "flop":
            record["flops"].append(item)
            record["length"] += 1
        else:
            record["latches"] += 1
        net = level.output_net(item, "Q")
        if net is None:
            record["error"] = f"{item} has no Q net"
            return record


def trace_level(module, cells, blocks, block_chains):
    level = Level(module, cells, blocks)
    chains = {}
    for bit in sorted(module.bits("scan_in"), key=lambda name: int(name.split("[")[1].rstrip("]"))):
        chains[bit] = trace_chain(level, bit, block_chains)
    flops = {name for name, (cell, pins) in module.instances.items() if "SCD" in cells.get(cell, {})}
    on_chains = {}
    for bit, record in chains.items():
        for flop in record["flops"]:
            on_chains.setdefault(flop, []).append(bit)
    return chains, flops, on_chains


# SIMULATION

def cell_models(liberty, out):
    """Writes the kit's cells as Verilog from its Liberty, clock gates left out."""
    script = (f"read_liberty -ignore_miss_func {liberty}; "
              "delete sg13g2_lgcp_1 sg13g2_slgcp_1; write_verilog -noattr " + str(out))
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError("cell models from Liberty failed: " + (result.stderr or result.stdout)[-2000:])
    out.write_text("`timescale 1ns/1ps\n" + out.read_text())


def run_simulation(args, level, chains, work):
    models = work / "cells_from_liberty.v"
    cell_models(args.liberty.resolve(), models)
    files = [models, CLOCK_GATES] + args.sram_model
    if args.pair_netlist:
        files.append(args.pair_netlist)
    files += [args.netlist, SCAN_BENCH]
    files = [str(Path(name).resolve()) for name in files]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    bits = list(chains)
    lengths = [chains[bit]["length"] if not chains[bit]["error"] else 0 for bit in bits]
    longest = max(lengths + [1])
    # The stream behind the walking one outlasts the longest chain.
    plusargs = [f"+cycles={2 * longest + 64}"]
    for index, bit in enumerate(bits):
        plusargs.append(f"+length{index}={lengths[index]}")
        plusargs.append(f"+parity{index}={chains[bit]['parity']}")
    defines = ["+define+SCAN_TOP"] if level == "greengage_ec" else []
    command = shlex.split(args.sim) + defines + ["+define+FUNCTIONAL", "-f", str(file_list),
                                                 "--top", "scan_shift_tb"] + plusargs
    log = work / "sim.log"
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    seconds = time.time() - start
    return log, result.returncode, seconds


def read_results(log):
    """Returns {chain index: (delay or None, mismatches, first mismatch)} from the bench's lines."""
    results = {}
    done = False
    for line in open(log, errors="replace"):
        match = re.match(r"\s*SCAN chain (\d+) delay (-?\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            index, delay, mismatches, first = (int(group) for group in match.groups())
            results[index] = (None if delay < 0 else delay, mismatches, first)
        if re.match(r"\s*SCAN done", line):
            done = True
    return results, done


# BAD CASES

def make_bad_netlist(netlist, out, kind, chain_bit, cells, seed, used=()):
    """Writes a copy of the netlist with one chain broken, and returns what was done.

    cut:    the SCD pin of one flop in the middle of the chain is left open.
    swap:   the SCD nets of a flop of this chain and one of its neighbour chain
            trade places, so that each chain ends on the other's output.
    bypass: the flop after a used spare flop takes the spare's own scan input,
            so that the chain shifts one flop shorter and the spare is on none.
    """
    modules = read_netlist(netlist)
    top = next(iter(modules.values()))
    if kind == "bypass":
        return bypass_used_flop(netlist, out, top, cells, used)
    chains, _, _ = trace_level(top, cells, {}, {})
    index = int(chain_bit.split("[")[1].rstrip("]"))
    partner = f"scan_in[{index ^ 1}]"
    rng = random.Random(seed)
    picks = []
    for bit in (chain_bit, partner):
        flops = chains[bit]["flops"]
        if len(flops) < 8:
            raise RuntimeError(f"{bit} has {len(flops)} flops here, too few to break")
        position = rng.randrange(len(flops) // 4, 3 * len(flops) // 4)
        picks.append((bit, position, len(flops), flops[position]))
    text = Path(netlist).read_text()

    def scd_span(flop):
        name = flop if re.match(r"^[A-Za-z_][\w$]*$", flop) else "\\" + flop + " "
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.DOTALL)
        pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1)

    if kind == "cut":
        bit, position, count, flop = picks[0]
        begin, end = scd_span(flop)
        text = text[:begin] + text[end:]
        note = f"SCD of {flop}, flop {position + 1} of {count} on {bit}, left open"
    else:
        (a_begin, a_end), (b_begin, b_end) = sorted(scd_span(pick[3]) for pick in picks)
        net_a, net_b = text[a_begin:a_end], text[b_begin:b_end]
        text = text[:a_begin] + net_b + text[a_end:b_begin] + net_a + text[b_end:]
        note = "SCD nets swapped between " + " and ".join(
            f"{flop} (flop {position + 1} of {count} on {bit})" for bit, position, count, flop in picks)
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    return note, [pick[0] for pick in picks[:1 if kind == "cut" else 2]]


def bypass_used_flop(netlist, out, top, cells, used):
    flops = [name for name in sorted(used) if name in top.instances and "SCD" in cells.get(top.instances[name][0], {})]
    if not flops:
        raise RuntimeError("no used spare flop in the netlist to take off its chain")
    flop = flops[0]
    level = Level(top, cells, {})
    scan_net = top.instances[flop][1]["SCD"][0]
    output = level.output_net(flop, "Q")
    followers = [instance for instance, pin in level.loads.get(output, []) if pin == "SCD"]
    if len(followers) != 1:
        raise RuntimeError(f"{flop}/Q reaches {len(followers)} scan inputs, not one")
    text = Path(netlist).read_text()
    name = followers[0] if re.match(r"^[A-Za-z_][\w$]*$", followers[0]) else "\\" + followers[0] + " "
    match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.DOTALL)
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    # The parser keeps the backslash of an escaped name, which ends at a space.
    written = scan_net + " " if scan_net.startswith("\\") else scan_net
    begin, end = match.start(1) + pin.start(1), match.start(1) + pin.end(1)
    text = text[:begin] + written + text[end:]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    old, new = output.lstrip("\\"), scan_net.lstrip("\\")
    return f"SCD of {followers[0]} moved from {flop}/Q ({old}) to {flop}'s own scan input ({new})", []


def read_used(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if len(lines) < 2 or lines[0][:1] != ["instance"]:
        raise ValueError(f"{path} lists no used spares")
    return {fields[0] for fields in lines[1:]}


# PLACED NETLIST

def placed_netlist(placed_def, lefs, work):
    """Writes a netlist from a placed DEF with OpenROAD, for use before routing."""
    out = work / "placed.v"
    script = work / "write_placed.tcl"
    lines = [f"read_lef {Path(lef).resolve()}" for lef in lefs]
    lines += [f"read_def {placed_def.resolve()}", f"write_verilog {out}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"netlist from {placed_def} failed: " + (result.stdout + result.stderr)[-2000:])
    return out


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts through them.")
    parser.add_argument("--level", required=True, choices=["ec_pair", "greengage_ec"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--placed-def", type=Path, help="used when the netlist does not exist yet")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="for the placed DEF")
    parser.add_argument("--pair-netlist", type=Path, help="the partition's netlist, for the top")
    parser.add_argument("--pair-placed-def", type=Path)
    parser.add_argument("--liberty", type=Path, required=True, help="standard cells")
    parser.add_argument("--macro-liberty", type=Path, action="append", default=[])
    parser.add_argument("--sram-model", type=Path, action="append", default=[])
    parser.add_argument("--sim", help="simulator command line")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--used-spares", type=Path,
                        help="spares used by a metal-only change: a used spare flop must be on a chain")
    parser.add_argument("--reference-netlist", type=Path,
                        help="the netlist before that change: each chain keeps its length there, plus its used spares")
    parser.add_argument("--bad", choices=["cut", "swap", "bypass"], help="check a copy with a broken chain instead")
    parser.add_argument("--bad-chain", default="scan_in[1]")
    parser.add_argument("--expect-reject", action="store_true",
                        help="pass only if the shift of the broken chain fails")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    started = time.time()
    failures = []
    passes = []
    broken = []

    def verdict(ok, text, tag="other"):
        (passes if ok else failures).append(tag)
        print(("pass  " if ok else "FAIL  ") + text)

    def finish(simulated=False):
        print(f"time {time.time() - started:.0f} s")
        if args.expect_reject:
            rejected = simulated and any(tag in failures for tag in broken)
            if rejected:
                print(f"the bad netlist was rejected: {len(failures)} of {len(failures) + len(passes)} checks failed")
            else:
                print("the bad netlist was not rejected by the shift")
            print(f"{int(rejected)} passed, {int(not rejected)} failed")
            sys.exit(0 if rejected else 1)
        print(f"{len(passes)} passed, {len(failures)} failed")
        sys.exit(0 if passes and not failures else 1)

    # INPUTS
    used = set()
    try:
        cells = {}
        for liberty in [args.liberty] + args.macro_liberty:
            read_liberty(liberty, cells)
        if args.used_spares:
            used = read_used(args.used_spares)
        for name, netlist, placed in (("netlist", args.netlist, args.placed_def),
                                      ("partition netlist", args.pair_netlist, args.pair_placed_def)):
            if netlist is None:
                continue
            if netlist.exists():
                if placed and placed.exists() and placed.stat().st_mtime > netlist.stat().st_mtime:
                    print(f"note  {netlist} is older than {placed}")
                continue
            if not placed or not placed.exists():
                verdict(False, f"{name} {netlist} missing and no placed DEF to fall back on")
                finish()
            print(f"note  {netlist} does not exist, using a netlist written from {placed}")
            folder = work / ("placed_" + placed.parent.name)
            folder.mkdir(exist_ok=True)
            written = placed_netlist(placed, args.lef, folder)
            if netlist is args.netlist:
                args.netlist = written
            else:
                args.pair_netlist = written
        if args.bad:
            bad = work / f"{args.level}_{args.bad}.v"
            note, bits = make_bad_netlist(args.netlist, bad, args.bad, args.bad_chain, cells, args.seed, used)
            broken = ["shift " + bit.replace("scan_in", "scan_out") for bit in bits] or ["length", "cover"]
            print(f"bad   {bad}: {note}")
            args.netlist = bad
    except (OSError, ValueError, RuntimeError, KeyError, IndexError) as error:
        verdict(False, f"inputs: {error}")
        finish()

    # TRACE
    blocks = {}
    block_chains = {}
    try:
        if args.pair_netlist:
            pair = read_netlist(args.pair_netlist)["ec_pair"]
            pair_chains, _, _ = trace_level(pair, cells, {}, {})
            blocks["ec_pair"] = pair
            block_chains["ec_pair"] = pair_chains
            for bit, record in pair_chains.items():
                state = record["error"] or f"{record['length']} flops to {record['end']}"
                print(f"info  ec_pair {bit}: {state}")
        modules = read_netlist(args.netlist)
    except (OSError, ValueError, KeyError, IndexError) as error:
        verdict(False, f"netlist: {error}")
        finish()
    if args.level not in modules:
        verdict(False, f"{args.netlist} has no module {args.level}")
        finish()
    chains, flops, on_chains = trace_level(modules[args.level], cells, blocks, block_chains)
    reference = None
    if args.reference_netlist:
        try:
            reference_modules = read_netlist(args.reference_netlist)
            reference, _, _ = trace_level(reference_modules[args.level], cells, blocks, block_chains)
        except (OSError, ValueError, KeyError, IndexError) as error:
            verdict(False, f"reference netlist: {error}", "length")

    for bit, record in chains.items():
        expected_end = bit.replace("scan_in", "scan_out")
        if record["error"]:
            verdict(False, f"trace {bit}: {record['error']}", "trace")
            continue
        inner = "".join(f", {length} in {instance}/{pin}" for instance, pin, length in record["blocks"])
        text = (f"trace {bit} -> {record['end']}: {record['length']} flops ({len(record['flops'])} here{inner}), "
                f"{record['latches']} lockup latches, {'inverted' if record['parity'] else 'not inverted'}")
        if record["end"] != expected_end:
            text += f", expected {expected_end}"
        verdict(record["end"] == expected_end, text, "trace")
    # Spare flops are held in reset with their scan inputs tied, off every
    # chain. One that a metal-only change has used is stitched like the rest.
    spares = {flop for flop in flops if flop.startswith("spare_") and flop not in used}
    flops -= spares
    missing = sorted(flops - set(on_chains))
    doubled = sorted(flop for flop, bits in on_chains.items() if len(bits) > 1)
    stray = sorted(set(on_chains) & spares)
    taken = sorted(flops & used)
    verdict(not missing and not doubled and not stray,
            f"cover {len(on_chains)} of {len(flops)} scan flops on a chain"
            + (f", {len(missing)} on none (first {missing[0]})" if missing else "")
            + (f", {len(doubled)} on two" if doubled else "")
            + (f", {len(stray)} unused spares on one" if stray else "")
            + f", {len(spares)} spare flops apart"
            + (f", used spares {' '.join(taken)} among them" if taken else ""), "cover")

    if reference is not None:
        for bit, record in chains.items():
            before = reference[bit]
            if record["error"] or before["error"]:
                verdict(False, f"length {bit}: not traced ({record['error'] or 'reference ' + before['error']})", "length")
                continue
            added = sum(1 for flop in record["flops"] if flop in used)
            wanted = before["length"] + added
            verdict(record["length"] == wanted,
                    f"length {bit}: {record['length']} flops, {before['length']} in {args.reference_netlist}"
                    + (f" and {added} used spare" if added else ""), "length")

    # SIMULATION
    if not args.sim:
        verdict(False, "no simulator given")
        finish()
    try:
        log, status, seconds = run_simulation(args, args.level, chains, work)
    except (OSError, RuntimeError) as error:
        verdict(False, f"simulation: {error}")
        finish()
    results, done = read_results(log)
    print(f"info  simulation {seconds:.0f} s, exit {status}, log {log}")
    if not done:
        verdict(False, f"simulation did not finish, last lines of {log}:")
        print("".join(open(log, errors="replace").readlines()[-20:]))
        finish()
    for index, bit in enumerate(chains):
        record = chains[bit]
        out = bit.replace("scan_in", "scan_out")
        tag = "shift " + out
        if index not in results:
            verdict(False, f"shift {out}: no result in {log}", tag)
            continue
        delay, mismatches, first = results[index]
        seen = "no walking one seen" if delay is None else f"walking one after {delay} cycles"
        if record["error"]:
            verdict(False, f"shift {out}: {seen}, chain not traced", tag)
            continue
        text = f"shift {out}: {seen}, traced {record['length']}, {mismatches} mismatches of the stream"
        if mismatches:
            text += f" (first at cycle {first})"
        verdict(delay == record["length"] and mismatches == 0, text, tag)
    if status != 0:
        verdict(False, f"simulator exit {status}")
    finish(simulated=True)


if __name__ == "__main__":
    main()
