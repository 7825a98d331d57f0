#!/usr/bin/env python3
"""Placement picture of a DEF, with cells coloured by unit."""

import argparse
import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("u_pipe3", (250, 140, 60)),
    ("u_buf", (120, 200, 120)),
    ("g_rx", (60, 120, 230)),
    ("u_rx_queue", (110, 160, 250)),
    ("u_deskew", (110, 160, 250)),
    ("u_reduce", (220, 70, 70)),
    ("u_tx", (240, 160, 40)),
    ("u_prefetch", (80, 190, 110)),
    ("u_drain_out", (40, 150, 90)),
    ("u_cfg", (170, 110, 200)),
    ("u_issue", (200, 120, 200)),
]
SRAM = (230, 220, 120)
PARTITION = (150, 200, 230)
OTHER = (150, 150, 150)
FILLER = (40, 40, 40)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return FILLER
    if master.startswith("fakeram"):
        return SRAM
    if master == "rse_port":
        return PARTITION
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    for prefix, colour in UNIT_COLOURS:
        if unit.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = args.width / die_width
    height = int(die_height * scale) + 1
    pixels = [[(0, 0, 0)] * args.width for _ in range(height)]

    # Paint every placed component
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    painted = 0
    missing = set()
    for name, master, x, y, orient in pattern.findall(section):
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        left = int(((int(x) - die[0]) / units) * scale)
        bottom = int(((int(y) - die[1]) / units) * scale)
        right = max(left + 1, int(((int(x) - die[0]) / units + width) * scale))
        top = max(bottom + 1, int(((int(y) - die[1]) / units + tall) * scale))
        colour = colour_of(name.replace("\\", ""), master)
        for row in range(max(bottom, 0), min(top, height)):
            line = pixels[height - 1 - row]
            for column in range(max(left, 0), min(right, args.width)):
                line[column] = colour
        painted += 1
    if missing:
        print(f"picture: no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}", file=sys.stderr)
        return 1
    print(f"picture: {painted} components, {args.width} x {height} pixels")

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)
    with open(args.output, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
