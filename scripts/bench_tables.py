#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAILURE = re.compile(r"^(BENCH FAIL|CHECK FAILED|MISMATCH|PREDICTION)\b")
TRAILER = re.compile(r"^run exit (\S+) wall (\d+) ms$")
SUMMARY = re.compile(r"^compares (\d+), predicted samples (\d+) \(skipped (\d+)\)$")
WAKE_LIMIT = 16
PASS_SAMPLES = 260                           # cycles of the pass after wake that the bench checks
PREDICTED_LIMIT = 200
PULSE_NS = 40.0
NEEDED = {
    "lpi": ["lpi_wake", "lpi_stop", "lpi_state"],
    "reset_sweep": ["reset_sweep"],
    "reset_traffic": ["reset_event", "retrain"],
    "quiet_reset": ["quiet_reset"],
    "hazards": ["pair_access"],
}
INTEGERS = {
    "lpi_wake": ["loop", "s", "wake", "k", "first_valid", "invalid"],
    "lpi_stop": ["loop", "position", "quiet", "reads"],
    "lpi_state": ["loop", "position", "quiet", "partition", "coefficient", "predicted", "kept", "kept_old",
                  "kept_new", "reads"],
    "reset_sweep": ["offset"],
    "pair_access": ["offset"],
    "reset_event": [],
    "retrain": ["partition", "cycles", "released", "ready", "compares", "predicted", "valid_low", "others_kept"],
    "quiet_reset": ["fall", "rise", "released", "ready", "predicted"],
}
PAIR_NAMES = "ABCD"
SWEEP_RESETS = ("rst_mgmt_n", "rst_sym_n", "both")  # the parts of the reset_sweep run


class Rejected(Exception):
    pass


# LOGS

def read_run(name, log, problems):
    """Returns the run's summary and its TABLE rows, adding what is wrong to problems."""
    if not log.is_file():
        problems.append(f"{name}: no log {log}")
        return None, []
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    while lines and not lines[-1].strip():
        lines.pop()
    trailer = TRAILER.match(lines[-1]) if lines else None
    if not trailer:
        problems.append(f"{name}: the log does not end with the run's exit line")
        return None, []
    if trailer.group(1) != "0":
        problems.append(f"{name}: the simulator exited with {trailer.group(1)}")
    body = lines[1:-1]
    failures = [line for line in body if FAILURE.match(line)]
    if failures:
        problems.append(f"{name}: {failures[0]}")
    if not body or body[-1].strip() != "BENCH PASS":
        problems.append(f"{name}: the last line of the run is not BENCH PASS")
    summary = None
    rows = []
    for number, line in enumerate(body, 2):
        match = SUMMARY.match(line)
        if match:
            summary = {"compares": int(match.group(1)), "predicted": int(match.group(2)),
                       "skipped": int(match.group(3)), "wall_ms": int(trailer.group(2))}
        if not line.startswith("TABLE"):
            continue
        try:
            words = shlex.split(line)
            if len(words) < 3 or words[0] != "TABLE" or any("=" not in word for word in words[2:]):
                raise ValueError("not TABLE NAME KEY=VALUE ...")
            fields = dict(word.split("=", 1) for word in words[2:])
            for key in INTEGERS[words[1]]:
                fields[key] = int(fields[key])
        except (ValueError, KeyError, IndexError) as error:
            problems.append(f"{name} line {number}: unparsed table line ({error}): {line}")
            continue
        fields["table"] = words[1]
        rows.append(fields)
    if summary is None:
        problems.append(f"{name}: no line with the comparison and prediction counts")
    for table in NEEDED.get(name, []):
        if not any(row["table"] == table for row in rows):
            problems.append(f"{name}: no TABLE {table} line")
    return summary, rows


def pulses(text):
    return [float(value) for value in str(text).split(",")]


# CHECKS OF THE TABLES

def check_wake(rows, problems):
    for loop in sorted({row["loop"] for row in rows}):
        cases = [row for row in rows if row["loop"] == loop]
        drained = {row["k"] for row in cases if row["state"] == "DRAIN"}
        missing = sorted(set(range(loop + 5)) - drained)
        if missing:
            problems.append(f"lpi: loop delay {loop}, no wake in the drain cycles with k = {missing}")
        if not any(row["state"] == "QUIET" for row in cases):
            problems.append(f"lpi: loop delay {loop}, no wake in quiet")
        for row in cases:
            if row["state"] == "DRAIN" and row["wake"] != loop + 5 - row["k"]:
                problems.append(f"lpi: wake {row['wake']} cycles after quiet found the drain at k = {row['k']}")
            if row["state"] == "RUN" and (row["first_valid"] >= 0 or row["invalid"]):
                problems.append(f"lpi: quiet and wake in one cycle left {row['invalid']} invalid samples")
            if row["state"] != "RUN" and not 0 <= row["first_valid"] <= WAKE_LIMIT:
                problems.append(f"lpi: wake {row['wake']} cycles after quiet, first valid sample after "
                                f"{row['first_valid']} cycles, limit {WAKE_LIMIT}")
    if not any(row["state"] == "RUN" for row in rows):
        problems.append("lpi: no quiet and wake in one cycle")


def check_rows(runs, problems):
    wake = [row for row in runs.get("lpi", []) if row["table"] == "lpi_wake"]
    if wake:
        check_wake(wake, problems)
    for row in runs.get("lpi", []):
        if row["table"] == "lpi_state" and not (row["kept_old"] and row["kept_new"]):
            problems.append(f"lpi: stop at position {row['position']} read no old or no new kept word")
        if row["table"] == "lpi_state" and row["predicted"] < PREDICTED_LIMIT:
            problems.append(f"lpi: stop at position {row['position']} predicted {row['predicted']} of "
                            f"{PASS_SAMPLES} samples, fewer than {PREDICTED_LIMIT}")
    for reset in SWEEP_RESETS:
        sweep = [row for row in runs.get("reset_sweep", []) if row["table"] == "reset_sweep" and row["reset"] == reset]
        for transfer in ("write", "read"):
            offsets = sorted(row["offset"] for row in sweep if row["transfer"] == transfer)
            if not offsets or offsets != list(range(len(offsets))):
                problems.append(f"reset_sweep, {reset}: the {transfer} sweep does not cover every offset from 0")
        for row in sweep:
            if abs(pulses(row["pulse_ns"])[0] - PULSE_NS) > 0.05:
                problems.append(f"reset_sweep, {reset}: offset {row['offset']} pulse of {row['pulse_ns']} ns, "
                                f"not {PULSE_NS}")
    access = [row for row in runs.get("hazards", []) if row["table"] == "pair_access"]
    if {row["status"] for row in access} != {"OK", "REFUSED"}:
        problems.append("hazards: the partition reset during an access does not give both OK and REFUSED")
    for row in runs.get("reset_traffic", []) + runs.get("quiet_reset", []) + access:
        if any(length < PULSE_NS - 0.05 for length in pulses(row["pulse_ns"])):
            problems.append(f"{row['table']}: a pulse of {row['pulse_ns']} ns is shorter than {PULSE_NS}")
    retrain = [row for row in runs.get("reset_traffic", []) if row["table"] == "retrain"]
    if sorted(row["partition"] for row in retrain) != [0, 1, 2, 3]:
        problems.append("reset_traffic: the retrain does not reset each partition once")
    for row in retrain:
        if row["valid_low"] or row["others_kept"] != 3:
            problems.append(f"reset_traffic: retrain of partition {row['partition']} dropped valid or lost "
                            "a running partition's coefficient")
    quiet = [row for row in runs.get("quiet_reset", []) if row["table"] == "quiet_reset"]
    if not any(row["state"] == "QUIET" and row["released"] > 0 for row in quiet):
        problems.append("quiet_reset: no partition reset released in quiet and taken at wake")


# TABLES

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return lines + [""]


def span(values):
    values = sorted(values)
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else f"{start} to {previous}")
        if value is not None:
            start = previous = value
    return ", ".join(parts)


def wake_phase(row, loop):
    if row["state"] == "RUN":
        return "with the quiet request"
    if row["state"] == "DRAIN":
        return "closing cycle (k = 0)" if row["k"] == 0 else "drain"
    return "first quiet cycle" if row["wake"] == loop + 6 else "later in quiet"


def wake_table(rows):
    groups = {}
    for row in rows:
        phase = wake_phase(row, row["loop"])
        key = (row["loop"], row["s"], phase, row["first_valid"])
        groups.setdefault(key, []).append(row)
    order = ["with the quiet request", "drain", "closing cycle (k = 0)", "first quiet cycle", "later in quiet"]
    table = []
    for key in sorted(groups, key=lambda key: (-key[0], order.index(key[2]))):
        loop, sample_delay, phase, first = key
        members = groups[key]
        ks = [row["k"] for row in members]
        state = phase if phase != "drain" else f"drain, k = {max(ks)} to {min(ks)}" if len(ks) > 1 else f"drain, k = {ks[0]}"
        forms = " and ".join(sorted({row["quiet"] for row in members}))
        table.append([loop, sample_delay, span([row["wake"] for row in members]), state, forms,
                      "no sample invalid" if first < 0 else first])
    return list_table(["L", "s", "wake (cycles after quiet)", "controller at wake", "quiet request",
                       "first valid sample (cycles after wake)"], table, [6, 6, 18, 26, 16, 28])


def section(name, lines):
    return [f".. table {name}", ""] + lines + [f".. end {name}", ""]


def render(runs, summaries, order, origin):
    out = [".. generated by scripts/bench_tables.py from the testbench logs",
           f".. {origin}", ""]

    rows = [[name, "pass", f"{summaries[name]['wall_ms'] / 1000:.1f}", summaries[name]["compares"],
             summaries[name]["predicted"]] for name in order]
    out += section("runs", list_table(["run", "result", "wall time (s)", "model comparisons",
                                       "samples predicted"], rows))

    lpi = runs["lpi"]
    wake = [row for row in lpi if row["table"] == "lpi_wake"]
    worst = max(row["first_valid"] for row in wake)
    out += section("lpi_wake", wake_table(wake) + [
        f"Worst case over {sum(row['state'] != 'RUN' for row in wake)} wakes: {worst} cycles "
        f"(limit {WAKE_LIMIT}).", ""])

    rows = [[row["loop"], row["position"], row["quiet"], PAIR_NAMES[row["partition"]], row["coefficient"],
             row["predicted"], row["kept"], row["kept_old"], row["kept_new"], row["reads"]]
            for row in lpi if row["table"] == "lpi_state"]
    out += section("lpi_state", list_table(
        ["L", "refresh position at the closing edge", "quiet (cycles)", "partition rewritten",
         "coefficient index", "samples predicted of 260", "reads of kept words", "of old words",
         "of new words", "coefficients read"], rows))
    rows = [[row["loop"], row["position"], row["quiet"], row["reads"]] for row in lpi if row["table"] == "lpi_stop"]
    out += section("lpi_stop", list_table(["L", "refresh position at the closing edge", "quiet (cycles)",
                                           "coefficients read"], rows))

    rows = []
    for reset in SWEEP_RESETS:
        sweep = [row for row in runs["reset_sweep"] if row["table"] == "reset_sweep" and row["reset"] == reset]
        for transfer in ("write", "read"):
            cases = [row for row in sweep if row["transfer"] == transfer]
            outcomes = {}
            for row in cases:
                outcomes.setdefault((row["answer"], row["status"], row["value"]), []).append(row["offset"])
            first = True
            for (answer, status, value), offsets in sorted(outcomes.items()):
                answer_text = {"dropped": "dropped", "before": "before the reset",
                               "after": "after the reset"}[answer]
                rows.append([reset if first else "", transfer if first else "",
                             len(cases) if first else "", answer_text, status if status != "none" else "",
                             value if value != "-" else "", len(offsets)])
                first = False
    out += section("reset_sweep", list_table(
        ["reset", "transfer", "offsets", "response", "status", "value read or left", "cases"], rows,
        [14, 10, 8, 16, 10, 14, 8]) + [
        f"Every pulse is {PULSE_NS:.0f} ns long. The offsets are the clk_sym cycles from the last request byte "
        "but one to idle, each with its own position inside the cycle.", ""])

    outcomes = {}
    for row in runs["hazards"]:
        if row["table"] == "pair_access":
            outcomes.setdefault((row["transfer"], row["status"], row["value"]), []).append(row["offset"])
    rows = [[transfer, status, value if value != "-" else "", ", ".join(str(offset) for offset in sorted(offsets))]
            for (transfer, status, value), offsets in sorted(outcomes.items(), key=lambda item: (item[0][0] == "read", item[0]))]
    out += section("pair_access", list_table(
        ["transfer", "status", "value read or left", "offsets (clk_sym cycles)"], rows, [14, 12, 20, 54]))

    rows = [[row["reset"], row["pulse_ns"], row["against"], row["outcome"]]
            for row in runs["reset_traffic"] if row["table"] == "reset_event"]
    out += section("reset_event", list_table(["reset", "pulse (ns)", "against", "outcome"], rows, [22, 12, 30, 36]))

    rows = [[PAIR_NAMES[row["partition"]], row["pulse_ns"], row["released"], row["ready"], row["cycles"],
             row["compares"], row["predicted"], row["valid_low"], row["others_kept"]]
            for row in runs["reset_traffic"] if row["table"] == "retrain"]
    out += section("retrain", list_table(
        ["partition", "pulse (ns)", "out of reset", "first pass done", "cycles", "model comparisons",
         "samples predicted", "cycles with valid low", "running partitions kept"], rows) + [
        "Cycles are counted from the fall of the partition's reset port.", ""])

    rows = [[row["partition"], row["lms"], row["pulse_ns"], row["fall"], row["rise"], row["state"],
             row["released"], row["ready"], row["predicted"] if row["predicted"] >= 0 else ""]
            for row in runs["quiet_reset"] if row["table"] == "quiet_reset"]
    out += section("quiet_reset", list_table(
        ["partition", "LMS", "pulse (ns)", "reset falls", "reset rises", "controller at the rise",
         "out of reset", "first pass done", "samples predicted"], rows) + [
        "Cycles are counted from the wake request.", ""])
    return "\n".join(out).rstrip("\n") + "\n"


def origin(command):
    def git(*words):
        return subprocess.run(["git", "-C", str(ROOT)] + list(words), capture_output=True, text=True,
                              check=True).stdout.strip()
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--", "tb", "model", "rtl", "designs")
    files = ", ".join(line.split(maxsplit=1)[1] for line in changed.splitlines())
    return f"made by {command} on commit {commit}" + (f" with changes to {files}" if files else "")


def main():
    parser = argparse.ArgumentParser(
        description="Builds the stop, restart and reset tables from the testbench logs, one NAME.log a run.")
    parser.add_argument("logs", type=Path, help="folder of the run logs")
    parser.add_argument("--design", type=Path, default=ROOT / "designs/greengage_ec.json")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--command", default="scripts/bench_tables.py", help="the command that made the logs")
    parser.add_argument("--expect-reject", metavar="TEXT",
                        help="pass only if the logs are rejected with a problem that contains TEXT; nothing is written")
    args = parser.parse_args()

    problems = []
    runs = {}
    summaries = {}
    order = []
    try:
        plusargs = json.loads(args.design.read_text())["bench"]["plusargs"]
        order = [re.fullmatch(r"\+test=(\w+)", item).group(1) for item in plusargs]
        if not args.logs.is_dir():
            raise Rejected(f"no log folder {args.logs}")
        for name in order:
            summary, rows = read_run(name, args.logs / f"{name}.log", problems)
            summaries[name] = summary
            runs[name] = rows
        for name in NEEDED:
            if name not in order:
                problems.append(f"{name} is not a run of {args.design}")
        if not problems:
            check_rows(runs, problems)
        text = None if problems or args.expect_reject is not None else render(runs, summaries, order, origin(args.command))
    except Rejected as error:
        problems.append(str(error))
    except (OSError, ValueError, KeyError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        sys.exit(2)

    for problem in problems:
        print("FAIL  " + problem)
    if args.expect_reject is not None:
        expected = any(args.expect_reject in problem for problem in problems)
        print("the bad logs were rejected" if expected else
              f"the bad logs were not rejected for \"{args.expect_reject}\"")
        sys.exit(0 if expected else 1)
    if problems:
        print(f"{len(problems)} failed, {args.out} not written")
        sys.exit(1)
    args.out.write_text(text)
    passed = ", ".join(f"{name} {summaries[name]['wall_ms'] / 1000:.1f} s" for name in order)
    print(f"pass  {len(order)} runs passed ({passed})")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
