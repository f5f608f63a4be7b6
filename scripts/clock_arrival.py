#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROW = re.compile(r"^(\w+)\s+top\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


class InputError(Exception):
    pass


# REPORT
# The top's row of each corner in flow/top/clock_report.tcl's report. The
# release figures were taken flat, with the partitions' netlists and SPEF, so
# a report of the top alone is refused.
def read_report(path, corners):
    if not os.path.isfile(path):
        raise InputError(f"no clock report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("clk_sym from the port"):
        raise InputError(f"{path}: not a clk_sym clock report")
    if "flat" not in lines[0]:
        raise InputError(f"{path}: the report is of the top alone ({lines[0]}), the release figures are flat")
    rows = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if match:
            corner, registers, earliest, mean, latest, _ = match.groups()
            rows[corner] = (int(registers), float(earliest), float(mean), float(latest))
    for corner in corners:
        if corner not in rows:
            raise InputError(f"{path}: no row of the top's registers at {corner}")
        if rows[corner][0] == 0:
            raise InputError(f"{path}: no register timed at {corner}")
    return rows


# BAD COPIES
def write_bad(path, kind, out_path):
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    if os.path.exists(out_path):
        os.remove(out_path)
    if kind == "missing":
        print(f"no report at {out_path}")
        return out_path
    with open(path) as handle:
        lines = handle.read().splitlines()
    if kind == "unparsable":
        lines = [re.sub(r"(\s)-?\d+\.\d+", r"\1n/a", line) if ROW.match(line) else line for line in lines]
    else:
        changed = []
        for line in lines:
            match = ROW.match(line)
            if match and match.group(1) == "slow":
                mean = float(match.group(4))
                line = line[:match.start(4)] + f"{mean + 0.2:.3f}".rjust(len(match.group(4))) + line[match.end(4):]
            changed.append(line)
        lines = changed
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {out_path}: {kind}")
    return out_path


def main():
    parser = argparse.ArgumentParser(description="mean clk_sym arrival at the top's registers against the release's")
    parser.add_argument("report", help="the report of flow/top/clock_report.tcl")
    parser.add_argument("--release", nargs=2, action="append", default=[], metavar=("CORNER", "NS"),
                        help="the release's mean arrival at a corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--write-bad", choices=["missing", "unparsable", "late"],
                        help="check a report that is missing, has no figures, or is 0.2 ns late at slow")
    parser.add_argument("--bad-dir", default="build/own_checks/clock_arrival_bad")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the check fails")
    args = parser.parse_args()
    if not args.release:
        parser.error("no --release given")

    report = args.report
    if args.write_bad:
        report = write_bad(report, args.write_bad, os.path.join(args.bad_dir, f"{args.write_bad}.rpt"))

    failed = False
    try:
        rows = read_report(report, [corner for corner, _ in args.release])
        print(f"{'corner':6}  {'registers':>9}  {'mean (ns)':>9}  {'release (ns)':>12}  {'difference (ns)':>15}")
        for corner, value in args.release:
            registers, _, mean, _ = rows[corner]
            difference = mean - float(value)
            verdict = "ok" if abs(difference) <= args.tolerance + 1e-9 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{corner:6}  {registers:9d}  {mean:9.3f}  {float(value):12.3f}  {difference:+15.3f}  {verdict}")
        if failed:
            print(f"FAIL: mean clk_sym arrival at the top's registers differs from the release by more than "
                  f"{args.tolerance} ns ({report})")
        else:
            print(f"PASS: mean clk_sym arrival at the top's registers within {args.tolerance} ns of the release ({report})")
    except InputError as error:
        print(f"FAIL: {error}")
        failed = True

    if args.expect_fail:
        if failed:
            print(f"the {args.write_bad or 'given'} report was rejected, as expected")
            return 0
        print(f"error: the arrival check passed a {args.write_bad or 'given'} report")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
