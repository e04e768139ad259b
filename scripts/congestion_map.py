#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  picture of global-route overflow from its report
# ============================================================================
"""Draws the gcell edges that the global router's congestion report lists,
coloured by how many tracks they lack, over the die and its blocks.

    congestion_map.py REPORT DEF LEF... --output PNG [--width PIXELS]
"""

import argparse
import re
import struct
import sys
import zlib


class Unreadable(Exception):
    pass


def read_report(path):
    entries = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"kind": text.split(":", 1)[1].strip()}
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                match = re.search(r"congestion:(\d+)", text)
                if current is None or not match:
                    raise Unreadable(f"{path}:{number}: comment without a congestion figure")
                current["overflow"] = int(match.group(1))
            elif text.startswith("bbox ="):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
                if current is None or "overflow" not in current or not match:
                    raise Unreadable(f"{path}:{number}: box without its entry")
                current["box"] = tuple(float(value) for value in match.groups())
                entries.append(current)
                current = None
            else:
                raise Unreadable(f"{path}:{number}: unparsed line")
    return entries


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = None
    blocks = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not match:
        raise Unreadable(f"{path}: no units or die area")
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    die = (min(xs), min(ys), max(xs), max(ys))
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            left, bottom = float(x) / units, float(y) / units
            blocks.append((left, bottom, left + width, bottom + height))
    return die, blocks


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(overflow):
    # Yellow for one track short, through orange to red at eight or more
    share = min(overflow, 8) / 8.0
    return (255, int(230 - 200 * share), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    try:
        entries = read_report(args.report)
        die, blocks = read_def(args.def_path, read_sizes(args.lefs))
    except (OSError, Unreadable) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, rgb):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(rgb) * (x1 - x0)

    for box in blocks:
        fill(box, (70, 70, 110))
    worst = {}
    for entry in entries:
        worst[entry["box"]] = max(worst.get(entry["box"], 0), entry["overflow"])
    for box, overflow in sorted(worst.items(), key=lambda item: item[1]):
        fill(box, colour(overflow))

    write_png(args.output, width, height, pixels)
    total = sum(entry["overflow"] for entry in entries)
    print(f"congestion_map: {len(entries)} gcell edges short of {total} tracks in all, "
          f"worst {max(worst.values(), default=0)}, {len(blocks)} blocks, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
