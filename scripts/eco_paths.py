#!/usr/bin/env python3
"""Summary of the ECO's new-path sessions: fails on a negative slack, a
missing or unparsed report, or a flag reset pin without recovery and removal."""
import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--flag", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    failures = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            report = args.folder / f"{mode}_{corner}.txt"
            if not report.is_file() or report.stat().st_size == 0:
                failures.append(f"{mode} {corner}: no report (session stopped or missing)")
                continue
            checks = {}
            for line in report.read_text().splitlines():
                fields = line.split()
                if len(fields) != 5 or fields[0] != mode or fields[1] != corner:
                    failures.append(f"{report.name}: unparsed line '{line}'")
                    continue
                _, _, pin, check, slack = fields
                if slack == "none":
                    rows.append((mode, corner, pin, check, "no path"))
                    continue
                try:
                    value = float(slack)
                except ValueError:
                    failures.append(f"{report.name}: unparsed slack '{line}'")
                    continue
                checks.setdefault(pin, {})[check] = value
                rows.append((mode, corner, pin, check, f"{value:+.3f}"))
                if value < 0:
                    failures.append(f"{mode} {corner}: {pin} {check} slack {value:+.3f} ns")
            reset = checks.get(f"{args.flag}/RESET_B", {})
            for check in ("recovery", "removal"):
                if check not in reset:
                    failures.append(f"{mode} {corner}: no {check} path to {args.flag}/RESET_B")
            if not checks:
                failures.append(f"{mode} {corner}: no endpoint with a path")

    width = max((len(row[2]) for row in rows), default=10)
    print(f"{'mode':8} {'corner':6} {'endpoint':{width}} {'check':9} slack (ns)")
    for mode, corner, pin, check, slack in rows:
        print(f"{mode:8} {corner:6} {pin:{width}} {check:9} {slack}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(rows)} checks read, {len(failures)} failed")
    if args.expect_fail:
        return 0 if failures else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
