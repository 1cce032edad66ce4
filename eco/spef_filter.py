#!/usr/bin/env python3
"""A SPEF with the listed nets' extracted parasitics replaced by the placer's estimate."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="one net a line, or 'cell NAME' for a removed cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--add", help="SPEF of the placer's estimate, whose nets from the list are added")
    args = parser.parse_args()

    drop = set()
    cells = set()
    with open(args.drop) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "cell":
                cells.add(plain(words[1]))
            elif words:
                drop.add(plain(words[0]))
    with open(args.spef) as file:
        text = file.read()

    first = text.find("\n*D_NET ")
    if first < 0:
        raise SystemExit(f"{args.spef} has no *D_NET section")
    header, body = text[:first + 1], text[first + 1:]
    names = {}
    name_map = re.search(r"\*NAME_MAP\n(.*?)\n\n", header, re.S)
    if name_map:
        for line in name_map.group(1).splitlines():
            index, _, name = line.partition(" ")
            names[index] = plain(name)

    kept = dropped = couplings = 0
    parts = [header]
    for block in body.split("\n*D_NET ")[0:]:
        if not block.startswith("*D_NET "):
            block = "*D_NET " + block
        token = block.split(None, 2)[1]
        name = names.get(token, plain(token))
        if name in drop:
            dropped += 1
            continue
        kept += 1
        lines = block.split("\n")
        # coupling capacitances to a dropped net would point at nets or nodes that are gone
        for index, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit() and ":" in fields[1] + fields[2]:
                ends = [names.get(node.split(":")[0], plain(node.split(":")[0])) for node in fields[1:3]]
                if any(end in drop or end in cells for end in ends):
                    lines[index] = None
                    couplings += 1
        block = "\n".join(line for line in lines if line is not None)
        parts.append(block if block.endswith("\n") else block + "\n")
    if args.add:
        added = add_estimates(args.add, drop, header, parts)
        print(f"{added} nets taken from {args.add}")

    with open(args.out + ".part", "w") as file:
        file.write("".join(parts))
    os.replace(args.out + ".part", args.out)
    missing = len(drop) - dropped
    print(f"{args.out}: {kept} nets kept, {dropped} left out ({missing} listed nets not in the SPEF), "
          f"{couplings} coupling capacitances to them left out")


def plain(name):
    """A name without escapes, since SPEF and the database escape different characters."""
    return name.replace("\\", "")


def unit(header, name):
    match = re.search(rf"^\*{name}_UNIT ([0-9.eE+-]+) (\w+)", header, re.M)
    if not match:
        raise SystemExit(f"no *{name}_UNIT line")
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[match.group(2)]
    return float(match.group(1)) * scale


def add_estimates(path, nets, header, parts):
    """Append the listed nets' blocks of an estimated SPEF, in the units of the SPEF being written."""
    with open(path) as file:
        text = file.read()
    first = text.find("\n*D_NET ")
    if first < 0:
        raise SystemExit(f"{path} has no *D_NET section")
    capacitance = unit(text[:first], "C") / unit(header, "C")
    resistance = unit(text[:first], "R") / unit(header, "R")
    added = 0
    for block in text[first + 1:].split("\n*D_NET "):
        if not block.startswith("*D_NET "):
            block = "*D_NET " + block
        lines = block.rstrip("\n").split("\n")
        name = plain(lines[0].split()[1])
        if name not in nets:
            continue
        section = None
        for index, line in enumerate(lines):
            fields = line.split()
            if index == 0:
                fields[2] = f"{float(fields[2]) * capacitance:.6g}"
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section in ("*CAP", "*RES") and len(fields) >= 3:
                scale = capacitance if section == "*CAP" else resistance
                fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            else:
                continue
            lines[index] = " ".join(fields)
        parts.append("\n".join(lines) + "\n\n")
        added += 1
    return added


if __name__ == "__main__":
    main()
