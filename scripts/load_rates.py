#!/usr/bin/env python3
"""Load rates of the coefficient words and table writes from a monitored bench run.

Reads the LOADS lines that tests/power/load_monitor.sv prints at the end of a
run, and the bench's own verdict. Fails on a run that did not pass, a partition
without all of its groups, or a line that can't be read.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

GROUPS = ("table_echo", "table_next", "tail", "lms_valid", "macro_write", "macro_skip")
MACROS = ("u_table_echo", "u_table_next_low", "u_table_next_high")
LINE = re.compile(r"^LOADS (\S+) (\w+) words (\d+) cycles (\d+) loads (\d+) (changes|unchanged|wrong) (\d+)$")


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("log")
    ap.add_argument("--rst")
    args = ap.parse_args()

    text = Path(args.log).read_text(errors="replace").splitlines()
    if not any(line.strip() == "BENCH PASS" for line in text):
        sys.exit(f"load_rates: {args.log} has no BENCH PASS")

    seen = collections.defaultdict(set)
    sums = collections.defaultdict(lambda: [0, 0, 0, 0])  # word-cycles, loads, changes, unchanged
    for line in text:
        if not line.startswith("LOADS"):
            continue
        m = LINE.match(line.strip())
        if not m:
            sys.exit(f"load_rates: can't read '{line.strip()}'")
        path, group, words, cycles, loads, kind, count = m.groups()
        pair = re.search(r"u_pair\d", path)
        if not pair:
            sys.exit(f"load_rates: no partition in {path}")
        pair = pair.group(0)
        key = group
        if group == "macro_skip" and int(count):
            sys.exit(f"load_rates: {path} skipped {count} writes of a word that the table did not hold")
        if group in ("macro_write", "macro_skip"):
            macro = next((name for name in MACROS if f".{name}." in path), None)
            if macro is None:
                sys.exit(f"load_rates: unknown macro in {path}")
            key = f"{group} {macro}"
        if key in seen[pair]:
            sys.exit(f"load_rates: {key} of {pair} printed twice")
        seen[pair].add(key)
        entry = sums[key]
        entry[0] += int(words) * int(cycles)
        entry[1] += int(loads)
        entry[2 if kind == "changes" else 3] += int(count)

    expected = {g for g in GROUPS if not g.startswith("macro")} | {f"{g} {m}" for g in ("macro_write", "macro_skip") for m in MACROS}
    pairs = sorted(seen)
    if len(pairs) != 4:
        sys.exit(f"load_rates: {len(pairs)} partitions in the log, 4 expected")
    for pair in pairs:
        missing = expected - seen[pair]
        if missing:
            sys.exit(f"load_rates: {pair} lacks {', '.join(sorted(missing))}")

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

    out = ["Load rates under the workload run (four partitions)", "~" * 50, "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - group", "     - word-cycles", "     - loads", "     - value"]
    for row in rows:
        out += [f"   * - {row[0]}", f"     - {row[1]}", f"     - {row[2]}", f"     - {row[3]}"]
    out.append("")
    for row in rows:
        print(f"{row[0]:32} {row[1]:9} {row[2]:>7} {row[3]}")
    if args.rst:
        Path(args.rst).write_text("\n".join(out))


if __name__ == "__main__":
    main()
