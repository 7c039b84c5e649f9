#!/usr/bin/env python3
"""Scan chains of a netlist against the stitching record, for the shift simulation."""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "supply0", "supply1"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$']+(?:\s*\[\d+\])?)\s*$")


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the netlist's assignments as net -> net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[canonical(match.group(1))] = canonical(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: canonical(net) for pin, net in PIN.findall(match.group(3))}
        instances[canonical(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def read_record(path):
    """Chains of the stitching record: [(scan input, scan output, [flop names])]."""
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append((fields[2], fields[3], int(fields[5]), []))
            else:
                chains[-1][3].append(fields[0].replace("\\", ""))
    for scan_input, _, length, flops in chains:
        if length != len(flops):
            raise SystemExit(f"FAIL scan_chains: record lists {len(flops)} flops for {scan_input}, header says {length}")
    return [(scan_input, scan_output, flops) for scan_input, scan_output, _, flops in chains]


def drivers(instances):
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, master, pin)
    return driven


def trace_back(net, instances, driven, aliases):
    """Follows a net back through buffers and inverters: (source, buffers, inversions), where source is
    ('port', net), ('flop', name), ('open', 'pin') or ('other', description)."""
    buffers = 0
    inversions = 0
    seen = set()
    while True:
        if not net:
            return ("open", "pin"), buffers, inversions
        net = aliases.get(net, net)
        if net in seen:
            return ("other", f"loop at {net}"), buffers, inversions
        seen.add(net)
        if net not in driven:
            return ("port", net), buffers, inversions
        name, master, pin = driven[net]
        if SCAN_FLOP.match(master) and pin == "QN":
            return ("flop", name), buffers, inversions
        if BUFFER.match(master) or INVERTER.match(master):
            buffers += 0 if INVERTER.match(master) else 1
            inversions += 1 if INVERTER.match(master) else 0
            net = instances[name][1].get("A", "")
            continue
        return ("other", f"{master} {name}/{pin}"), buffers, inversions


def trace(arguments):
    instances, aliases = read_netlist(arguments.netlist)
    chains = read_record(arguments.record)
    driven = drivers(instances)
    failures = 0

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    listed = [flop for _, _, flops in chains for flop in flops]
    missing = [flop for flop in listed if flop not in instances]
    if missing:
        print(f"FAIL scan_chains: {len(missing)} recorded flops are not in the netlist, first {missing[0]}")
        failures += 1
    unchained = scan_flops - set(listed)
    if unchained:
        print(f"FAIL scan_chains: {len(unchained)} scan flops of the netlist are in no chain, "
              f"first {sorted(unchained)[0]}")
        failures += 1
    if len(listed) != len(set(listed)):
        print("FAIL scan_chains: a flop is listed twice in the record")
        failures += 1
    if failures:
        return failures

    flops_out = []
    chains_out = []
    for index, (scan_input, scan_output, flops) in enumerate(chains):
        parity = 0
        delay = -1
        previous_edge = "H"
        unresolved = 0
        link_buffers = 0
        link_inverters = 0
        for position, flop in enumerate(flops):
            master, pins = instances[flop]
            edge = SCAN_FLOP.match(master).group(1)
            expected = ("port", canonical(scan_input)) if position == 0 else ("flop", flops[position - 1])
            source, buffers, inversions = trace_back(pins.get("SI", ""), instances, driven, aliases)
            if source != expected:
                unresolved += 1
                if unresolved <= 3:
                    print(f"FAIL scan_chains: chain {index} link {position} into {flop} comes from "
                          f"{source[0]} {source[1]}, the record has {expected[1]}")
                buffers = inversions = 0
            link_buffers += buffers
            link_inverters += inversions
            # A falling-edge flop behind a rising-edge one takes its data in the same scan_clk cycle.
            delay += 0 if (edge == "L" and previous_edge == "H" and position > 0) else 1
            parity ^= (inversions + 1) & 1
            flops_out.append((index, position, delay, parity, flop))
            previous_edge = edge
        source, buffers, inversions = trace_back(canonical(scan_output), instances, driven, aliases)
        if source != ("flop", flops[-1]):
            unresolved += 1
            print(f"FAIL scan_chains: {scan_output} comes from {source[0]} {source[1]}, the record has {flops[-1]}")
            buffers = inversions = 0
        link_buffers += buffers
        link_inverters += inversions
        output_parity = parity ^ (inversions & 1)
        if unresolved:
            failures += 1
            print(f"FAIL scan_chains: chain {index} has {unresolved} links that differ from the record")
        chains_out.append((len(flops), delay + 1, output_parity))
        print(f"chain {index}: {scan_input} to {scan_output}, {len(flops)} flops, {link_buffers} buffers and "
              f"{link_inverters} inverters between them, {delay + 1} shift cycles, "
              f"scan output {'inverted' if output_parity else 'true'}")

    write_include(arguments.output, chains_out, flops_out)
    if not failures:
        print(f"PASS scan_chains: {len(chains)} chains of {len(listed)} flops traced in the netlist as recorded")
    return failures


def write_include(path, chains, flops):
    def table(values):
        return ", ".join(str(value) for value in values)

    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan_shift/scan_chains.py from a netlist and its stitching record\n\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
        handle.write(f"localparam int MAX_CYCLES = {max(cycles for _, cycles, _ in chains)};\n\n")
        handle.write(f"int chain_length[CHAIN_COUNT] = '{{{table(length for length, _, _ in chains)}}};\n")
        handle.write(f"int chain_cycles[CHAIN_COUNT] = '{{{table(cycles for _, cycles, _ in chains)}}};\n")
        handle.write(f"bit chain_inverts[CHAIN_COUNT] = '{{{table(parity for _, _, parity in chains)}}};\n\n")
        handle.write(f"int flop_chain[FLOP_COUNT] = '{{{table(flop[0] for flop in flops)}}};\n")
        handle.write(f"int flop_position[FLOP_COUNT] = '{{{table(flop[1] for flop in flops)}}};\n")
        handle.write(f"int flop_delay[FLOP_COUNT] = '{{{table(flop[2] for flop in flops)}}};\n")
        handle.write(f"bit flop_inverts[FLOP_COUNT] = '{{{table(flop[3] for flop in flops)}}};\n\n")
        handle.write("string flop_name[FLOP_COUNT];\n")
        handle.write("wire [FLOP_COUNT-1:0] flop_qn;\n\n")
        for number, (_, _, _, _, name) in enumerate(flops):
            handle.write(f"assign flop_qn[{number}] = dut.\\{name} .QN;\n")
        handle.write("\ninitial begin\n")
        for number, (_, _, _, _, name) in enumerate(flops):
            handle.write(f"  flop_name[{number}] = \"{name}\";\n")
        handle.write("end\n")


def cut(arguments):
    """Opens the SI pin of one recorded flop in a copy of the netlist."""
    chains = read_record(arguments.record)
    flop = chains[arguments.chain][2][arguments.position]
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = text.find(f"\\{flop} ")
    if start < 0:
        raise SystemExit(f"FAIL scan_chains: {flop} is not in {arguments.netlist}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        raise SystemExit(f"FAIL scan_chains: no SI pin on {flop}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"cut: chain {arguments.chain} link {arguments.position}, SI of {flop} left open")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--record", required=True)
    trace_parser.add_argument("--output", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--netlist", required=True)
    cut_parser.add_argument("--record", required=True)
    cut_parser.add_argument("--chain", type=int, required=True)
    cut_parser.add_argument("--position", type=int, required=True)
    cut_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    status = trace(arguments) if arguments.command == "trace" else cut(arguments)
    sys.exit(1 if status else 0)


if __name__ == "__main__":
    main()
