#!/usr/bin/env python3
"""Compare the pins of two abstracts of one block: names, direction, use,
layers and shapes, and the block's size."""

import argparse
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def statements(path):
    """(line number, words) of every statement; comments dropped. PORT, END
    and the opening lines of MACRO, PIN and OBS end without a semicolon."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    words = []
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].replace(";", " ; ").split()
        if not line:
            continue
        if not words and line[0] in ("PORT", "END", "PIN", "MACRO", "OBS") and ";" not in line:
            yield number, line
            continue
        if start is None:
            start = number
        for word in line:
            if word == ";":
                yield start, words
                words, start = [], None
            else:
                if start is None:
                    start = number
                words.append(word)
    if words:
        raise LefError(f"{path}:{start}: unfinished statement {' '.join(words)}")


def numbers(path, number, values):
    try:
        return tuple(str(Decimal(value).normalize()) for value in values)
    except InvalidOperation:
        raise LefError(f"{path}:{number}: not a number in {' '.join(values)}")


def read_macro(path, name):
    """Size and pins of MACRO name: pin -> {direction, use, shapes by layer}."""
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, words in statements(path):
        key = words[0]
        if macro is None:
            if key == "MACRO" and len(words) == 2 and words[1] == name:
                macro = name
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            continue
        if pin is None:
            if key == "END" and words[1:] == [name]:
                break
            if key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{path}:{number}: unparsed SIZE")
                size = numbers(path, number, [words[1], words[3]])
            elif key == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": {}}
            elif key == "OBS":
                in_obs = True
            continue
        entry = pins[pin]
        if in_port:
            if key == "END" and len(words) == 1:
                in_port = False
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{path}:{number}: {key} of pin {pin} before a LAYER")
                entry["shapes"].setdefault(layer, []).append((key,) + numbers(path, number, words[1:]))
            else:
                raise LefError(f"{path}:{number}: unparsed port statement {' '.join(words)}")
        elif key == "PORT":
            in_port = True
            layer = None
        elif key in ("DIRECTION", "USE"):
            entry[key] = " ".join(words[1:])
        elif key == "END":
            if words[1:] != [pin]:
                raise LefError(f"{path}:{number}: END {' '.join(words[1:])} inside pin {pin}")
            pin = None
    else:
        if macro is None:
            raise LefError(f"{path} has no MACRO {name}")
        raise LefError(f"{path} ends inside MACRO {name}")
    if size is None:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {name} has no pins")
    for entry in pins.values():
        for shapes in entry["shapes"].values():
            shapes.sort()
    return size, pins


def shape_text(shapes):
    return "; ".join(" ".join(shape) for shape in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose pins must be kept")
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layers", action="store_true",
                        help="hold supply pins to their direction, use and layers only, not their shapes")
    args = parser.parse_args()

    try:
        reference_size, reference = read_macro(args.reference, args.macro)
        size, pins = read_macro(args.lef, args.macro)
    except LefError as error:
        print(f"compare_pins: {error}")
        return 1

    differences = []
    supplies = []
    if size != reference_size:
        differences.append(f"SIZE {' BY '.join(size)}, reference {' BY '.join(reference_size)}")
    for name in sorted(set(reference) - set(pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference)):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(pins) & set(reference)):
        old, new = reference[name], pins[name]
        for key in ("DIRECTION", "USE"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {new[key]}, reference {old[key]}")
        if args.supply_layers and new["USE"] in ("POWER", "GROUND"):
            if sorted(old["shapes"]) != sorted(new["shapes"]):
                differences.append(f"pin {name}: layers {' '.join(sorted(new['shapes']))}, "
                                   f"reference {' '.join(sorted(old['shapes']))}")
            else:
                supplies.append(name)
            continue
        for layer in sorted(set(old["shapes"]) | set(new["shapes"])):
            old_shapes = old["shapes"].get(layer, [])
            new_shapes = new["shapes"].get(layer, [])
            if old_shapes != new_shapes:
                differences.append(f"pin {name} on {layer}: {shape_text(new_shapes) or 'no shape'}, "
                                   f"reference {shape_text(old_shapes) or 'no shape'}")

    shapes = sum(len(s) for entry in pins.values() for s in entry["shapes"].values())
    if differences:
        items = f"{len(differences)} item" + ("s" if len(differences) > 1 else "")
        print(f"compare_pins: {args.lef} differs from {args.reference} in {items}:")
        for line in differences[:40]:
            print(f"  {line}")
        if len(differences) > 40:
            print(f"  and {len(differences) - 40} more")
        return 1
    compared = len(pins) - len(supplies)
    shapes -= sum(len(s) for name in supplies for s in pins[name]["shapes"].values())
    print(f"compare_pins: {args.macro}: {compared} pins, {shapes} shapes and SIZE {' BY '.join(size)} "
          f"equal to {args.reference}")
    if supplies:
        print(f"compare_pins: supply pins {', '.join(supplies)} on the same layers, their shapes not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
