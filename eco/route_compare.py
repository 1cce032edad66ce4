#!/usr/bin/env python3
"""Nets whose routing differs between release 1.0's final DEF and the ECO's."""

import argparse
import re


def read_routes(path):
    """{net: sorted route segments} from the NETS section of a DEF."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path} has no NETS section")
    routes = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split(None, 2)[1]
        start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry)
        wiring = entry[start.start():] if start else ""
        wiring = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", "NEW", wiring)
        segments = [" ".join(part.split()) for part in wiring.split("NEW") if part.strip()]
        routes[name] = sorted(segments)
    if not routes:
        raise SystemExit(f"{path}: no nets read")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--rerouted", required=True, help="the ECO round's list of nets whose wires it destroyed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_routes(args.before)
    after = read_routes(args.after)
    with open(args.rerouted) as file:
        destroyed = {line.strip() for line in file.readlines()[1:] if line.strip()}

    common = sorted(set(before) & set(after))
    differ = [name for name in common if before[name] != after[name]]
    neighbours = [name for name in differ if name not in destroyed]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    lines = [
        f"release 1.0 nets {len(before)}, ECO nets {len(after)}",
        f"release 1.0 nets with other routing {len(differ)}",
        f"  of which the ECO destroyed {len(differ) - len(neighbours)}, and the router moved {len(neighbours)} more",
        f"nets added {len(added)}, removed {len(removed)}",
        "release 1.0 nets with other routing:",
    ]
    lines += [f"  {name}{'' if name in destroyed else ' (moved by the router)'}" for name in differ]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
