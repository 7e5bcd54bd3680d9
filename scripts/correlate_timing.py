#!/usr/bin/env python3
"""Slack of the worst endpoints in the layout flow's timing against sign-off's, all of them or the port ends."""

import argparse
import math
import os
import re
import sys

# Check, corner of sign-off's report and the delay kind of its slack rows
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
FLOW_HEADER = ["check", "corner", "source", "slack_ps", "endpoint"]


class TimingError(Exception):
    pass


def read_signoff(path, delay, starts=None):
    """Worst slack in ps of every endpoint of one delay kind, and into starts the startpoint of its worst row"""
    slacks = {}
    worst = None
    ended = False
    try:
        source = open(path)
    except OSError as error:
        raise TimingError(str(error))
    with source:
        for line_number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if ended:
                raise TimingError(f"{where}: a line after the end row")
            if not re.fullmatch(r"[a-z_]+", fields[0]):
                raise TimingError(f"{where}: unparsed line: {line.strip()[:80]}")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == delay:
                worst = parse_float(fields[2], where) * 1000.0
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                    raise TimingError(f"{where}: unparsed slack row: {line.strip()[:80]}")
                if fields[1] != delay:
                    continue
                slack = parse_float(fields[4], where) * 1000.0
                endpoint = fields[5]
                if starts is not None and not fields[6]:
                    raise TimingError(f"{where}: slack row without a startpoint: {line.strip()[:80]}")
                if endpoint not in slacks or slack < slacks[endpoint]:
                    slacks[endpoint] = slack
                    if starts is not None:
                        starts[endpoint] = fields[6]
    if not ended:
        raise TimingError(f"{path}: no end row, the file is cut short")
    if not slacks:
        raise TimingError(f"{path}: no {delay} slack rows")
    if worst is None:
        raise TimingError(f"{path}: no worst {delay} row")
    # The least slack read must be the report's own worst, or rows were missed
    if abs(min(slacks.values()) - worst) > 0.001:
        raise TimingError(f"{path}: least {delay} slack read is {min(slacks.values()):.3f} ps, "
                          f"the worst row gives {worst:.3f} ps")
    return slacks


# Kinds of port end, each compared in lists of its own: an output port has no '/' in its name
PORT_KINDS = (("outputs", "output ends"), ("inputs", "ends from inputs"))


def port_kind(endpoint):
    return "outputs" if "/" not in endpoint else "inputs"


def port_ends(slacks, starts):
    """Endpoints that are output ports or whose worst path starts at an input port (names without a '/')"""
    return {endpoint: slack for endpoint, slack in slacks.items()
            if "/" not in endpoint or "/" not in starts[endpoint]}


def of_kind(slacks, kind):
    return {endpoint: slack for endpoint, slack in slacks.items() if port_kind(endpoint) == kind}


def parse_float(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TimingError(f"{where}: not a number: {text}")
    if not math.isfinite(value):
        raise TimingError(f"{where}: not a finite number: {text}")
    return value


def read_flow(path):
    """Flow's worst endpoints and its slack of listed endpoints, by check"""
    worst = {check: {} for check, _, _ in CHECKS}
    listed = {check: {} for check, _, _ in CHECKS}
    corners = {check: corner for check, corner, _ in CHECKS}
    try:
        source = open(path)
    except OSError as error:
        raise TimingError(str(error))
    with source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != FLOW_HEADER:
        raise TimingError(f"{path}: empty, or its first line is not the header {' '.join(FLOW_HEADER)}")
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in corners or fields[1] != corners[fields[0]] \
                or fields[2] not in ("flow_worst", "listed"):
            raise TimingError(f"{where}: unparsed line: {line[:80]}")
        check, _, source_name, slack_text, endpoint = fields
        slack = None if slack_text == "none" and source_name == "listed" else parse_float(slack_text, where)
        (worst if source_name == "flow_worst" else listed)[check][endpoint] = slack
    return worst, listed


def compare(check, corner, count, tolerance, flow_worst, flow_listed, signoff, signoff_all=None, noun="endpoints"):
    """Prints both tables of one check; returns the largest difference, its endpoint and the problems found.
    The flow's ends are looked up in signoff_all where given, sign-off's own list comes from signoff."""
    problems = []
    differences = []
    lookup = signoff if signoff_all is None else signoff_all
    flow_order = sorted(flow_worst, key=flow_worst.get)[:count]
    signoff_order = sorted(signoff, key=signoff.get)[:count]
    width = max(len(endpoint) for endpoint in flow_order + signoff_order + ["endpoint"])

    def row(endpoint, flow, reference):
        if flow is None or reference is None:
            print(f"  {endpoint:{width}s} {fmt(flow):>9s} {fmt(reference):>9s} {'missing':>9s}")
            return
        difference = flow - reference
        differences.append((abs(difference), endpoint))
        mark = " *" if abs(difference) > tolerance else ""
        print(f"  {endpoint:{width}s} {flow:9.2f} {reference:9.2f} {difference:+9.2f}{mark}")

    if len(flow_order) < min(count, len(signoff)):
        problems.append(f"{check}: the flow's list holds {len(flow_order)} {noun}, fewer than {count}")
    print(f"\n{check} at {corner}, the flow's {len(flow_order)} worst {noun} (ps)")
    print(f"  {'endpoint':{width}s} {'flow':>9s} {'sign-off':>9s} {'diff':>9s}")
    for endpoint in flow_order:
        reference = lookup.get(endpoint)
        if reference is None:
            problems.append(f"{check}: {endpoint} is not in sign-off's report")
        row(endpoint, flow_worst[endpoint], reference)

    print(f"\n{check} at {corner}, sign-off's {len(signoff_order)} worst {noun} (ps)")
    print(f"  {'endpoint':{width}s} {'flow':>9s} {'sign-off':>9s} {'diff':>9s}")
    for endpoint in signoff_order:
        flow = flow_listed.get(endpoint, flow_worst.get(endpoint))
        if flow is None:
            problems.append(f"{check}: the flow gives no slack for {endpoint}")
        row(endpoint, flow, signoff[endpoint])

    largest, largest_endpoint = max(differences) if differences else (float("nan"), None)
    return largest, largest_endpoint, problems


def fmt(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build-root", default=os.environ.get("BUILD_ROOT", "build"))
    parser.add_argument("--flow", help="the flow's endpoint TSV (default BUILD_ROOT/LEVEL/reports/final_endpoints.tsv, "
                        "with --ports BUILD_ROOT/LEVEL/reports/port_endpoints_MODE.tsv); {mode} stands for the mode")
    parser.add_argument("--signoff", help="sign-off's timing folder of the mode (default BUILD_ROOT/signoff/LEVEL/timing/MODE); "
                        "{mode} stands for the mode")
    parser.add_argument("--ports", action="store_true",
                        help="compare the port ends alone: output ports, and ends whose worst path starts at an input port")
    parser.add_argument("--mode", action="append", choices=("func", "shift"),
                        help="mode of sign-off's timing, repeated for several with --ports (default func)")
    parser.add_argument("-n", "--count", type=int, default=50)
    parser.add_argument("--tolerance", type=float, default=10.0, help="in ps (default 10)")
    parser.add_argument("--write-list", metavar="FILE",
                        help="only write sign-off's worst endpoints to FILE, for the layout tool to time")
    args = parser.parse_args()
    modes = args.mode or ["func"]
    if len(modes) != len(set(modes)):
        parser.error("a mode is given twice")
    if len(modes) > 1 and (not args.ports or args.write_list):
        parser.error("several modes are compared only with --ports and without --write-list")
    if args.ports:
        return compare_ports(args, modes)
    return compare_all(args, modes[0])


def compare_all(args, mode):
    flow_path = args.flow or f"{args.build_root}/{args.level}/reports/final_endpoints.tsv"
    signoff_dir = (args.signoff or f"{args.build_root}/signoff/{args.level}/timing/{{mode}}").format(mode=mode)

    try:
        signoff = {check: read_signoff(f"{signoff_dir}/{corner}/sta.tsv", delay) for check, corner, delay in CHECKS}
        if args.write_list:
            with open(args.write_list, "w") as out:
                for check, _, _ in CHECKS:
                    for endpoint in sorted(signoff[check], key=signoff[check].get)[:args.count]:
                        out.write(f"{check}\t{endpoint}\n")
            print(f"correlate timing: sign-off's {args.count} worst setup and hold endpoints in {args.write_list}")
            return 0
        flow_worst, flow_listed = read_flow(flow_path)
    except (TimingError, OSError) as error:
        print(f"correlate timing: ERROR {error}")
        return 1

    print(f"flow:     {flow_path}")
    print(f"sign-off: {signoff_dir}/{{SS,FF}}/sta.tsv")
    print(f"flow minus sign-off, tolerance {args.tolerance:g} ps, * beyond it")
    problems = []
    results = []
    for check, corner, _ in CHECKS:
        largest, _, found = compare(check, corner, args.count, args.tolerance,
                                    flow_worst[check], flow_listed[check], signoff[check])
        problems += found
        results.append((check, corner, largest))

    print()
    for check, corner, largest in results:
        verdict = "PASS" if largest <= args.tolerance else "FAIL"
        print(f"{check} at {corner}: largest difference {largest:.2f} ps, {verdict}")
        if verdict == "FAIL":
            problems.append(f"{check}: {largest:.2f} ps beyond {args.tolerance:g} ps")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"correlate timing {args.level}: FAIL")
        return 1
    print(f"correlate timing {args.level}: PASS")
    return 0


def compare_ports(args, modes):
    """Port ends of every mode; sign-off's whole report stays the reference for the flow's own list,
    since an end that starts at a port in one timer can start at a register in the other"""
    signoff = {}
    flow = {}
    paths = {}
    try:
        for mode in modes:
            flow_path = (args.flow or f"{args.build_root}/{args.level}/reports/port_endpoints_{{mode}}.tsv").format(mode=mode)
            signoff_dir = (args.signoff or f"{args.build_root}/signoff/{args.level}/timing/{{mode}}").format(mode=mode)
            paths[mode] = (flow_path, signoff_dir)
            for check, corner, delay in CHECKS:
                starts = {}
                slacks = read_signoff(f"{signoff_dir}/{corner}/sta.tsv", delay, starts)
                ports = port_ends(slacks, starts)
                for kind, noun in PORT_KINDS:
                    if not of_kind(ports, kind):
                        raise TimingError(f"{signoff_dir}/{corner}/sta.tsv: no {delay} slack row of the {noun}")
                signoff[mode, check] = (slacks, ports)
        if args.write_list:
            with open(args.write_list, "w") as out:
                for check, _, _ in CHECKS:
                    for kind, _ in PORT_KINDS:
                        ports = of_kind(signoff[modes[0], check][1], kind)
                        for endpoint in sorted(ports, key=ports.get)[:args.count]:
                            out.write(f"{check}\t{endpoint}\n")
            print(f"correlate ports: sign-off's {args.count} worst setup and hold ends of outputs and of inputs "
                  f"in {modes[0]} in {args.write_list}")
            return 0
        for mode in modes:
            flow[mode] = read_flow(paths[mode][0])
    except (TimingError, OSError) as error:
        print(f"correlate ports: ERROR {error}")
        return 1

    print(f"Port ends of {args.level}: outputs, and ends whose worst path starts at an input")
    print(f"flow minus sign-off, tolerance {args.tolerance:g} ps, * beyond it")
    problems = []
    results = []
    for mode in modes:
        flow_path, signoff_dir = paths[mode]
        flow_worst, flow_listed = flow[mode]
        print(f"\n== {mode}")
        print(f"flow:     {flow_path}")
        print(f"sign-off: {signoff_dir}/{{SS,FF}}/sta.tsv")
        for check, corner, _ in CHECKS:
            slacks, ports = signoff[mode, check]
            kinds = []
            for kind, noun in PORT_KINDS:
                largest, endpoint, found = compare(check, corner, args.count, args.tolerance,
                                                   of_kind(flow_worst[check], kind), flow_listed[check],
                                                   of_kind(ports, kind), slacks, noun)
                problems += [f"{mode} {problem}" for problem in found]
                kinds.append((noun, largest, endpoint))
            results.append((mode, check, corner, kinds))

    print()
    for mode, check, corner, kinds in results:
        values = [value for _, value, _ in kinds]
        largest = float("nan") if any(math.isnan(value) for value in values) else max(values)
        verdict = "PASS" if largest <= args.tolerance else "FAIL"
        parts = ", ".join(f"{noun} {value:.2f} ps ({endpoint or 'none compared'})" for noun, value, endpoint in kinds)
        print(f"{mode} {check} at {corner}: largest difference {largest:.2f} ps, {verdict}; {parts}")
        if verdict == "FAIL":
            problems.append(f"{mode} {check}: {largest:.2f} ps beyond {args.tolerance:g} ps")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"correlate ports {args.level}: FAIL")
        return 1
    print(f"correlate ports {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
