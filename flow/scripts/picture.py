"""Renders the cell boxes that picture.tcl writes as a PNG, one colour a unit.

usage: picture.py BOXES PNG WIDTH
"""

import re
import struct
import sys
import zlib

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# colours by unit, in the order of the legend in the README
colours = [
    (r"^g_lane|^u_lane", (70, 130, 200)),
    (r"^u_regfile", (220, 120, 40)),
    (r"^u_lane_sum|^u_energy", (90, 170, 90)),
    (r"^u_bus|^u_row_buffer|^u_ctrl", (160, 90, 170)),
    (r"^u_recursion", (200, 60, 60)),
    (r"^u_adder_tree|^g_column", (230, 180, 40)),
    (r"^g_tile.*u_sram|^u_chan_in", (60, 170, 170)),
    (r"^u_sample_in|^u_result_out|^u_scheduler|^u_regs", (120, 120, 200)),
]
other = (150, 150, 150)
macro_fill = (235, 235, 235)
macro_edge = (60, 60, 60)

die = None
cells = []
macros = []
with open(boxes_file) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] in ("cell", "macro"):
            box = [int(value) for value in fields[1:5]]
            unit = fields[5] if len(fields) > 5 else ""
            (macros if fields[0] == "macro" else cells).append((box, unit))
        else:
            raise SystemExit(f"{boxes_file}: unreadable line: {line.strip()}")
if die is None:
    raise SystemExit(f"{boxes_file}: no die line")

scale = width / (die[2] - die[0])
height = max(1, round((die[3] - die[1]) * scale))
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    x0 = max(0, int((box[0] - die[0]) * scale))
    x1 = min(width - 1, max(x0, int((box[2] - die[0]) * scale)))
    y0 = max(0, int((box[1] - die[1]) * scale))
    y1 = min(height - 1, max(y0, int((box[3] - die[1]) * scale)))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


def frame(box, colour):
    x0 = max(0, int((box[0] - die[0]) * scale))
    x1 = min(width - 1, int((box[2] - die[0]) * scale))
    y0 = max(0, int((box[1] - die[1]) * scale))
    y1 = min(height - 1, int((box[3] - die[1]) * scale))
    for x in range(x0, x1 + 1):
        pixels[height - 1 - y0][x] = colour
        pixels[height - 1 - y1][x] = colour
    for y in range(y0, y1 + 1):
        pixels[height - 1 - y][x0] = colour
        pixels[height - 1 - y][x1] = colour


for box, unit in macros:
    fill(box, macro_fill)
for box, unit in cells:
    colour = next((rgb for pattern, rgb in colours if re.search(pattern, unit)), other)
    fill(box, colour)
for box, unit in macros:
    frame(box, macro_edge)
frame(die, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
