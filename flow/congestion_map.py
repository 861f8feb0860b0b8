#!/usr/bin/env python3
# =============================================================================
# congestion_map.py        Picture of global-route demand per gcell
# =============================================================================
"""Draws the global routes' demand on each gcell as a PNG heat map.

Demand is the wire count across a gcell in one direction (met1 and met3 along
x, met2 and met4 along y) over those layers' tracks in it, after the capacity
that global routing keeps back and before the supply straps and macro
obstructions; the larger direction is drawn, from dark blue (empty) to red
(full). Gcells that the router reported over that
capacity are white, and the macros are outlined in grey.
"""

import argparse
import pathlib
import re
import struct
import sys
import zlib
from collections import defaultdict

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1", "met3"}


def read_segments(path):
    """Yields (layer, x0, y0, x1, y1) in microns for each wire segment."""
    for line in path.open():
        fields = line.split()
        if len(fields) != 6:
            continue
        x0, y0, layer0, x1, y1, layer1 = fields
        if layer0 != layer1 or layer0 not in PITCH:
            continue
        yield layer0, int(x0) / 1000.0, int(y0) / 1000.0, int(x1) / 1000.0, int(y1) / 1000.0


def read_def(path, macro_size):
    die = None
    macros = []
    size_w, size_h = macro_size
    for line in path.open():
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
        match = re.search(r"sky130_sram_\S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", line)
        if match:
            x, y = int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0
            turned = match.group(3) in ("E", "W", "FE", "FW")
            w, h = (size_h, size_w) if turned else (size_w, size_h)
            macros.append((x, y, x + w, y + h))
        if line.startswith("END COMPONENTS"):
            break
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros


def read_overflow(path):
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", path.read_text()):
        boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def colour(value):
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 110, 200)), (0.6, (60, 190, 90)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--segments", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--congestion", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--macro-size", type=float, nargs=2, default=(683.1, 416.54))
    parser.add_argument("--route-settings", type=pathlib.Path, required=True,
                        help="settings file that sets ROUTE_LAYER_ADJUSTMENTS")
    args = parser.parse_args()

    setting = re.search(r"^export\s+ROUTE_LAYER_ADJUSTMENTS\s*=\s*(.+)$", args.route_settings.read_text(), re.M)
    if not setting:
        sys.exit(f"{args.route_settings}: no ROUTE_LAYER_ADJUSTMENTS")
    words = setting.group(1).split()
    kept = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
    if set(kept) != set(PITCH):
        sys.exit(f"{args.route_settings}: adjustments for {sorted(kept)}, expected {sorted(PITCH)}")

    (die_w, die_h), macros = read_def(args.def_file, args.macro_size)
    gcell = args.gcell
    columns = int(die_w / gcell) + 1
    rows = int(die_h / gcell) + 1

    # Wires crossing each gcell, per layer
    usage = defaultdict(float)
    count = 0
    for layer, x0, y0, x1, y1 in read_segments(args.segments):
        count += 1
        if layer in HORIZONTAL:
            row = int(y0 / gcell)
            for column in range(int(min(x0, x1) / gcell), int(max(x0, x1) / gcell) + 1):
                usage[(layer, column, row)] += 1
        else:
            column = int(x0 / gcell)
            for row in range(int(min(y0, y1) / gcell), int(max(y0, y1) / gcell) + 1):
                usage[(layer, column, row)] += 1
    if count == 0:
        sys.exit(f"{args.segments}: no wire segments")

    # Each direction's wires over its layers' tracks
    wires = defaultdict(float)
    for (layer, column, row), count_on_layer in usage.items():
        wires[(layer in HORIZONTAL, column, row)] += count_on_layer
    tracks = {direction: sum(gcell / PITCH[layer] * (1.0 - kept[layer])
                             for layer in PITCH if (layer in HORIZONTAL) == direction)
              for direction in (True, False)}
    demand = [[0.0] * columns for _ in range(rows)]
    for (direction, column, row), total in wires.items():
        if 0 <= row < rows and 0 <= column < columns:
            demand[row][column] = max(demand[row][column], total / tracks[direction])

    # Pixels, north up
    scale = args.width / die_w
    height = int(die_h * scale) + 1
    pixels = bytearray(args.width * height * 3)
    for py in range(height):
        row = min(rows - 1, int((die_h - py / scale) / gcell))
        for px in range(args.width):
            column = min(columns - 1, int(px / scale / gcell))
            offset = (py * args.width + px) * 3
            pixels[offset:offset + 3] = bytes(colour(demand[row][column]))

    def box(x0, y0, x1, y1, rgb, fill):
        px0, px1 = int(x0 * scale), min(args.width - 1, int(x1 * scale))
        py0, py1 = int((die_h - y1) * scale), min(height - 1, int((die_h - y0) * scale))
        for py in range(max(0, py0), py1 + 1):
            for px in range(max(0, px0), px1 + 1):
                if fill or py in (py0, py1) or px in (px0, px1):
                    offset = (py * args.width + px) * 3
                    pixels[offset:offset + 3] = bytes(rgb)

    for macro in macros:
        box(*macro, (160, 160, 160), False)
    overflow = read_overflow(args.congestion) if args.congestion and args.congestion.exists() else []
    for cell in overflow:
        box(*cell, (255, 255, 255), True)

    write_png(args.out, args.width, height, pixels)
    print(f"{args.out}: {args.width} x {height} px, {count} segments, "
          f"{len(overflow)} gcells over capacity, largest demand {max(map(max, demand)):.2f}")


if __name__ == "__main__":
    main()
