#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CLOCK_GATES, cell_models  # noqa: E402

SCAN_FAILURE = re.compile(r"CHECK FAILED cycle \d+ time \S+: scan cycle (\d+): (.*)")
SCAN_SAMPLES = re.compile(r"scan mode: (\d+) samples followed clk_scan")
SCAN_READ = re.compile(r"scan mode: the ID read was answered on clk_scan")


def hold_mux(source, instance, out):
    """Copies an RTL file with one clock mux held at its functional input."""
    text = source.read_text()
    block = re.search(r"\bec_clock_mux\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not block:
        raise RuntimeError(f"no ec_clock_mux {instance} in {source}")
    body, count = re.subn(r"\.scan_mode\s*\(\s*scan_mode\s*\)", ".scan_mode (1'b0)", block.group(1))
    if count != 1:
        raise RuntimeError(f"{instance} in {source} has {count} scan_mode connections, expected 1")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:block.start(1)] + body + text[block.end(1):])


def simulate(sim, files, test, work, seconds):
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(item).resolve()) for item in files) + "\n")
    log = work / f"{test}.log"
    command = shlex.split(sim) + ["+define+FUNCTIONAL", "-f", str(file_list), "--top", "tb", f"+test={test}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {seconds} s\n")
            status = "time-out"
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    return log, status, time.time() - start


def main():
    parser = argparse.ArgumentParser(
        description="Runs one testbench run on the RTL, or on a copy with one clock mux held at clk_func.")
    parser.add_argument("--design", type=Path, required=True, help="design description with the RTL and bench lists")
    parser.add_argument("--liberty", type=Path, required=True, help="standard cells")
    parser.add_argument("--sram-model", type=Path, action="append", default=[])
    parser.add_argument("--sim", help="simulator command line")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--test", default="latency")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--hold-mux", metavar="FILE:INSTANCE",
                        help="tie this clock mux's select to 0 in a copy of the RTL")
    parser.add_argument("--expect-reject", metavar="TEXT",
                        help="pass only if the first failed check is one of the scan section's and contains TEXT")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()

    def finish(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        sys.exit(0 if ok else 1)

    # INPUTS
    try:
        design = json.loads(args.design.read_text())
        rtl = [Path(item) for item in design["files"]]
        bench = [Path(item) for item in design["bench"]["files"]]
        if f"+test={args.test}" not in design["bench"]["plusargs"]:
            raise RuntimeError(f"{args.test} is not a run of {args.design}")
        for item in rtl + bench + args.sram_model + [args.liberty]:
            if not item.exists():
                raise RuntimeError(f"{item} is missing")
        if args.hold_mux:
            source, instance = args.hold_mux.rsplit(":", 1)
            source = Path(source)
            if source not in rtl:
                raise RuntimeError(f"{source} is not in the RTL list")
            copy = work / "rtl" / source.name
            hold_mux(source, instance, copy)
            print(f"bad   {copy}: {instance} has .scan_mode (1'b0)")
            rtl[rtl.index(source)] = copy
        if not args.sim:
            raise RuntimeError("no simulator given")
        models = work / "cells_from_liberty.v"
        cell_models(args.liberty.resolve(), models)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        finish(False, f"inputs: {error}")

    # RUN
    log, status, seconds = simulate(args.sim, [models, CLOCK_GATES] + args.sram_model + rtl + bench,
                                    args.test, work, args.timeout)
    lines = open(log, errors="replace").read().splitlines()
    where = f"{args.test} ({seconds:.0f} s, exit {status}, {log})"
    failures = [line.strip() for line in lines if "CHECK FAILED" in line or "BENCH FAIL" in line]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    figures = [line.strip() for line in lines if line.startswith("FIGURE ")]
    scan = [line.strip() for line in lines if SCAN_SAMPLES.match(line) or SCAN_READ.match(line)]
    for line in figures + scan + failures[:4]:
        print("      " + line)

    if status not in (0, 1):
        finish(False, f"{where}: the simulator did not finish the run, last lines:\n" + "\n".join(lines[-15:]))

    # VERDICT
    if args.expect_reject:
        ended = any(line.startswith("BENCH FAIL") for line in failures)
        first = SCAN_FAILURE.match(failures[0]) if failures else None
        if ended and first and args.expect_reject in first.group(2) and figures:
            finish(True, f"{where}: the held mux was rejected, first at scan cycle {first.group(1)}: "
                         f"{first.group(2)}")
        reason = ("no failed check" if not failures else
                  f"the first failure is not a scan check on {args.expect_reject}: {failures[0]}")
        if not figures:
            reason += ", no latency figure, so the scan section was not reached"
        if not ended:
            reason += ", no BENCH FAIL"
        finish(False, f"{where}: the held mux was not rejected, {reason}")

    counts = [int(SCAN_SAMPLES.match(line).group(1)) for line in scan if SCAN_SAMPLES.match(line)]
    samples = counts[0] if counts else 0
    read = any(SCAN_READ.match(line) for line in scan)
    if status == 0 and passed and not failures and samples > 0 and read:
        finish(True, f"{where}: BENCH PASS, {samples} samples followed clk_scan, the ID read was answered on it")
    finish(False, f"{where}: " + (failures[0] if failures else
                                  "no BENCH PASS" if not passed else
                                  "the scan section compared no sample" if samples == 0 else
                                  "the scan section did not answer its ID read"))


if __name__ == "__main__":
    main()
