#!/usr/bin/env python3
"""Routing demand at the macro field's cuts"""

import argparse
import re
import sys

# Tracks a um of cut, from the routing pitches of met1 to met4
HORIZONTAL_TRACKS = 1 / 0.34 + 1 / 0.68
VERTICAL_TRACKS = 1 / 0.46 + 1 / 0.92

# Share of the raw tracks that the router offers after its layer
# adjustments, the met4 straps and pin access, measured at one cut of the
# kept floorplan
USABLE_SHARE = 0.547


def fail(message):
    print(f"cut_demand: FAIL {message}")
    sys.exit(1)


def read_macro_pins(lef_path, master):
    text = open(lef_path).read()
    match = re.search(rf"MACRO {master}\b(.*?)END\s+{master}\b", text, re.S)
    if not match:
        fail(f"no macro {master} in {lef_path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"no size for {master}")
    pins = {}
    for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1\s", body, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def transform(local_x, local_y, width, height, orient):
    if orient == "N":
        return local_x, local_y
    if orient == "FS":
        return local_x, height - local_y
    if orient == "FN":
        return width - local_x, local_y
    if orient == "S":
        return width - local_x, height - local_y
    fail(f"macro orientation {orient} is not handled")


def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("no DIEAREA")
    die = [float(value) / scale for value in die.groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, float(x) / scale, float(y) / scale, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET \S+.*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
        pins[match.group(1)] = (float(match.group(2)) / scale, float(match.group(3)) / scale)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return die, components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef_path")
    parser.add_argument("--master", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--supply", default="vccd1,vssd1")
    args = parser.parse_args()

    width, height, macro_pins = read_macro_pins(args.lef_path, args.master)
    die, components, pins, nets = read_def(args.def_path)
    macros = {name: entry for name, entry in components.items() if entry[0] == args.master}
    if len(macros) == 0:
        fail(f"no {args.master} placed in {args.def_path}")
    print(f"cut_demand: {len(components)} cells, {len(macros)} macros, {len(nets)} nets")

    # Boxes of the macros
    boxes = [(x, y, x + width, y + height) for _, x, y, _ in macros.values()]
    rows = sorted({(box[1], box[3]) for box in boxes})
    columns = sorted({(box[0], box[2]) for box in boxes})

    # Cuts along the row edges and the column edges, just inside the macros
    cuts = []
    for row_index, (bottom, top) in enumerate(rows):
        if row_index > 0:
            cuts.append((f"H bottom of row {row_index}", "h", bottom + 0.01))
        cuts.append((f"H top of row {row_index}", "h", top - 0.01))
    for column_index, (left, right) in enumerate(columns):
        cuts.append((f"V east edge of column {column_index}", "v", right - 0.01))

    # Pin positions of every net
    def position(instance, pin):
        if instance == "PIN":
            return pins.get(pin)
        entry = components.get(instance)
        if entry is None:
            return None
        master, x, y, orient = entry
        if master == args.master and pin in macro_pins:
            local_x, local_y = transform(*macro_pins[pin], width, height, orient)
            return x + local_x, y + local_y
        return x, y

    supply = set(args.supply.split(","))
    points = []
    unplaced = 0
    for net, connections in nets.items():
        if net in supply:
            continue
        net_points = []
        for instance, pin in connections:
            point = position(instance, pin)
            if point is None:
                unplaced += 1
                continue
            net_points.append(point)
        if len(net_points) > 1:
            points.append(net_points)
    if unplaced:
        print(f"cut_demand: {unplaced} connections without a placed cell or pin were left out")

    # Open length of a cut outside the macros
    def open_length(kind, value):
        if kind == "h":
            blocked = sorted((box[0], box[2]) for box in boxes if box[1] < value < box[3])
            low, high = die[0], die[2]
        else:
            blocked = sorted((box[1], box[3]) for box in boxes if box[0] < value < box[2])
            low, high = die[1], die[3]
        length = high - low
        edge = low
        for start, end in blocked:
            start = max(start, edge)
            if end > start:
                length -= end - start
                edge = end
        return length

    print(f"{'cut':26s} {'at um':>9s} {'open um':>8s} {'raw':>6s} {'usable':>7s} {'nets':>6s} {'ratio':>6s}")
    for name, kind, value in cuts:
        index = 1 if kind == "h" else 0
        crossing = sum(1 for net_points in points
                       if min(p[index] for p in net_points) < value < max(p[index] for p in net_points))
        length = open_length(kind, value)
        raw = length * (VERTICAL_TRACKS if kind == "h" else HORIZONTAL_TRACKS)
        usable = raw * USABLE_SHARE
        print(f"{name:26s} {value:9.2f} {length:8.2f} {raw:6.0f} {usable:7.0f} {crossing:6d} {crossing / usable:6.2f}")


if __name__ == "__main__":
    main()
