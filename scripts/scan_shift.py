#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a level's netlist and checks what comes out."""

import argparse
import os
import random
import re
import subprocess
import sys

PARTITIONS = ("mask_slice", "fragment_writer")

# Top scan bits of each partition instance (level, first bit, chains)
TOP_SCAN_BITS = (
    ("mask_slice", 0, 6),
    ("mask_slice", 6, 6),
    ("mask_slice", 12, 6),
    ("mask_slice", 18, 6),
    ("fragment_writer", 24, 9),
)

# Bits shifted beyond the longest chain, which every chain must return unchanged
MARGIN = 96
SEED = 1


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def netlist_of(level, build):
    final = os.path.join(build, level, "final", f"{level}.v")
    placed = os.path.join(build, level, "db", "5_place.v")
    for name in (final, placed):
        if os.path.isfile(name):
            return name
    fail(f"no netlist of {level} (neither {final} nor {placed})")


def read_chains(level, build):
    report = os.path.join(build, level, "reports", "scan_chains.rpt")
    if not os.path.isfile(report):
        fail(f"no chain report {report}")
    chains = []
    with open(report) as lines:
        header = next(lines, "").split()
        if header[:6] != ["chain", "domain", "flops", "scan_in", "scan_out", "first"]:
            fail(f"{report}: unexpected header {' '.join(header)}")
        for line in lines:
            if not line.strip():
                continue
            match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+\{?scan_in\[(\d+)\]\}?\s+\{?scan_out\[(\d+)\]\}?\s", line)
            if not match:
                fail(f"{report}: unparsed line: {line.strip()}")
            chain, domain, length, bit_in, bit_out = match.groups()
            if bit_in != bit_out:
                fail(f"{report}: chain {chain} runs from scan_in[{bit_in}] to scan_out[{bit_out}]")
            chains.append({"bit": int(bit_in), "length": int(length), "domain": domain,
                           "name": f"{level} chain {chain}"})
    if not chains:
        fail(f"{report} lists no chain")
    return chains


def read_ports(netlist, module):
    """Direction and width of each port of the module, from its declarations."""
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text[start.end():end], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        fail(f"no ports found for {module} in {netlist}")
    return ports


def expected_chains(level, build):
    chains = read_chains(level, build)
    if level == "rop_backend":
        for partition, first_bit, count in TOP_SCAN_BITS:
            inner = read_chains(partition, build)
            if len(inner) != count:
                fail(f"{partition} has {len(inner)} chains, the top's scan bits expect {count}")
            for chain in inner:
                chains.append(dict(chain, bit=first_bit + chain["bit"],
                                   name=f"{chain['name']} at scan_in[{first_bit + chain['bit']}]"))
    return sorted(chains, key=lambda chain: chain["bit"])


def write_bench(path, level, ports, width, cycles, pattern_file):
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if direction == "output":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name in ("clk", "reg_clk"):
            value = "clock"
        elif name == "scan_in":
            value = "scan_in"
        elif name in ("scan_en", "test_mode", "rst_n", "reg_rst_n"):
            value = "1'b1"
        else:
            value = f"{port_width}'d0"
        connections.append(f".{name}({value})")
    with open(path, "w") as bench:
        bench.write(f"""// Written by scripts/scan_shift.py for {level}
`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {level} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $display("OUT %0d %b", cycle, scan_out);
    end
    $display("DONE");
    $finish;
  end
endmodule
""")


def observed_shift(outputs, pattern, bit, cycles):
    """Delay and inversion that explain the whole output of one chain, if any."""
    for delay in range(1, cycles - MARGIN + 1):
        for invert in (0, 1):
            if all(outputs[cycle][bit] == str(pattern[cycle - delay + 1][bit] ^ invert)
                   for cycle in range(delay - 1, cycles)):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=PARTITIONS + ("rop_backend",))
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="netlist of the level, instead of the final or placed one")
    parser.add_argument("--out", help="work folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--models", default="build/checks/cells/asap7_cells.v")
    parser.add_argument("--compiler", default="iverilog")
    parser.add_argument("--runner", default="vvp")
    args = parser.parse_args()

    out = args.out or os.path.join(args.build, "checks", f"scan_{args.level}")
    os.makedirs(out, exist_ok=True)
    netlist = args.netlist or netlist_of(args.level, args.build)
    netlists = [netlist]
    if args.level == "rop_backend":
        netlists += [netlist_of(partition, args.build) for partition in PARTITIONS]
    for name in netlists:
        print(f"scan shift: netlist {name}")

    chains = expected_chains(args.level, args.build)
    ports = read_ports(netlist, args.level)
    for name in ("scan_in", "scan_out", "scan_en", "clk"):
        if name not in ports:
            fail(f"{args.level} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
    bits = [chain["bit"] for chain in chains]
    unused = sorted(set(range(width)) - set(bits))
    if unused or len(bits) != len(set(bits)) or max(bits) >= width:
        fail(f"the chain reports do not cover scan_in[{width - 1}:0] once each (bits without a chain: {unused})")

    # Pattern and bench
    cycles = max(chain["length"] for chain in chains) + MARGIN
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(out, "pattern.mem"))
    with open(pattern_file, "w") as mem:
        for row in pattern:
            mem.write("".join(str(row[bit]) for bit in reversed(range(width))) + "\n")
    bench = os.path.join(out, "bench.v")
    write_bench(bench, args.level, ports, width, cycles, pattern_file)

    # Simulation
    models = [args.models] + sorted(os.path.join("models", name) for name in os.listdir("models")
                                    if name.endswith(".v") and not name.startswith("ICG"))
    executable = os.path.join(out, "shift.vvp")
    compile_log = os.path.join(out, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run([args.compiler, "-g2012", "-s", "scan_shift_tb", "-o", executable, bench]
                                + netlists + models, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the netlist did not compile (log {compile_log})")
    run_log = os.path.join(out, "run.log")
    with open(run_log, "w") as log:
        status = subprocess.run([args.runner, "-n", executable], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the simulation ended with status {status} (log {run_log})")

    # Every chain against its length and parity
    outputs = {}
    done = False
    for line in open(run_log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields == ["DONE"]:
            done = True
    if not done or len(outputs) != cycles or any(len(value) != width for value in outputs.values()):
        fail(f"the simulation gave {len(outputs)} of {cycles} cycles (log {run_log})")

    # The kit's scan flop has only QN, so a chain of odd length returns the complement.
    failed = 0
    for chain in chains:
        bit, length = chain["bit"], chain["length"]
        invert = length % 2
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if outputs[cycle][bit] != str(pattern[cycle - length + 1][bit] ^ invert)]
        label = f"scan_in[{bit}] {chain['domain']} {length} flops ({chain['name']})"
        if not wrong:
            print(f"pass  {label}")
            continue
        failed += 1
        found = observed_shift(outputs, pattern, bit, cycles)
        if found:
            seen = f"it shifts by {found[0]}{' inverted' if found[1] else ''} instead"
        else:
            seen = "no shift explains its output"
        print(f"FAIL  {label}: {len(wrong)} of {cycles - length + 1} bits wrong from cycle {wrong[0]}, {seen}")

    print(f"scan shift {args.level}: {len(chains) - failed} of {len(chains)} chains flush, "
          f"{cycles} cycles from an unknown start")
    if failed:
        print("scan shift: FAIL")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
