# Layout picture for the README and run records: cells, macros and pins, drawn from the database
# openroad -python -exit scripts/layout_picture.py DATABASE PICTURE.png [UM_PER_PIXEL]
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
um_per_pixel = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / units / um_per_pixel) + 1
height = int(die.yMax() / units / um_per_pixel) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# Colours
macro_fill = (158, 202, 225)
macro_pins = (203, 24, 29)
flop_fill = (49, 163, 84)
logic_fill = (110, 110, 110)
buffer_fill = (240, 140, 40)
port_colours = {"cap_": (255, 127, 0), "pb_": (255, 127, 0), "m_axi_": (117, 107, 177),
                "nvme_": (33, 113, 181), "s_axil_": (33, 113, 181)}


def box_pixels(box):
    x0 = int(box.xMin() / units / um_per_pixel)
    x1 = max(x0 + 1, int(box.xMax() / units / um_per_pixel))
    y0 = height - max(1, int(box.yMax() / units / um_per_pixel))
    y1 = max(y0 + 1, height - int(box.yMin() / units / um_per_pixel))
    return x0, x1, y0, y1


# Standard cells, taps and fill left out
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or instance.getPlacementStatus() == "NONE":
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith(("SDF", "DFF", "ICG", "DLL", "DHL")):
        colour = flop_fill
    elif name.startswith(("BUF", "HB")) or "clkbuf" in instance.getName():
        colour = buffer_fill
    else:
        colour = logic_fill
    x0, x1, y0, y1 = box_pixels(instance.getBBox())
    image[y0:y1, x0:x1] = colour

# Macros, with a line on their pin edge
for instance in block.getInsts():
    if not instance.getMaster().isBlock():
        continue
    x0, x1, y0, y1 = box_pixels(instance.getBBox())
    image[y0:y1, x0:x1] = macro_fill
    pin_x = x1 - 1 if instance.getOrient() == "MY" else x0
    image[y0:y1, pin_x] = macro_pins

# Ports by interface
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    colour = next((c for prefix, c in port_colours.items() if terminal.getName().startswith(prefix)), (0, 0, 0))
    for pin in terminal.getBPins():
        x0, x1, y0, y1 = box_pixels(pin.getBBox())
        image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = colour

# PNG writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"layout_picture: {width} x {height} pixels, {um_per_pixel} um a pixel, {picture_path}")
