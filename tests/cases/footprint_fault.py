#!/usr/bin/env python3
"""Fault case of the footprint check: planted copies of the built views must each fail it, and the clean copy pass."""

import argparse
import os
import re
import shutil
import subprocess
import sys

LEF = "hub_repeater_tt.lef"
PINS = "hub_repeater_tt_pins.csv"

# The moved pin goes 4.2 um along the west edge, and the changed layer is on a south edge pin.
MOVED_PIN = "hc_in_data[0]"
MOVED_UM = 4.2
LAYER_PIN = "apb_paddr[0]"


def move_pin(text):
    """Shifts every RECT of the pin's PORT north in the LEF."""
    lines = text.splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["PIN", MOVED_PIN]:
            inside = True
        elif fields[:2] == ["END", MOVED_PIN]:
            inside = False
        elif inside and fields[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x1:g} {y1 + MOVED_UM:g} {x2:g} {y2 + MOVED_UM:g} ;\n"
            moved += 1
    if not moved:
        raise ValueError(f"no RECT of pin {MOVED_PIN} in the LEF")
    return "".join(lines)


def change_layer(text):
    """Gives the pin another layer in the pin map."""
    lines = text.splitlines(keepends=True)
    changed = 0
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split(",")
        if fields[0] == LAYER_PIN and len(fields) == 6:
            fields[3] = "Metal3" if fields[3] != "Metal3" else "Metal2"
            lines[index] = ",".join(fields) + "\n"
            changed += 1
    if changed != 1:
        raise ValueError(f"{changed} rows of {LAYER_PIN} in the pin map")
    return "".join(lines)


def unparsed_line(text):
    """Adds a statement that the check does not know inside the first pin."""
    planted, count = re.subn(r"(\n *USE SIGNAL ;\n)", r"\1    ANTENNAMODEL OXIDE1 ;\n", text, count=1)
    if not count:
        raise ValueError("no USE SIGNAL line in the LEF")
    return planted


# Case, file planted (None removes the pin map), edit and the line the check must print
CASES = [
    ("clean", None, None, r"^FOOTPRINT PASS: "),
    ("moved_pin", LEF, move_pin, rf"^DIFF lef pin {re.escape(MOVED_PIN)} shapes: "),
    ("changed_layer", PINS, change_layer, rf"^DIFF pin map {re.escape(LAYER_PIN)}: layer "),
    ("unparsed_line", LEF, unparsed_line, r"^FOOTPRINT FAIL: .*: unparsed line \"ANTENNAMODEL OXIDE1 ;\""),
    ("missing_pin_map", PINS, None, r"^FOOTPRINT FAIL: .*hub_repeater_tt_pins\.csv: No such file"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="built views to copy")
    parser.add_argument("--released", required=True, help="folder of the released abstract and pin map")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    missed = 0
    for name, planted, edit, expected in CASES:
        folder = os.path.join(args.work, name)
        os.makedirs(folder)
        try:
            for view in (LEF, PINS):
                shutil.copy(os.path.join(args.views, view), folder)
            if planted and edit:
                path = os.path.join(folder, planted)
                with open(path) as source:
                    text = edit(source.read())
                with open(path, "w") as out:
                    out.write(text)
            elif planted:
                os.remove(os.path.join(folder, planted))
        except (OSError, ValueError) as error:
            print(f"MISSED {name}: not planted, {error}")
            missed += 1
            continue

        result = subprocess.run(
            [sys.executable, "scripts/footprint_check.py", "--lef", os.path.join(folder, LEF),
             "--pins", os.path.join(folder, PINS), "--released-lef", os.path.join(args.released, LEF),
             "--released-pins", os.path.join(args.released, PINS)],
            capture_output=True, text=True, timeout=300)
        with open(os.path.join(args.work, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        shown = [line for line in lines if re.search(expected, line)]
        should_fail = name != "clean"
        failed = result.returncode != 0 and any(line.startswith("FOOTPRINT FAIL") for line in lines)
        if shown and failed == should_fail and not result.stderr:
            print(f"caught {name}: {shown[0]}" if should_fail else f"clean: {shown[0]}")
        else:
            print(f"MISSED {name}: exit {result.returncode}, see {args.work}/{name}.log")
            missed += 1

    print("FOOTPRINT FAULT TEST FAIL" if missed else "FOOTPRINT FAULT TEST PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
