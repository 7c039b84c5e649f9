#!/usr/bin/env python3
"""Cells that serve only the given registers' D inputs in a flat netlist: the fan-in cones back to
registers, ports and macros, less every cell that also drives logic outside the cones."""

import argparse
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("registers", nargs="+", help="register instance names, * matches anything")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    driver, loads = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)

    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in arguments.registers]
    registers = [name for name in cells if any(pattern.fullmatch(name) for pattern in patterns)]
    if len(registers) < len(patterns):
        sys.exit(f"cone_cells: only {len(registers)} registers match {len(patterns)} patterns")

    cone = set()
    stack = [cells[name][1]["D"] for name in registers]
    while stack:
        name = driver.get(stack.pop())
        if name is None or name in cone or SEQUENTIAL.match(cells[name][0]):
            continue
        cone.add(name)
        stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS)

    # a cell is private when every load of its output lies in the cones or is one of the registers
    private = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(private):
            outputs = [net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
            if any(load not in private and load not in registers for net in outputs for load in loads.get(net, [])):
                private.discard(name)
                changed = True

    for name in sorted(registers):
        print(f"register {name} {cells[name][0]}")
    print(f"cone_cells {len(cone)} private_cells {len(private)}")
    for master, count in sorted(Counter(cells[name][0] for name in private).items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
