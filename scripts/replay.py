#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CLOCK_GATES, cell_models  # noqa: E402

CASES = ("normal_write", "normal_read", "early_write", "early_read")
VERDICT = re.compile(r"\s*REPLAY case (\w+) (.*) verdict (pass|FAIL)(.*)$")


def simulate(sim, files, plusargs, work, timeout):
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(item).resolve()) for item in files) + "\n")
    log = work / "sim.log"
    command = shlex.split(sim) + ["+define+FUNCTIONAL", "-f", str(file_list), "--top", "replay_tb"] + plusargs
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout} s\n")
            status = "time-out"
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    return log, status, time.time() - start


def read_log(log):
    verdicts = {}
    done = False
    for line in open(log, errors="replace"):
        match = VERDICT.match(line)
        if match:
            verdicts[match.group(1)] = (match.group(3) == "pass", match.group(2), match.group(4).lstrip(": "))
        if re.match(r"\s*REPLAY done", line):
            done = True
    return verdicts, done


def main():
    parser = argparse.ArgumentParser(
        description="Replays a coefficient access after rst_sym_n alone, with the partition released "
                    "with the top and one clk_sym edge ahead of it.")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, nargs="+", required=True,
                        help="in compilation order; with --netlist, the partition's units only")
    parser.add_argument("--netlist", type=Path, help="the top's netlist, run with the partition's RTL")
    parser.add_argument("--liberty", type=Path, required=True, help="standard cells")
    parser.add_argument("--sram-model", type=Path, action="append", default=[])
    parser.add_argument("--sim", help="simulator command line")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--expect", choices=("OK", "REFUSED"), help="expect this answer in every case")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--expect-reject", action="store_true", help="pass only if every case fails its checks")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    view = "netlist" if args.netlist else "rtl"
    cases = args.cases.split(",")
    results = []
    started = time.time()

    def finish(note=""):
        if note:
            print(note)
        print(f"time {time.time() - started:.0f} s")
        if args.expect_reject:
            rejected = bool(results) and not any(ok for ok, _ in results) and len(results) == len(cases)
            print("the bad case was rejected" if rejected else "the bad case was not rejected")
            print(f"{int(rejected)} passed, {int(not rejected)} failed")
            sys.exit(0 if rejected else 1)
        passed = sum(ok for ok, _ in results)
        failed = len(results) - passed + (len(cases) - len(results))
        print(f"{passed} passed, {failed} failed")
        sys.exit(0 if passed and not failed else 1)

    # INPUTS
    try:
        for case in cases:
            if case not in CASES:
                raise RuntimeError(f"unknown case {case}")
        inputs = [args.bench] + args.rtl + args.sram_model + ([args.netlist] if args.netlist else [])
        missing = [str(item) for item in inputs if not item.exists()]
        if missing:
            raise RuntimeError("missing " + ", ".join(missing))
        if not args.sim:
            raise RuntimeError("no simulator given")
        models = work / "cells_from_liberty.v"
        cell_models(args.liberty.resolve(), models)
    except (OSError, RuntimeError) as error:
        print(f"FAIL  inputs: {error}")
        finish()

    # RUN
    files = [models, CLOCK_GATES] + args.sram_model + args.rtl
    if args.netlist:
        files.append(args.netlist)
    files.append(args.bench)
    plusargs = [f"+cases={args.cases}"] + ([f"+expect={args.expect}"] if args.expect else [])
    log, status, seconds = simulate(args.sim, files, plusargs, work, args.timeout)
    verdicts, done = read_log(log)
    if status != 0 or not done:
        tail = "".join(open(log, errors="replace").readlines()[-15:])
        print(f"FAIL  {view}: no result, exit {status}, last lines of {log}:\n{tail}")
        finish()
    for case in cases:
        if case not in verdicts:
            print(f"FAIL  {view} {case}: no verdict line in {log}")
            continue
        ok, fields, problem = verdicts[case]
        results.append((ok, case))
        print(("pass  " if ok else "FAIL  ") + f"{view} {case} ({seconds:.0f} s): {fields}" +
              ("" if ok else f": {problem}"))
    finish()


if __name__ == "__main__":
    main()
