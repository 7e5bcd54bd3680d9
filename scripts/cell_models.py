#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 cells, from the slow-corner Liberty, for the netlist simulations."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

KINDS = (
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
)
FLAVORS = ("RVT", "LVT", "SLVT")
CLOCK_GATE_MODEL = "models/ICGx1_ASAP7_75t_R.v"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"


def liberty_files():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in FLAVORS:
        for kind, date, suffix in KINDS:
            files.append(os.path.join(lib_dir, f"asap7sc7p5t_{kind}_{flavor}_SS_nldm_{date}{suffix}"))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("cell models: missing Liberty " + " ".join(missing))
    return files


def clock_gate_names(files):
    names = []
    for name in files:
        if "_SEQ_" not in name:
            continue
        with open(name) as liberty:
            names += re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", liberty.read(), re.M)
    return sorted(set(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    files = liberty_files()
    digest = hashlib.sha256(("\n".join(files) + open(CLOCK_GATE_MODEL).read()).encode()).hexdigest()
    stamp = args.out + ".stamp"
    if os.path.isfile(args.out) and os.path.isfile(stamp) and open(stamp).read() == digest:
        return 0

    # Liberty functions to Verilog, in build/ only because the models are derived from the kit
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    liberty_part = args.out + ".liberty.v"
    script = "".join(f"read_liberty -ignore_miss_func {name}\n" for name in files)
    script += f"write_verilog -noattr {liberty_part}\n"
    result = subprocess.run([args.yosys, "-q", "-p", script.replace("\n", "; ")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(liberty_part):
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("cell models: Yosys failed on the Liberty")

    # Yosys leaves out the integrated clock gates, whose function is a state table, so every ICG
    # master becomes a thin module around the project's own model of ICGx1.
    gates = clock_gate_names(files)
    if CLOCK_GATE_CELL not in gates:
        sys.exit(f"cell models: {CLOCK_GATE_CELL} is not in the Liberty")
    with open(args.out, "w") as out:
        out.write(open(liberty_part).read())
        out.write(open(CLOCK_GATE_MODEL).read())
        for name in gates:
            if name == CLOCK_GATE_CELL:
                continue
            out.write(f"\nmodule {name} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                      f"  {CLOCK_GATE_CELL} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                      "endmodule\n")
    os.remove(liberty_part)
    with open(stamp, "w") as out:
        out.write(digest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
