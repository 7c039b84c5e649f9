#!/usr/bin/env python3
"""Scan chains of a netlist against the stitching record, for the shift simulation."""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF[A-Z]*?([HL])QNx\d+_ASAP7_75t_(R|L|SL)$")
SCAN_MUX = re.compile(r"^AO22x\d+_ASAP7_75t_(R|L|SL)$")
PARTNERS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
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
        if (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)) and pin == "QN":
            return ("flop", name), buffers, inversions
        if BUFFER.match(master) or INVERTER.match(master):
            buffers += 0 if INVERTER.match(master) else 1
            inversions += 1 if INVERTER.match(master) else 0
            net = instances[name][1].get("A", "")
            continue
        return ("other", f"{master} {name}/{pin}"), buffers, inversions


def scan_mux(flop, instances, driven, aliases):
    """The scan mux in front of a plain flop, directly or through buffers: (mux, chain pin, functional
    select pin), or (None, reason, None). It is an AO22 whose one pair scan_en selects uninverted and
    the other inverted; the chain enters beside the uninverted select."""
    net = instances[flop][1].get("D", "")
    while True:
        net = aliases.get(net, net)
        if net not in driven:
            return None, "D is not driven", None
        mux, master, _ = driven[net]
        if not BUFFER.match(master):
            break
        net = instances[mux][1].get("A", "")
    if not SCAN_MUX.match(master):
        return None, f"D comes from {master} {mux}", None
    selects = {}
    for pin, select_net in instances[mux][1].items():
        if pin in PARTNERS:
            source, _, inversions = trace_back(select_net, instances, driven, aliases)
            if source == ("port", "scan_en"):
                selects[pin] = inversions % 2
    uninverted = [pin for pin, parity in selects.items() if parity == 0]
    inverted = [pin for pin, parity in selects.items() if parity == 1]
    if len(uninverted) != 1 or len(inverted) != 1 or uninverted[0][0] == inverted[0][0]:
        return None, f"{mux} is not selected by scan_en on one pair and its inverse on the other", None
    return mux, PARTNERS[uninverted[0]], inverted[0]


def trace(arguments):
    instances, aliases = read_netlist(arguments.netlist)
    chains = read_record(arguments.record)
    driven = drivers(instances)
    failures = 0

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    scan_flops |= {name for name, (master, _) in instances.items()
                   if PLAIN_FLOP.match(master) and scan_mux(name, instances, driven, aliases)[0]}
    listed = [flop for _, _, flops in chains for flop in flops]
    missing = [flop for flop in listed if flop not in instances]
    if missing:
        print(f"FAIL scan_chains: {len(missing)} recorded flops are not in the netlist, first {missing[0]}")
        failures += 1
    unchained = scan_flops - set(listed)
    if arguments.exclusions:
        patterns = []
        with open(arguments.exclusions) as handle:
            for line in handle:
                if line.strip() and not line.lstrip().startswith("#"):
                    pattern = line.split()[0]
                    patterns.append(re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"))
        excluded = {flop for flop in unchained if any(pattern.match(flop.lstrip("\\").rstrip()) for pattern in patterns)}
        if excluded:
            print(f"INFO scan_chains: {len(excluded)} listed scan flops stay out of the chains, first {sorted(excluded)[0]}")
        unchained -= excluded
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
            expected = ("port", canonical(scan_input)) if position == 0 else ("flop", flops[position - 1])
            # A plain flop takes the chain through the scan mux in front of its D.
            if SCAN_FLOP.match(master):
                edge = SCAN_FLOP.match(master).group(1)
                chain_net = pins.get("SI", "")
            elif PLAIN_FLOP.match(master):
                edge = PLAIN_FLOP.match(master).group(1)
                mux, chain_pin, _ = scan_mux(flop, instances, driven, aliases)
                chain_net = instances[mux][1].get(chain_pin, "") if mux else ""
                if not mux:
                    print(f"FAIL scan_chains: chain {index} link {position} into {flop}: {chain_pin}")
            else:
                edge = "H"
                chain_net = ""
                print(f"FAIL scan_chains: chain {index} link {position} into {flop}, a {master}, which takes no chain")
            source, buffers, inversions = trace_back(chain_net, instances, driven, aliases)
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


def invert_select(arguments):
    """Swaps the two selects of the scan mux in front of one recorded flop in a copy of the netlist, so
    that the flop takes its functional input while scan_en is high."""
    instances, aliases = read_netlist(arguments.netlist)
    chains = read_record(arguments.record)
    driven = drivers(instances)
    found = [(index, position, flop) for index, (_, _, flops) in enumerate(chains)
             for position, flop in enumerate(flops) if re.sub(r"\$_.*$", "", flop) == arguments.register]
    if len(found) != 1:
        raise SystemExit(f"FAIL scan_chains: {len(found)} recorded flops of register {arguments.register}")
    index, position, flop = found[0]
    mux, chain_pin, functional_select = scan_mux(flop, instances, driven, aliases)
    if not mux:
        raise SystemExit(f"FAIL scan_chains: no scan mux in front of {flop}: {chain_pin}")
    chain_select = PARTNERS[chain_pin]

    with open(arguments.netlist) as handle:
        text = handle.read()
    match = re.search(r"(?m)^\s*\w+\s+\\?" + re.escape(mux) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"FAIL scan_chains: {mux} is not in {arguments.netlist}")
    start = match.start()
    end = text.index(";", start)
    connections = dict(PIN.findall(text[start:end]))
    if chain_select not in connections or functional_select not in connections:
        raise SystemExit(f"FAIL scan_chains: selects of {mux} not found")
    swap = {chain_select: connections[functional_select], functional_select: connections[chain_select]}

    # The trailing space ends an escaped name.
    def swapped(pin):
        return f".{pin.group(1)}({swap[pin.group(1)]} )" if pin.group(1) in swap else pin.group(0)

    statement = PIN.sub(swapped, text[start:end])
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"invert-select: chain {index} link {position}, selects {chain_select} and {functional_select} "
          f"of {mux} swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--record", required=True)
    trace_parser.add_argument("--output", required=True)
    trace_parser.add_argument("--exclusions", help="flops that may stay out of the chains, as patterns on their names")
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--netlist", required=True)
    cut_parser.add_argument("--record", required=True)
    cut_parser.add_argument("--chain", type=int, required=True)
    cut_parser.add_argument("--position", type=int, required=True)
    cut_parser.add_argument("--output", required=True)
    invert_parser = commands.add_parser("invert-select")
    invert_parser.add_argument("--netlist", required=True)
    invert_parser.add_argument("--record", required=True)
    invert_parser.add_argument("--register", required=True)
    invert_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    handlers = {"trace": trace, "cut": cut, "invert-select": invert_select}
    status = handlers[arguments.command](arguments)
    sys.exit(1 if status else 0)


if __name__ == "__main__":
    main()
