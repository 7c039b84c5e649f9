#!/usr/bin/env python3
"""Power of the workload by class, unit and clock domain, and the register groups that are clocked while
they hold, from sign-off's power/instances.tsv and activity and the domain map of power_domains.tcl."""

import argparse
import json
import re
import sys
from collections import defaultdict


def read_instances(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_tables: {path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_tables: {path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_domains(path):
    domains = {}
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != ["instance", "kind", "clock", "gated"]:
            sys.exit(f"power_tables: {path}: unexpected header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"power_tables: {path}:{number}: {len(fields)} fields")
            domains[fields[0].replace("\\", "")] = fields[1:]
    return domains


# Toggle rate of each pin in the activity file, by instance.pin
def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line.rstrip("\n"))
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def group_name(instance):
    name = instance.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--domains", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    arguments = parser.parse_args()

    power = read_instances(arguments.instances)
    domains = read_domains(arguments.domains)
    rates = read_activity(arguments.activity)
    figures = json.load(open(arguments.report))["figures"]
    clock_rate = rates.get("clk_dac")
    if not clock_rate:
        sys.exit("power_tables: no activity for clk_dac")
    cycle_rate = {"clk_dac": clock_rate / 2, "clk_h": clock_rate / 4, "clk_q": clock_rate / 8, "pclk": rates["pclk"] / 2}

    by_unit = defaultdict(float)
    by_domain = defaultdict(float)
    registers = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0, "", ""])
    unmatched = 0
    for instance, (cell, internal, switching, leakage, total) in power.items():
        if total == 0.0 and cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        kind, clock, gated = domains.get(instance, ("unknown", "-", "-"))
        if kind == "unknown":
            unmatched += total
        if kind in ("tree", "gate"):
            unit = "clock tree"
        elif kind == "macro":
            unit = "macros (Liberty)"
        elif "/" in instance:
            unit = instance.split("/")[0]
        else:
            unit = "top-level buffers"
        by_unit[unit] += total
        by_domain[(clock, "tree below gates" if kind == "tree" and gated == "1" else kind)] += total
        if kind == "register":
            registers[(clock, gated)][0] += 1
            registers[(clock, gated)][1] += total
            group = groups[group_name(instance)]
            group[0] += 1
            group[1] += total
            # toggles of the data input per clock cycle: how often the register takes a new value
            output = rates.get(instance.replace("/", ".") + ".D")
            if output is not None and clock in cycle_rate:
                group[2] += output / cycle_rate[clock]
            group[3] = clock
            group[4] = gated

    total = figures["power_mw"]
    print(f"power_mw {total:.3f}  workload_ns {figures['workload_ns']:.0f}")
    print("\n# class  mW")
    for key in ("sequential", "clock", "combinational", "macro", "leakage", "internal", "switching"):
        print(f"{key:<16} {figures[key + '_power_mw']:8.3f}")
    print(f"{'macro fixed':<16} {total - sum(value for value in by_unit.values()) * 1e3:8.3f}")
    print(f"{'unmatched':<16} {unmatched * 1e3:8.3f}")

    print("\n# unit  mW (cells; macros at their Liberty power)")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:<28} {value * 1e3:8.3f}")

    print("\n# clock kind  mW")
    for (clock, kind), value in sorted(by_domain.items(), key=lambda item: -item[1]):
        print(f"{clock:<8} {kind:<16} {value * 1e3:8.3f}")

    print("\n# registers: clock gated count mW uW_each")
    for (clock, gated), (count, value) in sorted(registers.items()):
        print(f"{clock:<8} {gated:<2} {count:6d} {value * 1e3:8.3f} {value / count * 1e6:6.3f}")

    print(f"\n# register groups, most power first: bits mW toggles_per_cycle_per_bit clock gated")
    for name, (count, value, toggles, clock, gated) in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.groups]:
        print(f"{name:<48} {count:5d} {value * 1e3:7.3f} {toggles / count:7.4f} {clock:<8} {gated}")


if __name__ == "__main__":
    main()
