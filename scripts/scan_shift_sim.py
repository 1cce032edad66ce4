#!/usr/bin/env python3
"""Scan shift simulation of the placed or routed gate netlist.

Traces each scan chain in the netlist from scan_in[i] through SCD pins, lockup latches, buffers and inverters to
scan_out[i], checks that every scan flop but the spares (spare_*) is on one chain (and, where the stitching report is given, that each
chain has the length and the end flops that the report names), and then shifts a walking 1, a walking 0, 0101,
0011 and a pseudo-random word through all chains at once in Verilator, with test_mode and scan_en at 1, the
resets held inactive and core_clk at the shift period. Every scan_out bit is compared, cycle by cycle, with the
scan_in bit that went in one chain length before. Prints one line per chain and then SCAN SHIFT PASS or SCAN SHIFT
FAIL; exits 1 on a fail.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Cells that the trace passes through: (input pin, output pin, inverts)
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w*|clkbuf\w*)$")
INVERTER = re.compile(r"sg13g2_(inv_\d+|clkinv\w*)$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.S)
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def plain(name):
    """A net or instance name without Verilog's escape: the text between the backslash and the space."""
    return name[1:].strip() if name.startswith("\\") else name


def read_cell_pins(paths):
    """{cell: {pin: direction}} from the model files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for decl in PORT_DECL.finditer(match.group(3)):
                for name in decl.group(5).split(","):
                    pins[name.strip()] = decl.group(1)
            cells[match.group(1)] = pins
    return cells


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        header = re.search(r"^module\s+(\S+)\s*\((.*?)\)\s*;", text, re.S | re.M)
        if not header:
            raise SystemExit(f"{path}: no module header")
        self.top = header.group(1)
        body_end = text.find("endmodule", header.end())
        body = text[header.end():body_end]
        self.ports = []  # (direction, name, msb, lsb) in declaration order
        for decl in PORT_DECL.finditer(body):
            msb = int(decl.group(3)) if decl.group(2) else None
            lsb = int(decl.group(4)) if decl.group(2) else None
            for name in decl.group(5).split(","):
                self.ports.append((decl.group(1), name.strip(), msb, lsb))
        self.insts = {}  # name: (cell, {pin: net})
        self.loads = defaultdict(list)  # net: [(inst, pin)]
        self.driver = {}  # net: (inst, pin)
        self.unknown = defaultdict(int)
        for match in STATEMENT.finditer(body):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                continue
            # Nets keep their escape (without the closing space), so that \a[1] and bit 1 of a stay apart.
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            pins = {pin: net for pin, net in pins.items() if net and not net.startswith("{")}
            self.insts[name] = (cell, pins)
            if cell not in cells:
                self.unknown[cell] += 1
                continue
            for pin, net in pins.items():
                if cells[cell].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # assign statements between two nets, as a netlist writer may put between a port and a net
        self.aliases = defaultdict(list)  # right-hand net: [left-hand nets]
        for left, right in re.findall(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", body, re.M):
            self.aliases[right].append(left)
        self.outputs = set()
        for direction, name, msb, lsb in self.ports:
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            if direction == "output":
                self.outputs.update(bits)

    def cell(self, inst):
        return self.insts[inst][0]

    def net(self, inst, pin):
        return self.insts[inst][1].get(pin)


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def chain_sinks(netlist, net, parity, lockup_pattern, scan_out):
    """Chain elements reached from a net through buffers and inverters: (kind, name, parity)."""
    found, stack, seen = [], [(net, parity)], set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith(scan_out + "["):
            found.append(("port", net, parity))
        stack += [(alias, parity) for alias in netlist.aliases.get(net, [])]
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cell(inst)
            if BUFFER.match(cell) and pin == "A":
                stack.append((netlist.net(inst, "X"), parity))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((netlist.net(inst, "Y"), parity ^ 1))
            elif is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", inst, parity))
            elif LATCH.match(cell) and pin == "D" and lockup_pattern.match(inst):
                found.append(("latch", inst, parity))
    return found


def element_outputs(netlist, kind, inst, parity):
    outputs = [(netlist.net(inst, "Q"), parity)]
    if netlist.net(inst, "Q_N"):
        outputs.append((netlist.net(inst, "Q_N"), parity ^ 1))
    return outputs


def forward_nets(netlist, net):
    """Nets reached from a net through buffers (for the scan enable)."""
    reached, stack = set(), [net]
    while stack:
        net = stack.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        stack += netlist.aliases.get(net, [])
        for inst, pin in netlist.loads.get(net, []):
            if BUFFER.match(netlist.cell(inst)) and pin == "A":
                stack.append(netlist.net(inst, "X"))
    return reached


def trace_chain(netlist, index, args, lockup_pattern):
    """Returns a dict: traced, flops [names], latches [names], invert, problem."""
    result = {"chain": index, "traced": False, "flops": [], "latches": [], "invert": 0, "problem": ""}
    target = f"{args.scan_out}[{index}]"
    visited = set()
    sinks = chain_sinks(netlist, f"{args.scan_in}[{index}]", 0, lockup_pattern, args.scan_out)
    where = f"{args.scan_in}[{index}]"
    while True:
        if not sinks:
            result["problem"] = f"the scan path ends after {where} without reaching {target}"
            return result
        if len(sinks) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4])
            result["problem"] = f"the scan path branches after {where}: {names}"
            return result
        kind, name, parity = sinks[0]
        if kind == "port":
            if name != target:
                result["problem"] = f"the scan path from {args.scan_in}[{index}] reaches {name} instead of {target}"
                return result
            result["traced"] = True
            result["invert"] = parity
            return result
        if name in visited:
            result["problem"] = f"the scan path loops back to {name}"
            return result
        visited.add(name)
        result["flops" if kind == "flop" else "latches"].append(name)
        where = name
        sinks = []
        for net, out_parity in element_outputs(netlist, kind, name, parity):
            sinks += chain_sinks(netlist, net, out_parity, lockup_pattern, args.scan_out)


def read_stitch_report(path):
    """{chain: (flops, first, last)} from the stitching report, with the database's escapes taken out."""
    expected = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops, \d+ trees, first (\S+), last (\S+)$", line)
        if match:
            expected[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                             match.group(4).replace("\\", ""))
    return expected


def write_bench(path, netlist, chains, args, resets):
    """The shift bench: every DUT input held, core_clk at the shift period, all chains shifted at once."""
    lines = ["`timescale 1ns/1ps", "// Generated by scripts/scan_shift_sim.py", "module scan_shift_tb;"]
    held = []
    for direction, name, msb, lsb in netlist.ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {'logic' if direction == 'input' else 'wire'}{width} {name};")
        if direction != "input" or name in (args.clock, args.scan_in):
            continue
        if name in resets:
            value = "'1" if resets[name] == "low" else "'0"
        elif name in (args.test_mode, args.scan_enable):
            value = "'1"
        else:
            value = "'0"
        held.append(f"    {name} = {value};")
    connections = ", ".join(f".{name}({name})" for _, name, _, _ in netlist.ports)
    count = len(chains)
    lengths = [len(c["flops"]) if c["traced"] else 0 for c in chains]
    longest = max(lengths + [1])
    segment = [length + args.margin for length in lengths]
    stream = 5 * max(segment)
    cycles = stream + longest
    fmt = lambda values: "'{" + ", ".join(str(v) for v in values) + "}"
    half = args.period_ns / 2
    lines += [
        f"  {netlist.top} dut ({connections});",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = {fmt(lengths)};",
        f"  localparam int SEGMENT [CHAINS] = {fmt(segment)};",
        f"  localparam bit INVERT [CHAINS] = {fmt([c['invert'] for c in chains])};",
        "  bit stream [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "  int first_bad [CHAINS];",
        "  int cycle = 0;",
        "",
        "  // xorshift32, so that the random word is the same in any simulator",
        f"  int unsigned seed = 32'd{args.seed};",
        "  function automatic bit random_bit();",
        "    seed ^= seed << 13;",
        "    seed ^= seed >> 17;",
        "    seed ^= seed << 5;",
        "    return seed[31];",
        "  endfunction",
        "",
        "  // Per chain, five segments of its length plus the margin: walking 1, walking 0, 0101, 0011, random;",
        "  // random bits after them flush the last segment out.",
        "  initial begin",
        *held,
        f"    {args.scan_in} = '0;",
        f"    {args.clock} = 1'b1;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      mismatches[c] = 0;",
        "      compared[c] = 0;",
        "      first_bad[c] = -1;",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        int s, k;",
        "        s = t / SEGMENT[c];",
        "        k = t % SEGMENT[c];",
        "        case (s)",
        "          0: stream[c][t] = (k == 0);",
        "          1: stream[c][t] = (k != 0);",
        "          2: stream[c][t] = k[0];",
        "          3: stream[c][t] = k[1];",
        "          default: stream[c][t] = random_bit();",
        "        endcase",
        "      end",
        "    end",
        "  end",
        "",
        "  // The clock starts high, so that the clock gates' latches open on a falling edge before the first capture.",
        f"  always #({half}) {args.clock} = ~{args.clock};",
        "",
        "  // On each falling edge: scan_out shows the chains after the last rising edge; compare it, then drive",
        "  // the bit that the next rising edge takes in.",
        f"  always @(negedge {args.clock}) begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (LENGTH[c] > 0 && cycle >= LENGTH[c]) begin",
        "        bit expected;",
        "        expected = stream[c][cycle - LENGTH[c]] ^ INVERT[c];",
        "        compared[c]++;",
        f"        if ({args.scan_out}[c] !== expected) begin",
        "          mismatches[c]++;",
        "          if (first_bad[c] < 0) first_bad[c] = cycle;",
        "        end",
        "      end",
        "    end",
        "    if (cycle == CYCLES) begin",
        "      for (int c = 0; c < CHAINS; c++)",
        '        $display("CHAIN %0d length %0d cycles %0d compared %0d mismatches %0d first_mismatch %0d",',
        "                 c, LENGTH[c], cycle, compared[c], mismatches[c], first_bad[c]);",
        '      $display("SHIFT DONE");',
        "      $finish;",
        "    end",
        "    for (int c = 0; c < CHAINS; c++)",
        f"      {args.scan_in}[c] = stream[c][cycle];",
        "    cycle++;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench, the build and the logs")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--sram-models", nargs="*", default=[], help="the SRAM macros' models")
    parser.add_argument("--stitch-report", default="", help="the stitching report; lengths and end flops are checked against it")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--lockup", default="scan_lockup_*", help="name pattern of the lockup latches")
    parser.add_argument("--margin", type=int, default=32, help="cycles beyond the chain length in each pattern")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random word and of the start values")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--summary", default="", help="also write the result as JSON here")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    cells = read_cell_pins(args.models)
    netlist = Netlist(args.netlist, cells)
    lockup_pattern = re.compile(re.escape(args.lockup).replace(r"\*", ".*") + "$")
    print(f"netlist {args.netlist}: {len(netlist.insts)} instances, top {netlist.top}")
    unknown = {cell: n for cell, n in netlist.unknown.items() if not cell.startswith("RM_")}
    problems = []
    if unknown:
        problems.append("cells without a model: " + ", ".join(f"{c} ({n})" for c, n in sorted(unknown.items())))

    design = json.loads(Path(args.design).read_text())
    resets = {entry["port"]: entry["active"] for entry in [design.get("reset")] + design.get("more_resets", []) if entry}

    # Trace
    chains = [trace_chain(netlist, i, args, lockup_pattern) for i in range(args.chains)]
    on_chain = defaultdict(list)
    for chain in chains:
        for flop in chain["flops"]:
            on_chain[flop].append(chain["chain"])
    # Spare flops have their clock and scan inputs tied, so they belong on no chain.
    spares = [name for name, (cell, _) in netlist.insts.items() if is_scan_flop(cell) and name.startswith("spare_")]
    scan_flops = [name for name, (cell, _) in netlist.insts.items()
                  if is_scan_flop(cell) and not name.startswith("spare_")]
    enable_nets = forward_nets(netlist, args.scan_enable)
    orphans = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, where in on_chain.items() if len(where) > 1]
    no_enable = [name for chain in chains for name in chain["flops"] if netlist.net(name, "SCE") not in enable_nets]
    expected = read_stitch_report(args.stitch_report) if args.stitch_report and Path(args.stitch_report).is_file() else {}
    for chain in chains:
        want = expected.get(chain["chain"])
        if chain["traced"] and want:
            length, first, last = want
            if len(chain["flops"]) != length:
                chain["problem"] = f"{len(chain['flops'])} flops traced, the stitching report has {length}"
            elif chain["flops"][0] != first or chain["flops"][-1] != last:
                chain["problem"] = (f"runs from {chain['flops'][0]} to {chain['flops'][-1]}, the stitching report "
                                    f"has {first} to {last}")
    lengths = [len(chain["flops"]) for chain in chains if chain["traced"]]
    print(f"scan flops {len(scan_flops)} and {len(spares)} spare, on chains {len(on_chain)}, lockup latches on chains "
          f"{sum(len(c['latches']) for c in chains)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    if expected:
        print(f"lengths and end flops checked against {args.stitch_report}")
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain: {', '.join(orphans[:5])}")
    spares_on_chain = [name for name in spares if name in on_chain]
    if spares_on_chain:
        problems.append(f"{len(spares_on_chain)} spare flops on a chain: {', '.join(spares_on_chain[:5])}")
    if twice:
        problems.append(f"{len(twice)} scan flops on more than one chain: {', '.join(twice[:5])}")
    if no_enable:
        print(f"note: {len(no_enable)} chain flops have SCE not driven from {args.scan_enable} through buffers, "
              f"first {no_enable[0]}")

    # Simulate
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, netlist, chains, args, resets)
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--Mdir", str(build), "-o", "scan_shift",
               str(bench), args.netlist, *args.models, *args.sram_models]
    built = time.time()
    status = run(command, work / "build.log", 3600)
    results = {}
    sim_ok = False
    if status != 0:
        problems.append(f"Verilator build failed (exit {status}), see {work / 'build.log'}")
    else:
        built = time.time() - built
        simulated = time.time()
        status = run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                     work / "sim.log", 3600)
        simulated = time.time() - simulated
        text = (work / "sim.log").read_text()
        for match in re.finditer(r"^CHAIN (\d+) length (\d+) cycles (\d+) compared (\d+) mismatches (\d+) "
                                 r"first_mismatch (-?\d+)", text, re.M):
            results[int(match.group(1))] = [int(match.group(i)) for i in range(2, 7)]
        sim_ok = status == 0 and "SHIFT DONE" in text and len(results) == args.chains
        if not sim_ok:
            problems.append(f"the simulation did not finish (exit {status}), see {work / 'sim.log'}")
        print(f"Verilator build {built:.0f} s, simulation {simulated:.1f} s")

    passed = sim_ok and not problems
    summary = {"netlist": args.netlist, "chains": []}
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'invert':>6} {'cycles':>7} {'compared':>8} {'mismatches':>10}  verdict")
    for chain in chains:
        i = chain["chain"]
        length, cycles, compared, bad, first_bad = results.get(i, [0, 0, 0, 0, -1])
        verdict = "PASS"
        reason = chain["problem"]
        if not chain["traced"]:
            verdict = "FAIL"
        elif reason:
            verdict = "FAIL"
        elif not sim_ok:
            verdict, reason = "FAIL", "not simulated"
        elif bad or not compared:
            verdict = "FAIL"
            reason = f"first mismatch on cycle {first_bad}" if bad else "nothing compared"
        passed &= verdict == "PASS"
        flops = len(chain["flops"]) if chain["traced"] else "-"
        print(f"{i:>5} {flops:>6} {len(chain['latches']):>7} {chain['invert']:>6} {cycles:>7} {compared:>8} "
              f"{bad:>10}  {verdict}{': ' + reason if reason else ''}")
        summary["chains"].append({"chain": i, "traced": chain["traced"], "flops": len(chain["flops"]),
                                  "latches": len(chain["latches"]), "cycles": cycles, "compared": compared,
                                  "mismatches": bad, "verdict": verdict, "reason": reason})
    for problem in problems:
        print(f"problem: {problem}")
    print(f"time {time.time() - started:.0f} s")
    summary["problems"] = problems
    summary["verdict"] = "PASS" if passed else "FAIL"
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
