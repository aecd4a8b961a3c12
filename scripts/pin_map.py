#!/usr/bin/env python3
"""Outline and pin map by edge of a placed block, as reST tables from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinMapError(Exception):
    pass


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    """Units, outline and pin statements; reading stops at the end of PINS."""
    units = None
    outline = None
    statements = []
    in_pins = False
    current = ""
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    outline = points(line)
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            current += " " + line.strip()
            if current.rstrip().endswith(";"):
                statements.append(current.strip())
                current = ""
        else:
            raise PinMapError(f"{path}: no END PINS")
    if units is None or not outline:
        raise PinMapError(f"{path}: no UNITS or DIEAREA before PINS")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, outline, statements


def parse_pin(statement):
    words = statement.split()
    if words[0] != "-":
        raise PinMapError(f"unparsed pin statement {statement[:60]!r}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    for key in ("DIRECTION", "USE"):
        if key in words:
            pin[key.lower()] = words[words.index(key) + 1]
    for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
        shapes = re.findall(r"\+ LAYER (\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", port)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not shapes or not place:
            raise PinMapError(f"pin {pin['name']} has no placed shape")
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, corners in shapes:
            turned = [ORIENT[orient](x, y) for x, y in points(corners)]
            xs = [origin_x + x for x, _ in turned]
            ys = [origin_y + y for _, y in turned]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return pin


def edges_of(outline):
    """Edges of a rectilinear outline with the side each one faces."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for start, end in zip(outline, outline[1:] + outline[:1]):
        dx, dy = end[0] - start[0], end[1] - start[1]
        if dx and dy:
            raise PinMapError("the outline is not rectilinear")
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        facing = {(0, 1): "north", (0, -1): "south", (1, 0): "east", (-1, 0): "west"}[
            (int(normal[0] > 0) - int(normal[0] < 0), int(normal[1] > 0) - int(normal[1] < 0))]
        outer = {"north": start[1] == max(ys), "south": start[1] == min(ys),
                 "east": start[0] == max(xs), "west": start[0] == min(xs)}[facing]
        name = facing if outer else f"notch, {facing}-facing"
        edges.append({"name": name, "start": start, "end": end, "vertical": dx == 0})
    return edges


def distance(point, edge):
    (x1, y1), (x2, y2) = edge["start"], edge["end"]
    x = min(max(point[0], min(x1, x2)), max(x1, x2))
    y = min(max(point[1], min(y1, y2)), max(y1, y2))
    return abs(point[0] - x) + abs(point[1] - y)


def bit_ranges(bits):
    bits = sorted(bits)
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def um(value, units):
    return f"{value / units:.2f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_pins_lef(path, macro, def_file, units, outline, pins):
    """The pin map pin by pin: every pin's direction, use, layers and shapes
    in um, relative to the outline's lower left corner, in LEF."""
    x0 = min(x for x, _ in outline)
    y0 = min(y for _, y in outline)
    width = max(x for x, _ in outline) - x0
    height = max(y for _, y in outline) - y0

    def um3(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    lines = [f"# Generated by scripts/pin_map.py from the DEF {def_file}; do not edit by hand.",
             f"MACRO {macro}", f"  SIZE {um3(width)} BY {um3(height)} ;"]
    for pin in pins:
        lines.append(f"  PIN {pin['name']}")
        if pin["direction"]:
            lines.append(f"    DIRECTION {pin['direction']} ;")
        lines.append(f"    USE {pin['use']} ;")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            lines += ["    PORT", f"      LAYER {layer} ;",
                      f"        RECT {um3(x1 - x0)} {um3(y1 - y0)} {um3(x2 - x0)} {um3(y2 - y0)} ;", "    END"]
        lines.append(f"  END {pin['name']}")
    lines.append(f"END {macro}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pending", nargs="*", default=[], help="ports whose place is not final, shown as TBD-final")
    parser.add_argument("--pins-lef", help="also write every pin, shape by shape, as an abstract without obstructions")
    parser.add_argument("--macro", help="macro name in the --pins-lef abstract (default: the DEF's file name)")
    args = parser.parse_args()

    units, outline, statements = read_def(args.def_file)
    edges = edges_of(outline)
    pins = [parse_pin(statement) for statement in statements]
    pending = set(args.pending)
    missing = pending - {pin["name"] for pin in pins}
    if missing:
        raise PinMapError(f"pending ports not in the DEF: {', '.join(sorted(missing))}")

    # signal pins by edge and bus
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        if pin["name"] in pending or base in pending:
            groups[("TBD-final", base)].append((None, bit, pin))
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        index = min(range(len(edges)), key=lambda number: distance(centre, edges[number]))
        position = centre[1] if edges[index]["vertical"] else centre[0]
        groups[(index, base)].append((position, bit, pin))

    name = re.sub(r"\.def$", "", args.def_file.split("/")[-1])
    lines = [f".. Generated by scripts/pin_map.py from the DEF {args.def_file}; do not edit by hand.", ""]
    lines.append("Outline corners, in um: " + ", ".join(f"({um(x, units)}, {um(y, units)})" for x, y in outline) + ".")
    lines.append("")

    edge_rows = []
    for index, edge in enumerate(edges):
        count = sum(len(members) for (where, _), members in groups.items() if where == index)
        (x1, y1), (x2, y2) = edge["start"], edge["end"]
        span = (f"x = {um(x1, units)}, y {um(min(y1, y2), units)} to {um(max(y1, y2), units)}" if edge["vertical"]
                else f"y = {um(y1, units)}, x {um(min(x1, x2), units)} to {um(max(x1, x2), units)}")
        edge_rows.append([edge["name"], span, count])
    lines += table(["edge", "place, um", "pins"], edge_rows) + [""]

    port_rows = []
    order = sorted(groups, key=lambda key: (key[0] == "TBD-final", key[0] if key[0] != "TBD-final" else 0,
                                            min(position or 0 for position, _, _ in groups[key])))
    for key in order:
        where, base = key
        members = groups[key]
        bits = [bit for _, bit, _ in members if bit is not None]
        port = f"{base}[{bit_ranges(bits)}]" if bits else base
        direction = members[0][2]["direction"].lower()
        if where == "TBD-final":
            port_rows.append(["TBD-final", port, direction, "TBD-final", "TBD-final", "TBD-final"])
            continue
        positions = sorted(position for position, _, _ in members)
        layers = sorted({member[2]["shapes"][0][0] for member in members})
        steps = sorted({round(after - before) for before, after in zip(positions, positions[1:])})
        pitch = "" if not steps else um(steps[0], units) if len(steps) == 1 else f"{um(steps[0], units)} to {um(steps[-1], units)}"
        span = um(positions[0], units) if len(positions) == 1 else f"{um(positions[0], units)} to {um(positions[-1], units)}"
        port_rows.append([edges[where]["name"], port, direction, " ".join(layers), span, pitch])
    lines += table(["edge", "port", "dir", "layer", "along the edge, um", "pitch, um"], port_rows) + [""]

    supply_rows = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in pin["shapes"]})
        vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in pin["shapes"])
        centres = sorted({(x1 + x2) // 2 if vertical else (y1 + y2) // 2 for _, x1, y1, x2, y2 in pin["shapes"]})
        steps = sorted({after - before for before, after in zip(centres, centres[1:])})
        pitch = um(steps[0], units) if len(steps) == 1 else "" if not steps else f"{um(steps[0], units)} to {um(steps[-1], units)}"
        axis = "x" if vertical else "y"
        supply_rows.append([pin["name"], " ".join(layers), len(pin["shapes"]), ", ".join(um(width, units) for width in widths),
                            f"{axis} = {um(centres[0], units)} to {um(centres[-1], units)}", pitch])
    if supply_rows:
        lines += table(["supply", "layer", "straps", "width, um", "centres, um", "pitch, um"], supply_rows) + [""]

    print("\n".join(lines).rstrip())
    if args.pins_lef:
        write_pins_lef(args.pins_lef, args.macro or name, args.def_file, units, outline, pins)
    print(f"pin_map: {name}: {sum(len(members) for members in groups.values())} signal pins, "
          f"{len(supplies)} supply pins, {len(edges)} edges", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (PinMapError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        sys.exit(1)
