#!/usr/bin/env python3
"""Static drop at each instance's supply terminal, from sign-off's voltage table, as points for heatmap.py.

usage: drop_points.py NET.voltage.csv SUPPLY_VOLTS OUT.csv   (SUPPLY_VOLTS 0 for a ground net)
"""
import csv
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, volts, out_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    rows = 0
    worst = 0.0
    with open(source) as handle, open(out_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["x", "y", "value"])
        for row in csv.DictReader(handle):
            drop = abs(volts - float(row["Voltage"])) * 1000.0
            worst = max(worst, drop)
            writer.writerow([row["X location"], row["Y location"], f"{drop:.3f}"])
            rows += 1
    if rows == 0:
        raise SystemExit(f"drop points: no rows in {source}")
    print(f"drop points: {rows} terminals, worst {worst:.2f} mV ({100 * worst / 700:.2f}% of 0.7 V)")


if __name__ == "__main__":
    main()
