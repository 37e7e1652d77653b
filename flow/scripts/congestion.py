# Global-route congestion as a PNG, from the usage over capacity of each gcell
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = 6

with open(source) as handle:
    columns, rows = (int(word) for word in handle.readline().split()[1:3])
    ratios = {}
    for line in handle:
        x, y, ratio = line.split()
        ratios[int(x), int(y)] = float(ratio)


# Colour scale
# White is empty, and the colour runs through yellow to red at full use. Overflow is magenta, and a gcell without
# capacity on any layer is grey.
def colour(ratio):
    if ratio < 0:
        return (160, 160, 160)
    if ratio > 1.0:
        return (255, 0, 255)
    if ratio < 0.5:
        step = ratio / 0.5
        return (255, 255, int(255 * (1 - step)))
    step = (ratio - 0.5) / 0.5
    return (255, int(255 * (1 - step)), 0)


# Image rows, north first
lines = []
for row in range(rows - 1, -1, -1):
    pixels = bytearray()
    for column in range(columns):
        pixels += bytes(colour(ratios.get((column, row), -1))) * scale
    lines.extend([b"\x00" + bytes(pixels)] * scale)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", header))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    handle.write(chunk(b"IEND", b""))
