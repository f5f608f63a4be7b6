#!/usr/bin/env python3
"""Load rates of the coefficient words and table accesses from monitored bench runs.

Reads the LOADS and ACCESSES lines that tests/power/load_monitor.sv prints at the
end of a run, and the bench's own verdict, from the workload log and, with
--tests, from one log a test of the design's bench list. Fails on a run that
did not pass, a partition without all of its groups, a table wrapper without
all of its address blocks, a missing test, or a line that can't be read.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

GROUPS = ("table_echo", "table_next", "tail", "lms_valid", "macro_write", "macro_skip")
TABLES = ("u_table_echo", "u_table_next_low", "u_table_next_high")
LINE = re.compile(r"^LOADS (\S+) (\w+) words (\d+) cycles (\d+) loads (\d+) (changes|unchanged|wrong) (\d+)$")
ACCESS_LINE = re.compile(r"^ACCESSES (\S+) codes (\d+-\d+|outside) edges (\d+) reads (\d+) writes (\d+) skips (\d+)$")
TEST = re.compile(r"^\+test=(\w+)$")

BLOCKS = ("0-63", "64-127", "128-191", "192-255", "256-312")
RANGES = {"0-255": BLOCKS[:4], "256-312": BLOCKS[4:]}


def fail(message):
    sys.exit(f"load_rates: {message}")


def bench_tests(design):
    names = []
    for plusarg in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        if "+test=" not in plusarg:
            continue
        m = TEST.match(plusarg.strip())
        if not m:
            fail(f"can't take a test from the plusargs entry '{plusarg}' of {design}")
        if m.group(1) not in names:
            names.append(m.group(1))
    if not names:
        fail(f"no +test= entry in the plusargs of {design}")
    return names


def read_log(log):
    """Checks one run. Returns the LOADS sums and the table counts by block."""
    path = Path(log)
    if not path.is_file():
        fail(f"{log} is missing")
    text = path.read_text(errors="replace").splitlines()
    if not any(line.strip() == "BENCH PASS" for line in text):
        fail(f"{log} has no BENCH PASS")

    # COEFFICIENT AND WRITE GROUPS
    seen = collections.defaultdict(set)
    sums = collections.defaultdict(lambda: [0, 0, 0, 0])  # word-cycles, loads, changes, unchanged
    wrapper_loads = {}
    for line in text:
        if not line.startswith("LOADS"):
            continue
        m = LINE.match(line.strip())
        if not m:
            fail(f"can't read '{line.strip()}' in {log}")
        path, group, words, cycles, loads, kind, count = m.groups()
        pair = re.search(r"u_pair\d", path)
        if not pair:
            fail(f"no partition in {path}")
        pair = pair.group(0)
        key = group
        if group == "macro_skip" and int(count):
            fail(f"{path} skipped {count} writes of a word that the table did not hold ({log})")
        if group in ("macro_write", "macro_skip"):
            table = next((name for name in TABLES if f".{name}." in path), None)
            if table is None:
                fail(f"unknown table in {path}")
            key = f"{group} {table}"
            wrapper_loads[(path, group)] = int(loads)
        if key in seen[pair]:
            fail(f"{key} of {pair} printed twice in {log}")
        seen[pair].add(key)
        entry = sums[key]
        entry[0] += int(words) * int(cycles)
        entry[1] += int(loads)
        entry[2 if kind == "changes" else 3] += int(count)

    expected = {g for g in GROUPS if not g.startswith("macro")} | {f"{g} {t}" for g in ("macro_write", "macro_skip") for t in TABLES}
    pairs = sorted(seen)
    if len(pairs) != 4:
        fail(f"{len(pairs)} partitions in {log}, 4 expected")
    for pair in pairs:
        missing = expected - seen[pair]
        if missing:
            fail(f"{pair} lacks {', '.join(sorted(missing))} in {log}")

    # TABLE ACCESSES BY BLOCK
    blocks = collections.defaultdict(dict)
    for line in text:
        if not line.startswith("ACCESSES"):
            continue
        m = ACCESS_LINE.match(line.strip())
        if not m:
            fail(f"can't read '{line.strip()}' in {log}")
        path, codes, *counts = m.groups()
        if codes not in BLOCKS and codes != "outside":
            fail(f"{path} prints the block {codes}, not one of {', '.join(BLOCKS)} ({log})")
        if codes in blocks[path]:
            fail(f"{path} prints the block {codes} twice in {log}")
        blocks[path][codes] = [int(c) for c in counts]  # edges, reads, writes, skips

    wrappers = {path for path, _ in wrapper_loads}
    if set(blocks) != wrappers:
        fail(f"table wrappers with ACCESSES lines and with write counts differ in {log}: "
             f"{', '.join(sorted(set(blocks) ^ wrappers))}")
    totals = {codes: [0, 0, 0, 0] for codes in BLOCKS}
    for path, rows in sorted(blocks.items()):
        missing = [codes for codes in (*BLOCKS, "outside") if codes not in rows]
        if missing:
            fail(f"{path} lacks the block {', '.join(missing)} in {log}")
        edges = {row[0] for row in rows.values()}
        if len(edges) != 1:
            fail(f"{path} prints different edge counts in {log}")
        edges = edges.pop()
        if any(rows["outside"][1:]):
            fail(f"{path} accessed {sum(rows['outside'][1:])} times an address past the table or unknown ({log})")
        reads = sum(rows[codes][1] for codes in BLOCKS)
        writes = sum(rows[codes][2] for codes in BLOCKS)
        skips = sum(rows[codes][3] for codes in BLOCKS)
        if reads != edges:
            fail(f"{path} reads {reads} times in {edges} edges ({log})")
        if writes != wrapper_loads[(path, "macro_write")] or skips != wrapper_loads[(path, "macro_skip")]:
            fail(f"{path} counts {writes} writes and {skips} skips by block, "
                 f"{wrapper_loads[(path, 'macro_write')]} and {wrapper_loads[(path, 'macro_skip')]} in all ({log})")
        for codes in BLOCKS:
            for k in range(4):
                totals[codes][k] += rows[codes][k]
    return sums, totals, len(blocks)


def range_rows(totals):
    """Rows of codes, reads, writes and skips, by range and then by block, with the edge count."""
    edges = totals[BLOCKS[0]][0]
    rows = []
    for name, members in RANGES.items():
        rows.append((f"{name} (range)", *[sum(totals[codes][k] for codes in members) for k in (1, 2, 3)]))
    for codes in BLOCKS:
        rows.append((f"{codes} (block)", *totals[codes][1:]))
    return edges, rows


def percent(count, edges):
    return f"{100 * count / edges:.1f}%"


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("log", nargs="?", help="the workload run")
    ap.add_argument("--design", help="design JSON whose bench plusargs list the tests")
    ap.add_argument("--tests", help="folder with one log a test, NAME.log")
    ap.add_argument("--list-tests", action="store_true", help="print the tests of --design and stop")
    ap.add_argument("--rst")
    args = ap.parse_args()

    if args.list_tests:
        if not args.design:
            fail("--list-tests needs --design")
        print(*bench_tests(args.design), sep="\n")
        return
    if not args.log:
        fail("no workload log given")
    if bool(args.design) != bool(args.tests):
        fail("--design and --tests go together")

    sums, workload_totals, wrappers = read_log(args.log)
    runs = [("workload", workload_totals)]
    if args.tests:
        for name in bench_tests(args.design):
            if name == "workload":
                continue
            _, totals, _ = read_log(Path(args.tests) / f"{name}.log")
            runs.append((name, totals))

    # COEFFICIENT AND WRITE GROUPS
    rows = []
    for key in sorted(sums):
        word_cycles, loads, changes, unchanged = sums[key]
        if key.startswith("macro_skip"):
            rows.append((key, word_cycles, f"{100 * loads / word_cycles:.1f}%", "skipped"))
        elif key.startswith("macro_write"):
            rows.append((key, word_cycles, f"{100 * loads / word_cycles:.1f}%", f"{100 * unchanged / loads:.1f}% unchanged"))
        elif key == "lms_valid":
            rows.append((key, word_cycles, f"{100 * loads / word_cycles:.1f}%", ""))
        else:
            rows.append((key, word_cycles, f"{100 * loads / word_cycles:.1f}%", f"{100 * changes / word_cycles:.1f}% changed"))

    title = "Load rates under the workload run (four partitions)"
    out = [title, "~" * len(title), "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - group", "     - word-cycles", "     - loads", "     - value"]
    for row in rows:
        out += [f"   * - {row[0]}", f"     - {row[1]}", f"     - {row[2]}", f"     - {row[3]}"]
    out.append("")
    for row in rows:
        print(f"{row[0]:32} {row[1]:9} {row[2]:>7} {row[3]}")

    # TABLE ACCESSES BY RANGE
    title = "Table accesses by address range"
    out += [title, "~" * len(title), "",
            f"Counts are summed over the {wrappers} table wrappers of the four partitions. "
            "Each wrapper reads once at every edge of its clock from the partition's first known reset, "
            "and a rate is a count over those edges.", "",
            ".. list-table:: Reads, writes and skipped writes by range, as a share of the edges",
            "   :header-rows: 1", "",
            "   * - test", "     - edges",
            *[f"     - {kind} {name}" for kind in ("reads", "writes", "skipped") for name in RANGES]]
    print()
    print(f"{'test':16} {'edges':>8}  " + "  ".join(f"{kind} {name}".rjust(16) for kind in ("reads", "writes", "skipped") for name in RANGES))
    for name, totals in runs:
        edges, table = range_rows(totals)
        shares = [percent(row[k], edges) for k in (1, 2, 3) for row in table[:2]]
        out += [f"   * - {name}", f"     - {edges}", *[f"     - {share}" for share in shares]]
        print(f"{name:16} {edges:8}  " + "  ".join(share.rjust(16) for share in shares))
    out.append("")

    for name, totals in runs:
        edges, table = range_rows(totals)
        out += [f".. list-table:: {name}, {edges} edges", "   :header-rows: 1", "",
                "   * - codes", "     - reads", "     - rate", "     - writes", "     - rate",
                "     - skipped", "     - rate"]
        for codes, reads, writes, skips in table:
            out += [f"   * - {codes}", f"     - {reads}", f"     - {percent(reads, edges)}",
                    f"     - {writes}", f"     - {percent(writes, edges)}",
                    f"     - {skips}", f"     - {percent(skips, edges)}"]
        out.append("")
    if args.rst:
        Path(args.rst).write_text("\n".join(out))


if __name__ == "__main__":
    main()
