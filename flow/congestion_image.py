import re
import struct
import sys
import zlib

import odb

# openroad -python -exit flow/congestion_image.py DATABASE REPORT IMAGE [WIDTH]
# REPORT is the router's congestion report, the global-route step's
# overflow_gcells.tsv, whose layers are summed in each GCell, or the detailed
# router's violation report, where each marker counts one.
database, report, image = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 600

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / units
die_height = (die.yMax() - die.yMin()) / units
scale = width / die_width
height = int(die_height * scale) + 1

# overflow by pixel
overflow = [[0] * width for _ in range(height)]
box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
amount = 0
total = 0

def paint(x0, y0, x1, y1, amount):
    for y in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            overflow[height - 1 - y][x] += amount


with open(report) as file:
    for line in file:
        if report.endswith(".tsv"):
            layer, x0, y0, x1, y1, amount = line.split("\t")
            total += float(amount)
            paint(float(x0), float(y0), float(x1), float(y1), float(amount))
            continue
        found = re.search(r"overflow:(\d+)", line)
        if found:
            amount = int(found[1])
            continue
        if line.startswith("violation type:"):
            amount = 1
            continue
        found = box.search(line)
        if found and amount:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            total += amount
            paint(x0, y0, x1, y1, amount)
            amount = 0

# macros grey, overflow from yellow to red
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bbox = inst.getBBox()
        for y in range(int(bbox.yMin() / units * scale), int(bbox.yMax() / units * scale)):
            for x in range(int(bbox.xMin() / units * scale), int(bbox.xMax() / units * scale)):
                pixels[height - 1 - y][x] = (190, 190, 195)
peak = max(max(row) for row in overflow) or 1
for y in range(height):
    for x in range(width):
        if overflow[y][x]:
            level = min(1.0, overflow[y][x] / (0.5 * peak))
            pixels[y][x] = (255, int(230 * (1 - level)), 0)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"wrote {image}: total overflow {total:.0f}, peak {peak:.0f} per pixel")
