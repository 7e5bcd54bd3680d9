#!/usr/bin/env python3
"""Spacing of the plan's repeaters by net group, from the slow library and the fitted wire values.

A stage is the repeater driving a wire of length L to the next repeater's input. The cell's delay and
output slew come from its Liberty tables at the stage's load, the wire adds its Elmore delay, and the
slew at the far end adds the wire's ramp to the cell's. The input slew of a stage is the far-end slew of
the one before, iterated to a steady state.
"""
import argparse
import csv
import gzip
import math
import re
import sys


def fail(message):
    print(f"repeater spacing: {message}", file=sys.stderr)
    sys.exit(1)


def read_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pin_a = re.search(r"pin \(A\)\s*\{(.*?)\n    \}", body, re.S)
    if not pin_a:
        fail(f"{cell} has no pin A")
    capacitance = re.search(r"\bcapacitance : ([0-9.]+);", pin_a.group(1))
    if not capacitance:
        fail(f"{cell} pin A has no capacitance")
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r" \([^)]*\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
        if not match:
            fail(f"{cell} has no {kind} table")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            fail(f"{cell} {kind} table does not match its indices")
        tables[kind] = (slews, loads, rows)
    return float(capacitance.group(1)), tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((k for k in range(len(axis) - 1) if value <= axis[k + 1]), len(axis) - 2)))
        share = (value - axis[index]) / (axis[index + 1] - axis[index])
        return index, share

    i, a = bracket(slews, slew)
    j, b = bracket(loads, load)
    low = rows[i][j] + b * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + b * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + a * (high - low)


def stage(tables, input_cap, resistance, capacitance, length):
    """Delay and far-end slew of one stage in ps, with r in ohm/um and c in fF/um"""
    load = capacitance * length + input_cap
    elmore = resistance * length * (capacitance * length / 2 + input_cap) / 1000.0
    slew = 40.0
    for _ in range(30):
        delay = max(lookup(tables["cell_rise"], slew, load), lookup(tables["cell_fall"], slew, load))
        out = max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))
        far = math.sqrt(out ** 2 + (math.log(9) * elmore) ** 2)
        if abs(far - slew) < 0.01:
            break
        slew = far
    return delay + math.log(2) * elmore, far


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="BUFx5_ASAP7_75t_R")
    parser.add_argument("--groups", required=True, help="CSV of make repeater-groups, with its layers column")
    parser.add_argument("--layer-rc", required=True, help="LAYER:kohm_per_um:fF_per_um,...")
    parser.add_argument("--slew-aim", type=float, default=256.0)
    args = parser.parse_args()

    layer_rc = {}
    for item in args.layer_rc.split(","):
        try:
            layer, resistance, capacitance = item.split(":")
            layer_rc[layer] = (float(resistance) * 1000.0, float(capacitance))
        except ValueError:
            fail(f"unparsed layer value {item}")
    input_cap, tables = read_cell(args.lib, args.cell)

    lengths = {}
    with open(args.groups) as file:
        for row in csv.DictReader(file):
            if float(row["manhattan"]) < 100:
                continue
            for item in row["layers"].split():
                layer, length = item.split(":")
                if layer not in layer_rc:
                    fail(f"no wire value for {layer} (net {row['net']})")
                group = lengths.setdefault(row["group"], {})
                group[layer] = group.get(layer, 0.0) + float(length)
    if not lengths:
        fail(f"no routed net of 100 um or more in {args.groups}")

    print(f"{'group':18s} {'r ohm/um':>8s} {'c fF/um':>8s} {'optimum um':>10s} {'ps/um':>6s} {'slew ps':>7s} {'reach um':>8s}")
    for group in sorted(lengths):
        total = sum(lengths[group].values())
        resistance = sum(layer_rc[layer][0] * length for layer, length in lengths[group].items()) / total
        capacitance = sum(layer_rc[layer][1] * length for layer, length in lengths[group].items()) / total
        best = None
        reach = 0
        for length in range(40, 401, 5):
            delay, slew = stage(tables, input_cap, resistance, capacitance, length)
            if best is None or delay / length < best[1]:
                best = (length, delay / length, slew)
            if slew <= args.slew_aim:
                reach = length
        print(f"{group:18s} {resistance:8.2f} {capacitance:8.4f} {best[0]:10d} {best[1]:6.3f} {best[2]:7.1f} {reach:8d}")


if __name__ == "__main__":
    main()
