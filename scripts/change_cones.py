#!/usr/bin/env python3
"""Registers whose fan-in differs between two synthesized netlists of a level.

usage: change_cones.py BASE.v NEW.v OUT.txt

For every register of the new netlist, the leaves of its D cone (register outputs, block pins and
ports) are traced through the combinational cells and compared by register name with the base
netlist's. OUT lists each new register, each removed one, and each register whose set of leaves
changed. It fails when the two netlists do not differ at all.

Only the sets of leaves are compared, so a change of function or polarity over the same leaves
does not show, nor does a change that reaches a clock-gate enable, a macro input or an output
port without passing a register's D pin. Sign-off's equivalence check covers those.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance.lstrip("\\"))


def read_netlist(path):
    text = open(path).read()
    body = text.split("endmodule")[0]
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in match.group(1).split(","):
            ports.add(name.strip())
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net
        cells[name.strip()] = (cell, connections)
    if not cells:
        sys.exit(f"change_cones: no cells read from {path}")
    drivers = {}
    for name, (cell, pins) in cells.items():
        if cell.endswith("_ASAP7_75t_R") or cell.endswith("_ASAP7_75t_L") or cell.endswith("_ASAP7_75t_SL"):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
    blocks = {}
    for name, (cell, pins) in cells.items():
        if "_ASAP7_75t_" in cell:
            continue
        for pin, net in pins.items():
            if net not in drivers:
                blocks.setdefault(net, f"{name.lstrip(chr(92))}/{pin}")
    return cells, drivers, blocks, ports


def cone_leaves(netlist, register):
    cells, drivers, blocks, ports = netlist
    cell, pins = cells[register]
    leaves = set()
    pending = [pins["D"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        base = re.sub(r"\[\d+\]$", "", net)
        if net in drivers:
            name, pin = drivers[net]
            driver_cell, driver_pins = cells[name]
            if REGISTER.match(driver_cell):
                leaves.add(register_name(name))
            else:
                pending.extend(n for p, n in driver_pins.items() if p not in OUTPUT_PINS)
        elif net in blocks:
            leaves.add(blocks[net])
        elif net in ports or base in ports:
            leaves.add(f"port {net}")
        elif net.startswith("1'b"):
            leaves.add(f"constant {net}")
        else:
            sys.exit(f"change_cones: net {net} in the cone of {register} has no driver")
    return leaves


def registers(netlist):
    cells = netlist[0]
    return {register_name(name): name for name, (cell, pins) in cells.items() if REGISTER.match(cell) and "D" in pins}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = read_netlist(sys.argv[1])
    new = read_netlist(sys.argv[2])
    base_registers = registers(base)
    new_registers = registers(new)
    lines = []
    for name in sorted(new_registers):
        leaves = cone_leaves(new, new_registers[name])
        if name not in base_registers:
            lines.append(f"new {name}: {' '.join(sorted(leaves))}")
            continue
        old = cone_leaves(base, base_registers[name])
        if leaves != old:
            added = sorted(leaves - old)
            removed = sorted(old - leaves)
            lines.append(f"changed {name}: added {' '.join(added) or '-'} removed {' '.join(removed) or '-'}")
    for name in sorted(set(base_registers) - set(new_registers)):
        lines.append(f"removed {name}")
    if not lines:
        sys.exit("change_cones: the two netlists have the same registers and cones")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
