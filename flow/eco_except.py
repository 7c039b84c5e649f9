#!/usr/bin/env python3
"""Lists what an ECO changed against its start, as the [frozen] table of its sign-off names it: the cells
of the start that are gone, and the flops that are new. Both layouts are read from their DEF."""

import argparse
import re


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match.group(1)] = match.group(2)
    return cells


def printed(name):
    return name.replace("\\/", ".").replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    start = components(arguments.start)
    final = components(arguments.final)
    physical = ("FILLER", "TAPCELL")
    removed = sorted(n for n, m in start.items() if n not in final and not m.startswith(physical))
    flops = sorted(n for n, m in final.items() if n not in start and re.match(r"(DFF|SDF)", m))
    print("except = [")
    for name in removed + flops:
        print(f'    "{printed(name)}",')
    print("]")


if __name__ == "__main__":
    main()
