#!/usr/bin/env python3
"""Lays out an eqcheck run: copies of its inputs one folder below the working folder, and the job file."""

import argparse
import os
import re
import shutil
import sys


def real(path):
    return os.path.realpath(path)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def change_one_gate(netlist, scope):
    """Turns the first XOR2 under scope into an XNOR2 of the same size and threshold."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)XOR2(x\w+_ASAP7_75t_[A-Z]+)\s+(\\" + re.escape(scope) + r"/\S+)", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"equivalence_job: no XOR2 cell under {scope} in {netlist}")
    indent, flavour, instance = match.groups()
    text = text[:match.start()] + f"{indent}XNOR2{flavour} {instance}" + text[match.end():]
    with open(netlist, "w") as handle:
        handle.write(text)
    return f"{instance} XOR2{flavour} -> XNOR2{flavour}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder of the run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE, inputs held during the proof")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--fault", metavar="SCOPE", help="change one gate under SCOPE in the netlist copy")
    arguments = parser.parse_args()

    # eqcheck refuses paths through symbolic links and inputs that lie in its working folder
    folder = real(arguments.folder)
    inputs = os.path.join(folder, "inputs")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(inputs)

    boxes = arguments.reference + ".boxes"
    for path in (arguments.reference, boxes, arguments.netlist):
        if not os.path.isfile(path):
            sys.exit(f"equivalence_job: missing {path}")
    if not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
        sys.exit(f"equivalence_job: no hints.lec in {arguments.stages}")

    shutil.copyfile(real(arguments.reference), os.path.join(inputs, "reference.v"))
    shutil.copyfile(real(boxes), os.path.join(inputs, "reference.v.boxes"))
    shutil.copyfile(real(arguments.netlist), os.path.join(inputs, "netlist.v"))
    shutil.copytree(real(arguments.stages), os.path.join(inputs, "stages"))

    if arguments.fault:
        change = change_one_gate(os.path.join(inputs, "netlist.v"), arguments.fault)
        with open(os.path.join(folder, "fault.txt"), "w") as handle:
            handle.write(change + "\n")
        print(f"equivalence_job: changed {change}")

    libraries = []
    for path in arguments.liberty:
        if not os.path.isfile(path):
            sys.exit(f"equivalence_job: missing library {path}")
        libraries.append(real(path))

    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equivalence_job: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    # Registers are free under mode replace: every power-up of the netlist must act as one of the RTL.
    # With several clocks the control rule is off, so glitches and crossings are left to the timing and
    # crossing checks. Scan enable is held low, so the scan path itself is not compared.
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(arguments.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    lines += [
        "hints: ['inputs/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
