#!/usr/bin/env python3
"""Worst setup and hold slack by mode and corner from sign-off reports (report.json), one line each."""
import json
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]

status = 0
for path in sys.argv[1:]:
    with open(path) as file:
        figures = json.load(file)["checks"]["slack"]["figures"]
    for mode in MODES:
        for corner in CORNERS:
            values = []
            for side in ("setup", "hold"):
                figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                if figure is None:
                    print(f"FAIL {path}: no {side} slack for {mode} at {corner}")
                    status = 1
                    values.append("missing")
                else:
                    values.append(f"{figure['value']:+.3f}")
            print(f"{path}  {mode:5s} {corner:16s} setup {values[0]:>8s}  hold {values[1]:>8s}")
sys.exit(status)
