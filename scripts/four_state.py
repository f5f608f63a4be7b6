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

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/four_state_tb.sv"
SCENARIOS = {
    "all": "every reset together",
    "sym": "rst_sym_n alone during a transfer",
    "mgmt": "rst_mgmt_n alone during a transfer",
    "pair": "rst_pair_n[1] alone during a coefficient read",
}
CONTROL = ("dec_sample_valid", "cfg_in_ready", "cfg_out_valid")


def drop_reset(source, register, out):
    """Copies an RTL file with the reset assignment of one register removed."""
    text = source.read_text()
    branches = list(re.finditer(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin(.*?)\bend\b", text, re.DOTALL))
    if not branches:
        raise RuntimeError(f"no reset branch in {source}")
    found = [(branch, line) for branch in branches
             for line in [re.search(r"\n[ \t]*" + re.escape(register) + r"\s*<=[^;]*;[ \t]*(?=\n)", branch.group(1))]
             if line]
    if not found:
        raise RuntimeError(f"{register} has no reset assignment in a reset branch of {source}")
    branch, line = found[0]
    begin = branch.start(1) + line.start()
    end = branch.start(1) + line.end()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:begin] + text[end:])
    return text[begin:end].strip()


def simulate(sim, files, scenario, work, name):
    file_list = work / f"{name}.f"
    file_list.write_text("\n".join(str(Path(item).resolve()) for item in files) + "\n")
    log = work / f"{name}_{scenario}.log"
    command = shlex.split(sim) + ["+define+FUNCTIONAL", "-f", str(file_list), "--top", "four_state_tb",
                                  f"+scenario={scenario}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    return log, status, time.time() - start


def read_log(log):
    header = None
    outputs = {}
    done = False
    for line in open(log, errors="replace"):
        match = re.match(r"\s*FOURSTATE scenario (\w+) released (\S+) filled (\S+) pulse (\S+) (\S+) "
                         r"responses (\d+) start (\d+)", line)
        if match:
            header = {"released": float(match.group(2)), "filled": float(match.group(3)),
                      "pulse": (float(match.group(4)), float(match.group(5))),
                      "responses": int(match.group(6)), "start": int(match.group(7))}
        match = re.match(r"\s*FOURSTATE output (\w+) unknown (\d+) first (\S+) last (\S+)", line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        if re.match(r"\s*FOURSTATE done", line):
            done = True
    return header, outputs, done


def main():
    parser = argparse.ArgumentParser(
        description="Starts greengage_ec from unknown registers and checks its outputs after each reset.")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True, help="in compilation order")
    parser.add_argument("--netlist", nargs=3, action="append", default=[], metavar=("NAME", "PAIR", "TOP"),
                        help="a netlist view: its name, the partition's netlist and the top's")
    parser.add_argument("--liberty", type=Path, required=True, help="standard cells")
    parser.add_argument("--sram-model", type=Path, action="append", default=[])
    parser.add_argument("--sim", help="simulator command line")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="check the RTL with this register's reset removed instead")
    parser.add_argument("--expect-reject", action="store_true", help="pass only if an output is left unknown")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    started = time.time()
    counts = {True: 0, False: 0}
    unknown_seen = []

    def verdict(ok, text):
        counts[ok] += 1
        print(("pass  " if ok else "FAIL  ") + text)

    def finish():
        print(f"time {time.time() - started:.0f} s")
        if args.expect_reject:
            rejected = bool(unknown_seen)
            print("the bad RTL was rejected: " + "; ".join(unknown_seen) if rejected
                  else "the bad RTL was not rejected")
            print(f"{int(rejected)} passed, {int(not rejected)} failed")
            sys.exit(0 if rejected else 1)
        print(f"{counts[True]} passed, {counts[False]} failed")
        sys.exit(0 if counts[True] and not counts[False] else 1)

    # VIEWS
    views = []
    rtl = list(args.rtl)
    try:
        for item in rtl:
            if not item.exists():
                raise RuntimeError(f"{item} is missing")
        if args.drop_reset:
            source, register = args.drop_reset.rsplit(":", 1)
            source = Path(source)
            if source not in rtl:
                raise RuntimeError(f"{source} is not in the RTL list")
            copy = work / "bad" / source.name
            removed = drop_reset(source, register, copy)
            print(f"bad   {copy}: '{removed}' removed from the reset branch of {source}")
            rtl[rtl.index(source)] = copy
        if not args.sim:
            raise RuntimeError("no simulator given")
        models = work / "cells_from_liberty.v"
        cell_models(args.liberty.resolve(), models)
        support = [models, CLOCK_GATES] + args.sram_model
        for item in args.sram_model:
            if not item.exists():
                raise RuntimeError(f"{item} is missing")
        views.append(("rtl", support + rtl + [BENCH]))
        if not args.drop_reset:
            for name, pair, top in args.netlist:
                missing = [item for item in (pair, top) if not Path(item).exists()]
                if missing:
                    raise RuntimeError(f"{name} netlist {' and '.join(missing)} missing")
                views.append((name, support + [Path(pair), Path(top), BENCH]))
    except (OSError, RuntimeError) as error:
        verdict(False, f"inputs: {error}")
        finish()

    # RUNS
    scenarios = args.scenarios.split(",") if not args.drop_reset else ["all"]
    for name, files in views:
        for scenario in scenarios:
            if scenario not in SCENARIOS:
                verdict(False, f"{name} {scenario}: unknown scenario")
                continue
            log, status, seconds = simulate(args.sim, files, scenario, work, name)
            header, outputs, done = read_log(log)
            where = f"{name} {scenario} ({SCENARIOS[scenario]}, {seconds:.0f} s)"
            if not done or header is None or len(outputs) != 8:
                tail = "".join(open(log, errors="replace").readlines()[-15:])
                verdict(False, f"{where}: no result, exit {status}, last lines of {log}:\n{tail}")
                continue
            problems = []
            for output, (count, first, _) in outputs.items():
                if count:
                    kind = "control" if output in CONTROL else "data"
                    problems.append(f"{output} ({kind}) unknown {count} times from {first:.1f} ns")
                    unknown_seen.append(f"{name} {scenario}: {output} unknown from {first:.1f} ns")
            if header["start"] == 0:
                problems.append("no output unknown before reset, so the start was not unknown")
            if header["responses"] == 0:
                problems.append("no response byte, so no transfer took place")
            if status != 0:
                problems.append(f"simulator exit {status}")
            pulse = "" if header["pulse"][0] < 0 else \
                f", reset pulse {header['pulse'][0]:.0f} to {header['pulse'][1]:.0f} ns"
            last = max(item[2] for item in outputs.values())
            known = f"last unknown at {last:.0f} ns" if last >= 0 else "none unknown at any check"
            summary = (f"released {header['released']:.0f} ns, data checked from {header['filled']:.0f} ns{pulse}, "
                       f"{header['start']} outputs unknown at start, {known}, {header['responses']} response bytes")
            verdict(not problems, f"{where}: " + ("; ".join(problems) if problems else summary))
    finish()


if __name__ == "__main__":
    main()
