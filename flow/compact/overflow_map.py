"""Draws a global-route congestion report as a PNG: the die outline, the macros (from
the macro stage's report) in grey, and each gcell that overflows in red, darker with
more overflow, vertical overflow in red and horizontal in blue.

usage: overflow_map.py CONGESTION_RPT MACROS_RPT DIE_WIDTH DIE_HEIGHT OUT.png
"""
import re
import struct
import sys
import zlib

rpt, macros_rpt, die_w, die_h, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
scale = 0.5  # pixels per micron
width, height = int(die_w * scale) + 1, int(die_h * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for py in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        row = pixels[height - 1 - py]
        for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            row[px] = colour


macros = 0
for line in open(macros_rpt):
    fields = line.split()
    if len(fields) == 6 and fields[0].endswith("u_macro"):
        fill(*map(float, fields[2:6]), (150, 150, 150))
        macros += 1
if macros == 0:
    sys.exit(f"no macros read from {macros_rpt}")

text = open(rpt).read()
entries = re.findall(
    r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if text.count("violation type:") != len(entries):
    sys.exit(f"{text.count('violation type:')} violations in {rpt}, {len(entries)} parsed")
total = {"Vertical": 0, "Horizontal": 0}
for kind, overflow, x0, y0, x1, y1 in entries:
    level = min(1.0, int(overflow) / 6.0)
    shade = int(200 * (1 - level))
    colour = (255, shade, shade) if kind == "Vertical" else (shade, shade, 255)
    fill(float(x0), float(y0), float(x1), float(y1), colour)
    total[kind] += int(overflow)
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)
with open(out, "wb") as f:
    f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{len(entries)} gcells, vertical overflow {total['Vertical']}, horizontal {total['Horizontal']}, {macros} macros")
