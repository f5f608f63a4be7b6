#!/usr/bin/env python3
import argparse
import os
import re
import sys

LEVELS = ["ec_pair", "greengage_ec", "flat"]
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold", "recovery", "removal", "gating_setup", "gating_hold"]
CHECK_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "recovery": "recovery",
    "removal": "removal",
    "gating_setup": "clock gating setup",
    "gating_hold": "clock gating hold",
}
SECTIONS = ["session", "checks", "reset_trees", "gates", "controller", "insertion", "chains",
            "path setup", "path hold", "path recovery", "path gating", "end"]
SESSION_KEYS = ["level", "mode", "corner", "clock"]
LEVEL_TITLES = {
    "ec_pair": "ec_pair alone",
    "greengage_ec": "greengage_ec alone, partitions by their Liberty views",
    "flat": "greengage_ec flat, partitions by their routed netlists",
}
TREES = {
    "ec_pair": ["partition"],
    "greengage_ec": ["top_clk_sym", "top_clk_mgmt"],
    "flat": ["top_clk_sym", "top_clk_mgmt", "u_pair0", "u_pair1", "u_pair2", "u_pair3"],
}
TREE_NAMES = {"top_clk_sym": "top, clk_sym", "top_clk_mgmt": "top, clk_mgmt"}
SINK_GROUPS = {
    "ec_pair": ["partition registers", "all macros"],
    "greengage_ec": ["top registers"] + [f"u_pair{index} clock pin" for index in range(4)],
    "flat": ["all registers", "top registers"] + [f"u_pair{index} registers" for index in range(4)]
    + ["all macros"] + [f"u_pair{index} macros" for index in range(4)],
}
SINK_NAMES = {"all registers": "whole block", "all macros": "SRAM macros"}
CROSSING_HEADER = ["mode", "from", "clock", "to", "clock", "entry"]
EXCERPT_HEAD = 14
EXCERPT_TAIL = 24
NUMBER = r"-?\d+\.\d+"


class SessionError(Exception):
    pass


# SESSION OUTPUT
def slack_field(text, where):
    if text == "none":
        return None
    if not re.fullmatch(NUMBER, text):
        raise SessionError(f"{where}: '{text}' is not a slack")
    return float(text)


def number_field(text, where):
    if not re.fullmatch(NUMBER, text):
        raise SessionError(f"{where}: '{text}' is not a number")
    return float(text)


def count_field(text, where):
    if not re.fullmatch(r"\d+", text):
        raise SessionError(f"{where}: '{text}' is not a count")
    return int(text)


def split_fields(line, count, where):
    fields = line.split("\t")
    if len(fields) != count:
        raise SessionError(f"{where}: unparsed line, {len(fields)} fields where {count} belong: {line!r}")
    return fields


def parse_session(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    sections = {}
    order = []
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("== "):
            current = line[3:]
            if current not in SECTIONS:
                raise SessionError(f"{path}:{number}: unknown section '{current}'")
            if current in sections:
                raise SessionError(f"{path}:{number}: section '{current}' twice")
            sections[current] = []
            order.append(current)
        elif current is None:
            raise SessionError(f"{path}:{number}: unparsed line before the first section: {line!r}")
        else:
            sections[current].append((number, line))
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise SessionError(f"{path}: missing section {', '.join(missing)}")
    if order != SECTIONS:
        raise SessionError(f"{path}: sections out of order: {', '.join(order)}")
    if sections["end"]:
        raise SessionError(f"{path}:{sections['end'][0][0]}: unparsed line after the end")

    session = {"path": path}
    for number, line in sections["session"]:
        key, value = split_fields(line, 2, f"{path}:{number}")
        if key not in SESSION_KEYS or key in session:
            raise SessionError(f"{path}:{number}: unparsed line: {line!r}")
        session[key] = value
    for key in SESSION_KEYS:
        if key not in session:
            raise SessionError(f"{path}: session section lacks '{key}'")

    checks = {}
    for number, line in sections["checks"]:
        where = f"{path}:{number}"
        name, count, wns, tns, failing = split_fields(line, 5, where)
        if name not in CHECKS or name in checks:
            raise SessionError(f"{where}: unparsed line: {line!r}")
        checks[name] = {
            "endpoints": count_field(count, where),
            "wns": slack_field(wns, where),
            "tns": number_field(tns, where),
            "failing": count_field(failing, where),
        }
        if (checks[name]["endpoints"] == 0) != (checks[name]["wns"] is None):
            raise SessionError(f"{where}: endpoint count and slack disagree: {line!r}")
    if sorted(checks) != sorted(CHECKS):
        raise SessionError(f"{path}: checks section lacks {', '.join(sorted(set(CHECKS) - set(checks)))}")
    session["checks"] = checks

    trees = {}
    for number, line in sections["reset_trees"]:
        where = f"{path}:{number}"
        tree, check, count, wns, tns, failing, launch, capture, start, end = split_fields(line, 10, where)
        if check not in ("recovery", "removal") or (tree, check) in trees:
            raise SessionError(f"{where}: unparsed line: {line!r}")
        trees[(tree, check)] = {
            "endpoints": count_field(count, where),
            "wns": number_field(wns, where),
            "tns": number_field(tns, where),
            "failing": count_field(failing, where),
            "launch": launch if launch == "port" else number_field(launch, where),
            "capture": number_field(capture, where),
            "start": start,
            "end": end,
        }
    session["trees"] = trees

    gates = {}
    for number, line in sections["gates"]:
        where = f"{path}:{number}"
        gate, setup, hold = split_fields(line, 3, where)
        gates[gate] = (slack_field(setup, where), slack_field(hold, where))
    session["gates"] = gates

    controller = {}
    for number, line in sections["controller"]:
        where = f"{path}:{number}"
        check, slack, start, end = split_fields(line, 4, where)
        if check not in ("setup", "hold") or check in controller:
            raise SessionError(f"{where}: unparsed line: {line!r}")
        controller[check] = (slack_field(slack, where), start, end)
    session["controller"] = controller

    insertion = {}
    for number, line in sections["insertion"]:
        where = f"{path}:{number}"
        group, pins, timed, low, mean, high, skew = split_fields(line, 7, where)
        values = [slack_field(text, where) for text in (low, mean, high, skew)]
        insertion[group] = {"pins": count_field(pins, where), "timed": count_field(timed, where),
                            "min": values[0], "mean": values[1], "max": values[2], "skew": values[3]}
    session["insertion"] = insertion

    chains = {}
    missing_tables = []
    for number, line in sections["chains"]:
        where = f"{path}:{number}"
        if line.startswith("missing\t"):
            missing_tables.append(split_fields(line, 2, where)[1])
            continue
        kind, register, stages, names = split_fields(line, 4, where)
        if kind != "chain":
            raise SessionError(f"{where}: unparsed line: {line!r}")
        chains[register] = (count_field(stages, where), names.split(","))
    session["chains"] = chains
    session["missing_tables"] = missing_tables

    excerpts = {}
    for name in ("setup", "hold", "recovery", "gating"):
        body = [line for _, line in sections[f"path {name}"]]
        start = sections[f"path {name}"][0][0] if body else None
        if body == ["no path"]:
            excerpts[name] = None
            continue
        if not body or not body[0].startswith("Startpoint: "):
            raise SessionError(f"{path}:{start}: path {name} does not begin with its startpoint")
        if not any(re.fullmatch(rf"\s*{NUMBER}\s+slack \((MET|VIOLATED)\)", line) for line in body):
            raise SessionError(f"{path}: path {name} has no slack line")
        excerpts[name] = body
    session["excerpts"] = excerpts
    return session


# CROSSING TABLES
def read_crossings(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CROSSING_HEADER:
        raise SessionError(f"{path}:1: not the crossing check's table header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        rows.append(split_fields(line, 6, f"{path}:{number}"))
    return rows


def synchronizers(rows, prefix, chains, where):
    groups = {}
    for _, source, source_clock, register, clock, entry in rows:
        scheme = entry.split("/", 1)[0]
        if scheme not in ("reset", "synchroniser"):
            continue
        instance = prefix + register.rsplit(".", 1)[0]
        group = groups.setdefault((instance, entry, clock), {"sources": set(), "listed": set()})
        group["sources"].add(f"{source} ({source_clock})")
        group["listed"].add(prefix + register)
    result = []
    for (instance, entry, clock), group in sorted(groups.items()):
        stages = 0
        for register in group["listed"]:
            if register not in chains:
                raise SessionError(f"{where}: no chain traced from {register}")
            if chains[register][0] == 0:
                raise SessionError(f"{where}: register {register} of the crossing table is not in the netlist")
            stages = max(stages, chains[register][0])
        result.append({"instance": instance, "entry": entry, "clock": clock, "sources": sorted(group["sources"]),
                       "listed": len(group["listed"]), "stages": stages})
    return result


# TEXT
def literal(name):
    return f"``{name}``"


def slack_text(value):
    return "no path" if value is None else f"{value:.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def excerpt(lines):
    if len(lines) <= EXCERPT_HEAD + EXCERPT_TAIL + 1:
        return lines
    left = len(lines) - EXCERPT_HEAD - EXCERPT_TAIL
    return lines[:EXCERPT_HEAD] + [f"   ... {left} lines of the path left out ..."] + lines[-EXCERPT_TAIL:]


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


# FIGURES
def figures_page(sessions, origin):
    lines = [
        f".. Generated by scripts/timing_tables.py {origin}.",
        "",
        "Timing figures",
        "==============",
        "",
        "We time each level with OpenSTA on its routed netlist, in one session for every mode and corner, so that "
        "a session reads only its own corner's Liberty and SPEF.",
        "The partition ec_pair is timed alone, the top greengage_ec alone with the partition's Liberty view of the "
        "same corner as a macro, and the flat block with both netlists and the partition's SPEF under each of "
        "u_pair0 to u_pair3.",
        "Every endpoint counts once, with its worst path.",
        "WNS is the worst slack and TNS the sum of the negative slacks, both in ns.",
        "The clock gating rows count the enable pins of the clock-gate cells. Setup and hold count every other "
        "end, latches, outputs and maximum delays among them.",
        "",
    ]
    failing = []
    for level in LEVELS:
        title = LEVEL_TITLES[level]
        lines += [title, "-" * len(title), ""]
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                session = sessions[(level, mode, corner)]
                for check in CHECKS:
                    figures = session["checks"][check]
                    empty = figures["endpoints"] == 0
                    rows.append([mode, corner, CHECK_NAMES[check], figures["endpoints"], slack_text(figures["wns"]),
                                 "no path" if empty else f"{figures['tns']:.3f}", figures["failing"]])
                    if figures["failing"]:
                        endpoints = "endpoint" if figures["failing"] == 1 else "endpoints"
                        failing.append(f"* {level}, {mode}, {corner}: {CHECK_NAMES[check]}, "
                                       f"{figures['failing']} {endpoints}, WNS {figures['wns']:.3f} ns, "
                                       f"TNS {figures['tns']:.3f} ns")
        lines += table(["mode", "corner", "check", "endpoints", "WNS", "TNS", "failing"], rows) + [""]
    lines += ["Negative slack", "--------------", ""]
    lines += failing if failing else ["No check has negative slack."]
    return lines


# STOP, RESTART AND RESET
def reset_page(sessions, crossing_levels, crossing_paths, origin):
    no_shift_removal = all(sessions[(level, "shift", corner)]["checks"]["removal"]["endpoints"] == 0
                           for level in LEVELS for corner in CORNERS)
    lines = [
        f".. Generated by scripts/timing_tables.py {origin}.",
        "",
        "Stop, restart and reset timing",
        "==============================",
        "",
        "Every reset of the block asserts asynchronously and is released by a synchronizer in its own domain, and "
        "the LPI controller stops clk_sym at the clock gates beside the partitions and in front of the top's "
        "datapath (greengage-ec specification, sections Resets and LPI quiet and wake).",
        "The figures below come from the same OpenSTA sessions as the page Timing figures, one for each level, "
        "mode and corner.",
        "Times are in ns.",
        "",
        "Reset trees",
        "-----------",
        "",
        "Recovery and removal are counted on every asynchronous reset pin, each pin once with its worst path.",
        "We split the top's registers by the clock mux that drives their tree, so in shift and capture, where both "
        "muxes pass clk_scan, the trees keep their functional names.",
        "Launch and capture are the clock arrivals at the worst path's launching register and at its endpoint, as "
        "that path takes them. A path from a reset port launches at the port.",
    ]
    if no_shift_removal:
        lines += ["Shift has no removal path at any level, because the SDC releases the raw resets from hold."]
    lines += [""]
    for level in LEVELS:
        title = LEVEL_TITLES[level]
        lines += [title, "~" * len(title), ""]
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                trees = sessions[(level, mode, corner)]["trees"]
                for tree in TREES[level]:
                    for check in ("recovery", "removal"):
                        name = TREE_NAMES.get(tree, tree)
                        if (tree, check) not in trees:
                            rows.append([mode, corner, name, check, 0, "no path", "no path", 0, "none", "none"])
                            continue
                        figures = trees[(tree, check)]
                        launch = figures["launch"]
                        rows.append([mode, corner, name, check, figures["endpoints"], f"{figures['wns']:.3f}",
                                     f"{figures['tns']:.3f}", figures["failing"],
                                     launch if launch == "port" else f"{launch:.3f}", f"{figures['capture']:.3f}"])
                unknown = sorted(tree for tree, _ in trees if tree not in TREES[level])
                if unknown:
                    raise SessionError(f"{level} {mode} {corner}: reset tree {unknown[0]} not expected at this level")
        lines += table(["mode", "corner", "tree", "check", "endpoints", "WNS", "TNS", "failing", "launch",
                        "capture"], rows) + [""]

    lines += [
        "Clock gates",
        "-----------",
        "",
        "Setup and hold slack at the enable pin of each clock gate.",
    ]
    if not any(sessions[("ec_pair", mode, corner)]["gates"] for mode in MODES for corner in CORNERS):
        lines += ["The partition has no clock gate of its own."]
    lines += [""]
    rows = []
    for level in ("greengage_ec", "flat"):
        for mode in MODES:
            for corner in CORNERS:
                gates = sessions[(level, mode, corner)]["gates"]
                if not gates:
                    raise SessionError(f"{level} {mode} {corner}: no clock gate found")
                for gate, (setup, hold) in sorted(gates.items()):
                    rows.append([level, mode, corner, literal(gate), slack_text(setup), slack_text(hold)])
    lines += table(["level", "mode", "corner", "gate", "setup", "hold"], rows) + [""]

    lines += [
        "LPI controller enables",
        "----------------------",
        "",
        "The worst paths from the registers of u_clock_ctrl to the enable pins of the clock gates.",
        "",
    ]
    rows = []
    for level in ("greengage_ec", "flat"):
        for mode in MODES:
            for corner in CORNERS:
                controller = sessions[(level, mode, corner)]["controller"]
                for check in ("setup", "hold"):
                    if check not in controller:
                        raise SessionError(f"{level} {mode} {corner}: no {check} line for the controller")
                    slack, start, end = controller[check]
                    rows.append([level, mode, corner, check, slack_text(slack),
                                 literal(start) if slack is not None else "none",
                                 literal(end) if slack is not None else "none"])
    lines += table(["level", "mode", "corner", "check", "slack", "from", "to"], rows) + [""]

    lines += [
        "Clock insertion and skew",
        "------------------------",
        "",
        "Arrival of the rising edge of the mode's clock (clk_sym in func, clk_scan in shift and capture) at each sink, taken "
        "from the clock port with the derates set to 1.0, so that an arrival is the nominal time of its corner.",
        "Registers are the edge-triggered cells, without the macros and the clock gates, and skew is the spread of "
        "their arrivals.",
        "At the top alone a partition is a single sink at its clock pin, without its own tree.",
        "",
    ]
    for level in LEVELS:
        title = LEVEL_TITLES[level]
        lines += [title, "~" * len(title), ""]
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                session = sessions[(level, mode, corner)]
                for group in SINK_GROUPS[level]:
                    if group not in session["insertion"]:
                        raise SessionError(f"{level} {mode} {corner}: no clock sinks in group '{group}'")
                    figures = session["insertion"][group]
                    sinks = str(figures["timed"])
                    if figures["timed"] != figures["pins"]:
                        sinks += f" of {figures['pins']}"
                    rows.append([mode, corner, session["clock"], SINK_NAMES.get(group, group), sinks]
                                + [slack_text(figures[key]) for key in ("min", "mean", "max", "skew")])
        lines += table(["mode", "corner", "clock", "sinks", "pins", "min", "mean", "max", "skew"], rows) + [""]

    lines += [
        "Synchronizers",
        "-------------",
        "",
        "The synchronizers are the reset and synchroniser entries of the sign-off crossing check's tables "
        f"({crossing_paths}). A table lists every stage of a reset synchronizer but only the first stage of a "
        "synchroniser.",
        "Stages are counted in the routed netlist from the listed flops, as long as a stage's output, through "
        "buffers, feeds the data pin of exactly one flop and nothing else. Scan data pins are left out.",
        "",
    ]
    failed = False
    for level in LEVELS:
        title = LEVEL_TITLES[level]
        lines += [title, "~" * len(title), ""]
        entries = crossing_levels[level]
        missing = [path for path, rows, _ in entries if rows is None]
        if missing:
            lines += [f"The crossing table {path} is missing, so the stages are not given." for path in missing]
            lines += [""]
            failed = True
            continue
        session = sessions[(level, "func", "slow")]
        rows = []
        for path, table_rows, prefixes in entries:
            for prefix in prefixes:
                for item in synchronizers(table_rows, prefix, session["chains"], session["path"]):
                    rows.append([literal(item["instance"]), item["entry"], ", ".join(item["sources"]), item["clock"],
                                 item["listed"], item["stages"]])
        if rows:
            lines += table(["synchronizer", "crossing entry", "from", "clock", "listed", "stages"], rows) + [""]
        else:
            lines += ["The crossing table lists no reset or synchroniser entry at this level.", ""]
    return lines, failed


def paths_page(session, origin):
    level, mode, corner = session["level"], session["mode"], session["corner"]
    lines = [f"Generated by scripts/timing_tables.py {origin}.",
             f"Worst paths of {LEVEL_TITLES[level]}, {mode} mode, {corner} corner.", ""]
    for name, title in (("setup", "setup"), ("hold", "hold"), ("recovery", "recovery"),
                        ("gating", "clock gating setup")):
        lines += [f"== worst {title}", ""]
        body = session["excerpts"][name]
        lines += ["no path"] if body is None else excerpt(body)
        lines += [""]
    return lines


# SESSION FOLDER
def read_sessions(folder, levels, corners):
    sessions = {}
    for level in levels:
        for mode in MODES:
            for corner in corners:
                path = os.path.join(folder, f"{level}_{mode}_{corner}.txt")
                if not os.path.isfile(path):
                    raise SessionError(f"missing session output {path}")
                session = parse_session(path)
                if (session["level"], session["mode"], session["corner"]) != (level, mode, corner):
                    raise SessionError(f"{path}: holds {session['level']} {session['mode']} {session['corner']}")
                sessions[(level, mode, corner)] = session
    return sessions


# BAD CASES
def write_bad(source, folder):
    parse_session(source)
    with open(source) as handle:
        lines = handle.read().splitlines()
    start = lines.index("== reset_trees")
    stop = lines.index("== gates")
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "missing_section.txt"), lines[:start] + lines[stop:])
    checks = lines.index("== checks")
    write(os.path.join(folder, "unparsed_line.txt"),
          lines[:checks + 1] + ["Warning: 101 unannotated drivers."] + lines[checks + 1:])


def check_files(paths, expect_fail):
    rejected = 0
    for path in paths:
        try:
            parse_session(path)
            print(f"{path}: accepted")
        except SessionError as error:
            rejected += 1
            print(f"{path}: rejected: {error}")
    if expect_fail:
        return 0 if rejected == len(paths) else 1
    return 0 if rejected == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", help="folder of the session outputs, LEVEL_MODE_CORNER.txt")
    parser.add_argument("--pair-crossings", help="crossing table of the partition's sign-off")
    parser.add_argument("--top-crossings", help="crossing table of the top's sign-off")
    parser.add_argument("--origin", default="", help="build, command and commit, for the generated lines")
    parser.add_argument("--figures", help="timing figures page to write")
    parser.add_argument("--reset-doc", help="stop, restart and reset timing page to write")
    parser.add_argument("--paths", help="folder for the worst-path excerpts")
    parser.add_argument("--check", nargs="+", metavar="SESSION", help="only parse these session outputs")
    parser.add_argument("--write-bad", metavar="FOLDER",
                        help="write a copy of --from without its reset_trees section and one with a stray line")
    parser.add_argument("--from", dest="source", help="a session output that the parser accepts")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --check, exit 0 only if the input was rejected")
    args = parser.parse_args()

    if args.write_bad:
        if not args.source:
            parser.error("--write-bad needs --from")
        try:
            write_bad(args.source, args.write_bad)
        except SessionError as error:
            raise SystemExit(f"error: the source of the bad cases is rejected: {error}")
        return 0
    if args.check:
        return check_files(args.check, args.expect_fail)
    for name in ("sessions", "pair_crossings", "top_crossings", "figures", "reset_doc", "paths"):
        if getattr(args, name) is None:
            parser.error(f"--{name.replace('_', '-')} is required")
    try:
        sessions = read_sessions(args.sessions, LEVELS, CORNERS)
        pair_rows = read_crossings(args.pair_crossings)
        top_rows = read_crossings(args.top_crossings)
        crossing_levels = {
            "ec_pair": [(args.pair_crossings, pair_rows, [""])],
            "greengage_ec": [(args.top_crossings, top_rows, [""])],
            "flat": [(args.top_crossings, top_rows, [""]),
                     (args.pair_crossings, pair_rows, [f"u_pair{index}/" for index in range(4)])],
        }
        figures = figures_page(sessions, args.origin)
        reset, crossings_missing = reset_page(sessions, crossing_levels,
                                              f"{args.pair_crossings} and {args.top_crossings}", args.origin)
        paths = {key: paths_page(session, args.origin) for key, session in sessions.items()}
    except SessionError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    write(args.figures, figures)
    write(args.reset_doc, reset)
    for (level, mode, corner), lines in paths.items():
        write(os.path.join(args.paths, f"{level}_{mode}_{corner}.txt"), lines)
    if crossings_missing:
        print("error: a crossing table is missing, so the synchronizers' stages are not given", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
