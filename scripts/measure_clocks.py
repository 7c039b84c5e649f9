#!/usr/bin/env python3
"""Insertion delay and skew of every clock, and skew at the crossings among clk_dac, clk_h and clk_q."""

import argparse
import sys
from collections import defaultdict

from clock_tables import TableError, read_table, register_name

CONVERTER_CLOCKS = ("clk_dac", "clk_h", "clk_q")
MODE_CLOCKS = {"func": ("clk_dac", "clk_h", "clk_q", "pclk"), "shift": ("scan_clk",)}


def limit_pairs(items):
    limits = {}
    for item in items:
        clock, _, value = item.partition("=")
        try:
            limits[clock] = float(value)
        except ValueError:
            sys.exit(f"measure_clocks: limit {item!r} is not CLOCK=PS")
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables of clock_timing.tcl, one for each mode and corner")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=PS",
                        help="insertion delay limit of a clock, over the specification's")
    parser.add_argument("--skew", type=float, default=80.0, help="skew limit within a clock, ps")
    parser.add_argument("--crossing-skew", type=float, default=80.0, help="skew limit at a crossing, ps")
    parser.add_argument("--corners", default="ss,tt,ff", help="corners that every mode must have")
    arguments = parser.parse_args()
    insertion_limits = {"clk_dac": 350.0, "clk_h": 420.0, "clk_q": 420.0} | limit_pairs(arguments.insertion)

    lines = []
    failed = 0

    def report(passed, target, text):
        nonlocal failed
        word = {True: "PASS", False: "FAIL", None: "INFO"}[passed]
        failed += passed is False
        lines.append(f"{word} {target:<15} {text}")

    tables = []
    for file in arguments.tables:
        try:
            tables.append(read_table(file))
        except TableError as error:
            report(False, "table", str(error))

    # Every mode at every corner, with its clocks
    found = {(table.mode, table.corner) for table in tables}
    for mode in MODE_CLOCKS:
        for corner in arguments.corners.split(","):
            if (mode, corner) not in found:
                report(False, "table", f"no table for {mode} at {corner}")

    for table in sorted(tables, key=lambda table: (table.mode, "stf".index(table.corner[0]))):
        corner = table.corner
        for clock in MODE_CLOCKS.get(table.mode, ()):
            sinks = table.sinks.get(clock)
            if not sinks:
                report(False, "insertion", f"{clock:<8} {corner}  no registers in {table.file}")
                continue
            latest = max(sinks.values(), key=lambda sink: sink.late)
            text = f"{clock:<8} {corner}  {latest.late:6.1f} ps at {register_name(latest.pin)}"
            if clock in insertion_limits:
                limit = insertion_limits[clock]
                report(latest.late <= limit, "insertion", f"{text}, limit {limit:.0f} ps")
            else:
                report(None, "insertion", f"{text}, no limit")

            # Skew over the registers of the tree; flops ahead of the root are shown apart.
            tree = [sink for sink in sinks.values() if sink.place == "tree"]
            ahead = [sink for sink in sinks.values() if sink.place == "ahead"]
            if not tree:
                report(False, "skew", f"{clock:<8} {corner}  no registers behind the root of the tree")
                continue
            earliest = min(tree, key=lambda sink: sink.late)
            latest_tree = max(tree, key=lambda sink: sink.late)
            skew = latest_tree.late - earliest.late
            report(skew <= arguments.skew, "skew",
                   f"{clock:<8} {corner}  {skew:6.1f} ps over {len(tree)} registers, late arrivals "
                   f"{earliest.late:.1f} to {latest_tree.late:.1f} ps, limit {arguments.skew:.0f} ps")
            if ahead:
                low = min(sink.late for sink in ahead)
                high = max(sink.late for sink in ahead)
                report(None, "ahead of tree", f"{clock:<8} {corner}  {len(ahead)} registers at {low:.1f} to "
                       f"{high:.1f} ps, {earliest.late - high:.1f} ps before the earliest tree register")

        # Crossings by launch and capture clock. Scan links (SI) are captured only in shift, where every
        # register runs on scan_clk, so they are shown apart.
        crossings = defaultdict(list)
        links = []
        for path in table.paths:
            if path.launch == path.capture or path.launch not in CONVERTER_CLOCKS or path.capture not in CONVERTER_CLOCKS:
                continue
            try:
                skew = (table.arrival(path.capture, path.end_clock_pin)
                        - table.arrival(path.launch, path.start_clock_pin))
            except TableError as error:
                report(False, "crossing skew", str(error))
                continue
            kind = "reset" if path.role in ("recovery", "removal") else "data"
            (links if path.is_scan_link else crossings[(path.launch, path.capture, kind)]).append((abs(skew), skew, path))
        if table.mode == "func" and not crossings:
            report(False, "crossing skew", f"{corner}  no crossing paths in {table.file}")
        for (launch, capture, kind), entries in sorted(crossings.items()):
            magnitude, skew, path = max(entries, key=lambda entry: entry[0])
            report(magnitude <= arguments.crossing_skew, "crossing skew",
                   f"{launch}>{capture} {corner}  {skew:+6.1f} ps over {len(entries)} {kind} paths, worst "
                   f"{register_name(path.start)} to {register_name(path.end)}, limit {arguments.crossing_skew:.0f} ps")
        if links:
            magnitude, skew, path = max(links, key=lambda entry: entry[0])
            report(None, "scan links", f"{corner}  {len(links)} SI paths across converter clocks, skew up to "
                   f"{skew:+.1f} ps ({register_name(path.start)} to {register_name(path.end)})")

    print("\n".join(lines))
    print(f"{len(lines)} lines, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
