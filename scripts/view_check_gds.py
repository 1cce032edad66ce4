"""The GDS read back: outline, pin labels by edge and layer, and all metal under the LEF's obstructions."""

import os
import re
import sys

import klayout.db as db

TOP = "hub_repeater_tt"
BOUNDARY = (189, 4)
# IHP SG13G2 stream layers: drawing 0, pin 2, text 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
SIDES = [
    ("west", ["core_clk", "core_rst_n", "up_*", "hc_*"]),
    ("east", ["dn1_*", "dn2_*", "dn3_*"]),
    ("south", ["apb_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def finish():
    print("END gds")
    sys.exit(1 if failures else 0)


def settings():
    with open("flow/settings.tcl") as file:
        text = file.read()
    values = {}
    for name in ("core_size", "ring_margin", "pin_layers"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if not match:
            sys.exit(f"flow/settings.tcl sets no {name}")
        values[name] = match.group(1).split()
    return values


def read_lef(path):
    """Signal pins {name: (layer, box)}, supply shapes {("supply", layer): [box]} and obstructions {layer: [box]}
    of the macro, in um. Any statement that an OpenROAD abstract does not hold stops the reading."""
    pins, obstructions = {}, {}
    section, name, layer, use, ended = None, None, None, None, False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if section == "pin" and keyword in ("DIRECTION", "SHAPE", "PORT"):
                continue
            if section is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                                               "MACRO", "FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "PIN" and section is None:
                section, name, use = "pin", words[1], "SIGNAL"
            elif keyword == "OBS" and section is None:
                section = "obs"
            elif keyword == "USE" and section == "pin":
                use = words[1]
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    raise ValueError(f"line {number}: unparsed RECT")
                box = db.DBox(x1, y1, x2, y2)
                if section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                elif use == "SIGNAL":
                    if name in pins:
                        raise ValueError(f"line {number}: pin {name} has more than one shape")
                    pins[name] = (layer, box)
                else:
                    pins.setdefault(("supply", layer), []).append(box)
            elif keyword == "END":
                if section == "pin" and words[1:] == [name]:
                    section = None
                elif section == "obs" and len(words) == 1:
                    section = None
                elif section == "pin" and len(words) == 1:
                    continue
                elif section is None and words[1:] == [TOP]:
                    ended = True
                elif section is None and words[1:] in (["UNITS"], ["LIBRARY"]):
                    continue
                else:
                    raise ValueError(f"line {number}: unparsed '{line.strip()}'")
            else:
                raise ValueError(f"line {number}: unparsed '{line.strip()}'")
    if not ended:
        raise ValueError(f"no END {TOP}")
    return pins, obstructions


def wanted_side(name):
    for side, patterns in SIDES:
        if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns):
            return side
    return ""


def main():
    views = os.environ["VIEWS_DIR"]
    gds_path = os.path.join(views, f"{TOP}.gds")
    lef_path = os.path.join(views, f"{TOP}.lef")
    values = settings()
    core_width, core_height = (float(value) for value in values["core_size"])
    margin_x, margin_y = (float(value) for value in values["ring_margin"])
    die = db.DBox(0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    edge_layers = {"west": values["pin_layers"][0], "east": values["pin_layers"][0],
                   "south": values["pin_layers"][1], "north": values["pin_layers"][1]}

    # Layout and outline
    if not os.path.isfile(gds_path) or not os.path.isfile(lef_path):
        result("gds_read", False, f"{TOP}.gds or {TOP}.lef missing")
        finish()
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    result("gds_read", tops == [TOP], f"top cells {tops}, {layout.cells()} cells")
    if TOP not in tops:
        finish()
    top = layout.cell(TOP)
    unit = layout.dbu

    boundary = layout.find_layer(*BOUNDARY)
    boxes = []
    if boundary is not None:
        boxes = [shape.dbbox() for shape in top.shapes(boundary).each()]
    size = " and ".join(f"{box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f})" for box in boxes)
    result("gds_size", len(boxes) == 1 and boxes[0] == die,
           f"prBoundary {size or 'missing'}, the floorplan's die {die.width():.2f} x {die.height():.2f} um")

    # Pin labels
    try:
        lef_pins, obstructions = read_lef(lef_path)
    except ValueError as error:
        result("gds_lef", False, f"{TOP}.lef unread: {error}")
        finish()
    signal_pins = {name: pin for name, pin in lef_pins.items() if isinstance(name, str)}
    labels = {}
    wrong = []
    for metal, number in METALS.items():
        text_layer = layout.find_layer(number, 25)
        pin_layer = layout.find_layer(number, 2)
        if text_layer is None:
            continue
        pin_region = db.Region(top.begin_shapes_rec(pin_layer)) if pin_layer is not None else db.Region()
        for shape in top.shapes(text_layer).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            if name in ("VDD", "VSS"):
                continue
            text = shape.text
            labels[name] = metal
            spot = db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
            under = pin_region.interacting(db.Region(spot))
            if under.is_empty():
                wrong.append(f"{name} label on {metal} has no pin shape")
                continue
            box = under.bbox().to_dtype(unit)
            if box.left <= die.left:
                edge = "west"
            elif box.right >= die.right:
                edge = "east"
            elif box.bottom <= die.bottom:
                edge = "south"
            elif box.top >= die.top:
                edge = "north"
            else:
                edge = "inside"
            if edge != wanted_side(name):
                wrong.append(f"{name} on the {edge} edge, wants {wanted_side(name)}")
            elif metal != edge_layers[edge]:
                wrong.append(f"{name} on {metal}, the {edge} edge takes {edge_layers[edge]}")
            elif name in signal_pins and (signal_pins[name][0] != metal or not box.overlaps(signal_pins[name][1])):
                wrong.append(f"{name} at {box} on {metal}, the LEF has {signal_pins[name][1]} on {signal_pins[name][0]}")
    missing = sorted(set(signal_pins) - set(labels))
    extra = sorted(set(labels) - set(signal_pins))
    result("gds_pins", not wrong and not missing and not extra,
           f"{len(labels)} signal pin labels, {len(signal_pins)} LEF pins, {len(missing)} without a label {missing[:4]},"
           f" {len(extra)} not in the LEF {extra[:4]}, {len(wrong)} wrong {wrong[:4]}")

    # Metal outside the LEF's obstructions and pins
    # Only shapes near the uncovered part of each layer's extent are collected, so the check stays quick.
    uncovered = []
    extents = []
    for metal, number in METALS.items():
        covered = db.Region()
        for box in obstructions.get(metal, []):
            covered.insert(box.to_itype(unit))
        for name, pin in lef_pins.items():
            if isinstance(name, str) and pin[0] == metal:
                covered.insert(pin[1].to_itype(unit))
            elif not isinstance(name, str) and name[1] == metal:
                for box in pin:
                    covered.insert(box.to_itype(unit))
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            extent = top.bbox_per_layer(index)
            if extent.empty():
                continue
            if datatype == 0:
                extents.append(f"{metal} {extent.to_dtype(unit)}")
            outside = db.Region(extent) - covered
            for polygon in outside.each():
                near = db.Region(top.begin_shapes_rec_overlapping(index, polygon.bbox()))
                stray = near & outside
                if not stray.is_empty():
                    uncovered.append(f"{metal}/{datatype} {stray.bbox().to_dtype(unit)}")
    result("gds_obstructions", not uncovered,
           f"metal outside the LEF's obstructions and pins on {len(uncovered)} layers {uncovered[:4]}; extents {'; '.join(extents)}")
    finish()


if __name__ == "__main__":
    main()
