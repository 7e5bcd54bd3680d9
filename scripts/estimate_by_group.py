#!/usr/bin/env python3
"""Wire estimates against the extraction by net group of the repeater plan, and per-layer values fitted
to the extraction."""

import argparse
import csv
import os
import re
import statistics
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_spef import SpefError, read_spef, unescape  # noqa: E402

LAYERS = [f"M{index}" for index in range(1, 10)]
VIAS = [f"V{index}" for index in range(1, 10)]
FIT_LAYERS = [f"M{index}" for index in range(1, 8)]
FIT_VIAS = [f"V{index}" for index in range(1, 8)]


class EstimateError(Exception):
    pass


def read_nets(path):
    nets = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        needed = ["net", "group", "sig_type"] + [f"{layer}_um" for layer in LAYERS] + [f"{via}_count" for via in VIAS]
        if not reader.fieldnames or any(column not in reader.fieldnames for column in needed):
            raise EstimateError(f"{path}: needs the columns {' '.join(needed)}")
        for line_number, row in enumerate(reader, 2):
            try:
                lengths = {layer: float(row[f"{layer}_um"]) for layer in LAYERS}
                vias = {via: int(row[f"{via}_count"]) for via in VIAS}
            except (TypeError, ValueError):
                raise EstimateError(f"{path}:{line_number}: unparsed row")
            nets[unescape(row["net"])] = {"group": row["group"], "type": row["sig_type"], "lengths": lengths, "vias": vias}
    if not nets:
        raise EstimateError(f"{path}: no nets")
    return nets


def read_set_rc(path):
    """Per-layer, via and wire values of the platform's script, in fF/um, ohm/um and ohm"""
    layers, vias, wires = {}, {}, {}
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (float(options["-capacitance"]), 1000.0 * float(options["-resistance"]))
            elif words[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = 1000.0 * float(options["-resistance"])
            elif words[0] == "set_wire_rc" and len(words) >= 2 and words[1] in ("-signal", "-clock"):
                options = dict(zip(words[2::2], words[3::2]))
                wires[words[1][1:]] = (float(options["-capacitance"]), 1000.0 * float(options["-resistance"]))
            else:
                raise EstimateError(f"{path}: unparsed line: {line}")
    if not layers:
        raise EstimateError(f"{path}: no set_layer_rc -layer lines")
    return layers, vias, wires


def layer_estimate(net, layers, vias):
    """C and R that the per-layer values give for the routed lengths and vias"""
    capacitance = sum(net["lengths"][layer] * layers.get(layer, (0.0, 0.0))[0] for layer in LAYERS)
    resistance = sum(net["lengths"][layer] * layers.get(layer, (0.0, 0.0))[1] for layer in LAYERS)
    resistance += sum(count * vias.get(via, 0.0) for via, count in net["vias"].items())
    return capacitance, resistance


def ratio(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


def median(values):
    return statistics.median(values) if values else float("nan")


def fit(names, nets, extraction, quantity, with_vias):
    """Least squares of each net's extracted C or R over its lengths by layer, and its vias"""
    columns = [("lengths", layer) for layer in FIT_LAYERS] + ([("vias", via) for via in FIT_VIAS] if with_vias else [])
    used = [column for column in columns
            if sum(1 for name in names if nets[name][column[0]][column[1]] > 0) >= 20]
    matrix = numpy.array([[nets[name][kind][key] for kind, key in used] for name in names], dtype=float)
    target = numpy.array([getattr(extraction.nets[name], quantity) for name in names])
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(used):
        raise EstimateError(f"the {quantity} fit is rank {rank} of {len(used)} columns")
    predicted = matrix @ solution
    residual = target - predicted
    total = numpy.sum((target - target.mean()) ** 2)
    quality = 1.0 - numpy.sum(residual ** 2) / total if total else float("nan")
    relative = numpy.median(numpy.abs(residual[target > 0] / target[target > 0]))
    return dict(zip((key for _, key in used), solution)), quality, relative


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="nets.csv of scripts/estimate_by_group.tcl")
    parser.add_argument("--extraction", required=True, help="SPEF of the extraction")
    parser.add_argument("--placement", required=True, help="SPEF of the placement estimate")
    parser.add_argument("--global-routing", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--set-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl"),
                        help="the platform's wire values (default FLOW_HOME/platforms/asap7/setRC.tcl)")
    args = parser.parse_args()

    try:
        nets = read_nets(args.nets)
        layers, vias, wires = read_set_rc(args.set_rc)
        extraction = read_spef(args.extraction)
        estimates = {"placement": read_spef(args.placement), "global route": read_spef(args.global_routing)}
    except (EstimateError, SpefError, OSError, KeyError, ValueError) as error:
        print(f"estimate by group: ERROR {error}")
        return 1

    # Nets with a routed wire and an extraction
    routed = [name for name, net in nets.items() if sum(net["lengths"].values()) > 0]
    missing = [name for name in routed if name not in extraction.nets]
    if missing:
        print(f"estimate by group: ERROR routed nets missing from the extraction: {len(missing)}, "
              f"for example {missing[0]}; the SPEF is of another layout")
        return 1
    unknown = [name for name in extraction.nets if name not in nets]
    if unknown:
        print(f"estimate by group: ERROR extracted nets missing from {args.nets}: {len(unknown)}, "
              f"for example {unknown[0]}; the file is cut short or of another layout")
        return 1
    print(f"nets: {len(nets)} in the layout, {len(routed)} routed; extraction {args.extraction}")

    # An estimate counts for a net only where it connects the same pins as the extraction's, since a net
    # of an earlier stage can keep its name through a later repair that splits it
    usable = {}
    for label, estimate in estimates.items():
        found = [name for name in routed if name in estimate.nets]
        usable[label] = {name for name in found if estimate.nets[name].connections == extraction.nets[name].connections}
        print(f"  {label} estimate: {len(found)} of the routed nets, {len(usable[label])} of them with the same pins "
              f"({estimate.path})")

    groups = {}
    for name in routed:
        groups.setdefault(nets[name]["group"], []).append(name)
    order = sorted(groups, key=lambda group: -sum(sum(nets[name]["lengths"].values()) for name in groups[group]))

    # Routed length by layer
    shown = [layer for layer in LAYERS if any(nets[name]["lengths"][layer] for name in routed)]
    print("\nrouted length by group and layer (um, and the share of each layer in %)")
    print(f"  {'group':18s} {'nets':>6s} {'length':>9s} {'mean':>7s} " + " ".join(f"{layer:>5s}" for layer in shown))
    for group in order + ["all"]:
        members = routed if group == "all" else groups[group]
        per_layer = {layer: sum(nets[name]["lengths"][layer] for name in members) for layer in shown}
        total = sum(per_layer.values())
        print(f"  {group:18s} {len(members):6d} {total:9.0f} {total / len(members):7.1f} "
              + " ".join(f"{100.0 * per_layer[layer] / total:5.1f}" for layer in shown))

    # C and R per routed um
    # Each estimate is set against the extraction over the nets that both hold.
    print("\nC and R per routed um by group: the extraction, each estimate, and estimate/extraction over the same nets")
    print("(layers: the set_layer_rc values on the routed lengths, with the via values on the vias)")
    kinds = ("placement", "global route", "layers")
    for quantity, unit, attribute in (("C", "fF/um", "total_c"), ("R", "ohm/um", "resistance")):
        print(f"\n  {quantity} ({unit}) {'':12s} {'extracted':>9s} " + " ".join(f"{kind:>12s} {'ratio':>6s} {'median':>6s}" for kind in kinds))
        for group in order + ["all"]:
            members = routed if group == "all" else groups[group]
            length = sum(sum(nets[name]["lengths"].values()) for name in members)
            extracted = sum(getattr(extraction.nets[name], attribute) for name in members)
            cells = []
            for kind in kinds:
                values = {}
                for name in members:
                    if kind == "layers":
                        capacitance, resistance = layer_estimate(nets[name], layers, vias)
                        values[name] = capacitance if quantity == "C" else resistance
                    elif name in usable[kind]:
                        values[name] = getattr(estimates[kind].nets[name], attribute)
                subset_length = sum(sum(nets[name]["lengths"].values()) for name in values)
                subset_extracted = sum(getattr(extraction.nets[name], attribute) for name in values)
                per_net = [value / getattr(extraction.nets[name], attribute) for name, value in values.items()
                           if getattr(extraction.nets[name], attribute) > 0]
                cells.append(f"{ratio(sum(values.values()), subset_length):12.4f} "
                             f"{ratio(sum(values.values()), subset_extracted):6.3f} {median(per_net):6.3f}")
            print(f"  {group:20s} {ratio(extracted, length):9.4f} " + " ".join(cells))

    # Per-layer fit
    print("\nper-layer values fitted to the extraction by least squares over the nets' routed lengths and vias,")
    print("beside the platform's set_layer_rc (C in fF/um, R in ohm/um, a via's R in ohm). The script gives them in the")
    print(f"libraries' units, fF/um and kohm/um, from {args.set_rc}")
    classes = (("signal nets", [name for name in routed if nets[name]["group"] != "clock"]),
               ("clock nets", [name for name in routed if nets[name]["group"] == "clock"]))
    for label, members in classes:
        try:
            c_fit, c_quality, c_relative = fit(members, nets, extraction, "total_c", False)
            r_fit, r_quality, r_relative = fit(members, nets, extraction, "resistance", True)
        except (EstimateError, numpy.linalg.LinAlgError) as error:
            print(f"estimate by group: ERROR {label}: {error}")
            return 1
        print(f"\n  {label}: {len(members)} nets; C fit R2 {c_quality:.4f}, median error {100 * c_relative:.1f}%; "
              f"R fit R2 {r_quality:.4f}, median error {100 * r_relative:.1f}%")
        print(f"  {'layer':6s} {'length um':>10s} {'C fit':>8s} {'C setRC':>8s} {'ratio':>6s} {'R fit':>8s} {'R setRC':>8s} {'ratio':>6s}")
        for layer in FIT_LAYERS:
            length = sum(nets[name]["lengths"][layer] for name in members)
            if layer not in c_fit:
                print(f"  {layer:6s} {length:10.0f}   too few nets with wire on this layer to fit")
                continue
            set_c, set_r = layers.get(layer, (float("nan"), float("nan")))
            fitted_c = c_fit.get(layer, float("nan"))
            fitted_r = r_fit.get(layer, float("nan"))
            print(f"  {layer:6s} {length:10.0f} {fitted_c:8.4f} {set_c:8.4f} {ratio(fitted_c, set_c):6.3f} "
                  f"{fitted_r:8.2f} {set_r:8.2f} {ratio(fitted_r, set_r):6.3f}")
        for via in FIT_VIAS:
            count = sum(nets[name]["vias"][via] for name in members)
            if via not in r_fit:
                continue
            set_r = vias.get(via, float("nan"))
            print(f"  {via:6s} {count:10d} {'':8s} {'':8s} {'':6s} "
                  f"{r_fit[via]:8.2f} {set_r:8.2f} {ratio(r_fit[via], set_r):6.3f}")
    for kind, (capacitance, resistance) in sorted(wires.items()):
        print(f"\n  set_wire_rc -{kind}: C {capacitance:.4f} fF/um, R {resistance:.2f} ohm/um")
    print("  (a via's row gives its count and its fitted R in ohm)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
