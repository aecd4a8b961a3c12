#!/usr/bin/env python3
"""SLVT share of a level's own standard cells, from its final DEF."""

import argparse
import re
import sys

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
# physical cells, which carry no logic and are not counted
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s|$)")


class ShareError(Exception):
    pass


def components(path):
    """Master of every component, checked against the section's count."""
    try:
        handle = open(path)
    except OSError as error:
        raise ShareError(f"cannot read {path}: {error.strerror}")
    declared = None
    masters = []
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise ShareError(f"{path}:{number}: END COMPONENTS inside a statement")
                break
            if not text:
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise ShareError(f"{path}:{number}: unparsed component: {statement[:80]}")
            masters.append(match.group(2))
            statement = ""
        else:
            if declared is None:
                raise ShareError(f"{path} has no COMPONENTS section")
            raise ShareError(f"{path} ends inside its COMPONENTS section")
    if len(masters) != declared:
        raise ShareError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, help="name printed with the result")
    parser.add_argument("--block", action="append", default=[],
                        help="master of a macro or partition, left out of the count")
    parser.add_argument("--limit", type=float, required=True, help="highest share allowed, in percent")
    args = parser.parse_args()

    try:
        masters = components(args.def_file)
    except ShareError as error:
        print(f"slvt_share: {error}")
        return 1

    counts = {"SL": 0, "L": 0, "R": 0}
    left_out = {"physical": 0, "block": 0}
    unknown = set()
    for master in masters:
        if master in args.block:
            left_out["block"] += 1
            continue
        match = CELL.match(master)
        if not match:
            unknown.add(master)
        elif master.startswith(PHYSICAL):
            left_out["physical"] += 1
        else:
            counts[match.group(2)] += 1
    if unknown:
        print(f"slvt_share: {args.level}: masters that are neither cells nor named blocks: {' '.join(sorted(unknown))}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {args.level}: no standard cells in {args.def_file}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {args.level}: {counts['SL']} SLVT of {total} standard cells, {share:.1f}% "
          f"(LVT {counts['L']}, RVT {counts['R']}; left out {left_out['physical']} fill, tap and decap, "
          f"{left_out['block']} macros and partitions) in {args.def_file}")
    if share > args.limit:
        print(f"slvt_share: {args.level}: SLVT share {share:.1f}% is over {args.limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
