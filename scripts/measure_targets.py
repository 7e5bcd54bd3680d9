#!/usr/bin/env python3
"""Targets that sign-off does not measure, from the layouts and reports under build/."""

import argparse
import glob
import os
import re
import sys

PARTITIONS = ("mask_slice", "fragment_writer")
TOP = "rop_backend"
MACROS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_64x64")

START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
MACRO_HALO_UM = 2.0
CHANNEL_LIMIT_UM = 12.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
BUMP_PITCH_UM = 50.0
SLVT_LIMIT_PCT = 35.0
BOUNDARY_SKEW_LIMIT_NS = 0.030

# Register stages of the synchronizer wrapper, which the layout keeps as plain flops
SYNCHRONIZER_FLOP = re.compile(r"\.stage[12](\\?\[[0-9]+\\?\])?\$")

# Cells that carry no logic, left out of the threshold count
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

lines = []


def target(name, value, limit, passed):
    """One line per target. A missing figure fails."""
    if value is None:
        lines.append(f"TARGET {name} none {limit} FAIL")
    else:
        lines.append(f"TARGET {name} {value} {limit} {'PASS' if passed else 'FAIL'}")


def note(text):
    lines.append(f"# {text}")


def lef_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def level_def(build, level):
    """The latest layout of a level as DEF, and its stage."""
    for stage, name in (("final", f"{build}/{level}/final/{level}.def"),
                        ("placed", f"{build}/{level}/db/5_place.def")):
        if os.path.isfile(name):
            return stage, name
    return None, None


def read_def(name):
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    for line in open(name):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
            die = numbers[:4]
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11])
            rows.append((x, y, x + count_x * step_x, count_y))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components and words[0] == "-":
            placement = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            location = (float(placement.group(1)), float(placement.group(2)), placement.group(3)) if placement else None
            components.append((words[1], words[2], location))
    if units is None or die is None or not rows:
        return None
    scale = 1.0 / units
    die = [value * scale for value in die]
    return {"die": die, "rows": [(x * scale, y * scale, x_end * scale) for x, y, x_end, _ in rows],
            "components": [(inst, master, (location[0] * scale, location[1] * scale, location[2]) if location else None)
                           for inst, master, location in components]}


def netlist_masters(name):
    """Cells of a synthesized netlist, each flop counted as the scan flop that the layout swaps in."""
    counts = {}
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s*\(", open(name).read(), re.M):
        master, instance = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        twin = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
        if twin and not SYNCHRONIZER_FLOP.search(instance):
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        counts[master] = counts.get(master, 0) + 1
    return counts


def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows))


def start_utilization(build, level, layout, sizes):
    synthesized = f"{build}/{level}/synth/{level}.v"
    if not os.path.isfile(synthesized):
        return None, f"no synthesized netlist {synthesized}"
    cell_area = 0.0
    for master, count in netlist_masters(synthesized).items():
        if master in MACROS:
            continue
        if master not in sizes:
            return None, f"no LEF size for {master}"
        width, height = sizes[master]
        cell_area += count * width * height

    # Core from the rows, the top row's height taken from the cell row pitch
    x_low, y_low, x_high, y_top_row = core_box(layout)
    row_ys = sorted({row[1] for row in layout["rows"]})
    pitch = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0.27
    core_area = (x_high - x_low) * (y_top_row + pitch - y_low)
    keepout = 0.0
    for _, master, _ in layout["components"]:
        if master.startswith("TAPCELL") and master in sizes:
            cell_area += sizes[master][0] * sizes[master][1]
        if master in MACROS:
            width, height = sizes[master]
            keepout += (width + 2 * MACRO_HALO_UM) * (height + 2 * MACRO_HALO_UM)
    return 100.0 * cell_area / (core_area - keepout), None


def threshold_counts(masters):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, count in masters.items():
        match = re.match(r".*_ASAP7_75t_(R|L|SL)$", master)
        if match and not PHYSICAL_CELLS.match(master):
            counts[match.group(1)] += count
    return counts


def read_flat_figures(folder, tag):
    name = os.path.join(folder, f"{tag}.txt")
    if not os.path.isfile(name):
        return None
    figures = {}
    for line in open(name):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = None if words[1] == "none" else float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--flat", help="folder of the flat timing figures (default build/checks/flat_timing)")
    args = parser.parse_args()
    build = args.build
    flat_dir = args.flat or f"{build}/checks/flat_timing"

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += [f"{platform}/{macro}.lef" for macro in MACROS]
    lef_files += [f"{build}/{partition}/views/{partition}.lef" for partition in PARTITIONS]
    sizes = lef_sizes([name for name in lef_files if os.path.isfile(name)])

    layouts = {}
    for level in PARTITIONS + (TOP,):
        stage, name = level_def(build, level)
        layout = read_def(name) if name else None
        layouts[level] = layout
        note(f"{level}: {'no layout' if layout is None else f'{stage} layout {name}'}")

    # Starting utilization of each partition
    for level in PARTITIONS:
        value = None
        if layouts[level]:
            value, problem = start_utilization(build, level, layouts[level], sizes)
            if problem:
                note(f"{level}: {problem}")
        target(f"start_utilization_{level}_pct", None if value is None else f"{value:.1f}",
               f"{START_UTILIZATION:.0f}+-{UTILIZATION_TOLERANCE:.0f}",
               value is not None and abs(value - START_UTILIZATION) <= UTILIZATION_TOLERANCE)

    # Top outline, aspect and bump grid
    top = layouts[TOP]
    if top:
        x_low, y_low, x_high, y_high = top["die"]
        width, height = x_high - x_low, y_high - y_low
        aspect = width / height
        target("outline_aspect", f"{aspect:.3f}", f"{ASPECT:.1f}+-{ASPECT_TOLERANCE:.1f}",
               abs(aspect - ASPECT) <= ASPECT_TOLERANCE)
        pitches = width / BUMP_PITCH_UM
        target("outline_width_bump_pitches", f"{pitches:.3f}", "whole", abs(pitches - round(pitches)) < 1e-6)
    else:
        target("outline_aspect", None, f"{ASPECT:.1f}+-{ASPECT_TOLERANCE:.1f}", False)
        target("outline_width_bump_pitches", None, "whole", False)

    # Channels between facing slices, and the edge trunks
    slices = []
    if top:
        for instance, master, location in top["components"]:
            if master == "mask_slice" and location and master in sizes:
                width, height = sizes[master]
                slices.append((instance, (location[0], location[1], location[0] + width, location[1] + height)))
    if len(slices) == 4:
        channels = {}
        _, die_y_low, _, die_y_high = top["die"]
        for name_a, box_a in slices:
            for name_b, box_b in slices:
                if name_a >= name_b:
                    continue
                overlap_x = min(box_a[2], box_b[2]) - max(box_a[0], box_b[0])
                overlap_y = min(box_a[3], box_b[3]) - max(box_a[1], box_b[1])
                if overlap_y > 0:
                    channels[f"{name_a}_{name_b}"] = max(box_a[0], box_b[0]) - min(box_a[2], box_b[2])
                elif overlap_x > 0:
                    channels[f"{name_a}_{name_b}"] = max(box_a[1], box_b[1]) - min(box_a[3], box_b[3])
        for name, gap in sorted(channels.items()):
            target(f"channel_{name}_um", f"{gap:.2f}", f"<={CHANNEL_LIMIT_UM:.0f}", 0 <= gap <= CHANNEL_LIMIT_UM)
        # The channel bound does not hold for the edge trunks, because they lie between a slice row and
        # the die edge. Their width is only reported.
        north = max(box[3] for _, box in slices)
        south = min(box[1] for _, box in slices)
        for name, gap in (("north", die_y_high - north), ("south", south - die_y_low)):
            target(f"edge_trunk_{name}_um", f"{gap:.2f}", "none", gap > 0)
    else:
        note(f"found {len(slices)} placed slices at the top, expected 4")
        target("channel_um", None, f"<={CHANNEL_LIMIT_UM:.0f}", False)

    # SLVT share, by level and for the whole chip with every copy counted
    totals = {"R": 0, "L": 0, "SL": 0}
    copies = {TOP: 1, "mask_slice": 4, "fragment_writer": 1}
    complete = True
    for level in PARTITIONS + (TOP,):
        layout = layouts[level]
        if not layout:
            target(f"slvt_share_{level}_pct", None, f"<={SLVT_LIMIT_PCT:.0f}", False)
            complete = False
            continue
        masters = {}
        for _, master, _ in layout["components"]:
            masters[master] = masters.get(master, 0) + 1
        counts = threshold_counts(masters)
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else None
        target(f"slvt_share_{level}_pct", None if share is None else f"{share:.1f}", f"<={SLVT_LIMIT_PCT:.0f}",
               share is not None and share <= SLVT_LIMIT_PCT)
        for flavor in totals:
            totals[flavor] += copies[level] * counts[flavor]
    cells = sum(totals.values())
    share = 100.0 * totals["SL"] / cells if complete and cells else None
    target("slvt_share_chip_pct", None if share is None else f"{share:.1f}", f"<={SLVT_LIMIT_PCT:.0f}",
           share is not None and share <= SLVT_LIMIT_PCT)

    # Clock at the port registers on both sides of each partition boundary, from flat timing
    instances = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_writer")
    for corner in ("SS", "FF"):
        figures = read_flat_figures(flat_dir, f"flat_func_{corner}")
        if figures is None:
            note(f"no flat timing figures flat_func_{corner} in {flat_dir}")
            figures = {}
        for instance in instances:
            port = figures.get(f"port_arrival_{instance}")
            pin = figures.get(f"clock_pin_arrival_{instance}")
            insertion = None if port is None or pin is None else port - pin
            target(f"insertion_{instance}_{corner}_ns", None if insertion is None else f"{insertion:.3f}",
                   "none", insertion is not None)
            skew = figures.get(f"boundary_skew_{instance}")
            target(f"boundary_skew_{instance}_{corner}_ns", None if skew is None else f"{skew:.3f}",
                   f"+-{BOUNDARY_SKEW_LIMIT_NS:.3f}", skew is not None and abs(skew) <= BOUNDARY_SKEW_LIMIT_NS)

    note("latency is the testbench's figure (quad_latency_max, bus_latency), judged by sign-off's goals")
    print("\n".join(lines))
    failed = sum(1 for line in lines if line.startswith("TARGET") and line.endswith(" FAIL"))
    print(f"targets: {failed} failed" if failed else "targets: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
