#!/usr/bin/env python3
"""The plan's port budgets against the partitions' SDC files (make check-budgets)."""

# The SDC files are compared rather than sign-off's [[timing.port]] entries, because every timer reads
# the SDC and those entries are only the floors that sign-off holds it to.

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

SECTION = "Port budgets"
HEADINGS = ["partition", "ports", "modes", "input", "input min", "output", "output min", "inside", "beyond top",
            "top's share", "worst flat slack (ps)"]
TOP_DESIGN = "design.json"


class Unreadable(Exception):
    pass


# Plan table

def is_underline(line, title):
    text = line.rstrip()
    return len(text) >= len(title.strip()) > 0 and len(set(text)) == 1 and text[0] in "=-~^\"'`#*+.:_"


def find_section(lines):
    for number in range(len(lines) - 1):
        if lines[number].strip() == SECTION and is_underline(lines[number + 1], SECTION):
            end = len(lines)
            for later in range(number + 2, len(lines) - 1):
                if lines[later].strip() and is_underline(lines[later + 1], lines[later]):
                    end = later
                    break
            return number + 2, end
    raise Unreadable(f"no section titled '{SECTION}'")


BORDER = re.compile(r"^=+( +=+)+\s*$")


def split_cells(line, spans, number):
    cells = []
    for index, (start, end) in enumerate(spans):
        last = index == len(spans) - 1
        cells.append(line[start:] if last else line[start:end])
        if not last and line[end:spans[index + 1][0]].strip():
            raise Unreadable(f"line {number}: text between the table's columns")
    return [cell.strip() for cell in cells]


def read_table(lines, start, end):
    borders = [number for number in range(start, end) if BORDER.match(lines[number])]
    if len(borders) < 3:
        raise Unreadable(f"no simple table with a header in section '{SECTION}'")
    top, middle, bottom = borders[:3]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]
    parts = []
    for first, last in ((top + 1, middle), (middle + 1, bottom)):
        rows = []
        for number in range(first, last):
            line = lines[number].rstrip("\n")
            if not line.strip():
                continue
            cells = split_cells(line, spans, number + 1)
            if cells[0] or not rows:
                rows.append((number + 1, cells))
            else:
                rows[-1] = (rows[-1][0], [" ".join(filter(None, pair)) for pair in zip(rows[-1][1], cells)])
        parts.append(rows)
    header, body = parts
    if len(header) != 1:
        raise Unreadable(f"line {top + 1}: the table's header is not one row")
    headings = [" ".join(cell.lower().split()) for cell in header[0][1]]
    if headings != HEADINGS:
        raise Unreadable(f"line {top + 1}: the table's columns are {headings}, not {HEADINGS}")
    if not body:
        raise Unreadable(f"line {middle + 1}: the table has no rows")
    return body


def number_or_dash(text, column, where, dash=True):
    if dash and text == "-":
        return None
    if not re.fullmatch(r"-?\d{1,3}(,\d{3})*|-?\d+", text):
        raise Unreadable(f"{where}: {column} '{text}' is not a number{' or -' if dash else ''}")
    return int(text.replace(",", ""))


def literal(text, column, where):
    match = re.fullmatch(r"``([A-Za-z_][A-Za-z0-9_]*)``|([A-Za-z_][A-Za-z0-9_]*)", text)
    if not match:
        raise Unreadable(f"{where}: {column} '{text}' is not a name")
    return match.group(1) or match.group(2)


def parse_rows(body):
    budgets = []
    for index, (line, cells) in enumerate(body, 1):
        row = dict(zip(HEADINGS, cells))
        where = f"row {index} (line {line})"
        modes = [mode for mode in re.split(r"[,\s]+", row["modes"]) if mode]
        if not modes:
            raise Unreadable(f"{where}: no mode")
        if not row["worst flat slack (ps)"]:
            raise Unreadable(f"{where}: the flat slack column is empty")
        budget = {
            "row": index,
            "line": line,
            "partition": literal(row["partition"], "partition", where),
            "group": literal(row["ports"], "ports", where),
            "modes": modes,
            "input": number_or_dash(row["input"], "input", where),
            "input min": number_or_dash(row["input min"], "input min", where),
            "output": number_or_dash(row["output"], "output", where),
            "output min": number_or_dash(row["output min"], "output min", where),
            "inside": number_or_dash(row["inside"], "inside", where, dash=False),
            "beyond": number_or_dash(row["beyond top"], "beyond top", where),
            "share": number_or_dash(row["top's share"], "top's share", where, dash=False),
        }
        budget["label"] = f"row {index} (line {line}, {budget['partition']} {budget['group']})"
        budgets.append(budget)
    return budgets


# Ports and connections of the RTL

def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def closing(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Unreadable("unbalanced parentheses in the RTL")


def design_sources(design):
    with open(design) as file:
        description = json.load(file)
    texts = []
    for path in description["files"]:
        with open(path) as file:
            texts.append(strip_comments(file.read()))
    return description["top"], texts


def module_ports(module, texts):
    for text in texts:
        match = re.search(rf"\bmodule\s+{module}\b\s*(#\s*\()?", text)
        if not match:
            continue
        position = match.end()
        if match.group(1):
            position = closing(text, match.end() - 1) + 1
        opening = text.index("(", position)
        ports = {}
        direction = None
        for item in text[opening + 1:closing(text, opening)].split(","):
            words = re.match(r"\s*(input|output|inout)\b", item)
            if words:
                direction = words.group(1)
            names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
            if direction is None or not names:
                raise Unreadable(f"module {module}: port item '{item.strip()}' not understood")
            ports[names[-1]] = direction
        if ports:
            return ports
    raise Unreadable(f"no port list of module {module} in its design's files")


def instance_connections(module, texts):
    instances = []
    for text in texts:
        for match in re.finditer(rf"\b{module}\s+([A-Za-z_]\w*)\s*\(", text):
            body = text[match.end():closing(text, match.end() - 1)]
            instances.append(dict(re.findall(r"\.\s*([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)", body)))
    return instances


# Top pins that a partition port reaches without logic, as {port: (top port, bits or None)}
def straight_pins(instances, top_ports):
    straight = {}
    for connections in instances:
        for port, expression in connections.items():
            match = re.fullmatch(r"([A-Za-z_]\w*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+))?\s*\])?", expression)
            if not match or match.group(1) not in top_ports:
                continue
            name, high, low = match.groups()
            bits = None
            if high is not None:
                low = high if low is None else low
                bits = list(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            straight.setdefault(port, []).append((name, bits))
    return straight


# SDC, read by Tcl with stand-ins for the timer's commands. A command without one stops the read,
# so that a line the check does not understand fails it.

SDC_READER = r"""
namespace eval budget {
  variable clock_ports {}
  variable periods {}
  variable constants {}
  variable delays {}
}

proc budget::flatten {items} {
  set flat {}
  foreach item $items {
    if {[llength $item] == 1 && $item eq [lindex $item 0]} {
      lappend flat $item
    } else {
      lappend flat {*}[budget::flatten $item]
    }
  }
  return $flat
}

proc budget::direction {name} {
  regsub {\[[0-9]+\]$} $name {} base
  dict get $budget::ports $base
}

proc get_ports {args} {
  set want ""
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-filter"} {
      incr index
      if {![regexp {^direction\s*==\s*(input|output)$} [lindex $args $index] -> want]} {
        error "get_ports: filter '[lindex $args $index]' not understood"
      }
    } elseif {[string match -* $word]} {
      error "get_ports: option $word not understood"
    } else {
      lappend patterns {*}$word
    }
  }
  set found {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[([0-9]+)\]$} $pattern -> base bit] && [dict exists $budget::ports $base]} {
      set names [list "$base\[$bit\]"]
    } else {
      set names [lsearch -all -inline -glob [dict keys $budget::ports] $pattern]
    }
    foreach name $names {
      if {$want eq "" || [budget::direction $name] eq $want} {
        lappend found $name
      }
    }
  }
  return $found
}

proc all_inputs {args} {
  if {$args ni {{} -no_clocks}} { error "all_inputs: $args not understood" }
  set found {}
  dict for {name direction} $budget::ports {
    if {$direction eq "input" && !($args eq "-no_clocks" && $name in $budget::clock_ports)} {
      lappend found $name
    }
  }
  return $found
}

proc all_outputs {} {
  set found {}
  dict for {name direction} $budget::ports {
    if {$direction eq "output"} { lappend found $name }
  }
  return $found
}

proc delete_from_list {list remove} {
  set remove [budget::flatten $remove]
  lmap item [budget::flatten $list] { if {$item in $remove} continue; set item }
}

proc create_clock {args} {
  set name ""
  set period ""
  set targets {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -name { incr index; set name [lindex $args $index] }
      -period { incr index; set period [lindex $args $index] }
      default { lappend targets {*}[budget::flatten [lindex $args $index]] }
    }
  }
  if {$name eq "" || $period eq ""} { error "create_clock $args: needs -name and -period" }
  dict set budget::periods $name $period
  lappend budget::clock_ports {*}$targets
}

proc budget::delay {kind arguments} {
  set clock ""
  set sides {max min}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { incr index; set clock [lindex $arguments $index] }
      -reference_pin { incr index }
      -max { set sides max }
      -min { set sides min }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          error "$kind: option $word not understood"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} { error "$kind $arguments: needs a delay and a port list" }
  lassign $values value targets
  foreach port [budget::flatten $targets] {
    foreach side $sides {
      dict set budget::delays [list $port $kind $side] [list $value $clock]
    }
  }
}

proc set_input_delay {args} { budget::delay input $args }
proc set_output_delay {args} { budget::delay output $args }

proc set_case_analysis {value targets} {
  foreach port [budget::flatten $targets] { dict set budget::constants $port $value }
}

proc at_mean_arrival {clock} { list -clock $clock }
proc get_clocks {args} { return $args }
proc all_clocks {} { dict keys $budget::periods }
proc get_lib_cells {args} { return $args }

# Settings that do not move a port budget
foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_max_delay set_false_path} {
  proc $command {args} {}
}

# Sign-off's helper for the mean clock arrival, for which at_mean_arrival above stands in
rename source budget::source
proc source {path} {
  if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} return
  error "source $path: not read by this check"
}

budget::source $budget::sdc
dict for {name period} $budget::periods { puts "period $name $period" }
foreach port $budget::clock_ports { puts "clock $port" }
dict for {port value} $budget::constants { puts "constant $port $value" }
dict for {key entry} $budget::delays { puts "delay [join $key { }] [join $entry { }]" }
"""


def read_sdc(path, ports):
    if not os.path.isfile(path):
        raise Unreadable(f"no SDC file {path}")
    port_list = " ".join(f"{name} {direction}" for name, direction in ports.items())
    script = f"namespace eval budget {{ variable ports {{{port_list}}}; variable sdc {{{path}}} }}\n" + SDC_READER
    # From a file, since tclsh goes on after an error in a script that it reads from its input
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        try:
            result = subprocess.run(["tclsh", file.name], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"{path}: tclsh did not run ({error})")
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'tclsh failed'}")
    sdc = {"path": path, "periods": {}, "clocks": set(), "constants": set(), "delays": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "period":
            sdc["periods"][words[1]] = float(words[2])
        elif words[0] == "clock":
            sdc["clocks"].add(words[1])
        elif words[0] == "constant":
            sdc["constants"].add(words[1])
        elif words[0] == "delay" and len(words) == 6:
            sdc["delays"][(words[1], words[2], words[3])] = (float(words[4]), words[5])
        else:
            raise Unreadable(f"{path}: reader gave '{line}'")
    return sdc


# Comparison

def in_group(name, group):
    return name == group or (group.endswith("_") and name.startswith(group))


def timed(sdc, ports, name):
    return name not in sdc["clocks"] and name not in sdc["constants"] and ports[name] in ("input", "output")


def format_ps(value):
    return f"{value:g}"


class Checker:
    def __init__(self, budgets):
        self.budgets = budgets
        self.failures = []
        self.sdc_files = {}
        self.top_module, self.top_texts = design_sources(TOP_DESIGN)
        self.top_ports = module_ports(self.top_module, self.top_texts)
        self.partitions = {}
        for design in sorted(glob.glob("designs/*.json")):
            module, texts = design_sources(design)
            instances = instance_connections(module, self.top_texts)
            if not instances:
                raise Unreadable(f"{module} has no instance in the top's RTL")
            ports = module_ports(module, texts)
            modes = sorted(path.split(".")[-2] for path in glob.glob(f"constraints/{module}.*.sdc"))
            if not modes:
                raise Unreadable(f"no SDC files constraints/{module}.MODE.sdc")
            self.partitions[module] = {"ports": ports, "modes": modes,
                                       "straight": straight_pins(instances, self.top_ports)}

    def sdc(self, level, mode, ports):
        key = (level, mode)
        if key not in self.sdc_files:
            self.sdc_files[key] = read_sdc(f"constraints/{level}.{mode}.sdc", ports)
        return self.sdc_files[key]

    def fail(self, budget, mode, message):
        self.failures.append(f"{budget['label']}{', ' + mode if mode else ''}: {message}")

    def compare(self, budget, mode, sdc, names, kind, side, expected):
        found = {}
        for name in names:
            entry = sdc["delays"].get((name, kind, side))
            found.setdefault(None if entry is None else entry[0], []).append(name)
        column = kind if side == "max" else f"{kind} min"
        for value, which in sorted(found.items(), key=lambda item: str(item[0])):
            if value is None:
                self.fail(budget, mode, f"{', '.join(which)} {'have' if len(which) > 1 else 'has'} no -{side} "
                                        f"{kind} delay in {sdc['path']}")
            elif value != expected:
                self.fail(budget, mode, f"{column} {format_ps(expected)} in the table, {format_ps(value)} in "
                                        f"{sdc['path']} ({', '.join(which)})")
        return {sdc["delays"][(name, kind, side)][1] for name in names if (name, kind, side) in sdc["delays"]}

    def top_delays(self, pins, kind, mode):
        sdc = self.sdc(self.top_module, mode, self.top_ports)
        values = {}
        for name, bits in pins:
            keys = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if bits is None:
                keys += sorted({key[0] for key in sdc["delays"] if key[0].startswith(name + "[")})
            for key in keys:
                entry = sdc["delays"].get((key, kind, "max")) or sdc["delays"].get((name, kind, "max"))
                values.setdefault(None if entry is None else entry[0], []).append(key)
        return sdc, values

    def check_row(self, budget):
        level = budget["partition"]
        if level not in self.partitions:
            self.fail(budget, None, f"{level} is not a partition (designs/*.json)")
            return
        partition = self.partitions[level]
        ports = partition["ports"]
        members = [name for name in ports if in_group(name, budget["group"])]
        if not members:
            self.fail(budget, None, f"no port of {level} is in the group {budget['group']}")
            return
        for mode in budget["modes"]:
            if mode not in partition["modes"]:
                self.fail(budget, mode, f"no SDC file constraints/{level}.{mode}.sdc")
                continue
            sdc = self.sdc(level, mode, ports)
            first = mode == budget["modes"][0]
            for kind in ("input", "output"):
                names = [name for name in members if ports[name] == kind and timed(sdc, ports, name)]
                expected = budget[kind]
                if expected is None:
                    if budget[f"{kind} min"] is not None:
                        self.fail(budget, mode, f"the table gives an {kind} min, but no {kind} delay")
                    if names:
                        self.fail(budget, mode, f"the table gives no {kind} delay, but {sdc['path']} times "
                                                f"{', '.join(names)}")
                    continue
                if not names:
                    self.fail(budget, mode, f"{kind} {expected} in the table, but no {kind} of the group is timed "
                                            f"in {sdc['path']}")
                    continue
                clocks = self.compare(budget, mode, sdc, names, kind, "max", expected)
                if budget[f"{kind} min"] is None:
                    self.fail(budget, mode, f"the table gives no {kind} min, but {sdc['path']} times "
                                            f"{', '.join(names)}")
                else:
                    self.compare(budget, mode, sdc, names, kind, "min", budget[f"{kind} min"])
                if first:
                    for clock in sorted(clocks):
                        period = sdc["periods"].get(clock)
                        if period is None:
                            self.fail(budget, mode, f"{sdc['path']} times the {kind}s against {clock}, "
                                                    "which it does not create")
                        elif period - expected != budget["inside"]:
                            self.fail(budget, mode, f"inside {budget['inside']} in the table, but the {clock} "
                                                    f"period of {format_ps(period)} less the {kind} delay of "
                                                    f"{expected} leaves {format_ps(period - expected)}")
                self.check_split(budget, mode, names, kind, expected, partition["straight"])

    # The share beyond the top is the top's own budget at the pin that a port runs straight to
    def check_split(self, budget, mode, names, kind, outside, straight):
        running = [name for name in names if name in straight]
        if budget["beyond"] is None:
            if running:
                self.fail(budget, mode, f"{', '.join(running)} {'run' if len(running) > 1 else 'runs'} straight to "
                                        "top pins, so the table must give the share beyond the top")
            elif budget["share"] != outside:
                self.fail(budget, mode, f"top's share {budget['share']} in the table, but the whole {kind} delay "
                                        f"of {outside} lies in the top")
            return
        inner = [name for name in names if name not in straight or
                 any(pin != name for pin, _ in straight[name])]
        if inner:
            self.fail(budget, mode, f"a share beyond the top in the table, but {', '.join(inner)} "
                                    f"{'do' if len(inner) > 1 else 'does'} not run straight to a top pin of the same name")
            return
        if budget["share"] != outside - budget["beyond"]:
            self.fail(budget, mode, f"top's share {budget['share']} in the table, but {outside} less "
                                    f"{budget['beyond']} beyond the top leaves {outside - budget['beyond']}")
        pins = [pin for name in names for pin in straight[name]]
        sdc, values = self.top_delays(pins, kind, mode)
        for value, keys in sorted(values.items(), key=lambda item: str(item[0])):
            shown = ", ".join(keys[:4]) + (f" and {len(keys) - 4} more" if len(keys) > 4 else "")
            if value is None:
                self.fail(budget, mode, f"{shown} {'have' if len(keys) > 1 else 'has'} no -max {kind} delay "
                                        f"in {sdc['path']}")
            elif value != budget["beyond"]:
                self.fail(budget, mode, f"beyond top {budget['beyond']} in the table, {format_ps(value)} in "
                                        f"{sdc['path']} ({shown})")

    # Every timed port of every mode in exactly one row
    def check_cover(self):
        for level, partition in self.partitions.items():
            rows = [budget for budget in self.budgets if budget["partition"] == level]
            if not rows:
                self.failures.append(f"{level}: no row in the table")
                continue
            ports = partition["ports"]
            for mode in partition["modes"]:
                sdc = self.sdc(level, mode, ports)
                for name in ports:
                    if not timed(sdc, ports, name):
                        continue
                    covering = [budget for budget in rows if mode in budget["modes"]
                                and in_group(name, budget["group"])]
                    if not covering:
                        self.failures.append(f"{level} {name}, {mode}: timed in {sdc['path']}, but in no row")
                    elif len(covering) > 1:
                        self.failures.append(f"{level} {name}, {mode}: in {len(covering)} rows "
                                             f"({', '.join(str(budget['row']) for budget in covering)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", nargs="?", default="doc/plan.rst",
                        help="the plan, or a file holding its 'Port budgets' section")
    arguments = parser.parse_args()
    plan = os.path.abspath(arguments.plan)
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    try:
        with open(plan) as file:
            lines = file.read().splitlines()
        start, end = find_section(lines)
        budgets = parse_rows(read_table(lines, start, end))
        checker = Checker(budgets)
        for budget in budgets:
            checker.check_row(budget)
        checker.check_cover()
    except (Unreadable, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"port budgets: cannot check {arguments.plan}: {error}")
        sys.exit(2)
    for failure in checker.failures:
        print(f"port budgets: FAIL {failure}")
    files = ", ".join(sorted(sdc["path"] for sdc in checker.sdc_files.values()))
    if checker.failures:
        print(f"port budgets: {len(checker.failures)} disagreements between {arguments.plan} and {files}")
        sys.exit(1)
    print(f"port budgets: PASS, {len(budgets)} rows of {arguments.plan} agree with {files} "
          "(the flat slack column is not compared)")


if __name__ == "__main__":
    main()
