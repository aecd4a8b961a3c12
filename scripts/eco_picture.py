#!/usr/bin/env python3
"""Picture of an ECO's cells among the standing ones, from a DEF and LEFs.

usage: eco_picture.py DEF PNG PREFIX LEF... [--margin UM] [--scale PX_PER_UM]
The cells whose names start with PREFIX are drawn red, standing cells grey,
fill dark and the hardened blocks blue, over the patch's box and a margin.
"""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {"patch": (230, 40, 40), "cell": (150, 150, 150), "fill": (45, 45, 55), "block": (60, 90, 170)}


def sizes(lefs):
    found = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"\bMACRO\s+(\S+).*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            found.setdefault(name, (float(width), float(height)))
    return found


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for name, master, x, y, orient in pattern.findall(section):
        yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("prefix")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--scale", type=float, default=12.0)
    arguments = parser.parse_args()

    masters = sizes(arguments.lef)
    cells = []
    for name, master, x, y, orient in components(arguments.def_file):
        if master not in masters:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "patch" if name.startswith(arguments.prefix) else "fill" if master.startswith(("FILLER", "TAPCELL", "DECAP")) else "cell"
        if width > 20:
            kind = "block"
        cells.append((kind, x, y, width, height))
    patch = [cell for cell in cells if cell[0] == "patch"]
    if not patch:
        sys.exit(f"eco_picture: no cell named {arguments.prefix}* in {arguments.def_file}")
    x0 = min(cell[1] for cell in patch) - arguments.margin
    y0 = min(cell[2] for cell in patch) - arguments.margin
    x1 = max(cell[1] + cell[3] for cell in patch) + arguments.margin
    y1 = max(cell[2] + cell[4] for cell in patch) + arguments.margin

    scale = arguments.scale
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = bytearray(width * height * 3)
    order = {"block": 0, "fill": 1, "cell": 2, "patch": 3}
    for kind, x, y, cell_width, cell_height in sorted(cells, key=lambda cell: order[cell[0]]):
        if x > x1 or y > y1 or x + cell_width < x0 or y + cell_height < y0:
            continue
        left = max(0, int((x - x0) * scale))
        right = min(width, int((x + cell_width - x0) * scale) - 1)
        top = max(0, int((y1 - y - cell_height) * scale))
        bottom = min(height, int((y1 - y) * scale) - 1)
        colour = bytes(COLOURS[kind])
        for row in range(top, bottom):
            pixels[(row * width + left) * 3:(row * width + right) * 3] = colour * max(0, right - left)
    write_png(arguments.png, width, height, pixels)
    print(f"eco_picture: {len(patch)} cells of {arguments.prefix}* within {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {width} x {height} px")


if __name__ == "__main__":
    main()
