#!/usr/bin/env python3
"""Footprint of the built abstract and pin map against a released one: outline, pins, layers, shapes and order."""

import argparse
import csv
import sys

PIN_MAP_COLUMNS = ["port", "direction", "edge", "layer", "x", "y"]
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}


class Unreadable(Exception):
    pass


def database_units(value, units, where):
    try:
        return round(float(value) * units)
    except ValueError:
        raise Unreadable(f"{where}: {value} is not a number")


def read_lef(path):
    """Returns {units, macro, statements, size, pins: [(name, {statements}, [(layer, rect)])], obstructions}."""
    try:
        with open(path) as lef:
            text = lef.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    result = {"units": None, "macro": None, "statements": {}, "size": None, "pins": [], "obstructions": []}
    units = 1000
    block = []
    layer = None
    shapes = None
    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        statement = line.split("#", 1)[0].strip()
        if not statement:
            continue
        fields = statement.rstrip(";").split()
        keyword = fields[0]
        context = block[-1][0] if block else None

        if keyword == "END":
            if len(fields) == 2 and fields[1] == "LIBRARY" and not block:
                continue
            if not block or (len(fields) == 2 and fields[1] != block[-1][1]) or (len(fields) == 1 and block[-1][1]):
                raise Unreadable(f"{where}: unexpected \"{statement}\"")
            block.pop()
            layer = None
            continue

        if context is None and keyword in HEADER_STATEMENTS:
            continue
        if context is None and keyword == "UNITS":
            block.append(("UNITS", "UNITS"))
        elif context == "UNITS" and keyword == "DATABASE" and len(fields) == 3 and fields[1] == "MICRONS":
            units = database_units(fields[2], 1, where)
            result["units"] = units
        elif context is None and keyword == "MACRO" and len(fields) == 2:
            if result["macro"] is not None:
                raise Unreadable(f"{where}: a second MACRO {fields[1]}")
            result["macro"] = fields[1]
            block.append(("MACRO", fields[1]))
        elif context == "MACRO" and keyword in MACRO_STATEMENTS:
            result["statements"][keyword] = " ".join(fields[1:])
        elif context == "MACRO" and keyword == "SIZE" and len(fields) == 4 and fields[2] == "BY":
            result["size"] = (database_units(fields[1], units, where), database_units(fields[3], units, where))
        elif context == "MACRO" and keyword == "PIN" and len(fields) == 2:
            result["pins"].append((fields[1], {}, []))
            block.append(("PIN", fields[1]))
        elif context == "PIN" and keyword in PIN_STATEMENTS:
            result["pins"][-1][1][keyword] = " ".join(fields[1:])
        elif context == "PIN" and keyword == "PORT" and len(fields) == 1:
            shapes = result["pins"][-1][2]
            block.append(("PORT", ""))
        elif context == "MACRO" and keyword == "OBS" and len(fields) == 1:
            shapes = result["obstructions"]
            block.append(("OBS", ""))
        elif context in ("PORT", "OBS") and keyword == "LAYER" and len(fields) == 2:
            layer = fields[1]
        elif context in ("PORT", "OBS") and keyword == "RECT" and len(fields) == 5 and layer is not None:
            shapes.append((layer, tuple(database_units(value, units, where) for value in fields[1:])))
        else:
            raise Unreadable(f"{where}: unparsed line \"{statement}\"")
    if block:
        raise Unreadable(f"{path}: {block[-1][0]} {block[-1][1]} has no END")
    if result["macro"] is None or result["size"] is None or not result["pins"]:
        raise Unreadable(f"{path}: no MACRO with a SIZE and pins")
    result["scale"] = units
    return result


def read_pin_map(path):
    """Returns the pin map's rows in order, as lists of the columns' values."""
    try:
        with open(path, newline="") as pin_map:
            lines = [line for line in pin_map if not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != PIN_MAP_COLUMNS:
        raise Unreadable(f"{path}: header is {rows[0] if rows else 'missing'}, expected {','.join(PIN_MAP_COLUMNS)}")
    result = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(PIN_MAP_COLUMNS):
            raise Unreadable(f"{path}: row {number} has {len(row)} columns: {','.join(row)}")
        try:
            row[4:] = [round(float(value) * 1000) for value in row[4:]]
        except ValueError:
            raise Unreadable(f"{path}: row {number} has a position that is not a number: {','.join(row)}")
        result.append(row)
    if not result:
        raise Unreadable(f"{path}: no pins")
    return result


def microns(values, scale):
    return " ".join(f"{value / scale:g}" for value in values)


def order_differences(what, reference, built):
    common = set(reference) & set(built)
    reference_order = [name for name in reference if name in common]
    built_order = [name for name in built if name in common]
    for position, (old, new) in enumerate(zip(reference_order, built_order)):
        if old != new:
            return [f"DIFF {what} order: position {position} holds {new}, released {old}"]
    return []


def compare_lef(reference, built):
    differences = []
    scale = reference["scale"]
    for key in ("units", "macro"):
        if reference[key] != built[key]:
            differences.append(f"DIFF lef {key}: {built[key]}, released {reference[key]}")
    if reference["size"] != built["size"]:
        differences.append(f"DIFF lef outline: SIZE {microns(built['size'], scale)}, "
                           f"released {microns(reference['size'], scale)}")
    if reference["statements"] != built["statements"]:
        differences.append(f"DIFF lef macro statements: {built['statements']}, released {reference['statements']}")

    released = {name: (statements, shapes) for name, statements, shapes in reference["pins"]}
    current = {name: (statements, shapes) for name, statements, shapes in built["pins"]}
    for name in released:
        if name not in current:
            differences.append(f"DIFF lef pin {name}: missing")
    for name in current:
        if name not in released:
            differences.append(f"DIFF lef pin {name}: not in the released abstract")
    for name in released:
        if name not in current:
            continue
        old_statements, old_shapes = released[name]
        new_statements, new_shapes = current[name]
        if old_statements != new_statements:
            differences.append(f"DIFF lef pin {name}: {new_statements}, released {old_statements}")
        old_layers = sorted({layer for layer, _ in old_shapes})
        new_layers = sorted({layer for layer, _ in new_shapes})
        if old_layers != new_layers:
            differences.append(f"DIFF lef pin {name} layers: {' '.join(new_layers)}, released {' '.join(old_layers)}")
        elif sorted(old_shapes) != sorted(new_shapes):
            removed = sorted(set(old_shapes) - set(new_shapes))
            added = sorted(set(new_shapes) - set(old_shapes))
            text = f"DIFF lef pin {name} shapes: {len(new_shapes)} built, {len(old_shapes)} released"
            if removed:
                text += f", released {removed[0][0]} {microns(removed[0][1], scale)} is gone"
            if added:
                text += f", built {added[0][0]} {microns(added[0][1], scale)} is new"
            differences.append(text)
    differences += order_differences("lef pin", [pin[0] for pin in reference["pins"]], [pin[0] for pin in built["pins"]])
    if sorted(reference["obstructions"]) != sorted(built["obstructions"]):
        differences.append(f"DIFF lef obstructions: {len(built['obstructions'])} shapes differ from the released "
                           f"{len(reference['obstructions'])}")
    return differences


def compare_pin_map(reference, built):
    differences = []
    released = {row[0]: row for row in reference}
    current = {row[0]: row for row in built}
    if len(released) != len(reference) or len(current) != len(built):
        differences.append("DIFF pin map: a port is listed twice")
    for name in released:
        if name not in current:
            differences.append(f"DIFF pin map {name}: missing")
    for name in current:
        if name not in released:
            differences.append(f"DIFF pin map {name}: not in the released pin map")
    for name, old in released.items():
        new = current.get(name)
        if new is None or new == old:
            continue
        changed = []
        for index, column in enumerate(PIN_MAP_COLUMNS):
            if new[index] == old[index]:
                continue
            if column in ("x", "y"):
                changed.append(f"{column} {microns([new[index]], 1000)}, released {microns([old[index]], 1000)}")
            else:
                changed.append(f"{column} {new[index]}, released {old[index]}")
        differences.append(f"DIFF pin map {name}: {'; '.join(changed)}")
    differences += order_differences("pin map", [row[0] for row in reference], [row[0] for row in built])
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="built abstract")
    parser.add_argument("--pins", required=True, help="built pin map")
    parser.add_argument("--released-lef", required=True)
    parser.add_argument("--released-pins", required=True)
    parser.add_argument("--shown", type=int, default=40, help="differences printed before the count")
    args = parser.parse_args()

    try:
        released_lef = read_lef(args.released_lef)
        built_lef = read_lef(args.lef)
        released_pins = read_pin_map(args.released_pins)
        built_pins = read_pin_map(args.pins)
    except Unreadable as error:
        print(f"FOOTPRINT FAIL: {error}")
        return 1

    differences = compare_lef(released_lef, built_lef) + compare_pin_map(released_pins, built_pins)
    for line in differences[:args.shown]:
        print(line)
    if len(differences) > args.shown:
        print(f"and {len(differences) - args.shown} more differences")
    if differences:
        print(f"FOOTPRINT FAIL: {len(differences)} differences from {args.released_lef} and {args.released_pins}")
        return 1

    scale = released_lef["scale"]
    shapes = sum(len(pin[2]) for pin in built_lef["pins"])
    print(f"FOOTPRINT PASS: outline {' by '.join(microns([value], scale) for value in built_lef['size'])} um, {len(built_lef['pins'])} LEF pins with "
          f"{shapes} shapes and {len(built_pins)} pin map rows, equal to {args.released_lef} and {args.released_pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
