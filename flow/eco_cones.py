#!/usr/bin/env python3
"""Cones of a functional ECO: what the patched netlist changes against the released one.

Registers and macros bound the cones. The changed endpoints are the register, macro and port inputs
that the new registers reach, and the cones to copy are their whole fan-in in the patched netlist,
down to register and macro outputs, input ports and tie cells. The result is a Tcl file for the layout
stage, and a record of the figures."""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
CLOCK_PINS = {"CLK"}


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|[(),;.]|\S")
    return pattern.findall(text)


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, and the ports with their direction."""
    words = tokens(open(path).read())
    instances = {}
    ports = {}
    position = 0
    keywords = {"module", "endmodule", "wire", "assign"}
    while position < len(words):
        word = words[position]
        if word in ("input", "output"):
            end = words.index(";", position)
            names = [w for w in words[position + 1:end] if w not in (",",) and not w.startswith("[")]
            width = words[position + 1] if words[position + 1].startswith("[") else None
            for name in names:
                if width:
                    high, low = [int(x) for x in width[1:-1].split(":")]
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            position = end + 1
        elif word in keywords:
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            position = words.index(";", position) + 1 if word != "endmodule" else position + 1
        elif re.match(r"^[A-Za-z_\\]", word) and position + 2 < len(words) and words[position + 2] == "(":
            master = word
            name = words[position + 1]
            end = position + 3
            connections = {}
            while words[end] != ";":
                if words[end] == ".":
                    pin = words[end + 1]
                    close = end + 3
                    net_words = []
                    while words[close] != ")":
                        net_words.append(words[close])
                        close += 1
                    if net_words and net_words[0] == "{":
                        items = " ".join(net_words[1:-1]).split(",")
                        items = ["".join(item.split()) for item in items]
                        for bit, item in enumerate(reversed(items)):
                            connections[f"{pin}[{bit}]"] = item
                    else:
                        connections[pin] = "".join(net_words) if net_words else None
                    end = close + 1
                else:
                    end += 1
            instances[plain(name)] = (master, {pin: plain(net) for pin, net in connections.items() if net})
            position = end + 1
        else:
            position += 1
    return instances, ports


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*\[[0-9]+\]$", name):
        return name
    return "\\" + name + " "


def write_patched(path, output, instances, edits):
    """The netlist at path with the ECO's edits: instances removed and added, pins moved to other nets,
    and the logic left without a load swept. The text ahead of the first instance is kept as written."""
    text = open(path).read()
    first = re.search(r"^  [A-Za-z_][A-Za-z0-9_]* \\?\S+\s+\($", text, flags=re.M)
    header = text[:first.start()]
    removed, added, moved = edits
    cells = {name: (master, dict(pins)) for name, (master, pins) in instances.items() if name not in removed}
    for name, master, pins in added:
        cells[name] = (master, dict(pins))
    for name, pin, net in moved:
        cells[name][1][pin] = net
    return cells, header


def sweep(cells, ports, direction, sequential):
    """Removes, again and again, logic cells whose outputs nothing reads."""
    swept = []
    while True:
        loads = defaultdict(int)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if direction(master, pin) != "output":
                    loads[net] += 1
        for port, kind in ports.items():
            if kind == "output":
                loads[port] += 1
        dead = [name for name, (master, pins) in cells.items()
                if not sequential(master)
                and all(loads[net] == 0 for pin, net in pins.items() if direction(master, pin) == "output")]
        if not dead:
            return swept
        for name in dead:
            del cells[name]
        swept += dead


def emit(output, header, cells, new_nets):
    lines = [header.rstrip("\n")]
    for net in new_nets:
        lines.append(f"  wire {verilog_name(net)};")
    for name, (master, pins) in cells.items():
        buses = defaultdict(dict)
        plain_pins = []
        for pin, net in pins.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match and master.startswith("fake"):
                buses[match.group(1)][int(match.group(2))] = net
            else:
                plain_pins.append((pin, net))
        connections = [f"    .{pin}({verilog_name(net).strip()} )" if verilog_name(net).startswith("\\")
                       else f"    .{pin}({net})" for pin, net in plain_pins]
        for bus, bits in buses.items():
            items = ", ".join(verilog_name(bits[i]).strip() + (" " if verilog_name(bits[i]).startswith("\\") else "")
                              for i in sorted(bits, reverse=True))
            connections.append(f"    .{bus}({{ {items} }})")
        lines.append(f"  {master} {verilog_name(name)} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    open(output, "w").write("\n".join(lines) + "\n")


def read_functions(liberty_files):
    """Output functions of the library's logic cells: {(cell, pin): Python expression on 64-bit words}."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


def signatures(instances, ports, direction, boundary, key, functions, words, seed):
    """Values of every endpoint of a netlist for the same random words at the same sources: registers by
    their RTL name, macros and ports by name."""
    import random
    mask = (1 << 64) - 1
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                drivers[net] = (name, pin)

    def source_value(label):
        generator = random.Random(f"{seed}:{label}")
        return [generator.getrandbits(64) for _ in range(words)]

    values = {}
    compiled = {}

    def value(net, depth=0):
        if net in values:
            return values[net]
        if net in ports:
            result = source_value(f"port:{net}")
        elif net not in drivers:
            result = [0] * words
        else:
            gate, pin = drivers[net]
            master, pins = instances[gate]
            if boundary(gate):
                label = f"reg:{key(gate)}:{pin}" if not master.startswith("fake") else f"macro:{gate}:{pin}"
                result = source_value(label)
            else:
                function = functions.get((master, pin))
                if function is None:
                    raise SystemExit(f"no function for {master}/{pin}")
                if function not in compiled:
                    compiled[function] = eval("lambda v: " + function)
                inputs = {p: value(n, depth + 1) for p, n in pins.items() if direction(master, p) != "output"}
                result = [compiled[function]({p: inputs[p][i] for p in inputs}) & mask for i in range(words)]
        values[net] = result
        return result

    import sys as system
    system.setrecursionlimit(100000)
    endpoints = {}
    for name, (master, pins) in instances.items():
        if not boundary(name):
            continue
        for pin, net in pins.items():
            if direction(master, pin) == "output" or pin in CLOCK_PINS:
                continue
            label = (f"reg:{key(name)}" if not master.startswith("fake") else f"macro:{name}", pin)
            endpoints[label] = (name, tuple(value(net)))
    for port, kind in ports.items():
        if kind == "output":
            endpoints[(f"port:{port}", "")] = ("", tuple(value(port)))
    return endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--base", help="released synthesis netlist, to which the same edits are applied")
    parser.add_argument("--patched", help="where the patched synthesis netlist goes")
    parser.add_argument("--liberty", nargs="+", help="libraries whose functions the comparison of the netlists runs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    lef_files = [f for pattern in arguments.lef for f in glob.glob(pattern)]
    directions = read_directions(lef_files)
    instances, ports = read_netlist(arguments.netlist)
    released, _ = read_netlist(arguments.released)

    def direction(master, pin):
        try:
            return directions[(master, pin)]
        except KeyError:
            sys.exit(f"no direction for {master}/{pin}")

    drivers = {}
    sinks = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("", port)
        else:
            sinks[port].append(("", port))

    def boundary(name):
        return name == "" or SEQUENTIAL.match(instances[name][0]) is not None

    # Registers pair by their RTL name, the part ahead of the cell-type suffix. A pair whose cell kind
    # differs (pins other than scan and clock) is replaced; a register with no partner is new.
    def key(name):
        return name.split("$")[0]

    def kind(master):
        return frozenset(p for (m, p) in directions if m == master) - {"SE", "SI", "QN", "Q", "CLK"}

    released_keys = {key(n): n for n, (master, _) in released.items() if SEQUENTIAL.match(master)}
    patched_keys = {key(n): n for n in instances if boundary(n)}
    new = sorted(n for n in instances if boundary(n) and key(n) not in released_keys)
    replaced = {n: released_keys[key(n)] for n in instances if boundary(n) and key(n) in released_keys
                and kind(instances[n][0]) != kind(released[released_keys[key(n)]][0])}
    added = sorted(new + list(replaced))
    removed = sorted(n for k, n in released_keys.items() if k not in patched_keys)
    if not new and not replaced:
        sys.exit("the patched netlist adds or changes no register: nothing to trace from")

    # endpoints reached from the new registers through logic, and every input of an added register
    changed = set()
    seen = set()
    queue = deque()
    for name in added:
        master, pins = instances[name]
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                if name in new:
                    queue.append(net)
            else:
                changed.add((name, pin))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks[net]:
            if boundary(name):
                if pin not in CLOCK_PINS:
                    changed.add((name, pin))
            else:
                master, pins = instances[name]
                queue.extend(n for p, n in pins.items() if direction(master, p) == "output")

    # Endpoints whose logic the patch changed without a new register: both synthesis netlists are run on
    # the same random words at sources of the same name, and an endpoint whose values differ changed.
    if arguments.base and arguments.liberty:
        functions = read_functions([f for pattern in arguments.liberty for f in glob.glob(pattern)])
        base, base_ports = read_netlist(arguments.base)
        base_keys = {key(n) for n, (master, _) in base.items() if SEQUENTIAL.match(master)}

        def base_boundary(name):
            return name == "" or SEQUENTIAL.match(base[name][0]) is not None

        words = 16
        old_values = signatures(base, base_ports, direction, base_boundary, key, functions, words, 1)
        new_values = signatures(instances, ports, direction, boundary, key, functions, words, 1)
        simulated = 0
        for label, (name, patched) in new_values.items():
            if label in old_values and old_values[label][1] != patched:
                endpoint = (name, label[1]) if name else (label[1] or label[0][5:], "")
                if name and name not in added:
                    changed.add((name, label[1]))
                    simulated += 1
                elif not name:
                    sys.exit(f"output port {label[0][5:]} changed: not handled")
        print(f"endpoints changed in their logic, by simulation of {64 * words} patterns: {simulated}")

    # fan-in cones of the changed endpoints
    copied = set()
    sources = set()
    clocks = set()
    for name, pin in changed:
        net = instances[name][1][pin] if name else pin
        if name and pin in CLOCK_PINS:
            clocks.add((name, pin, net))
            continue
        stack = [net]
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None:
                sys.exit(f"net {net} has no driver")
            gate, _ = driver
            if gate in new:
                continue
            if boundary(gate):
                sources.add(net)
            elif gate not in copied:
                copied.add(gate)
                master, pins = instances[gate]
                stack.extend(n for p, n in pins.items() if direction(master, p) != "output")

    # A source is a released register or macro output, found in the layout by instance and pin, or an
    # input port (or any net that is not a register output), found at an unchanged register pin that
    # the patched netlist connects to it.
    def reference(net):
        gate, pin = drivers[net]
        if gate and gate in released:
            return ("pin", gate, pin)
        if gate in replaced:
            return ("pin", replaced[gate], pin)
        if gate and boundary(gate) and key(gate) in released_keys:
            return ("pin", released_keys[key(gate)], pin)
        candidates = sorted((n, p) for n, p in sinks[net]
                            if n and boundary(n) and n in released and (n, p) not in changed)
        if candidates:
            return ("pin",) + candidates[0]
        if gate == "":
            return ("port", net, "")
        sys.exit(f"no reference pin for source net {net}")

    def clock_reference(name, net):
        candidates = [n for n, p in sinks[net] if p in CLOCK_PINS and n in released]
        if not candidates:
            sys.exit(f"no reference register on the clock of {name}")
        return max(sorted(candidates), key=lambda other: len(prefix_of(other, name)))

    def prefix_of(first, second):
        length = 0
        for a, b in zip(first, second):
            if a != b:
                break
            length += 1
        return first[:length]

    # A new plain flop becomes a scan flop in the layout, as the flow's swap makes it, unless it is the
    # first stage of a synchronizer: its data comes from a register of another clock, and it does not
    # hold its own value.
    def clock_root(net):
        while net in drivers and drivers[net][0] and instances[drivers[net][0]][0].startswith("ICG"):
            net = instances[drivers[net][0]][1]["CLK"]
        return net

    def scan_kind(name):
        master, pins = instances[name]
        if not re.match(r"^DFF[HL]QNx", master):
            return "plain"
        own_clock = clock_root(pins["CLK"])
        registers = set()
        stack, visited = [pins["D"]], set()
        while stack:
            net = stack.pop()
            if net in visited or net not in drivers:
                continue
            visited.add(net)
            gate = drivers[net][0]
            if not gate:
                continue
            if boundary(gate):
                registers.add(gate)
            else:
                gate_master, gate_pins = instances[gate]
                stack.extend(n for p, n in gate_pins.items() if direction(gate_master, p) != "output")
        foreign = any(instances[r][1].get("CLK") and clock_root(instances[r][1]["CLK"]) != own_clock
                      for r in registers)
        return "plain" if foreign and name not in registers else "scan"

    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}net{len(net_names)}"
        return net_names[net]

    def tcl_word(text):
        return "{" + text + "}"

    lines = ["# Written by flow/eco_cones.py from the patched netlist; the ECO stage sources it.", ""]
    lines.append("set eco_sources [dict create]")
    for net in sorted(sources):
        kind, gate, pin = reference(net)
        lines.append(f"dict set eco_sources {tcl_word(net)} [list {kind} {tcl_word(gate)} {tcl_word(pin)}]")
    lines.append("")
    lines.append("set eco_added {}")
    for name in added:
        master, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                connections.append(f"{pin} clock {tcl_word(clock_reference(name, net))}")
            elif direction(master, pin) == "output" and name in replaced:
                connections.append(f"{pin} source {tcl_word(net)}")
            elif drivers[net][0] in copied or drivers[net][0] in new:
                connections.append(f"{pin} net {tcl_word(new_net(net))}")
            else:
                connections.append(f"{pin} source {tcl_word(net)}")
        replaces = replaced.get(name, "")
        lines.append(f"lappend eco_added [list {tcl_word(name)} {master} [list {' '.join(connections)}]"
                     f" {tcl_word(replaces)} {scan_kind(name)}]")
    lines.append("")
    lines.append("set eco_removed {}")
    for name in sorted(removed):
        lines.append(f"lappend eco_removed {tcl_word(name)}")
    lines.append("")
    lines.append("set eco_cells {}")
    for number, name in enumerate(sorted(copied)):
        master, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            gate = drivers[net][0]
            if gate in copied or gate in new:
                connections.append(f"{pin} net {tcl_word(new_net(net))}")
            else:
                connections.append(f"{pin} source {tcl_word(net)}")
        lines.append(f"lappend eco_cells [list {arguments.prefix}cell{number} {master} [list {' '.join(connections)}]]"
                     f" ;# {name}")
    lines.append("")
    lines.append("set eco_endpoints {}")
    for name, pin in sorted(changed):
        if name in added:
            continue
        net = instances[name][1][pin] if name else pin
        gate = drivers[net][0]
        if gate in copied or gate in new:
            target = f"net {tcl_word(new_net(net))}"
        else:
            target = f"source {tcl_word(net)}"
        lines.append(f"lappend eco_endpoints [list {tcl_word(name)} {tcl_word(pin)} {target}]")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    # The same edits on the released synthesis netlist give the netlist that the changed layout implements.
    if arguments.base:
        base, base_ports = read_netlist(arguments.base)

        def base_net(reference_entry):
            kind, where, pin = reference_entry
            if kind == "port":
                return where
            return base[where][1][pin]

        def target(net):
            gate = drivers[net][0]
            if gate in copied or gate in new:
                return new_net(net)
            return base_net(reference(net))

        removed_base = set(replaced.values())
        added_base = []
        for name in added:
            master, pins = instances[name]
            mapped = {}
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    mapped[pin] = base[clock_reference(name, net)][1]["CLK"]
                elif direction(master, pin) == "output" and name in replaced:
                    mapped[pin] = base_net(("pin", replaced[name], pin))
                else:
                    mapped[pin] = target(net)
            added_base.append((name, master, mapped))
        for number, name in enumerate(sorted(copied)):
            master, pins = instances[name]
            added_base.append((f"{arguments.prefix}cell{number}", master, {pin: target(net) for pin, net in pins.items()}))
        moved_base = [(name, pin, target(instances[name][1][pin])) for name, pin in sorted(changed)
                      if name and name not in added]
        cells, header = write_patched(arguments.base, arguments.patched, base, (removed_base, added_base, moved_base))
        swept = sweep(cells, base_ports, direction, lambda master: SEQUENTIAL.match(master) is not None)
        emit(arguments.patched, header, cells, sorted(set(net_names.values()), key=lambda n: int(n[len(arguments.prefix) + 3:])))
        print(f"patched netlist: {len(added_base)} cells added, {len(removed_base)} removed, {len(swept)} swept")

    by_master = defaultdict(int)
    for name in copied:
        by_master[instances[name][0]] += 1
    record = [
        f"registers added: {len(new)} ({', '.join(f'{n} {scan_kind(n)}' for n in new)})",
        f"registers replaced: {len(replaced)}" +
        (f" ({', '.join(f'{old} by {n}' for n, old in sorted(replaced.items()))})" if replaced else ""),
        f"registers removed: {len(removed)}" + (f" ({', '.join(removed)})" if removed else ""),
        f"changed endpoints: {len([c for c in changed if c[0] not in added])}",
        f"logic cells in their cones: {len(copied)}",
        f"nets in the cones: {len(net_names)}",
        f"sources: {len(sources)}",
        f"cells the patch needs: {len(copied) + len(added)} (cone cells and added or replaced registers)",
        f"nets the patch needs: {len(net_names) + len(sources) + len(replaced)} (cone nets, source nets that gain "
        f"loads, and the output nets of replaced registers)",
        "",
        "changed endpoints:",
    ]
    record += [f"  {name or '(port)'} {pin}" for name, pin in sorted(changed) if name not in added]
    record += ["", "cells by master:"]
    record += [f"  {master} {count}" for master, count in sorted(by_master.items())]
    open(arguments.record, "w").write("\n".join(record) + "\n")
    print("\n".join(record[:10]))


if __name__ == "__main__":
    main()
