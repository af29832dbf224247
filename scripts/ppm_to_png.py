#!/usr/bin/env python3
# ============================================================================
# ppm_to_png.py - plain PPM picture to PNG
# ============================================================================
import struct
import sys
import zlib


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(source, target):
    with open(source) as stream:
        words = stream.read().split()
    if words[0] != "P3":
        sys.exit(f"{source}: not a plain PPM")
    width, height, top = (int(word) for word in words[1:4])
    values = [int(word) * 255 // top for word in words[4:4 + 3 * width * height]]

    rows = bytearray()
    for row in range(height):
        rows.append(0)
        rows.extend(values[3 * width * row:3 * width * (row + 1)])

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        stream.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
