#!/usr/bin/env python3
"""Composition of the hold paths in a min-path timing report: the clock's
arrival at the launching and the capturing pin, their difference (skew) and
the reconvergence credit, the data delay from the launching clock pin, the
hold buffers on the data path and their delay, the uncertainty, the hold
time and the slack. Reads report_checks -path_delay min -format full
output, as sign-off writes it to timing/func/CORNER/hold.rpt, and prints a
reST table in ps. A path it cannot read stops it."""

import argparse
import re
import sys

# report lines with a time: [fanout cap slew] delay time description
LINE = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+){0,2}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*\S)\s*$")
PIN = re.compile(r"^[\^v] (\S+)(?: \((\S+)\))?$")


class ReportError(Exception):
    pass


def paths(text):
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.strip()]
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise ReportError("no path (no Startpoint line)")
    return blocks


def parse(block, hold_prefix, scale):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
    if not end_match or "Path Type: min" not in block:
        raise ReportError(f"path from {start}: no Endpoint or not a min path")
    end = end_match.group(1)
    body = block.split("-" * 20, 1)[1] if "-" * 20 in block else ""
    arrival_part, _, rest = body.partition("data arrival time")
    required_part, _, tail = rest.partition("data required time")
    if not arrival_part or not required_part or not tail:
        raise ReportError(f"path {start} to {end}: arrival or required half missing")

    # launch: the first pin of the start instance is its clock pin
    launch = None
    arrival = None
    hold_cells = []
    hold_delay = 0.0
    for line in arrival_part.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(3)
        pin = PIN.match(description)
        if pin and launch is None and pin.group(1).startswith(start + "/"):
            launch = time
        elif pin and launch is not None:
            instance = pin.group(1).rsplit("/", 1)[0]
            if instance.startswith(hold_prefix) and pin.group(1).endswith("/Y"):
                hold_cells.append(instance)
                hold_delay += delay
        arrival = time
    match = re.search(r"(-?\d+\.\d+)\s+data arrival time", block)
    if launch is None or match is None:
        raise ReportError(f"path {start} to {end}: no clock pin of the start point, or no arrival")
    arrival = float(match.group(1))

    # capture: the last pin before the uncertainty
    capture = None
    figures = {}
    for line in required_part.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(3)
        if PIN.match(description) or description == "clock network delay (propagated)":
            capture = time if capture is None or PIN.match(description) else capture
        for key in ("clock uncertainty", "clock reconvergence pessimism", "library hold time"):
            if description == key:
                figures[key] = delay
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", tail)
    if capture is None or slack is None or len(figures) != 3:
        raise ReportError(f"path {start} to {end}: capture pin, slack or a required-time line missing")
    return {
        "start": start, "end": end, "launch": launch * scale, "capture": capture * scale,
        "skew": (capture - launch) * scale, "crpr": -figures["clock reconvergence pessimism"] * scale,
        "data": (arrival - launch) * scale, "hold_cells": len(hold_cells), "hold_delay": hold_delay * scale,
        "uncertainty": figures["clock uncertainty"] * scale, "hold": figures["library hold time"] * scale,
        "slack": float(slack.group(1)) * scale,
    }


def table(rows):
    header = ["start", "end", "launch clk", "capture clk", "skew", "CRPR", "data", "hold bufs",
              "hold time", "uncert.", "slack"]
    cells = [[row["start"], row["end"], f"{row['launch']:.1f}", f"{row['capture']:.1f}", f"{row['skew']:+.1f}",
              f"{row['crpr']:.1f}", f"{row['data']:.1f}", f"{row['hold_cells']} ({row['hold_delay']:.1f})",
              f"{row['hold']:.1f}", f"{row['uncertainty']:.1f}", f"{row['slack']:+.1f}"] for row in rows]
    widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += [" ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in cells]
    return "\n".join(out + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--unit", choices=("ns", "ps"), default="ns", help="the report's time unit")
    parser.add_argument("--hold-prefix", default="hold", help="instance names of the flow's hold buffers")
    args = parser.parse_args()
    text = open(args.report).read()
    scale = {"ns": 1000.0, "ps": 1.0}[args.unit]
    rows = [parse(block, args.hold_prefix, scale) for block in paths(text)]
    if len(rows) < args.count:
        raise ReportError(f"{len(rows)} paths in the report, {args.count} asked for")
    print(table(rows[:args.count]))
    print(f"hold_paths: {args.report}: {len(rows)} paths read", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"hold_paths: {error}", file=sys.stderr)
        sys.exit(1)
