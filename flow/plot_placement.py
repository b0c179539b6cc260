#!/usr/bin/env python3
"""Placement picture of a routed design"""

import argparse
import colorsys
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/")
PITCH = 5
SHELL = ["u_io", "u_reset", "u_link_rx0", "u_link_rx1", "u_link_rx2", "u_link_tx",
         "u_regs", "u_dispatch", "u_merge", "u_bank", "u_core_regs", "u_histogram"]
SHELL_COLOURS = [(170, 170, 60), (120, 120, 40), (230, 80, 60), (230, 120, 50), (230, 160, 40),
                 (210, 60, 140), (150, 90, 200), (60, 180, 90), (40, 150, 60), (30, 120, 50),
                 (90, 200, 150), (200, 200, 200)]
BACKGROUND = (24, 24, 28)
OTHER = (110, 110, 110)
OUTLINE = (255, 255, 255)
EBR_OUTLINE = (250, 210, 60)


def colour_of(owner, lanes):
    if owner in SHELL:
        return SHELL_COLOURS[SHELL.index(owner)]
    if owner in lanes:
        index = lanes.index(owner)
        hue = 0.5 + 0.32 * index / max(1, len(lanes) - 1)
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.8 if index % 2 else 0.55, 0.95 if index % 2 else 0.75)
        return int(red * 255), int(green * 255), int(blue * 255)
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


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) in (5, 6):
                rows.append((words[0], *(int(word) for word in words[1:5]), len(words) == 6 and words[5] == "ebr"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", action="append", help="region table, repeated for each")
    parser.add_argument("--max-bytes", type=int, default=100_000)
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            modules = json.load(handle)["modules"]
        tops = [m for m in modules.values() if int(m.get("attributes", {}).get("top", "0"), 2)]
        cells = tops[0]["cells"]
        regions = [row for table in (args.table or ["flow/regions.txt"]) for row in read_table(table)]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"plot_placement: FAIL, cannot read {args.routed}: {error!r}")
        return 1

    # Owner of every tile
    tiles = defaultdict(Counter)
    placed = 0
    for name, cell in cells.items():
        match = BEL_NAME.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        owner = name.split(".", 1)[0] if "." in name else "(top)"
        tiles[(int(match.group(1)), int(match.group(2)))][owner] += 1
        placed += 1
    if placed == 0:
        print("plot_placement: FAIL, no placed cell in the design")
        return 1
    owners = Counter()
    for counts in tiles.values():
        owners.update(counts)
    lanes = sorted(owner for owner in owners if "lane" in owner)

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * PITCH, rows * PITCH
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for (x, y), counts in tiles.items():
        colour = colour_of(counts.most_common(1)[0][0], lanes)
        for dy in range(PITCH - 1):
            for dx in range(PITCH - 1):
                paint(x * PITCH + dx, y * PITCH + dy, colour)

    # Outline each region
    for _, x0, y0, x1, y1, ebr_only in regions:
        line = EBR_OUTLINE if ebr_only else OUTLINE
        left, top = x0 * PITCH - 1, y0 * PITCH - 1
        right, bottom = (x1 + 1) * PITCH - 1, (y1 + 1) * PITCH - 1
        for px in range(left, right + 1):
            paint(px, top, line)
            paint(px, bottom, line)
        for py in range(top, bottom + 1):
            paint(left, py, line)
            paint(right, py, line)

    write_png(args.out, width, height, pixels)
    size = len(open(args.out, "rb").read())
    print(f"plot_placement: {placed} cells on {len(tiles)} tiles, {width}x{height} px, {size} bytes -> {args.out}")
    for owner, count in owners.most_common():
        print(f"  {owner:16s} {count:7d} cells  colour {colour_of(owner, lanes)}")
    if size > args.max_bytes:
        print(f"plot_placement: FAIL, {size} bytes is over the {args.max_bytes} byte limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
