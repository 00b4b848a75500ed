# ----------------------------------------------------------------------------
# layout_picture.py
# Draws a placed database as a PNG, cells coloured by unit
# ----------------------------------------------------------------------------

# Run as: openroad -python scripts/layout_picture.py DATABASE PNG [WIDTH]

import struct
import sys
import zlib

import odb

# ============================================================================
# Colours by unit, matched on the instance name
# ============================================================================
UNITS = [
    ("u_lane_decode", (230, 120, 40)),
    ("u_bank_queue", (60, 140, 220)),
    ("u_bank_read", (40, 170, 90)),
    ("u_return", (200, 60, 160)),
    ("u_merge", (220, 190, 40)),
    ("u_level", (120, 60, 200)),
    ("u_fwd", (230, 120, 40)),
    ("u_xbar", (60, 140, 220)),
    ("u_psearch", (200, 60, 160)),
    ("u_modectl", (40, 170, 90)),
    ("u_apb", (120, 60, 200)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def colour_of(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    fill(block.getCoreArea(), CORE)

    # Macros first, then cells on top
    instances = list(block.getInsts())
    for instance in instances:
        if instance.getMaster().isBlock():
            fill(instance.getBBox(), MACRO)
    for instance in instances:
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        fill(instance.getBBox(), colour_of(instance.getName()))

    write_png(png_path, width, height, pixels)
    print(f"wrote {png_path} ({width} x {height})")


main()
