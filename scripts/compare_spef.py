#!/usr/bin/env python3
"""Net-by-net comparison of two extractions of one layout, the first against the second."""

import argparse
import csv
import re
import statistics
import sys
from dataclasses import dataclass, field

# Scale of each unit to fF, ohm, ns and henry
C_SCALE = {"PF": 1000.0, "FF": 1.0}
R_SCALE = {"OHM": 1.0, "KOHM": 1000.0}
T_SCALE = {"NS": 1.0, "PS": 1e-3, "US": 1e3}
L_SCALE = {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
UNIT_SCALES = {"*T_UNIT": T_SCALE, "*C_UNIT": C_SCALE, "*R_UNIT": R_SCALE, "*L_UNIT": L_SCALE}

HEADER_TEXT = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")

CLOCK_NAME = re.compile(r"^(clknet_|clk$|reg_clk$|macro_clock)")
SCAN_ENABLE_NAME = re.compile(r"scan_en")
SIZE_BINS = ((1.0, "C < 1 fF"), (3.0, "1 to 3 fF"), (10.0, "3 to 10 fF"), (30.0, "10 to 30 fF"),
             (float("inf"), "30 fF and more"))


class SpefError(Exception):
    pass


@dataclass
class Net:
    total_c: float = 0.0
    ground_c: float = 0.0
    coupling_c: float = 0.0
    couplings: int = 0
    resistance: float = 0.0
    resistors: int = 0
    load_pins: set = field(default_factory=set)
    connections: set = field(default_factory=set)


@dataclass
class Spef:
    path: str
    header: dict = field(default_factory=dict)
    units: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text):
    # A triplet min:typ:max counts by its typical value
    parts = text.split(":")
    if len(parts) == 3:
        text = parts[1]
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"not a number: {text}")


def read_spef(path):
    spef = Spef(path)
    names = {}
    section = "header"
    net = None
    seen_net = False

    # A connection is INSTANCE:PIN, and a mapped name stands as *INDEX
    def name_of(token):
        base, pin = token, ""
        match = re.fullmatch(r"(\*\d+)(?::(.*))?", token)
        if match:
            if match.group(1) not in names:
                raise SpefError(f"{token} is not in the name map")
            base, pin = names[match.group(1)], match.group(2) or ""
        elif ":" in token:
            base, pin = token.rsplit(":", 1)
        return unescape(base), pin

    try:
        source = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise SpefError(str(error))
    with source:
        line_number = 0
        try:
            for line_number, line in enumerate(source, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                keyword = fields[0]

                # Header
                if section == "header" and keyword in HEADER_TEXT:
                    spef.header[keyword] = " ".join(fields[1:])
                    continue
                if section == "header" and keyword in UNIT_SCALES:
                    if len(fields) != 3:
                        raise SpefError(f"{keyword} needs a value and a unit")
                    unit = fields[2].upper()
                    if unit not in UNIT_SCALES[keyword]:
                        raise SpefError(f"unknown unit {fields[2]} in {keyword}")
                    spef.header[keyword] = f"{fields[1]} {fields[2]}"
                    spef.units[keyword] = number(fields[1]) * UNIT_SCALES[keyword][unit]
                    continue

                # Name map, ports and supplies
                if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and net is None:
                    section = keyword
                    continue
                if section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword):
                    if len(fields) != 2:
                        raise SpefError("a name map entry needs an index and a name")
                    names[keyword] = fields[1]
                    continue
                if section == "*PORTS" and not keyword.startswith("*") or \
                        section == "*PORTS" and re.fullmatch(r"\*\d+", keyword):
                    if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                        raise SpefError("a port needs a name and a direction")
                    continue
                if section in ("*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
                    continue

                # Detailed nets
                if keyword == "*D_NET":
                    if net is not None:
                        raise SpefError("*D_NET inside another net")
                    if len(fields) != 3:
                        raise SpefError("*D_NET needs a net and its capacitance")
                    name, _ = name_of(fields[1])
                    if name in spef.nets:
                        raise SpefError(f"net {name} given twice")
                    net = Net(total_c=number(fields[2]))
                    spef.nets[name] = net
                    section = "*D_NET"
                    seen_net = True
                    continue
                if net is not None and keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                    continue
                if net is not None and keyword == "*END":
                    # The header's total must be what the *CAP lines add up to, or lines were lost
                    if abs(net.total_c - net.ground_c - net.coupling_c) > 1e-3 * net.total_c + 1e-9:
                        raise SpefError(f"the *CAP lines add up to {net.ground_c + net.coupling_c:g}, "
                                        f"the *D_NET line gives {net.total_c:g}")
                    net = None
                    section = "nets"
                    continue
                if section == "*CONN" and keyword in ("*P", "*I"):
                    if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                        raise SpefError("a connection needs a pin and a direction")
                    instance, pin = name_of(fields[1])
                    net.connections.add(f"{instance}:{pin}" if keyword == "*I" else instance)
                    if keyword == "*I" and fields[2] == "I":
                        net.load_pins.add(pin)
                    continue
                if section == "*CONN" and keyword == "*N":
                    continue
                if section == "*CAP" and len(fields) == 3:
                    net.ground_c += number(fields[2])
                    continue
                if section == "*CAP" and len(fields) == 4:
                    net.coupling_c += number(fields[3])
                    net.couplings += 1
                    continue
                if section == "*RES" and len(fields) == 4:
                    net.resistance += number(fields[3])
                    net.resistors += 1
                    continue
                raise SpefError("unparsed line")
        except SpefError as error:
            raise SpefError(f"{path}:{line_number}: {error} ({line.strip()[:80]})")
        except UnicodeDecodeError:
            raise SpefError(f"{path}:{line_number + 1}: not ASCII text")

    if line_number == 0:
        raise SpefError(f"{path}: empty file")
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END, the file is cut short")
    if not seen_net:
        raise SpefError(f"{path}: no *D_NET section")
    for keyword in ("*C_UNIT", "*R_UNIT"):
        if keyword not in spef.units:
            raise SpefError(f"{path}: no {keyword} line")

    # Values in fF and ohm
    c_scale = spef.units["*C_UNIT"]
    r_scale = spef.units["*R_UNIT"]
    for item in spef.nets.values():
        item.total_c *= c_scale
        item.ground_c *= c_scale
        item.coupling_c *= c_scale
        item.resistance *= r_scale
    return spef


def net_class(name, net):
    if CLOCK_NAME.search(name) or "CLK" in net.load_pins:
        return "clock"
    if SCAN_ENABLE_NAME.search(name) or "SE" in net.load_pins:
        return "scan enable"
    return "data"


def size_bin(capacitance):
    for limit, label in SIZE_BINS:
        if capacitance < limit:
            return label
    return SIZE_BINS[-1][1]


def read_groups(path):
    groups = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if not reader.fieldnames or "net" not in reader.fieldnames or "group" not in reader.fieldnames:
            raise SpefError(f"{path}: needs net and group columns")
        for row in reader:
            name = unescape(row["net"])
            if name in groups and groups[name] != row["group"]:
                raise SpefError(f"{path}: net {name} is in groups {groups[name]} and {row['group']}")
            groups[name] = row["group"]
    if not groups:
        raise SpefError(f"{path}: no rows")
    return groups


def ratio(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


# Rows in the order given, or by net count
def summary_rows(label_of, names, first, second, order=None):
    buckets = {}
    for name in names:
        buckets.setdefault(label_of(name), []).append(name)
    rows = []
    if order is None:
        order = sorted(buckets, key=lambda item: (-len(buckets[item]), item))
    for label in order:
        if label not in buckets:
            continue
        members = buckets[label]
        c_first = sum(first.nets[name].total_c for name in members)
        c_second = sum(second.nets[name].total_c for name in members)
        r_first = sum(first.nets[name].resistance for name in members)
        r_second = sum(second.nets[name].resistance for name in members)
        c_ratios = [first.nets[name].total_c / second.nets[name].total_c
                    for name in members if second.nets[name].total_c > 0]
        r_ratios = [first.nets[name].resistance / second.nets[name].resistance
                    for name in members if second.nets[name].resistance > 0]
        couplings_first = sum(first.nets[name].couplings for name in members)
        couplings_second = sum(second.nets[name].couplings for name in members)
        rows.append((label, len(members), c_first, c_second, ratio(c_first, c_second),
                     median(c_ratios), mean(c_ratios), ratio(r_first, r_second),
                     median(r_ratios), mean(r_ratios), couplings_first, couplings_second))
    return rows


def median(values):
    return statistics.median(values) if values else float("nan")


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def print_table(title, rows):
    print(f"\n{title}")
    print(f"  {'':30s} {'nets':>6s} {'C first':>10s} {'C second':>10s} {'C tot':>6s} {'C med':>6s} "
          f"{'C mean':>6s} {'R tot':>6s} {'R med':>6s} {'R mean':>6s} {'cc first':>9s} {'cc second':>9s}")
    for row in rows:
        label, count, c_first, c_second, c_sum, c_median, c_mean, r_sum, r_median, r_mean, cc_first, cc_second = row
        print(f"  {label:30s} {count:6d} {c_first:10.1f} {c_second:10.1f} {c_sum:6.3f} {c_median:6.3f} "
              f"{c_mean:6.3f} {r_sum:6.3f} {r_median:6.3f} {r_mean:6.3f} {cc_first:9d} {cc_second:9d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="SPEF under test, the flow's")
    parser.add_argument("second", help="reference SPEF, sign-off's")
    parser.add_argument("--groups", help="CSV with net and group columns")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference of a total or median ratio from 1, in percent (default 1)")
    parser.add_argument("--largest", type=int, default=20, help="nets listed by C difference (default 20)")
    args = parser.parse_args()

    try:
        first = read_spef(args.first)
        second = read_spef(args.second)
        groups = read_groups(args.groups) if args.groups else None
    except (SpefError, OSError) as error:
        print(f"compare_spef: ERROR {error}")
        return 1

    failures = []
    print(f"first:  {args.first} ({first.header.get('*PROGRAM', '?')} {first.header.get('*VERSION', '')})")
    print(f"second: {args.second} ({second.header.get('*PROGRAM', '?')} {second.header.get('*VERSION', '')})")

    # Header
    print("\nheader")
    for keyword in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
        value_first = first.header.get(keyword, "-")
        value_second = second.header.get(keyword, "-")
        note = ""
        if value_first != value_second:
            if keyword in UNIT_SCALES and first.units.get(keyword) == second.units.get(keyword):
                note = "same scale"
            elif keyword in ("*C_UNIT", "*R_UNIT"):
                note = "differs, values normalised to fF and ohm"
            elif keyword in UNIT_SCALES:
                note = "differs, no value here uses it"
            else:
                note = "DIFFERS"
                failures.append(f"{keyword} differs")
        print(f"  {keyword:15s} {value_first:12s} {value_second:12s} {note}")

    # Nets
    common = sorted(set(first.nets) & set(second.nets))
    only_first = sorted(set(first.nets) - set(second.nets))
    only_second = sorted(set(second.nets) - set(first.nets))
    print(f"\nnets: first {len(first.nets)}, second {len(second.nets)}, in both {len(common)}")
    for label, names in (("only in first", only_first), ("only in second", only_second)):
        print(f"  {label}: {len(names)}" + (f" ({' '.join(names[:50])}{' ...' if len(names) > 50 else ''})" if names else ""))
    if only_first or only_second:
        failures.append(f"nets in one file only: {len(only_first) + len(only_second)}")
    rewired = [name for name in common if first.nets[name].connections != second.nets[name].connections]
    print(f"  in both with other connections: {len(rewired)}"
          + (f" ({' '.join(rewired[:20])}{' ...' if len(rewired) > 20 else ''})" if rewired else ""))
    if rewired:
        failures.append(f"nets that connect other pins: {len(rewired)}")
    if not common:
        print("compare_spef: ERROR no net in both files")
        return 1

    # Totals and ratios per net
    everything = summary_rows(lambda name: "all nets", common, first, second)[0]
    _, _, c_first, c_second, c_sum, c_median, c_mean, r_sum, r_median, r_mean, cc_first, cc_second = everything
    r_first = sum(first.nets[name].resistance for name in common)
    r_second = sum(second.nets[name].resistance for name in common)
    print("\ntotals over the nets in both")
    print(f"  C              {c_first:14.1f} fF {c_second:14.1f} fF  ratio {c_sum:.4f}")
    print(f"  R              {r_first:14.1f} ohm {r_second:13.1f} ohm ratio {r_sum:.4f}")
    print(f"  couplings      {cc_first:14d} {cc_second:17d}     ratio {ratio(cc_first, cc_second):.4f}")
    print("ratio first/second per net")
    print(f"  C  median {c_median:.4f}  mean {c_mean:.4f}")
    print(f"  R  median {r_median:.4f}  mean {r_mean:.4f}")
    limit = args.tolerance / 100.0
    for label, value in (("total C", c_sum), ("total R", r_sum), ("median C", c_median), ("median R", r_median)):
        if not abs(value - 1.0) <= limit:
            failures.append(f"{label} ratio {value:.4f}")

    # Breakdowns
    print("\nC and R in fF and ohm, ratios first/second: tot of the sums, med and mean of the nets' own,")
    print("cc the count of coupling capacitors")
    classes = {name: net_class(name, second.nets[name]) for name in common}
    class_order = ("data", "clock", "scan enable")
    size_order = [label for _, label in SIZE_BINS]
    print_table("by class", summary_rows(classes.get, common, first, second, class_order))
    sizes = {name: size_bin(second.nets[name].total_c) for name in common}
    print_table("by size of the second's C", summary_rows(sizes.get, common, first, second, size_order))
    print_table("by class and size", summary_rows(lambda name: f"{classes[name]}, {sizes[name]}", common, first, second,
                                                  [f"{item}, {size}" for item in class_order for size in size_order]))
    if groups is not None:
        grouped = sum(1 for name in common if name in groups)
        print(f"\ngroups from {args.groups}: {grouped} of {len(common)} nets in both files have a group")
        print_table("by net group", summary_rows(lambda name: groups.get(name, "(no group)"), common, first, second))

    # Largest differences
    largest = sorted(common, key=lambda name: -abs(first.nets[name].total_c - second.nets[name].total_c))
    print(f"\n{args.largest} largest C differences")
    print(f"  {'net':48s} {'class':12s} {'C first':>9s} {'C second':>9s} {'diff fF':>9s} {'ratio':>7s}")
    for name in largest[:args.largest]:
        value_first = first.nets[name].total_c
        value_second = second.nets[name].total_c
        print(f"  {name:48s} {classes[name]:12s} {value_first:9.2f} {value_second:9.2f} "
              f"{value_first - value_second:9.2f} {ratio(value_first, value_second):7.3f}")

    if failures:
        print(f"\ncompare_spef: FAIL ({'; '.join(failures)}; tolerance {args.tolerance:g}%)")
        return 1
    print(f"\ncompare_spef: PASS (tolerance {args.tolerance:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
