#!/usr/bin/env python3
"""Lays out an eqcheck run of two netlists compared from a reset, with copies of both one folder below."""

import argparse
import os
import shutil
import sys


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder of the run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="netlist of the unchanged design")
    parser.add_argument("--candidate", required=True, help="netlist of the changed design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="active-low reset inputs, held low together")
    parser.add_argument("--reset-ticks", type=int, required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE, inputs held during the run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    arguments = parser.parse_args()

    # eqcheck refuses paths through symbolic links and inputs that lie in its working folder
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "inputs")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(inputs)

    for path in (arguments.golden, arguments.candidate, *arguments.liberty):
        if not os.path.isfile(path):
            sys.exit(f"sequential_job: missing {path}")
    shutil.copyfile(os.path.realpath(arguments.golden), os.path.join(inputs, "golden.v"))
    shutil.copyfile(os.path.realpath(arguments.candidate), os.path.join(inputs, "candidate.v"))

    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"sequential_job: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    # Registers are free, so the claim is about the ports from the end of the reset on. With two clocks the
    # control rule is off, so glitches and crossings are left to the timing and crossing checks.
    lines = [
        "input_paths: ['inputs/golden.v', 'inputs/candidate.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(path) for path in arguments.liberty)}",
        "mode: reset",
        "reset: {" + ", ".join(f"{name}: 0" for name in arguments.reset) + "}",
        f"reset_cycles: {arguments.reset_ticks}",
        f"clock: {yaml_list(arguments.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: trace.vcd",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
