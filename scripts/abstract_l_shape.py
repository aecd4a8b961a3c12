#!/usr/bin/env python3
"""Cut the obstructions of a block's LEF abstract to the die polygon of its DEF."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)"
RECT = re.compile(rf"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(\s*;.*)$")
DEF_SECTIONS = ("ROW", "TRACKS", "GCELLGRID", "VIAS", "COMPONENTS", "PINS", "NETS", "END DESIGN")


def fail(message):
    sys.exit(f"abstract_l_shape: {message}")


def number(value):
    return format(value.normalize(), "f")


# die polygon

def read_die(path):
    units = None
    text = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if text is not None:
                text += " " + line
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:1] == ["DIEAREA"]:
                text = line
            elif line.startswith(DEF_SECTIONS):
                break
            if text is not None and ";" in text:
                break
    if text is None or ";" not in text:
        fail(f"{path} has no DIEAREA")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS before its DIEAREA")
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(";")[0])
    try:
        points = [(Decimal(x) / units, Decimal(y) / units) for x, y in pairs]
    except InvalidOperation:
        fail(f"can't read the DIEAREA of {path}: {text.strip()}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        fail(f"can't read the DIEAREA of {path}: {text.strip()}")
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            fail(f"the DIEAREA of {path} has an edge that is neither horizontal nor vertical")
    left = min(x for x, y in points)
    bottom = min(y for x, y in points)
    return [(x - left, y - bottom) for x, y in points]


# The polygon as horizontal bands, each with the x ranges that lie inside it.
# Bands with the same ranges are joined, so an L gives two.
def bands(points):
    edges = [(xa, min(ya, yb), max(ya, yb)) for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]) if xa == xb]
    levels = sorted({y for x, y in points})
    found = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, start, end in edges if start <= low and end >= high)
        ranges = list(zip(crossings[::2], crossings[1::2]))
        if found and found[-1][2] == ranges and found[-1][1] == low:
            found[-1] = (found[-1][0], high, ranges)
        else:
            found.append((low, high, ranges))
    return found


def clip(rect, die_bands):
    x0, y0, x1, y1 = rect
    pieces = []
    for low, high, ranges in die_bands:
        bottom, top = max(y0, low), min(y1, high)
        if bottom >= top:
            continue
        for start, end in ranges:
            left, right = max(x0, start), min(x1, end)
            if left < right:
                pieces.append([left, bottom, right, top])

    # pieces of the same x range that meet are one rectangle
    pieces.sort(key=lambda piece: (piece[0], piece[2], piece[1]))
    joined = []
    for piece in pieces:
        last = joined[-1] if joined else None
        if last and last[0] == piece[0] and last[2] == piece[2] and last[3] == piece[1]:
            last[3] = piece[3]
        else:
            joined.append(piece)
    joined.sort(key=lambda piece: (piece[1], piece[0]))
    return [tuple(piece) for piece in joined]


def area(rect):
    x0, y0, x1, y1 = rect
    return max(x1 - x0, 0) * max(y1 - y0, 0)


def in_notch(rect, die_bands, width, height):
    x0, y0, x1, y1 = rect
    inside_box = area((max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)))
    return sum(area(piece) for piece in clip(rect, die_bands)) < inside_box


# abstract

def cut_abstract(path, die_bands, width, height):
    lines = []
    macros = 0
    obstruction_blocks = 0
    cut = 0
    pin_shapes = 0
    pins_in_notch = []
    section = None
    pin = None
    with open(path) as abstract:
        for line_number, line in enumerate(abstract, 1):
            words = line.split("#")[0].split()
            keyword = words[0] if words else ""
            where = f"{path}:{line_number}"

            if section is None and keyword == "MACRO":
                macros += 1
            elif section is None and keyword == "SIZE":
                try:
                    size = (Decimal(words[1]), Decimal(words[3]))
                except (IndexError, InvalidOperation):
                    fail(f"{where}: can't read the SIZE")
                if size != (width, height):
                    fail(f"{where}: SIZE {words[1]} BY {words[3]} is not the die's bounding box, "
                         f"{number(width)} by {number(height)}")
            elif section is None and keyword == "PIN" and len(words) > 1:
                section, pin = "pin", words[1]
            elif section is None and keyword == "OBS":
                section = "obs"
                obstruction_blocks += 1
            elif section == "pin" and words == ["END", pin]:
                section = None
            elif section == "obs" and words == ["END"]:
                section = None
            elif section and (keyword in ("POLYGON", "PATH", "VIA") or keyword == "RECT" and not RECT.match(line)):
                fail(f"{where}: can't read this shape: {line.strip()}")
            elif section and keyword == "RECT":
                head, *corners, tail = RECT.match(line.rstrip("\n")).groups()
                rect = tuple(Decimal(value) for value in corners)
                if section == "pin":
                    pin_shapes += 1
                    if in_notch(rect, die_bands, width, height) and pin not in pins_in_notch:
                        pins_in_notch.append(pin)
                elif in_notch(rect, die_bands, width, height):
                    pieces = clip(rect, die_bands)
                    if not pieces:
                        fail(f"{where}: the obstruction lies wholly in the notch")
                    if len(pieces) > 2:
                        fail(f"{where}: the obstruction takes {len(pieces)} rectangles on this die, not at most two")
                    cut += 1
                    lines += [head + " ".join(number(value) for value in piece) + tail + "\n" for piece in pieces]
                    continue
            lines.append(line)

    if macros != 1:
        fail(f"{path} holds {macros} macros, not one")
    if not obstruction_blocks:
        fail(f"{path} has no OBS")
    if pins_in_notch:
        fail(f"pins with shapes in the notch ({len(pins_in_notch)}): {' '.join(pins_in_notch[:10])}")
    return lines, cut, pin_shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("layout", help="DEF of the same stage, for its DIEAREA")
    parser.add_argument("output", help="LEF to write")
    arguments = parser.parse_args()

    try:
        points = read_die(arguments.layout)
        width = max(x for x, y in points)
        height = max(y for x, y in points)
        die_bands = bands(points)
        lines, cut, pin_shapes = cut_abstract(arguments.abstract, die_bands, width, height)
        with open(arguments.output, "w") as output:
            output.writelines(lines)
    except OSError as error:
        fail(error)

    outline = " ".join(f"({number(x)}, {number(y)})" for x, y in points)
    print(f"abstract_l_shape: {cut} obstructions cut to the die {outline}, {pin_shapes} pin shapes clear of the notch")


if __name__ == "__main__":
    main()
