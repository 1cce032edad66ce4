#!/usr/bin/env python3
"""Fault case of the GDS fill: it must fill a small clean layout, and stop on each planted fault."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

TOP = "hub_repeater_tt"
SCRIPT = "flow/fill_gds.py"

# A 120 x 80 um die with one cell in the middle and a few wires on Metal2 and Metal3 around it
DIE = (0.0, 0.0, 120.0, 80.0)
CELL = (40.0, 20.0, 80.0, 60.0)
METAL2_WIRES = [(10.0 + 0.48 * track, 0.0, 10.2 + 0.48 * track, 80.0) for track in range(4)]
METAL3_WIRES = [(0.0, 70.0, 120.0, 70.2)]


def write_layout(path, covered=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    cell = layout.create_cell("sg13g2_planted")
    cell.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, CELL[2] - CELL[0], CELL[3] - CELL[1]))
    cell.shapes(layout.layer(10, 0)).insert(db.DBox(1.0, 1.0, 1.2, 39.0))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(CELL[0], CELL[1])))
    top.shapes(layout.layer(189, 4)).insert(db.DBox(*DIE))
    for wire in METAL2_WIRES:
        top.shapes(layout.layer(10, 0)).insert(db.DBox(*wire))
    for wire in METAL3_WIRES:
        top.shapes(layout.layer(30, 0)).insert(db.DBox(*wire))
    if covered:
        top.shapes(layout.layer(10, 0)).insert(db.DBox(*DIE))
    layout.write(path)


# Planted in the script's packing step, so that its own checks see them
ON_WIRE = """
import importlib.util, sys
import klayout.db as db
spec = importlib.util.spec_from_file_location("fill_gds", "{script}")
fill_gds = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fill_gds)
pack = fill_gds.pack_metal
def planted(layout, room, layer):
    fill = pack(layout, room, layer)
    fill.insert(db.DBox({box}).to_itype(layout.dbu))
    return fill
fill_gds.pack_metal = planted
sys.argv = ["fill_gds.py"] + sys.argv[1:]
fill_gds.main()
"""

# Case, layout covered with Metal2, code run, and the line that the script must print
CASES = [
    ("clean", False, None, r"^Metal2 fill: \d+ shapes"),
    ("nothing_drawn", True, None, r"no fill was drawn on layer 10"),
    ("filler_on_wire", False, ON_WIRE.format(script=SCRIPT, box="9.1, 30.0, 11.1, 32.0"),
     r"fill shapes on layer 10 reach into the keep-out"),
    ("filler_too_wide", False, ON_WIRE.format(script=SCRIPT, box="90.0, 1.0, 96.0, 3.0"),
     r"fill shapes on layer 10 are outside 2.0 to 5.0 um"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    missed = 0
    for name, covered, code, expected in CASES:
        source = os.path.join(args.work, f"{name}.gds")
        out = os.path.join(args.work, f"{name}_filled.gds")
        write_layout(source, covered)
        command = [sys.executable] + (["-c", code] if code else [SCRIPT])
        command += ["--gds", source, "--top", TOP, "--out", out]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        text = result.stdout + result.stderr
        with open(os.path.join(args.work, f"{name}.log"), "w") as log:
            log.write(text)
        shown = [line for line in text.splitlines() if re.search(expected, line)]
        should_fail = name != "clean"
        failed = result.returncode != 0
        written = os.path.isfile(out)
        if shown and failed == should_fail and written != should_fail:
            print(f"caught {name}: {shown[0]}" if should_fail else f"clean: {shown[0]}")
        else:
            print(f"MISSED {name}: exit {result.returncode}, GDS {'written' if written else 'not written'}, "
                  f"see {args.work}/{name}.log")
            missed += 1

    print("FILL FAULT TEST FAIL" if missed else "FILL FAULT TEST PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
