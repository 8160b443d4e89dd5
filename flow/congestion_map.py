# Global route congestion map

import re
import struct
import sys
import zlib

import numpy

report, def_file, lef_file, picture = sys.argv[1:5]
pixel = 2.0

# Die and macro outlines from the DEF and the macro's LEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
lef = open(lef_file).read()
macro = re.search(r"MACRO (\S+)", lef).group(1)
macro_width, macro_height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
macros = []
for match in re.finditer(rf"- \S+ {macro} \+ (?:FIXED|FIRM|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", text):
    x, y = int(match.group(1)) / units, int(match.group(2)) / units
    macros.append((x, y, x + macro_width, y + macro_height))

# Overflow of each gcell edge, horizontal in red and vertical in blue
columns = int(die[2] / pixel) + 1
rows = int(die[3] / pixel) + 1
overflow = {"Horizontal": numpy.zeros((rows, columns)), "Vertical": numpy.zeros((rows, columns))}
pattern = re.compile(r"violation type: (\w+) congestion\n.*?\n\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)\n"
                     r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
totals = {"Horizontal": 0, "Vertical": 0}
for direction, amount, x0, y0, x1, y1 in pattern.findall(open(report).read()):
    grid = overflow[direction]
    grid[int(float(y0) / pixel):int(float(y1) / pixel) + 1, int(float(x0) / pixel):int(float(x1) / pixel) + 1] += float(amount)
    totals[direction] += int(amount)
print(f"congestion: {totals['Horizontal']} horizontal and {totals['Vertical']} vertical tracks over")

image = numpy.zeros((rows, columns, 3))
image[:, :, 0] = numpy.clip(overflow["Horizontal"] / 8.0, 0.0, 1.0)
image[:, :, 2] = numpy.clip(overflow["Vertical"] / 8.0, 0.0, 1.0)
for x0, y0, x1, y1 in macros:
    left, right = int(x0 / pixel), min(int(x1 / pixel), columns - 1)
    bottom, top = int(y0 / pixel), min(int(y1 / pixel), rows - 1)
    image[bottom:top + 1, [left, right], 1] = 0.6
    image[[bottom, top], left:right + 1, 1] = 0.6

# Write the PNG, north up
pixels = (image[::-1] * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"congestion: {picture}")
