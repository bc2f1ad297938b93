#!/usr/bin/env python3
"""Draws the routed placement as a small PNG, coloured by unit."""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

COLOURS = [
    (r"channel_?0|u_channel\[0\]|channels\[0\]", (230, 60, 60)),
    (r"channel_?1|u_channel\[1\]|channels\[1\]", (60, 170, 60)),
    (r"channel_?2|u_channel\[2\]|channels\[2\]", (60, 90, 230)),
    (r"channel_?3|u_channel\[3\]|channels\[3\]", (220, 160, 30)),
    (r"seq", (170, 60, 200)),
    (r"host|usb|merge|dispatch", (40, 190, 200)),
    (r"bus|flash|boot|link|counter|uart|led", (120, 120, 120)),
]
OTHER = (200, 200, 200)
FRAME = (0, 0, 0)
SPLIT = (90, 90, 90)
SCALE = 4
RAM_SIZE = 2 * SCALE + 1
QUADRANT_COLUMN = 67
QUADRANT_ROW = 46
# channel: left half, upper half
QUADRANTS = [(True, True), (True, False), (False, True), (False, False)]
UNITS = ["array", "accumulator", "top1", "unpack", "bank"]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--shares", action="store_true", help="print each channel unit's share inside its quadrant")
    parser.add_argument("--target", type=float, help="with --shares, fail when a share is below this percentage")
    args = parser.parse_args()

    design = json.loads(args.routed.read_text())
    modules = design.get("modules", {})
    if not modules:
        sys.exit("FAIL: no module in the routed netlist")
    cells = next(iter(modules.values()))["cells"]
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        colour = next((c for pattern, c in COLOURS if re.search(pattern, name)), OTHER)
        placed.append((int(match.group(1)), int(match.group(2)), colour, cell.get("type", "")))
    if not placed:
        sys.exit("FAIL: no placed cell found")

    width = (max(x for x, _, _, _ in placed) + 2) * SCALE
    height = (max(y for _, y, _, _ in placed) + 2) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(left, top, size, colour):
        for py in range(max(top, 0), min(top + size, height)):
            for px in range(max(left, 0), min(left + size, width)):
                pixels[py][px] = colour

    # quadrant split, dotted
    for py in range(0, height, 2):
        fill(QUADRANT_COLUMN * SCALE + SCALE - 1, py, 1, SPLIT)
    for px in range(0, width, 2):
        fill(px, QUADRANT_ROW * SCALE + SCALE - 1, 1, SPLIT)

    for x, y, colour, kind in placed:
        if kind != "DP16KD":
            fill(x * SCALE, y * SCALE, SCALE - 1, colour)

    # a block ram spans two tiles, drawn framed so its site stands out
    rams = 0
    for x, y, colour, kind in placed:
        if kind == "DP16KD":
            fill(x * SCALE - 1, y * SCALE - 1, RAM_SIZE, FRAME)
            fill(x * SCALE + 1, y * SCALE + 1, RAM_SIZE - 4, colour)
            rams += 1

    write_png(args.png, width, height, pixels)
    size = args.png.stat().st_size
    print(f"{len(placed)} cells, {rams} block RAMs drawn into {args.png} ({width}x{height}, {size} bytes)")

    # share of each channel unit's cells inside its clock quadrant
    if args.target is not None and not args.shares:
        sys.exit("FAIL: --target needs --shares")
    below = []
    for channel, (left, upper) in enumerate(QUADRANTS if args.shares else []):
        for unit in UNITS:
            inside = total = 0
            for name, cell in cells.items():
                if not name.startswith(f"channel{channel}.{unit}."):
                    continue
                match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
                if not match:
                    continue
                x, y = int(match.group(1)), int(match.group(2))
                total += 1
                inside += (x <= QUADRANT_COLUMN) == left and (y <= QUADRANT_ROW) == upper
            if total == 0:
                sys.exit(f"FAIL: no placed cell of channel{channel}.{unit}")
            share = 100.0 * inside / total
            print(f"channel {channel} {unit:12s} {inside:6d} of {total:6d} cells in its quadrant, {share:5.1f}%")
            if args.target is not None and share < args.target:
                below.append(f"channel{channel}.{unit} {share:.1f}%")
    if below:
        sys.exit(f"FAIL: {len(below)} units below {args.target:g}% inside their quadrant: {', '.join(below)}")


if __name__ == "__main__":
    main()
