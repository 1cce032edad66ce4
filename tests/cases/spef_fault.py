#!/usr/bin/env python3
"""Copy of a SPEF file with the resistances and capacitances of one net multiplied or set to totals, for the fault cases."""

import argparse
import re
import sys

UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def plant(lines, net, resistance, capacitance):
    """Returns the planted lines, the net's SPEF key and its figures before and after."""
    # Name map
    keys = []
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            found = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
            if found and plain(found.group(2)) == plain(net):
                keys.append(found.group(1))
    if not keys:
        keys = [net]
    if len(keys) > 1:
        raise ValueError(f"net {net} is named {len(keys)} times in the name map")
    key = keys[0]

    # The net's own section
    planted = []
    section = None
    sections = 0
    figures = {"resistors": 0, "capacitors": 0, "res_before": 0.0, "cap_before": 0.0}
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            section = None
            if len(fields) == 3 and plain(fields[1]) == plain(key):
                total = number(fields[2])
                if total is None:
                    raise ValueError(f"line {line_number}: unparsed *D_NET line of {net}")
                section = "header"
                sections += 1
                planted.append(f"*D_NET {fields[1]} {total * capacitance:g}\n")
                continue
        elif section is not None:
            if fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = fields[0]
            elif fields[:1] == ["*END"]:
                section = None
            elif fields and section in ("*CAP", "*RES"):
                value = number(fields[-1])
                width = 3 if section == "*CAP" else 4
                if value is None or len(fields) not in (width, 4) or number(fields[0]) is None:
                    raise ValueError(f"line {line_number}: unparsed {section} line of {net}: {line.strip()}")
                if section == "*RES":
                    figures["resistors"] += 1
                    figures["res_before"] += value
                    value *= resistance
                else:
                    figures["capacitors"] += 1
                    figures["cap_before"] += value
                    value *= capacitance
                planted.append(" ".join(fields[:-1] + [f"{value:g}"]) + "\n")
                continue
            elif fields and section != "*CONN":
                raise ValueError(f"line {line_number}: unparsed line in the section of {net}: {line.strip()}")
        planted.append(line)
    if sections != 1:
        raise ValueError(f"net {net} ({key}) has {sections} *D_NET sections, expected 1")
    if not figures["resistors"] or not figures["capacitors"]:
        raise ValueError(f"net {net} has {figures['resistors']} resistors and {figures['capacitors']} capacitors")
    return planted, key, figures


def unit(lines, name):
    for line in lines:
        fields = line.split()
        if fields[:1] == [f"*{name}"] and len(fields) == 3 and fields[2].upper() in UNIT_SCALE:
            return float(fields[1]) * UNIT_SCALE[fields[2].upper()]
        if fields[:1] == ["*NAME_MAP"]:
            break
    raise ValueError(f"no *{name} line in the header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="extracted SPEF to read")
    parser.add_argument("out", help="planted copy to write")
    parser.add_argument("--net", required=True, help="net name as the database spells it")
    parser.add_argument("--resistance", type=float, default=1.0, help="factor on every resistor of the net")
    parser.add_argument("--capacitance", type=float, default=1.0,
                        help="factor on every capacitor of the net, coupling ones included")
    parser.add_argument("--total-resistance", type=float, help="ohm that the net's resistors sum to, in place of a factor")
    parser.add_argument("--total-capacitance", type=float, help="fF that the net's capacitors sum to, in place of a factor")
    args = parser.parse_args()

    try:
        with open(args.spef) as spef:
            lines = spef.readlines()
        farad = unit(lines, "C_UNIT")
        ohm = unit(lines, "R_UNIT")
        if args.total_resistance is not None or args.total_capacitance is not None:
            _, _, figures = plant(lines, args.net, 1.0, 1.0)
            if args.total_resistance is not None:
                args.resistance = args.total_resistance / (figures["res_before"] * ohm)
            if args.total_capacitance is not None:
                args.capacitance = args.total_capacitance / (figures["cap_before"] * farad * 1e15)
        planted, key, figures = plant(lines, args.net, args.resistance, args.capacitance)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.spef}: {error}")
        return 1

    with open(args.out, "w") as out:
        out.writelines(planted)
    res = figures["res_before"] * ohm
    cap = figures["cap_before"] * farad * 1e15
    print(f"planted {args.net} ({key}) in {args.out}: {figures['resistors']} resistors {res:.1f} -> "
          f"{res * args.resistance:.1f} ohm, {figures['capacitors']} capacitors {cap:.2f} -> "
          f"{cap * args.capacitance:.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
