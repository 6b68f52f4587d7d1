#!/usr/bin/env python3
"""Marks the spare cells of a spare list on a layout picture of the whole die."""
import argparse
import struct
import sys
import zlib

MARK = (230, 20, 20, 255)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_spares: {path} is not a PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace != 0:
        sys.exit(f"mark_spares: {path} is not 8-bit RGBA without interlace")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * 4
    rows, previous = [], bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                a, b, c = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                line[i] = (line[i] + (left if a <= b and a <= c else up if b <= c else corner)) & 255
            elif kind != 0:
                sys.exit(f"mark_spares: unknown PNG filter {kind}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--png", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--area", required=True, nargs=4, type=float, help="die x1 y1 x2 y2 in um")
    args = parser.parse_args()

    width, height, rows = read_png(args.png)
    x1, y1, x2, y2 = args.area
    scale_x, scale_y = width / (x2 - x1), height / (y2 - y1)
    marked = 0
    for line in open(args.list):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            sys.exit(f"mark_spares: cannot read line: {line.rstrip()}")
        # A spare is a few pixels wide at this scale, so each gets a 5 x 5 mark
        column = int((float(fields[2]) - x1) * scale_x)
        row = int((y2 - float(fields[3])) * scale_y)
        for r in range(max(0, row - 2), min(height, row + 3)):
            for c in range(max(0, column - 2), min(width, column + 3)):
                rows[r][4 * c:4 * c + 4] = bytes(MARK)
        marked += 1
    if marked == 0:
        sys.exit(f"mark_spares: {args.list} lists no spares")
    write_png(args.out, width, height, rows)
    print(f"{marked} cells marked on {args.out}")


if __name__ == "__main__":
    main()
