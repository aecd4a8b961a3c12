#!/usr/bin/env python3
"""Compare two traced result streams of one bench run, cycle by cycle.

Lookup results must keep their cycle and value. A configuration report
(res_data bits 31:30 = 01) must keep its value and order but may come back
in another cycle, and every such move is listed."""

import argparse
import re
import sys

LINE = re.compile(r"^RESULT (\d+) ([0-9a-f]+)$")


class StreamError(Exception):
    pass


def read_stream(path):
    """Lookup results and reports, each a list of (cycle, value)."""
    lookups, reports = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise StreamError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise StreamError(f"{path}:{number}: unparsed line: {line[:60]}")
        cycle, value = int(match.group(1)), match.group(2)
        data = int(value, 16)
        is_report = (data >> 31) & 1 == 0 and (data >> 30) & 1 == 1
        (reports if is_report else lookups).append((cycle, value))
    if not lookups and not reports:
        raise StreamError(f"{path} holds no result")
    return lookups, reports


def compare(reference, candidate, run, names):
    """Lines to print and whether the candidate keeps every lookup result."""
    first, second = names
    prefix = f"compare_results: {run}"
    try:
        old_lookups, old_reports = read_stream(reference)
        new_lookups, new_reports = read_stream(candidate)
    except StreamError as error:
        return [f"{prefix}: {error}"], False

    faults = []
    if len(old_lookups) != len(new_lookups):
        faults.append(f"{len(old_lookups)} lookup results in {first}, {len(new_lookups)} in {second}")
    for index, (old, new) in enumerate(zip(old_lookups, new_lookups), 1):
        if old != new:
            faults.append(f"lookup result {index} moved: {old[1]} in cycle {old[0]} in {first}, "
                          f"{new[1]} in cycle {new[0]} in {second}")
    if len(old_reports) != len(new_reports):
        faults.append(f"{len(old_reports)} reports in {first}, {len(new_reports)} in {second}")
    moves = []
    for index, (old, new) in enumerate(zip(old_reports, new_reports), 1):
        if old[1] != new[1]:
            faults.append(f"report {index} differs: {old[1]} in cycle {old[0]} in {first}, "
                          f"{new[1]} in cycle {new[0]} in {second}")
        elif old[0] != new[0]:
            moves.append(f"report {index} ({old[1]}) moved {new[0] - old[0]:+d} cycles, "
                         f"from cycle {old[0]} to {new[0]}")

    if faults:
        verdict = f"{len(faults)} difference{'s' if len(faults) > 1 else ''} in lookup results or report values"
    else:
        verdict = "no lookup result moved"
    lines = [f"{prefix}: {len(new_lookups) + len(new_reports)} results ({len(new_lookups)} lookup results, "
             f"{len(new_reports)} reports), {len(moves) or 'no'} report{'' if len(moves) == 1 else 's'} moved, "
             f"{verdict}"]
    lines += [f"{prefix}: {line}" for line in moves]
    lines += [f"{prefix}: {line}" for line in faults[:8]]
    if len(faults) > 8:
        lines.append(f"{prefix}: and {len(faults) - 8} more differences")
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--run", required=True, help="name of the run in the output")
    parser.add_argument("--names", default="reference,candidate", help="names of the two streams")
    args = parser.parse_args()
    lines, same = compare(args.reference, args.candidate, args.run, args.names.split(","))
    print("\n".join(lines))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
