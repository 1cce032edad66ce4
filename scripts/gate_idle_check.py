#!/usr/bin/env python3
"""Clock gates held to their idle allowance in the workload run's idle window."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Allowed open cycles of each gate in the idle window, which holds exactly one high-speed SOF and no other
# traffic. An SOF is 16 nibbles on the line (SYNC, PID, frame number, CRC5 and EOP), and the specification's
# Power section counts about 30 cycles for it with the pipeline. The frame start opens the TT gates for its
# one-cycle fs_sof_due pulse once a millisecond, which the one-microframe window may or may not hold.
# Instance paths are below the design's top.
SOF_CYCLES = 40
RULES = (
    (r"u_rx_up\.u_eb_gate", SOF_CYCLES, "receives the SOF"),
    (r"u_cg_stream", SOF_CYCLES, "repeats the SOF"),
    (r"u_cg_codec", SOF_CYCLES, "decodes the SOF"),
    (r"u_cg_tt[123]", 2, "frame start pulse only, TTs empty"),
    (r"u_rx_dn[123]\.u_eb_gate", 0, "no downstream packets"),
    (r"u_cg_link", 0, "no hub packets or link traffic"),
    (r"u_cg_regs", 0, "no APB access"),
    (r"u_apb_regs\.u_apb_gate", 0, "no APB access"),
)

# Plain models of the kit cells in the RTL. The kit's own models take their inputs through the specify
# block's delayed nets, which Verilator leaves undriven.
CELLS = """\
module sg13g2_dfrbpq_1 (output reg Q, input CLK, input D, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

GATE_LINE = re.compile(r"GATE (\S+) idle (\d+) of (\d+) load (\d+) of (\d+)$")


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return 124
        except OSError as error:
            out.write(f"\n{error}\n")
            return 127


def fail(message):
    print(f"FAIL {message}")
    print("GATE IDLE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder in place of design.json's rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--probe", default=str(ROOT / "tests" / "gate_idle_probe.sv"))
    parser.add_argument("--test", default="+test=workload")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", help="obj folder of an earlier build of the same bench")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Bench sources
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"no {design_path}")
    design = json.loads(design_path.read_text())
    bench = design.get("bench") or {}
    top = bench.get("top")
    if not top or not design.get("files") or not bench.get("files") or not design.get("clocks"):
        fail(f"{design_path} names no bench top, sources or clocks")
    if args.test not in bench.get("plusargs", []):
        fail(f"{args.test} is not one of the bench runs in {design_path}")
    rtl = Path(args.rtl)
    sources = []
    for name in design["files"]:
        path = rtl / Path(name).name if Path(name).parts[0] == "rtl" else ROOT / name
        sources.append(path)
    sources += [ROOT / name for name in bench["files"]]
    includes = [ROOT / name for name in design.get("inc", []) + bench.get("inc", [])]

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram_models = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sources.append(sram_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    sources += [sram_models / f"{macro}.v" for macro in design.get("macros", [])]
    cells = work / "cells.v"
    cells.write_text(CELLS)
    sources += [cells, Path(args.probe)]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")

    # Build
    # Verilator's own optimizations are off (-O0), so that a change of the RTL leaves the class layout and the
    # bench's C++ as they were. Over an earlier build (--reuse), every generated file that came out the same gets
    # back that build's time stamp, and make then compiles only what changed. The bench's test process alone takes
    # a minute to compile.
    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    reuse = Path(args.reuse) if args.reuse else None
    if reuse:
        if not (reuse / f"V{top}.mk").is_file():
            fail(f"no earlier build in {reuse}")
        shutil.copytree(reuse, obj, symlinks=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-DBENCH_TOP={top}",
               "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", top, "-Mdir", str(obj)]
    command += [f"-I{path}" for path in includes] + [str(path) for path in sources]
    status = run(command, work / "build.log", 600)
    if status != 0:
        fail(f"verilator failed (exit {status}), see {work / 'build.log'}")
    if reuse:
        for generated in obj.iterdir():
            earlier = reuse / generated.name
            if generated.suffix in (".cpp", ".h", ".mk") and earlier.is_file() \
                    and generated.read_bytes() == earlier.read_bytes():
                stamp = earlier.stat()
                os.utime(generated, ns=(stamp.st_atime_ns, stamp.st_mtime_ns))

    # Verilator's default -Os takes several minutes on the bench, so the model is compiled without optimization.
    command = ["make", "-C", str(obj), "-f", f"V{top}.mk", f"-j{args.jobs}", "OPT_FAST=-O0", "OPT_SLOW=-O0",
               "OPT_GLOBAL=-O1"]
    status = run(command, work / "make.log", 1200)
    binary = obj / f"V{top}"
    if status != 0 or not binary.is_file():
        fail(f"bench build failed (exit {status}), see {work / 'make.log'}")
    compiled = sum(1 for line in (work / "make.log").read_text(errors="replace").splitlines()
                   if " -c -o " in line)
    built = time.time()

    # Workload run
    log = work / "workload.log"
    period = design["clocks"][0]["period_ns"]
    status = run([str(binary)] + args.test.split() + [f"+period_ns={period}"], log, 300)
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    bench_lines = [line for line in lines if not line.startswith(("- ", "GATE "))]
    last = bench_lines[-1] if bench_lines else ""
    if status != 0 or last != "BENCH PASS" or any(line.startswith("%Error") for line in lines):
        fail(f"workload run did not pass (exit {status}, last line \"{last}\"), see {log}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (idle_start_ns|idle_end_ns) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2 or figures["idle_end_ns"] <= figures["idle_start_ns"]:
        fail(f"no idle window in {log}")

    # Probe lines, one for each clock_gate instance
    gates = []
    for line in lines:
        if not line.startswith("GATE "):
            continue
        match = GATE_LINE.match(line)
        if not match:
            fail(f"unparsed probe line \"{line}\" in {log}")
        path = match.group(1).split(".")
        if len(path) < 4 or path[0] != top or path[-1] != "gate_idle_probe":
            fail(f"probe outside the design: \"{line}\"")
        gates.append((".".join(path[2:-1]),) + tuple(int(value) for value in match.groups()[1:]))
    if not gates:
        fail(f"no clock_gate instance reported in {log}")

    # Verdict per gate
    print(f"Clock gates in the idle window of {args.test}, RTL {rtl}, log {log}")
    print(f"idle window {figures['idle_start_ns']:.1f} to {figures['idle_end_ns']:.1f} ns, "
          f"counts in cycles of each gate's own clock")
    print(f"{'gate':24} {'idle open':>10} {'allowed':>8} {'idle cycles':>12} {'load open':>10}  rule")
    failures = 0
    for name, idle_open, idle_cycles, load_open, load_cycles in sorted(gates):
        rules = [rule for rule in RULES if re.fullmatch(rule[0], name)]
        problems = []
        allowed = None
        reason = "no rule"
        if len(rules) != 1:
            problems.append(f"{len(rules)} rules match")
        else:
            allowed, reason = rules[0][1], rules[0][2]
            if idle_open > allowed:
                problems.append("over its allowance")
        if idle_cycles == 0 or load_cycles == 0:
            problems.append("no clock in a window")
        if load_open == 0:
            problems.append("never open in the load window")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        text = f"{verdict} {name:19} {idle_open:>10} {allowed if allowed is not None else '-':>8} {idle_cycles:>12} " \
               f"{load_open:>10}  {reason}"
        print(text + "".join(f", {problem}" for problem in problems))

    print(f"{len(gates)} gates, build {built - started:.0f} s ({compiled} files compiled"
          f"{', over ' + str(reuse) if reuse else ''}), run {time.time() - built:.0f} s")
    if failures:
        print(f"GATE IDLE FAIL: {failures} of {len(gates)} gates")
        sys.exit(1)
    print("GATE IDLE PASS")


if __name__ == "__main__":
    main()
