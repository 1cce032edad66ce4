#!/usr/bin/env python3
"""Workload activity of the gate netlist, for the power report.

Builds the bench of design.json in Verilator with the gate netlist in place of the RTL (same top module and ports,
instance dut) and the cell models, runs +test=workload once to read the windows that it prints (FIGURE
load_start_ns, load_end_ns, idle_start_ns, idle_end_ns), and runs it again with one VCD written for each window,
of the scope hub_repeater_tt_tb.dut only: every net of the netlist and every pin of every cell, under the
netlist's own names. Both runs must end with the bench's pass line and print the same figures; the bench is
deterministic for a given seed, which both runs share. Writes workload_load.vcd, workload_idle.vcd and
workload_windows.txt into the output folder.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return 124


def verdict(log):
    """(passed, figures, last line) of a bench run."""
    lines = [line.rstrip() for line in Path(log).read_text(errors="replace").splitlines()]
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    bench_lines = [line for line in lines if not line.startswith(("- ", "VCD "))]
    last = bench_lines[-1] if bench_lines else ""
    failed = any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
    return last == "BENCH PASS" and not failed, figures, last


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder of the VCD files and the windows")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--sram-models", nargs="*", default=[])
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--test", default="+test=workload", help="the bench run's plusargs")
    parser.add_argument("--scope", default="", help="default: BENCH_TOP.dut")
    parser.add_argument("--seed", type=int, default=1, help="seed of the start values (+verilator+seed)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    work = out / "workload"
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    top = bench["top"]
    scope = args.scope or f"{top}.dut"
    timescale = bench.get("timescale") or "1ns/1ps"
    clocks = design.get("clocks") or []
    plusargs = args.test.split() + ([f"+period_ns={clocks[0]['period_ns']}"] if clocks else [])
    plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]

    # The VCD holds the DUT's scope alone (the main's dumpvars). The SRAM models' inner module is not traced, so
    # that a macro shows its pins only. A bench file can't be left out in the same way: Verilator would then
    # leave out the DUT that it instantiates.
    config = work / "trace.vlt"
    lines = ["`verilator_config"]
    lines += [f'tracing_off -file "{path}"' for path in args.sram_models if "core_behavioral" in path]
    config.write_text("\n".join(lines) + "\n")

    files = [str(ROOT / path) for path in bench["files"]]
    includes = [f"-I{ROOT / path}" for path in bench.get("inc", [])]
    build = work / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
               "-j", str(args.jobs), "--prefix", "Vbench", "--top-module", top, "--timescale", timescale,
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--Mdir", str(build), "-o", "workload", *includes,
               str(config), *files, args.netlist, *args.models, *args.sram_models,
               str(ROOT / "scripts" / "workload_activity.cpp")]
    print(f"netlist {args.netlist}, bench {top}, run {' '.join(plusargs[:-2])}")
    status = run(command, work / "build.log", 3600)
    built = time.time() - started
    if status != 0:
        print(f"Verilator build failed (exit {status}), see {work / 'build.log'}")
        print("WORKLOAD ACTIVITY FAIL")
        return 1
    print(f"Verilator build {built:.0f} s")
    program = str(build / "workload")

    # First run: the windows
    first = time.time()
    status = run([program, *plusargs], work / "run_windows.log", args.timeout)
    first = time.time() - first
    passed, figures, last = verdict(work / "run_windows.log")
    print(f"run 1 (windows): {first:.0f} s, exit {status}, last line: {last}")
    missing = [name for _, *names in WINDOWS for name in names if name not in figures]
    if status != 0 or not passed or missing:
        print(f"the run did not pass{', or printed no ' + ', '.join(missing) if missing else ''}: "
              f"see {work / 'run_windows.log'}")
        print("WORKLOAD ACTIVITY FAIL")
        return 1

    # Second run: the VCD files
    vcds = {kind: out / f"workload_{kind}.vcd" for kind, _, _ in WINDOWS}
    for path in vcds.values():
        path.unlink(missing_ok=True)
    windows = [f"+vcd_window{n}={figures[start]},{figures[end]},{vcds[kind]}"
               for n, (kind, start, end) in enumerate(sorted(WINDOWS, key=lambda w: figures[w[1]]))]
    second = time.time()
    status = run([program, *plusargs, f"+vcd_scope={scope}", *windows], work / "run_vcd.log", args.timeout)
    second = time.time() - second
    passed, again, last = verdict(work / "run_vcd.log")
    print(f"run 2 (VCD): {second:.0f} s, exit {status}, last line: {last}")
    problems = []
    if status != 0 or not passed:
        problems.append(f"the VCD run did not pass, see {work / 'run_vcd.log'}")
    changed = [name for _, *names in WINDOWS for name in names if again.get(name) != figures[name]]
    if changed:
        problems.append(f"the VCD run moved {', '.join(changed)}: the bench is not repeatable")
    for kind, path in vcds.items():
        if not path.is_file():
            problems.append(f"{path} was not written")

    lines = [f"{name} {figures[name]:.1f}" for _, *names in WINDOWS for name in names]
    (out / "workload_windows.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    for kind, start, end in WINDOWS:
        if vcds[kind].is_file():
            size = vcds[kind].stat().st_size
            print(f"{vcds[kind]}: {figures[end] - figures[start]:.1f} ns, {size / 1e6:.1f} MB")
    print(f"scope {scope}; read with: read_vcd -scope {scope.replace('.', '/')} FILE")
    print(f"time {time.time() - started:.0f} s")
    for problem in problems:
        print(f"problem: {problem}")
    print("WORKLOAD ACTIVITY FAIL" if problems else "WORKLOAD ACTIVITY PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
