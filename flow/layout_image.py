import struct
import sys
import zlib

import odb

# openroad -python -exit flow/layout_image.py DATABASE IMAGE [WIDTH]
database, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1

# colours by unit
UNIT_COLOURS = [
    ("g_lane[0]", (230, 120, 40)),
    ("g_lane[1]", (240, 170, 60)),
    ("g_lane[2]", (200, 90, 150)),
    ("g_lane[3]", (160, 80, 200)),
    ("u_fabric_ingress", (40, 140, 220)),
    ("u_fabric_egress", (40, 190, 170)),
    ("u_sample_store", (220, 60, 60)),
    ("u_coefficient_store", (120, 200, 80)),
    ("u_read_capture", (250, 220, 70)),
    ("u_register_file", (150, 150, 255)),
    ("u_line_", (255, 120, 200)),
]
OTHER = (120, 120, 120)
MACRO = (60, 60, 70)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)

pixels = [[BACKGROUND] * width for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


paint(block.getCoreArea(), CORE)

# stores, then standard cells by unit (taps and fill left out)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), MACRO)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or "tapvpwrvgnd" in master.getName():
        continue
    name = inst.getName().replace("\\", "")
    colour = next((colour for key, colour in UNIT_COLOURS if key in name), OTHER)
    paint(inst.getBBox(), colour)

# png
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"wrote {image}: {width} x {height}")
