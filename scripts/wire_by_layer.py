#!/usr/bin/env python3
"""Routed signal wire length by layer in a DEF, against the track length that each layer offers."""

import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# track pitch (um) of each routing layer in the kit's technology file
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# layers that the macros block over their whole area
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}

MACRO_SIZE = {"fakeram_256x64": (16.72, 42.0), "fakeram_32x46": (6.08, 11.2), "fakeregfile_64x64": (8.36, 28.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="scale the wire length by this factor, for an estimate in another outline")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="judge the supply in this die (um) in place of the DEF's")
    args = parser.parse_args()

    units = None
    die = None
    macro_area = 0.0
    length = {layer: 0.0 for layer in LAYERS}
    section = None
    layer = None
    last = None
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in MACRO_SIZE:
                width, height = MACRO_SIZE[words[2]]
                macro_area += width * height
            elif section == "NETS":
                if words[0] == "-":
                    layer = None
                    continue
                tokens = words[1:] if words[0] in ("+", "NEW") else words
                if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    tokens = words[2:]
                elif words[0] == "NEW":
                    tokens = words[1:]
                else:
                    continue
                if not tokens or tokens[0] not in LAYERS:
                    layer = None
                    continue
                layer = tokens[0]
                last = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", " ".join(tokens[1:])):
                    if last is None:
                        point = (float(x), float(y))
                    else:
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                        length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
    if units is None or die is None:
        sys.exit(f"{args.def_file}: no UNITS or DIEAREA")

    width, height = args.die if args.die else die
    area = width * height
    print(f"# {args.def_file}, die {width:.2f} x {height:.2f} um, macros {macro_area:.1f} um2, wire scaled by {args.scale}")
    print(f"{'layer':6} {'wire_um':>10} {'tracks_um':>10} {'use_pct':>8}")
    total = 0.0
    for layer in LAYERS:
        open_area = area - (macro_area if layer in MACRO_BLOCKED else 0.0)
        supply = open_area / PITCH[layer]
        wire = length[layer] * args.scale
        total += wire
        print(f"{layer:6} {wire:10.0f} {supply:10.0f} {100.0 * wire / supply:8.1f}")
    print(f"{'all':6} {total:10.0f}")


if __name__ == "__main__":
    main()
