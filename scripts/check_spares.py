#!/usr/bin/env python3
"""Spare cells of a layout, held to the spare cell list on its final DEF."""

import argparse
import os
import re
import sys
import time

KIT_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
TARGETS = ("read", "count", "inputs_tied", "outputs_free", "placement", "distance")
SPARE_NAME = re.compile(r"spare_(0|[1-9][0-9]*)_(0|[1-9][0-9]*)_([a-z][a-z0-9_]*)")

# Latches count as registers, since a spare flop can stand in for one. Clock gates do not.
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL")

# DEF sections that the check steps over whole
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
                      "GCELLGRID", "COMPONENTMASKSHIFT"}
SHOWN = 4


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def listing(faults):
    text = "; ".join(faults[:SHOWN])
    if len(faults) > SHOWN:
        text += f"; and {len(faults) - SHOWN} more"
    return text


def read_spare_list(path):
    expected_sets = None
    limit = None
    masters = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "sets" and len(fields) == 2:
                    expected_sets = int(fields[1])
                elif fields[0] == "distance_um" and len(fields) == 2:
                    limit = float(fields[1])
                elif fields[0] == "cell" and len(fields) == 3 and re.fullmatch(r"[a-z][a-z0-9_]*", fields[1]) \
                        and fields[1] not in masters:
                    masters[fields[1]] = fields[2]
                else:
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path} line {number} not understood: {line.strip()}")

    if not expected_sets or expected_sets < 1 or limit is None or not masters:
        raise ReadError(f"{path} needs a sets line, a distance_um line and cell lines")
    tie_low = [kind for kind, master in masters.items() if master.startswith("TIELO")]
    if len(tie_low) != 1:
        raise ReadError(f"{path} lists {len(tie_low)} tie-low cells, not one")
    return expected_sets, limit, masters, tie_low[0]


# pins by direction and the size of every cell, with supply pins left out
def read_lef(directory):
    macros = {}
    for file_name in KIT_LEFS:
        path = os.path.join(directory, file_name)
        if not os.path.isfile(path):
            raise ReadError(f"LEF {path} is missing")
        macro_name = pin_name = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro_name = fields[1]
                    macro = macros[macro_name] = {"size": None, "pins": {}}
                elif macro_name is None:
                    continue
                elif fields[0] == "SIZE" and pin_name is None:
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin_name = fields[1]
                    macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
                elif fields[0] in ("DIRECTION", "USE") and pin_name is not None:
                    macro["pins"][pin_name][fields[0].lower()] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin_name:
                        pin_name = None
                    elif fields[1] == macro_name:
                        macro_name = None

    for macro in macros.values():
        for pin, data in list(macro["pins"].items()):
            if data["use"] in ("POWER", "GROUND"):
                del macro["pins"][pin]
    if not macros:
        raise ReadError(f"no cells in the LEF files of {directory}")
    return macros


def statement(stream, first_fields, section):
    tokens = list(first_fields)
    while tokens[-1] != ";":
        line = next(stream, None)
        if line is None:
            raise ReadError(f"{section} ends inside a statement")
        tokens.extend(line.split())
    return tokens


def read_components(stream, declared, design):
    components = design["components"]
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "END":
            if fields[1:2] != ["COMPONENTS"]:
                raise ReadError(f"COMPONENTS: unexpected line {line.strip()}")
            break
        tokens = statement(stream, fields, "COMPONENTS")
        if tokens[0] != "-" or len(tokens) < 4:
            raise ReadError(f"COMPONENTS: unparsed statement {' '.join(tokens[:6])}")
        name, master = tokens[1], tokens[2]
        status, origin, orient = "UNPLACED", None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ReadError(f"COMPONENTS: unparsed placement of {name}")
                status = token
                origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                orient = tokens[index + 5]
        components[name] = (master, status, origin, orient)
    else:
        raise ReadError("COMPONENTS has no END")

    if len(components) != declared:
        raise ReadError(f"COMPONENTS declares {declared} and holds {len(components)}")


# Nets are kept only where a spare pin is on them. Routing after the first '+' is skipped.
def read_nets(stream, declared, design):
    components = design["components"]
    nets = design["nets"]
    pin_nets = design["pin_nets"]
    count = 0
    name = None
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if name is None:
            if fields[0] == "END":
                if fields[1:2] != ["NETS"]:
                    raise ReadError(f"NETS: unexpected line {line.strip()}")
                break
            if fields[0] != "-" or len(fields) < 2:
                raise ReadError(f"NETS: unparsed line {line.strip()[:80]}")
            name = fields[1]
            pins = []
            connecting = True
            fields = fields[2:]

        if connecting:
            index = 0
            while index < len(fields):
                token = fields[index]
                if token == "(":
                    try:
                        close = fields.index(")", index)
                    except ValueError:
                        raise ReadError(f"NETS: unparsed connection on net {name}")
                    inner = fields[index + 1:close]
                    if len(inner) < 2 or inner[2:] not in ([], ["+", "SYNTHESIZED"]) or inner[0] == "*":
                        raise ReadError(f"NETS: unparsed connection ( {' '.join(inner)} ) on net {name}")
                    if inner[0] != "PIN" and inner[0] not in components:
                        raise ReadError(f"NETS: net {name} connects {inner[0]}, which is not a component")
                    pins.append((inner[0], inner[1]))
                    index = close + 1
                elif token in ("+", ";"):
                    connecting = False
                    fields = fields[index:]
                    break
                else:
                    raise ReadError(f"NETS: unparsed token {token} on net {name}")

        if not connecting and fields and fields[-1] == ";":
            count += 1
            if any(instance.startswith("spare_") for instance, _ in pins):
                nets[name] = pins
                for instance, pin in pins:
                    if instance.startswith("spare_"):
                        pin_nets.setdefault((instance, pin), []).append(name)
            name = None
    else:
        raise ReadError("NETS has no END")

    if name is not None or count != declared:
        raise ReadError(f"NETS declares {declared} and holds {count}")


def read_def(path):
    design = {"units": None, "die": None, "die_points": 0, "components": {}, "nets": {}, "pin_nets": {},
              "lines": 0}
    read = set()
    with open(path) as file:
        stream = iter(file)
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "UNITS":
                if fields[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ReadError(f"unparsed line {line.strip()}")
                design["units"] = int(fields[3])
                read.add(head)
            elif head == "DIEAREA":
                tokens = statement(stream, fields, "DIEAREA")
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(tokens))
                if len(points) < 2:
                    raise ReadError(f"unparsed DIEAREA {' '.join(tokens)}")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                design["die_points"] = len(points)
                read.add(head)
            elif head == "COMPONENTS":
                read_components(stream, int(fields[1]), design)
                read.add(head)
            elif head == "NETS":
                read_nets(stream, int(fields[1]), design)
                read.add(head)
            elif head in SKIPPED_SECTIONS:
                for skipped in stream:
                    if skipped.split()[:2] == ["END", head]:
                        break
                else:
                    raise ReadError(f"{head} has no END")
            elif head == "END" and fields[1:2] == ["DESIGN"]:
                break
            elif head not in IGNORED_STATEMENTS:
                raise ReadError(f"unparsed line {line.strip()[:80]}")

    missing = [section for section in ("UNITS", "DIEAREA", "COMPONENTS", "NETS") if section not in read]
    if missing:
        raise ReadError(f"no {', '.join(missing)} in {path}")
    return design


class Results:
    def __init__(self):
        self.lines = []

    def add(self, target, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'} {target:<16} {detail}"
        self.lines.append(line)
        print(line, flush=True)

    def failed(self):
        return sum(line.startswith("FAIL") for line in self.lines)


def pins_of(macros, master, direction):
    return [pin for pin, data in macros[master]["pins"].items() if data["direction"] == direction]


def check_count(results, design, expected_sets, masters):
    sets = {}
    faults = []
    for name, (master, *_) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(3) not in masters:
            faults.append(f"{name} is not a spare of the list")
            continue
        sets.setdefault(f"spare_{match.group(1)}_{match.group(2)}", {})[match.group(3)] = master

    for set_name in sorted(sets):
        kinds = sets[set_name]
        missing = [kind for kind in masters if kind not in kinds]
        if missing:
            faults.append(f"{set_name} lacks {' '.join(missing)}")
        for kind, master in kinds.items():
            if master != masters[kind]:
                faults.append(f"{set_name}_{kind} is {master}, not {masters[kind]}")

    if not sets:
        faults.insert(0, "no spare set in the DEF")
    elif len(sets) != expected_sets:
        faults.insert(0, f"{len(sets)} sets, {expected_sets} expected")
    instances = sum(len(kinds) for kinds in sets.values())
    detail = f"{len(sets)} sets of {len(masters)} cells ({instances} instances) as listed"
    results.add("count", not faults, listing(faults) if faults else detail)


def spare_instances(design, masters):
    for name, (master, status, origin, orient) in design["components"].items():
        match = SPARE_NAME.fullmatch(name) if name.startswith("spare_") else None
        if match and match.group(3) in masters:
            yield name, f"spare_{match.group(1)}_{match.group(2)}", match.group(3), master


# Pins that a metal-only change gave to the design, from its record's used_pin lines
def read_used(path):
    used = set()
    if path is None:
        return used
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["used_pin"]:
                if len(fields) != 4:
                    raise ReadError(f"{path}: unparsed line {line.strip()}")
                used.add((fields[1], fields[2]))
    if not used:
        raise ReadError(f"{path} names no used spare pin")
    return used


def check_inputs(results, design, macros, masters, tie_low, used):
    nets = design["nets"]
    faults = []
    inputs = 0
    taken = 0
    for name, set_name, kind, master in spare_instances(design, masters):
        if master not in macros:
            faults.append(f"{name}: {master} is not in the kit's LEF")
            continue
        odd = [pin for pin, data in macros[master]["pins"].items() if data["direction"] not in ("INPUT", "OUTPUT")]
        if odd:
            faults.append(f"{name}: pin {odd[0]} of {master} is neither input nor output")
        tie_name = f"{set_name}_{tie_low}"
        tie_master = design["components"].get(tie_name, (masters[tie_low],))[0]
        tie_pins = {(tie_name, pin) for pin in pins_of(macros, tie_master, "OUTPUT")} if tie_master in macros else set()
        for pin in pins_of(macros, master, "INPUT"):
            on_nets = design["pin_nets"].get((name, pin), [])
            if (name, pin) in used:
                taken += 1
                if len(on_nets) != 1 or tie_pins & set(nets[on_nets[0]]):
                    faults.append(f"{name}/{pin} is used by the change but not on one net of the design")
                continue
            inputs += 1
            if not on_nets:
                faults.append(f"{name}/{pin} input not tied")
            elif len(on_nets) > 1:
                faults.append(f"{name}/{pin} is on {len(on_nets)} nets")
            else:
                net = on_nets[0]
                others = [instance for instance, _ in nets[net] if not instance.startswith("spare_")]
                if not tie_pins & set(nets[net]):
                    faults.append(f"{name}/{pin} on net {plain(net)}, which its own {tie_low} does not drive")
                elif others:
                    faults.append(f"{name}/{pin} on tie net {plain(net)}, which also has "
                                  f"{'a port' if others[0] == 'PIN' else 'a pin of ' + plain(others[0])}")

    if not inputs:
        faults.insert(0, "no spare input in the DEF")
    elif faults:
        faults.insert(0, f"{len(faults)} of {inputs} inputs not on their own set's {tie_low} net alone")
    detail = f"{inputs} inputs, each on its own set's {tie_low} net and no other pin of the design"
    if used:
        sets = sorted({f"spare_{match.group(1)}_{match.group(2)}" for match in
                       (SPARE_NAME.fullmatch(instance) for instance, _ in used) if match})
        detail += f"; {taken} inputs used by the change in {len(sets)} sets ({' '.join(sets)})"
        missing = [f"{instance}/{pin}" for instance, pin in sorted(used) if instance not in design["components"]]
        if missing:
            faults.insert(0, f"used pins of no spare cell: {' '.join(missing[:SHOWN])}")
    results.add("inputs_tied", not faults, listing(faults) if faults else detail)


def check_outputs(results, design, macros, masters, tie_low, used):
    nets = design["nets"]
    faults = []
    outputs = unconnected = taken = 0
    for name, set_name, kind, master in spare_instances(design, masters):
        if kind == tie_low:
            continue
        if master not in macros:
            faults.append(f"{name}: {master} is not in the kit's LEF")
            continue
        for pin in pins_of(macros, master, "OUTPUT"):
            if (name, pin) in used:
                taken += 1
                continue
            outputs += 1
            on_nets = design["pin_nets"].get((name, pin), [])
            if not on_nets:
                unconnected += 1
            for net in on_nets:
                others = [other for other in nets[net] if other != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin} drives net {plain(net)} with {plain(others[0][0])}/{others[0][1]}"
                                  f"{f' and {len(others) - 1} more' if len(others) > 1 else ''}")

    if not outputs:
        faults.insert(0, "no spare output in the DEF")
    elif faults:
        faults.insert(0, f"{len(faults)} of {outputs} outputs are connected, and only a metal-only change "
                         "may connect a spare output")
    detail = (f"{outputs} outputs drive nothing ({unconnected} unconnected, {outputs - unconnected} alone on "
              "a net), free for a metal-only change" + (f"; {taken} outputs used by the change" if used else ""))
    results.add("outputs_free", not faults, listing(faults) if faults else detail)


def check_placement(results, design, macros, masters):
    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    faults = []
    placed = 0
    for name, set_name, kind, master in spare_instances(design, masters):
        _, status, origin, orient = design["components"][name]
        if status not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {status}")
            continue
        size = macros.get(master, {}).get("size")
        if size is None:
            faults.append(f"{name}: no size of {master} in the kit's LEF")
            continue
        width, height = (round(value * units) for value in size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = origin
        if x < die_x1 or y < die_y1 or x + width > die_x2 or y + height > die_y2:
            faults.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) um is outside the die")
            continue
        placed += 1

    if not placed and not faults:
        faults.append("no spare instance in the DEF")
    die = "die" if design["die_points"] == 2 else f"bounding box of the {design['die_points']}-point die"
    detail = f"{placed} instances PLACED or FIXED inside the {die}"
    results.add("placement", not faults, listing(faults) if faults else detail)


def check_distance(results, design, masters, limit):
    units = design["units"]
    sums = {}
    for name, set_name, kind, master in spare_instances(design, masters):
        origin = design["components"][name][2]
        if origin is not None:
            total = sums.setdefault(set_name, [0, 0, 0])
            total[0] += origin[0]
            total[1] += origin[1]
            total[2] += 1
    centres = [(set_name, x / count, y / count) for set_name, (x, y, count) in sorted(sums.items())]

    faults = []
    distances = []
    worst = (-1.0, None, None)
    for name, (master, status, origin, orient) in design["components"].items():
        if name.startswith("spare_") or not master.startswith(REGISTER_PREFIXES):
            continue
        if origin is None:
            faults.append(f"register {plain(name)} is not placed")
            continue
        if not centres:
            continue
        x, y = origin
        distance, set_name = min((abs(x - centre_x) + abs(y - centre_y), set_name)
                                 for set_name, centre_x, centre_y in centres)
        distance /= units
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name, set_name)

    if not centres:
        faults.insert(0, "no placed spare set in the DEF")
    if not distances and not faults:
        faults.insert(0, "no register in the DEF")
    if distances:
        greatest, register, set_name = worst
        figures = (f"greatest {greatest:.1f} um (limit {limit:g} um) at {plain(register)} to {set_name}, mean "
                   f"{sum(distances) / len(distances):.1f} um over {len(distances)} flip-flops and latches, "
                   "clock gates left out")
        if greatest > limit:
            faults.insert(0, figures)
        elif faults:
            faults.append(figures)
    results.add("distance", not faults, listing(faults) if faults else figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef-dir", required=True, help="LEF folder of the ASAP7 kit")
    parser.add_argument("--spares", required=True, help="spare cell list")
    parser.add_argument("--result", required=True, help="result file")
    parser.add_argument("--used", help="record of a metal-only change, whose used_pin lines name the spare pins it took")
    arguments = parser.parse_args()

    start = time.time()
    results = Results()
    try:
        expected_sets, limit, masters, tie_low = read_spare_list(arguments.spares)
        macros = read_lef(arguments.lef_dir)
        unknown = [master for master in masters.values() if master not in macros]
        if unknown:
            raise ReadError(f"{', '.join(unknown)} of the spare list not in the kit's LEF")
        design = read_def(arguments.def_file)
        used = read_used(arguments.used)
    except (OSError, ReadError, ValueError, IndexError) as error:
        results.add("read", False, str(error))
        for target in TARGETS[1:]:
            results.add(target, False, "cannot check, since the inputs could not be read")
    else:
        results.add("read", True, f"{len(design['components'])} components and {len(design['nets'])} nets with "
                                  f"a spare pin in {os.path.basename(arguments.def_file)}, "
                                  f"{len(macros)} cells in the kit's LEF, {time.time() - start:.0f} s")
        check_count(results, design, expected_sets, masters)
        check_inputs(results, design, macros, masters, tie_low, used)
        check_outputs(results, design, macros, masters, tie_low, used)
        check_placement(results, design, macros, masters)
        check_distance(results, design, masters, limit)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)
    with open(arguments.result, "w") as stream:
        stream.write(f"# {arguments.def_file}\n")
        stream.write("\n".join(results.lines) + "\n")
        stream.write(f"checked {len(results.lines)} targets, {results.failed()} failed\n")
    return 1 if results.failed() or len(results.lines) != len(TARGETS) else 0


if __name__ == "__main__":
    sys.exit(main())
