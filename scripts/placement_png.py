#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

SCALE = 4
GROUPS = [
    (r"lane_?\w*\[(\d+)\]|lanes?\[(\d+)\]|slice_(\d+)", None),
    (r"merge", (255, 255, 255)),
    (r"output_fifo|record_fifo|record_mux", (255, 200, 0)),
    (r"transmitter|return_receiver", (255, 60, 60)),
    (r"register_file", (0, 255, 255)),
    (r"supervisor|trigger", (160, 160, 160)),
]


def lane_colour(lane):
    hue = lane / 16.0
    sector = int(hue * 6)
    fraction = hue * 6 - sector
    values = [(1, fraction, 0), (1 - fraction, 1, 0), (0, 1, fraction),
              (0, 1 - fraction, 1), (fraction, 0, 1), (1, 0, 1 - fraction)][sector % 6]
    return tuple(int(60 + 195 * v) for v in values)


def colour_of(name):
    for pattern, colour in GROUPS:
        match = re.search(pattern, name)
        if match:
            if colour is None:
                lane = int(next(group for group in match.groups() if group is not None))
                return lane_colour(lane)
            return colour
    # otherwise one colour per top-level instance of the unit
    first = name.lstrip("\\$").split(".")[0]
    return lane_colour(zlib.crc32(first.encode()) % 16)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_png.py PLACED.json OUT.png [REGIONS]")
    design = json.load(open(sys.argv[1]))
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top"))
    cells = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), colour_of(name)))
    if not cells:
        sys.exit("placement_png: no placed cells found")
    width = (max(x for x, _, _ in cells) + 2) * SCALE
    height = (max(y for _, y, _ in cells) + 2) * SCALE
    pixels = bytearray([16] * (width * height * 3))
    for x, y, colour in cells:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Region borders in white, from a table of name X0 Y0 X1 Y1
    regions = 0
    if len(sys.argv) == 4:
        for line in open(sys.argv[3]):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            x0, y0, x1, y1 = (int(field) for field in fields[1:5])
            left, right = x0 * SCALE, min((x1 + 1) * SCALE - 1, width - 1)
            top_edge, bottom = y0 * SCALE, min((y1 + 1) * SCALE - 1, height - 1)
            for x in range(left, right + 1):
                for y in (top_edge, bottom):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\xff\xff\xff"
            for y in range(top_edge, bottom + 1):
                for x in (left, right):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\xff\xff\xff"
            regions += 1
    write_png(sys.argv[2], width, height, pixels)
    print(f"{len(cells)} placed cells and {regions} regions drawn, {width} x {height} pixels")


main()
