#!/usr/bin/env python3
"""Fault cases of eco/frozen_except.py --check, which need no layout.

A cell report is written back from the configuration's own exception list (the removed cells as
gates, the registers as scan flops, plus one added buffer and one removed antenna diode, which the
list must leave out). --check must pass on it and must fail on each bad copy: a removed cell more,
a register fewer, a line it does not understand, counts in the first line that do not match its
lines, and a configuration without its end marker. Any other outcome fails this script."""
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent


def listed(config):
    """The removed cells and registers named between the markers, in the order the generator writes them."""
    text = config.read_text().splitlines()
    first, last = text.index("# frozen except: begin"), text.index("# frozen except: end")
    removed, flops, section = [], [], None
    for line in text[first:last]:
        if "release 1.0 cells that the patch removed" in line:
            section = removed
        elif "registers that the patch added" in line:
            section = flops
        elif "clock leaf buffers" in line:
            section = None
        else:
            match = re.fullmatch(r'  "(.*)",', line)
            if match and section is not None:
                section.append(match.group(1).replace('\\"', '"').replace("\\\\", "\\"))
    if not removed or not flops:
        sys.exit(f"{config}: no removed cells or registers found between the markers")
    return removed, flops


def report(removed, flops, extra=()):
    lines = [f"added {name} sg13g2_sdfrbpq_1" for name in flops]
    lines.append("added eco_case_buffer sg13g2_buf_1")
    lines += [f"removed {name} sg13g2_nand2_1" for name in removed]
    lines.append("removed case_antenna_diode sg13g2_antennanp")
    lines += list(extra)
    added = sum(1 for line in lines if line.startswith("added "))
    gone = sum(1 for line in lines if line.startswith("removed "))
    return [f"cells added {added}, removed {gone}, resized 0, moved 0"] + lines


def check(cells, config):
    result = subprocess.run([sys.executable, str(HERE / "frozen_except.py"), "--check", "--cells", str(cells),
                             "--config", str(config)], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    args = parser.parse_args()
    config = pathlib.Path(args.config)
    removed, flops = listed(config)
    cases = [
        ("the configuration's own list", report(removed, flops), None, True, "matches"),
        ("a removed cell more", report(removed + ["case_extra_cell"], flops), None, False, "differs"),
        ("a register fewer", report(removed, flops[1:]), None, False, "differs"),
        ("a line not understood", report(removed, flops, ["swapped _1_ sg13g2_inv_1"]), None, False, "not understood"),
        ("counts that do not match", None, None, False, "do not match"),
        ("no end marker", report(removed, flops), "no-end", False, "needs one"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        for name, lines, config_change, should_pass, message in cases:
            if lines is None:
                lines = report(removed, flops)
                lines[0] = lines[0].replace("removed ", "removed 1", 1)
            cells = folder / "cells.txt"
            cells.write_text("\n".join(lines) + "\n")
            case_config = config
            if config_change == "no-end":
                case_config = folder / "config.toml"
                case_config.write_text(config.read_text().replace("# frozen except: end\n", ""))
            code, output = check(cells, case_config)
            good = (code == 0) == should_pass and message in output
            failures += not good
            print(f"{'ok' if good else 'WRONG':5} {name}: exit {code}: {output.splitlines()[-1] if output else ''}")
    if failures:
        sys.exit(f"FROZEN EXCEPT CASES FAIL: {failures} of {len(cases)} cases gave the wrong outcome")
    print(f"FROZEN EXCEPT CASES PASS: {len(cases)} cases")


if __name__ == "__main__":
    main()
