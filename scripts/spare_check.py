#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FILLERS = re.compile(r"^sg13g2_(fill|decap)_")
TIE_PINS = {"L_LO", "L_HI"}
FANOUT = 8


# LEF
def read_pins(path, pins):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                pins[macro] = {}
            elif macro and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and fields[0] == "DIRECTION":
                pins[macro][pin] = fields[1]
            elif fields[0] == "END" and fields[1:2] == [pin]:
                pin = None
            elif fields[0] == "END" and fields[1:2] == [macro]:
                macro = None


# DEF
# Components with their masters, and each net's connections. A net's
# connections come ahead of its first option, so the wiring is skipped.
def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = ""
    name = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                entry += " " + stripped
                if stripped.endswith(";"):
                    fields = entry.split()
                    if fields[:1] == ["-"] and len(fields) > 2:
                        components[fields[1]] = fields[2]
                    entry = ""
                continue
            if stripped.startswith("- "):
                fields = stripped.split()
                name = fields[1]
                nets[name] = []
                collecting = True
                stripped = stripped[len(fields[0]) + len(fields[1]) + 2:]
            if collecting and name is not None:
                head, plus, _ = stripped.partition("+")
                nets[name] += CONNECTION.findall(head.replace(";", " "))
                if plus or stripped.endswith(";"):
                    collecting = False
    return components, nets


def read_manifest(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"error: {path} lists no spares")
    return rows


# Names are compared without the escapes that DEF and the database put before brackets.
def plain(name):
    return name.replace("\\", "")


def read_used(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"error: {path} lists no used spares")
    used = {}
    for row in rows:
        fields = (row.get("connections") or "").split()
        if not fields or any("=" not in field for field in fields):
            raise SystemExit(f"error: {path}: {row['instance']} has no PIN=NET connections")
        if row["instance"] in used:
            raise SystemExit(f"error: {path} lists {row['instance']} twice")
        row["pins"] = {pin: plain(net) for pin, net in (field.split("=", 1) for field in fields)}
        used[row["instance"]] = row
    return used


# CHECK
def check(def_path, manifest_path, pins, used_path=None):
    components, nets = read_def(def_path)
    rows = read_manifest(manifest_path)
    used = read_used(used_path) if used_path else {}
    level = os.path.basename(os.path.dirname(os.path.abspath(def_path)))
    failures = []

    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    instance_pins = collections.defaultdict(dict)
    for (inst, pin), net in pin_net.items():
        instance_pins[inst][pin] = plain(net)

    # The manifest itself: every group holds the same cells.
    groups = collections.defaultdict(collections.Counter)
    for row in rows:
        groups[row["group"]][row["master"]] += 1
    mixes = {tuple(sorted(mix.items())) for mix in groups.values()}
    if len(mixes) != 1:
        failures.append(f"{manifest_path}: the groups differ in their cells")

    spares = {row["instance"]: row["master"] for row in rows}
    spare_groups = {row["instance"]: row["group"] for row in rows}
    ties = {name for name, master in spares.items() if master in pins and set(pins[master]) & TIE_PINS}

    # USED SPARES
    # Each must carry exactly the listed connections, whatever they are.
    judged = []
    for name, row in used.items():
        label = f"{name} ({row['function']})"
        faults = []
        if name not in spares:
            faults.append("is not on the spare list")
        elif row["master"] != spares[name] or row["group"] != spare_groups[name]:
            faults.append(f"is listed as {row['master']} of group {row['group']}, "
                          f"the spare list has {spares[name]} of group {spare_groups[name]}")
        if name in ties:
            faults.append("is a tie")
        found = components.get(name)
        if found is None:
            faults.append("is missing from the layout")
        elif found != row["master"]:
            faults.append(f"is a {found} in the layout")
        actual = instance_pins.get(name, {})
        for pin in sorted(set(row["pins"]) | set(actual)):
            wanted, seen = row["pins"].get(pin), actual.get(pin)
            if wanted != seen:
                faults.append(f"{pin} on {seen or 'no net'}, listed on {wanted or 'no net'}")
        if faults:
            failures += [f"used {label} {fault}" for fault in faults]
        judged.append(f"  used {name:<18}{row['master']:<18}"
                      + (f"{len(row['pins'])} pins as listed" if not faults else f"{len(faults)} faults"))

    present = 0
    for name, master in spares.items():
        if name in used:
            present += name in components
            continue
        found = components.get(name)
        if found is None:
            failures.append(f"{name} ({master}) is missing")
            continue
        if found != master:
            failures.append(f"{name} is {found}, listed as {master}")
            continue
        present += 1
        if name in ties:
            net = next((pin_net[(name, pin)] for pin in TIE_PINS if (name, pin) in pin_net), None)
            loads = [c for c in nets.get(net, []) if c[0] != name]
            if len(loads) > FANOUT:
                failures.append(f"{name} drives {len(loads)} pins, more than {FANOUT}")
            continue
        for pin, direction in pins.get(master, {}).items():
            if direction == "INPUT":
                net = pin_net.get((name, pin))
                drivers = [inst for inst, other in nets.get(net, []) if inst in ties and other in TIE_PINS]
                if not drivers:
                    failures.append(f"{name}/{pin} has lost its tie ({f'net {net}' if net else 'on no net'})")
            elif direction == "OUTPUT":
                net = pin_net.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    failures.append(f"{name}/{pin} drives net {net}")

    logic = sum(1 for name, master in components.items()
                if name not in spares and not FILLERS.match(master) and master in pins)
    gates = len(spares) - len(ties)
    counts = collections.Counter(master for name, master in spares.items() if name in components)
    print(f"{level}: {len(groups)} groups, {gates} spare gates and {len(ties)} ties listed, {present} found; "
          f"{logic} logic cells, spares {100 * gates / max(logic, 1):.2f}% of them")
    if used:
        print(f"  {len(used)} used as listed in {used_path}, {gates - len(used)} gates and {len(ties)} ties "
              f"checked as unused")
        print("\n".join(judged))
    for master, count in sorted(counts.items()):
        print(f"  {master:<20}{count:>6}")
    for text in failures[:20]:
        print(f"  {text}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {level}: {len(failures)} faults in {len(spares)} spares ({def_path})")
    return not failures


# BAD INPUT
# A copy of a DEF with one spare flop removed, one spare input taken off its
# tie, one pin of a used spare moved to the net of its next listed pin, or an
# unused gate of the used spares' group driving one of their nets.
def move_pin(text, inst, pin, net):
    text, removed = re.subn(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)", "", text, count=1)
    text, added = re.subn(r"^(\s*- " + re.escape(net) + r")(\s)", lambda match: f"{match.group(1)} ( {inst} {pin} )"
                          + match.group(2), text, count=1, flags=re.M)
    if not added:
        raise SystemExit(f"error: no net {net}")
    return text


def write_bad(def_path, manifest_path, kind, out_path, pins, used_path=None):
    rows = read_manifest(manifest_path)
    with open(def_path) as handle:
        text = handle.read()
    if kind in ("moved", "driving"):
        if not used_path:
            raise SystemExit(f"error: --write-bad {kind} needs a level with its used spares")
        used = read_used(used_path)
        _, nets = read_def(def_path)
        pin_net = {connection: net for net, connections in nets.items() for connection in connections}
    if kind == "missing":
        name = next(row["instance"] for row in rows if "sdfrb" in row["master"])
        pattern = re.compile(r"^\s*- " + re.escape(name) + r" [^;]*;\n", re.M)
        text, removed = pattern.subn("", text, count=1)
        if not removed:
            raise SystemExit(f"error: {name} is not in {def_path}")
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.M)
        text = re.sub(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)", "", text)
        note = f"{name} removed"
    elif kind == "untied":
        name = next(row["instance"] for row in rows if "nand2" in row["master"])
        text, removed = re.subn(r"\(\s*" + re.escape(name) + r"\s+A\s*\)", "", text, count=1)
        if not removed:
            raise SystemExit(f"error: {name}/A is on no net of {def_path}")
        note = f"{name} taken off its tie at A"
    elif kind == "moved":
        name, row = next((name, row) for name, row in used.items() if len(row["pins"]) > 2)
        listed = sorted(row["pins"])
        pin = next(pin for pin in listed if pins.get(row["master"], {}).get(pin) == "INPUT")
        target = next(other for other in listed[listed.index(pin) + 1:] + listed
                      if row["pins"][other] != row["pins"][pin])
        net = pin_net[(name, target)]
        text = move_pin(text, name, pin, net)
        note = f"{name}/{pin} moved from {row['pins'][pin]} to {plain(net)}"
    else:
        group = next(iter(used.values()))["group"]
        name = next(item["instance"] for item in rows if item["group"] == group and item["instance"] not in used
                    and "OUTPUT" in pins.get(item["master"], {}).values()
                    and not set(pins.get(item["master"], {})) & TIE_PINS)
        output = next(pin for pin, direction in pins[spares_master(rows, name)].items() if direction == "OUTPUT")
        user, row = next(iter(used.items()))
        pin = next(pin for pin in sorted(row["pins"]) if pins.get(row["master"], {}).get(pin) == "INPUT")
        net = pin_net[(user, pin)]
        text = move_pin(text, name, output, net)
        note = f"unused {name}/{output} joined to {plain(net)} beside {user}/{pin}"
    folder = os.path.join(os.path.dirname(out_path), os.path.basename(os.path.dirname(os.path.abspath(def_path))))
    os.makedirs(folder, exist_ok=True)
    bad = os.path.join(folder, os.path.basename(out_path))
    with open(bad, "w") as handle:
        handle.write(text)
    print(f"wrote {bad}: {note}")
    return bad


def spares_master(rows, name):
    return next(row["master"] for row in rows if row["instance"] == name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
    parser.add_argument("--level", nargs="+", action="append", default=[], metavar="DEF MANIFEST [USED]",
                        help="a routed DEF, the spares listed when they were made and, after a metal-only "
                             "change, the spares it used; repeatable")
    parser.add_argument("--write-bad", choices=["missing", "untied", "moved", "driving"],
                        help="check a copy of each DEF with one spare removed, one input untied, one pin of a "
                             "used spare moved, or an unused spare driving a net of the used ones")
    parser.add_argument("--bad-dir", default="build/own_checks/spares_bad")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if every level fails")
    args = parser.parse_args()

    pins = {}
    for path in args.lef:
        if not os.path.isfile(path):
            raise SystemExit(f"error: no LEF {path}")
        read_pins(path, pins)
    if not args.level:
        raise SystemExit("error: no --level given")

    results = []
    for level in args.level:
        if len(level) not in (2, 3):
            raise SystemExit(f"error: --level takes a DEF, a spare list and an optional used list, not {level}")
        def_path, manifest_path, used_path = (level + [None])[:3]
        for path in level:
            if not os.path.isfile(path):
                raise SystemExit(f"error: no {path}")
        if args.write_bad:
            def_path = write_bad(def_path, manifest_path, args.write_bad,
                                 os.path.join(args.bad_dir, f"{args.write_bad}.def"), pins, used_path)
        results.append(check(def_path, manifest_path, pins, used_path))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    if args.expect_fail:
        if passed == 0:
            print("every level failed, as expected")
            return 0
        print(f"error: the spare check passed a level with the fault '{args.write_bad}'")
        return 1
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
