#!/usr/bin/env python3
"""Fault case of the scan shift simulation: copies of the netlist with one chain broken must each fail.

Four copies, each with one change in one chain, each run through scripts/scan_shift_sim.py:
  swap    the SCD inputs of two adjacent flops in the middle of a chain are exchanged: the first of them then
          shifts into itself and drops out of the chain (caught by the structure: a flop on no chain, and a
          chain one flop shorter than the stitching report)
  tie     one SCD is tied low: the chain no longer reaches its scan_out (caught by the trace)
  enable  one chain flop's SCE is tied low, so that it takes its functional input during shift; the chain
          still traces, and only the simulation can see it
  spare   a chain flop in the middle of a chain is renamed spare_*, as if a spare flop had been stitched in;
          every chain still shifts, and only the rule that spare flops stay off the chains can see it
Each case passes when the check exits non-zero, ends with SCAN SHIFT FAIL and reports FAIL for the broken chain,
and, for the enable case, puts that down to mismatches; every other chain must pass in the tie and enable
cases. The spare case passes when the check fails on the spare flop with every chain shifting correctly.
Prints SCAN SHIFT FAULT TEST PASS when all four are caught.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim as sim  # noqa: E402

# case: (chain, what must show in the broken chain's line)
CASES = {"swap": (2, None), "tie": (5, "ends after"), "enable": (7, "mismatch"), "spare": (4, None)}


def edit(text, instance, pin, value):
    """The netlist with one pin of one instance reconnected; the connection must exist exactly once."""
    for match in sim.STATEMENT.finditer(text):
        if sim.plain(match.group(2)) != instance:
            continue
        body = match.group(3)
        pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % re.escape(pin))
        found = pattern.findall(body)
        if len(found) != 1:
            raise SystemExit(f"{instance} has {len(found)} connections of {pin}")
        body = pattern.sub(lambda _: f".{pin}({value})", body)
        return text[:match.start(3)] + body + text[match.end(3):]
    raise SystemExit(f"no instance {instance} in the netlist")


def rename(text, instance, name):
    """The netlist with one instance renamed; the instance must exist."""
    for match in sim.STATEMENT.finditer(text):
        if sim.plain(match.group(2)) == instance:
            return text[:match.start(2)] + name + " " + text[match.end(2):]
    raise SystemExit(f"no instance {instance} in the netlist")


def escaped(net):
    """A net as the netlist writes it: an escaped name ends with a space."""
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sram-models", nargs="*", default=[])
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    netlist = sim.Netlist(args.netlist, sim.read_cell_pins(args.models))
    options = argparse.Namespace(scan_in="scan_in", scan_out="scan_out")
    lockup = re.compile(r"scan_lockup_.*$")
    missed = 0
    for case in args.cases:
        chain_index, reason_wanted = CASES[case]
        chain = sim.trace_chain(netlist, chain_index, options, lockup)
        if not chain["traced"]:
            print(f"MISSED {case}: chain {chain_index} does not trace in the original netlist: {chain['problem']}")
            missed += 1
            continue
        middle = len(chain["flops"]) // 2
        first, second = chain["flops"][middle], chain["flops"][middle + 1]
        if case == "swap":
            first_net, second_net = netlist.net(first, "SCD"), netlist.net(second, "SCD")
            faulty = edit(edit(text, first, "SCD", escaped(second_net)), second, "SCD", escaped(first_net))
            what = f"SCD of {first} and {second} exchanged"
        elif case == "tie":
            faulty = edit(text, second, "SCD", "1'b0")
            what = f"SCD of {second} tied low"
        elif case == "enable":
            faulty = edit(text, second, "SCE", "1'b0")
            what = f"SCE of {second} tied low"
        else:
            faulty = rename(text, second, "spare_fault_flop")
            what = f"{second} renamed spare_fault_flop"
        folder = work / case
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / "netlist.v"
        copy.write_text(faulty)
        log = folder / "check.log"
        command = [sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), "--netlist", str(copy),
                   "--work", str(folder), "--models", *args.models, "--sram-models", *args.sram_models,
                   "--stitch-report", args.stitch_report, "--jobs", str(args.jobs)]
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        output = log.read_text()
        lines = {int(m.group(1)): m.group(0) for m in re.finditer(r"^\s*(\d+)\s+\S+\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+  .*$",
                                                                     output, re.M)}
        target = lines.get(chain_index, "")
        others_pass = all("PASS" in line for index, line in lines.items() if index != chain_index)
        if case == "spare":
            caught = (status != 0 and "\nSCAN SHIFT FAIL" in output and "spare flops on a chain" in output
                      and all("PASS" in line for line in lines.values()) and len(lines) == 8)
            target = next((line for line in output.splitlines() if "spare flops on a chain" in line), target)
        else:
            caught = (status != 0 and "\nSCAN SHIFT FAIL" in output and "FAIL" in target
                      and (reason_wanted is None or reason_wanted in target)
                      and (case == "swap" or others_pass) and len(lines) == 8)
        if caught:
            print(f"caught {case} on chain {chain_index} ({what}): {target.strip()}")
        else:
            print(f"MISSED {case} on chain {chain_index} ({what}): exit {status}, see {log}")
            missed += 1
    print("SCAN SHIFT FAULT TEST PASS" if missed == 0 else "SCAN SHIFT FAULT TEST FAIL")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
