#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ESTIMATE_ROW = re.compile(r"^slow\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+) registers\s*$")


class InputError(Exception):
    pass


# TREE STAGE ESTIMATE
# The slow row of reports/cts_clocks.txt: min, mean, max, skew, registers.
def read_estimate(path):
    if not os.path.isfile(path):
        raise InputError(f"no tree report {path}")
    with open(path) as handle:
        for line in handle:
            match = ESTIMATE_ROW.match(line)
            if match:
                return float(match.group(2))
    raise InputError(f"{path}: no slow row of the register arrival")


# SIGN-OFF FIGURE
# The clocks check must have run. Its own verdict is returned beside the
# figure, since a failed check still measures the arrival.
def read_signoff(path, figure):
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    check = report.get("checks", {}).get("clocks")
    if not isinstance(check, dict):
        raise InputError(f"{path}: the clocks check did not run")
    status = check.get("status")
    if status not in ("pass", "fail"):
        raise InputError(f"{path}: the clocks check ended as {status}")
    value = report.get("figures", {}).get(figure)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError(f"{path}: no figure {figure}")
    return float(value), status


def main():
    parser = argparse.ArgumentParser(description="partition clock insertion over several netlists")
    parser.add_argument("--build", nargs=3, action="append", default=[], metavar=("NAME", "CTS_CLOCKS", "REPORT"),
                        help="a netlist's name, its reports/cts_clocks.txt and its sign-off report.json")
    parser.add_argument("--figure", required=True, help="sign-off figure of the mean arrival")
    parser.add_argument("--max-spread", type=float, required=True, help="largest spread of the means, in ns")
    parser.add_argument("--max-mean", type=float, required=True, help="largest mean, in ns")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if every build is read and a mean or the spread is over its limit")
    args = parser.parse_args()
    if len(args.build) < 2:
        parser.error("at least two --build are needed for a spread")

    rows = []
    errors = []
    for name, cts_clocks, report in args.build:
        estimate = mean = status = None
        try:
            estimate = read_estimate(cts_clocks)
        except InputError as error:
            errors.append(f"{name}: {error}")
        try:
            mean, status = read_signoff(report, args.figure)
        except InputError as error:
            errors.append(f"{name}: {error}")
        rows.append((name, estimate, mean, status))

    means = [mean for _, _, mean, _ in rows if mean is not None]
    lowest = min(means) if means else None

    def cell(value):
        return "-" if value is None else f"{value:.3f}"

    print(f"mean clock arrival at the port registers at slow, ns ({args.figure})")
    print(f"{'netlist':<12} {'tree estimate':>14} {'sign-off mean':>14} {'spread':>8}  sign-off clocks")
    for name, estimate, mean, status in rows:
        above = None if mean is None else mean - lowest
        print(f"{name:<12} {cell(estimate):>14} {cell(mean):>14} {cell(above):>8}  {status or '-'}")

    # A failed clocks check is shown but not judged: its other items (slew,
    # skew) belong to the build's own sign-off, and the mean is still read.
    notes = [f"note: {name}: sign-off's clocks check failed ({report})"
             for (name, _, _, status), (_, _, report) in zip(rows, args.build) if status == "fail"]
    over = []
    if len(means) == len(rows):
        spread = max(means) - lowest
        print(f"spread {spread:.3f} ns (at most {args.max_spread:.3f}), highest mean {max(means):.3f} ns"
              f" (at most {args.max_mean:.3f})")
        if spread > args.max_spread:
            over.append(f"spread {spread:.3f} ns over {args.max_spread:.3f}")
        for name, _, mean, _ in rows:
            if mean > args.max_mean:
                over.append(f"{name}: mean {mean:.3f} ns over {args.max_mean:.3f}")
    for line in notes + errors + over:
        print(line)

    if args.expect_fail:
        if errors:
            print("CLOCK STABILITY BAD CASE ERROR: a build could not be read")
            return 1
        if over:
            print("CLOCK STABILITY BAD CASE PASS: the check fails as it must")
            return 0
        print("CLOCK STABILITY BAD CASE FAIL: the check passed")
        return 1
    if errors:
        print("CLOCK STABILITY ERROR")
        return 2
    if over:
        print("CLOCK STABILITY FAIL")
        return 1
    print("CLOCK STABILITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
