#!/usr/bin/env python3
"""Cell area budget by region of the macro field"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"area_budget: FAIL {message}")
    sys.exit(1)


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not sizes:
        fail("no cell sizes read")
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {path}")
    scale = float(units.group(1))
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        fail(f"no ROW lines in {path}")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + 2.72)
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        location = (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None
        components[name] = (master, location)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        nets[match.group(1)] = [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                                if instance != "PIN"]
    return core, components, nets


def attribute_units(components, nets, macro_master, rounds=8, widest=40):
    """Unit of each cell: its name's top module, else the most common unit of its neighbours"""
    unit = {}
    for name in components:
        bare = name.lstrip("\\")
        if bare.startswith("u_") and components[name][0] != macro_master:
            unit[name] = bare.split(".")[0]
    neighbours = collections.defaultdict(list)
    for net, instances in nets.items():
        if len(instances) > widest:
            continue
        for instance in instances:
            neighbours[instance].append(instances)
    for _ in range(rounds):
        found = {}
        for name in components:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for group in neighbours[name] for other in group if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--halo", type=float, default=4.0)
    parser.add_argument("--channel-density", type=float, default=25.0)
    parser.add_argument("--channel-open", type=float, default=150.0)
    parser.add_argument("--gap-density", type=float, default=10.0)
    parser.add_argument("--local-density", type=float, default=60.0,
                        help="density that the open region and the north strip may reach, in %%")
    parser.add_argument("--compute", default="u_lag_array,u_motion_fit,u_register_file,u_complex_correlator,"
                        "u_coefficient_table,u_fabric_bridge,u_result_stream,u_block_sequencer",
                        help="units that belong in the open region and the north strip")
    args = parser.parse_args()

    sizes = read_cell_sizes(args.lef)
    core, components, nets = read_def(args.def_path)
    print(f"area_budget: {args.def_path}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Macro field
    macro_size = sizes.get(args.macro)
    if macro_size is None:
        fail(f"no size for {args.macro}")
    boxes = [(x, y, x + macro_size[0], y + macro_size[1])
             for master, location in components.values() if master == args.macro and location
             for x, y in [location]]
    if len(boxes) == 0:
        fail("no placed macro")
    rows = sorted({(box[1], box[3]) for box in boxes})
    columns = sorted({(box[0], box[2]) for box in boxes})
    edges = [core[0]] + [value for column in columns for value in column] + [core[2]]
    spans = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)]
    open_span = max(spans, key=lambda span: span[1] - span[0])
    field_low, field_high = rows[0][0], rows[-1][1]

    # Regions, each a list of boxes with its density cap
    regions = collections.OrderedDict()
    regions["north strip"] = ([(core[0], field_high, core[2], core[3])], args.local_density)
    regions["open region"] = ([(open_span[0], field_low, open_span[1], field_high)], args.local_density)
    mouths = []
    channels = []
    for index in range(len(rows) + 1):
        low = core[1] if index == 0 else rows[index - 1][1]
        high = rows[index][0] if index < len(rows) else None
        if high is None:
            continue
        for left, right in ((core[0], open_span[0]), (open_span[1], core[2])):
            if right <= left:
                continue
            mouth_left = max(left, open_span[0] - args.channel_open) if right == open_span[0] else left
            mouth_right = min(right, open_span[1] + args.channel_open) if left == open_span[1] else right
            if right == open_span[0]:
                mouths.append((mouth_left, low, right, high))
                if mouth_left > left:
                    channels.append((left, low, mouth_left, high))
            else:
                mouths.append((left, low, mouth_right, high))
                if mouth_right < right:
                    channels.append((mouth_right, low, right, high))
    regions["channel mouths"] = (mouths, args.local_density)
    regions["channels"] = (channels, args.channel_density)
    gaps = [(left, field_low, right, field_high) for left, right in spans if (left, right) != open_span and right > left]
    regions["column gaps"] = (gaps, args.gap_density)

    def area(box_list):
        return sum((box[2] - box[0]) * (box[3] - box[1]) for box in box_list)

    def region_of(x, y):
        for name, (box_list, _) in regions.items():
            for box in box_list:
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    return name
        return "macro halo"

    # Cell area by unit, and where placement put it
    unit = attribute_units(components, nets, args.macro)
    demand = collections.Counter()
    placed = collections.defaultdict(collections.Counter)
    taps = 0.0
    for name, (master, location) in components.items():
        if master == args.macro or master not in sizes:
            continue
        if "fill" in master or "decap" in master:
            continue
        cell_area = sizes[master][0] * sizes[master][1]
        if "tapvpwrvgnd" in master:
            taps += cell_area
            continue
        label = unit.get(name, "unattributed")
        demand[label] += cell_area
        if location:
            placed[label][region_of(location[0] + sizes[master][0] / 2, location[1] + sizes[master][1] / 2)] += cell_area

    # Capacity against demand
    print(f"\n{'region':16s} {'area um2':>10s} {'cap %':>6s} {'holds um2':>10s} {'placed um2':>11s} {'placed %':>9s}")
    total_placed = collections.Counter()
    for label in placed:
        total_placed.update(placed[label])
    capacity = {}
    for name, (box_list, cap) in regions.items():
        region_area = area(box_list)
        capacity[name] = region_area * cap / 100
        share = 100 * total_placed[name] / region_area if region_area else 0
        print(f"{name:16s} {region_area:10.0f} {cap:6.0f} {capacity[name]:10.0f} {total_placed[name]:11.0f} {share:9.1f}")
    print(f"{'taps':16s} {'':10s} {'':6s} {'':10s} {taps:11.0f}")

    compute = set(args.compute.split(","))
    print(f"\n{'unit':24s} {'cells um2':>10s}  placed by region")
    for label, value in demand.most_common():
        where = ", ".join(f"{region} {placed[label][region]:.0f}" for region in regions if placed[label][region] > 0)
        print(f"{label:24s} {value:10.0f}  {where}")

    compute_area = sum(value for label, value in demand.items() if label in compute)
    shared = demand["unattributed"]
    compute_capacity = capacity["north strip"] + capacity["open region"] + capacity["channel mouths"]
    print(f"\narea_budget: compute units {compute_area:.0f} um2 and {shared:.0f} um2 unattributed, "
          f"open region, north strip and mouths hold {compute_capacity:.0f} um2 at {args.local_density:.0f}%")
    need = compute_area + shared * compute_capacity / (compute_capacity + capacity["channels"] + capacity["column gaps"])
    print(f"area_budget: {100 * need / compute_capacity:.0f}% of that capacity is needed")


if __name__ == "__main__":
    main()
