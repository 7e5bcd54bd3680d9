#!/usr/bin/env python3
"""Final cells of a level by class, against its synthesized netlist, as an RST table.

usage: cell_table.py LEVEL CLASSES.csv SYNTH.v
CLASSES.csv comes from scripts/cell_classes.tcl (zone, class, cells).
"""
import csv
import re
import sys

ORDER = ["logic", "flop", "clock_tree", "tree_buffer", "hold_buffer", "planned_repeater", "repair_buffer", "port_buffer",
         "spare", "tap", "fill"]
NAMES = {
    "logic": "logic", "flop": "flops and clock gates", "clock_tree": "clock tree",
    "tree_buffer": "scan enable tree",
    "hold_buffer": "hold buffers", "planned_repeater": "planned repeaters", "repair_buffer": "repair buffers",
    "port_buffer": "port buffers", "spare": "spare cells",
    "tap": "tap cells", "fill": "filler and decap",
}


def synthesized(path):
    count = 0
    pattern = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if pattern.match(line):
                count += 1
    if count == 0:
        raise SystemExit(f"cell table: no cell instances found in {path}")
    return count


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, classes_path, synth_path = sys.argv[1:]
    totals = {}
    with open(classes_path) as table:
        rows = list(csv.DictReader(table))
    if not rows or set(rows[0]) != {"zone", "class", "cells"}:
        raise SystemExit(f"cell table: {classes_path} has no zone, class and cells columns")
    for row in rows:
        if row["class"] not in NAMES:
            raise SystemExit(f"cell table: unknown class {row['class']} in {classes_path}")
        totals[row["class"]] = totals.get(row["class"], 0) + int(row["cells"])
    placed = sum(count for name, count in totals.items() if name not in ("tap", "fill"))
    width = max(len(name) for name in NAMES.values())
    rule = "=" * width + " " + "=" * 8
    print(f"{level}: {synthesized(synth_path):,} cells synthesized, {placed:,} placed without tap and fill")
    print()
    print(rule)
    print(f"{'class':<{width}} {'cells':>8}")
    print(rule)
    for name in ORDER:
        print(f"{NAMES[name]:<{width}} {totals.get(name, 0):>8,}")
    print(rule)


if __name__ == "__main__":
    main()
