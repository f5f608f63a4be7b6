#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Port groups in table order: name pattern, direction, label and the modes
# that compare it. In func the resets end only on max delays, which the view
# writes as setup checks, so they are compared in the scan modes alone.
SCAN_MODES = ("shift", "capture")
GROUPS = [
    ("afe_*", "input", "``afe_*``", None),
    ("pcs_*", "input", "``pcs_*``", None),
    ("dec_error*", "input", "``dec_error*``", None),
    ("dec_sample*", "output", "``dec_sample*``", None),
    ("cfg_*", "input", "``cfg_*`` inputs", None),
    ("cfg_*", "output", "``cfg_*`` outputs", None),
    ("scan_*", "input", "``scan_*`` inputs", None),
    ("scan_*", "output", "``scan_*`` outputs", None),
    ("rst_*", "input", "``rst_*``", SCAN_MODES),
    ("*", "through", "input to output", None),
]
CHECKS = {"input": ("setup", "hold"), "output": ("latest", "earliest"), "through": ("longest", "shortest")}
# A group that may be empty in both models: a mode need not have a path
# from an input straight to an output.
OPTIONAL = {"through"}


class InputError(Exception):
    pass


# WRAPPER
# The view's bit pins are gathered into buses again, so that the SDC's port
# names match those of the block.
def wrapper(liberty, cell, module):
    with open(liberty) as handle:
        text = handle.read()
    pins = re.findall(r'pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text)
    if not pins:
        raise InputError(f"{liberty}: no pins")
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {module} ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# WINDOWS
def read_windows(path):
    windows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError(f"{path}: bad line '{line.strip()}'")
            port, direction, late, early = fields
            windows[port] = (direction, None if late == "-" else float(late), None if early == "-" else float(early))
    if not windows:
        raise InputError(f"{path}: no ports")
    return windows


# Each difference is signed so that a positive one means the view is
# optimistic: it accepts data later or earlier than the block does, or
# promises an output or a through delay earlier (setup) or later (hold) than
# the block gives it.
def differences(direction, routed, view):
    _, routed_late, routed_early = routed
    _, view_late, view_early = view
    late = None if routed_late is None or view_late is None else view_late - routed_late
    early = None if routed_early is None or view_early is None else routed_early - view_early
    if direction == "input":
        return late, early
    return None if late is None else -late, None if early is None else -early


def compare(case, mode, routed, view, problems):
    result = {}
    for pattern, direction, label, modes in GROUPS:
        if modes is not None and mode not in modes:
            continue
        ports = sorted(port for port, entry in routed.items()
                       if entry[0] == direction and fnmatch.fnmatchcase(port, pattern))
        extra = sorted(port for port, entry in view.items()
                       if entry[0] == direction and fnmatch.fnmatchcase(port, pattern) and port not in routed)
        for port in extra:
            problems.append(f"{case} {port}: {direction} in the view only")
        if not ports:
            if direction not in OPTIONAL:
                problems.append(f"{case} {label}: no port in the routed block")
            continue
        worst = [None, None]
        timed = 0
        for port in ports:
            if port not in view:
                problems.append(f"{case} {port}: not in the view")
                continue
            routed_entry, view_entry = routed[port], view[port]
            for index in (1, 2):
                if (routed_entry[index] is None) != (view_entry[index] is None):
                    side = "routed block" if routed_entry[index] is not None else "view"
                    problems.append(f"{case} {port}: {CHECKS[direction][index - 1]} timed in the {side} only")
            both = [routed_entry[index] is not None and view_entry[index] is not None for index in (1, 2)]
            if not any(both):
                continue
            timed += 1
            for index, difference in enumerate(differences(direction, routed_entry, view_entry)):
                if both[index] and (worst[index] is None or abs(difference) > abs(worst[index][0])):
                    worst[index] = (difference, port)
        result[label] = (direction, len(ports), timed, worst)
    return result


# TABLE
def provenance(command):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return f"made by {command}, commit unknown"
    changed = ", ".join(line.split(maxsplit=1)[1] for line in changes.splitlines())
    return f"made by {command} on commit {head}" + (f" with changes to {changed}" if changed else "")


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table(results, corners):
    header = ["group", "ports", "timed", "check"]
    for corner in corners:
        header += [f"{corner} (ns)", f"worst at {corner}"]
    rows = []
    for pattern, direction, label, modes in GROUPS:
        present = [results[corner][label] for corner in corners if label in results[corner]]
        if not present:
            continue
        _, count, timed, _ = present[0]
        for index, check in enumerate(CHECKS[direction]):
            row = [label if index == 0 else "", str(count) if index == 0 else "", str(timed) if index == 0 else "",
                   check]
            for corner in corners:
                worst = results[corner][label][3][index] if label in results[corner] else None
                row += ["-", "-"] if worst is None else [f"{worst[0]:+.4f}", f"``{worst[1]}``"]
            rows.append(row)
    return simple_table(header, rows)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrap = commands.add_parser("wrapper", help="a netlist that holds the view as one instance")
    wrap.add_argument("liberty")
    wrap.add_argument("--cell", required=True)
    wrap.add_argument("--module", required=True)
    wrap.add_argument("-o", "--out", required=True)
    check = commands.add_parser("compare", help="the view's port windows against the routed block's")
    check.add_argument("--case", nargs=4, action="append", required=True,
                       metavar=("MODE", "CORNER", "ROUTED", "VIEW"),
                       help="a mode, a corner and its two window files from scripts/port_windows.tcl")
    check.add_argument("--tolerance", type=float, required=True, help="the largest difference allowed, ns")
    check.add_argument("--out", help="the reStructuredText table, written only if every difference is within")
    check.add_argument("--make-command", default="scripts/view_check.py", help="the command named in the table")
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            text = wrapper(args.liberty, args.cell, args.module)
            with open(args.out, "w") as handle:
                handle.write(text)
            print(f"wrote {args.out}")
            return 0

        if args.out and os.path.exists(args.out):
            os.remove(args.out)
        problems = []
        results = {}
        modes = {}
        for mode, corner, routed_path, view_path in args.case:
            if (mode, corner) in results:
                raise InputError(f"{mode} at {corner} is given twice")
            modes.setdefault(mode, []).append(corner)
            results[(mode, corner)] = compare(f"{mode} {corner}", mode, read_windows(routed_path),
                                              read_windows(view_path), problems)
    except (InputError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # CHECK
    passed = 0
    for (mode, corner), groups in results.items():
        for label, (direction, count, timed, worst) in groups.items():
            for index, entry in enumerate(worst):
                if entry is None:
                    continue
                name = CHECKS[direction][index]
                line = f"{mode:7} {corner:5} {label:22} {name:9} {entry[0]:+.4f} ns at {entry[1]}"
                if abs(entry[0]) > args.tolerance:
                    problems.append(f"{line}, beyond {args.tolerance:.3f} ns")
                else:
                    passed += 1
                    print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{passed} passed, {len(problems)} failed")
    if problems:
        return 1

    if args.out:
        folders = sorted({os.path.dirname(path) or "." for case in args.case for path in case[2:]})
        text = [f".. generated by scripts/view_check.py from {2 * len(args.case)} window files in {', '.join(folders)}",
                f".. {provenance(args.make_command)}"]
        for mode, corners in modes.items():
            text += ["", f"Mode {mode}:", ""]
            text += table({corner: results[(mode, corner)] for corner in corners}, corners)
        with open(args.out + ".part", "w") as handle:
            handle.write("\n".join(text) + "\n")
        os.replace(args.out + ".part", args.out)
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
