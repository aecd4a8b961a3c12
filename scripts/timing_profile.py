#!/usr/bin/env python3
"""Tables of the timing profile, from the reports of scripts/timing_profile.tcl.

usage: timing_profile.py PROFILE_DIR PARTITION_NETLIST TOP_NETLIST PERIOD...

For each level and path group: the worst setup slack at each period, the
period at which that path alone would just meet, and the worst path's
anatomy at the first period (start and end, logic depth, cell and wire
delay, macro arcs, launch and capture clock arrival, threshold voltage of
its cells). Then the SLVT share of each level's netlist and the hold
endpoints at FF under 10 ps. Exits 1 on a missing file or a line it cannot
read.
"""
import collections
import os
import re
import sys

LEVELS = [
    ("cls_partition", "partition alone (6_final, its own SDC, the flow's extraction)"),
    ("signoff_cls_partition", "partition alone (6_final, its own SDC, sign-off's extraction)"),
    ("stevia_cls", "top with the partitions' timing views (8_occupancy, the flow's extraction)"),
    ("signoff_stevia_cls", "top with the partitions' timing views (8_occupancy, sign-off's extraction)"),
    ("flat", "top and partitions flat (8_occupancy and 6_final netlists, the flow's extraction)"),
]
HOLD_LEVELS = [level for level in LEVELS if not level[0].startswith("signoff_")]
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def fail(message):
    print(f"profile: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def slacks(folder, tag, period):
    rows = collections.OrderedDict()
    for number, line in enumerate(read(f"{folder}/{tag}_{period}.tsv").splitlines()):
        if number == 0:
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unread line in {tag}_{period}.tsv: {line}")
        name, value, failing, tns = fields
        if name == "vt_trial":
            rows[name] = (float(value), failing, tns)
        else:
            rows[name] = (float(value), failing, float(tns))
    return rows


def vt(cell):
    if cell in ("in", "out"):
        return "port"
    if cell.startswith("fakeram"):
        return "macro"
    if cell == "cls_partition":
        return "view"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        fail(f"cell {cell} has no threshold voltage in its name")
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]


def anatomy(path, period):
    """The first path of a report_checks -format full_clock_expanded report."""
    text = read(path)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        fail(f"no path in {path}")
    start, end = start.group(1), end.group(1)
    lines = text.splitlines()
    arrival_at = next((i for i, l in enumerate(lines) if l.strip().endswith("data arrival time")), None)
    if arrival_at is None:
        fail(f"no data arrival time in {path}")
    launch_lines, capture_lines = lines[:arrival_at], lines[arrival_at + 1:]

    # launch: the clock network up to the start's clock pin (or an input
    # port's reference), then the data path
    launch_clock = None
    data = []
    external = 0.0
    in_data = False
    for line in launch_lines:
        pin = LINE.match(line)
        note = NOTE.match(line) if not pin else None
        if not in_data:
            if note and note.group(3).endswith("input external delay"):
                external = float(note.group(1))
                launch_clock = float(note.group(2)) - external
                in_data = True
                continue
            if pin and pin.group(5).rsplit("/", 1)[0] == start and launch_clock is None:
                launch_clock = float(pin.group(3))
                in_data = True
                continue
        else:
            if pin:
                data.append((float(pin.group(2)), pin.group(5), pin.group(6)))
            elif note and note.group(3) not in ("data arrival time",):
                fail(f"unread line in the data path of {path}: {line.strip()}")
    if launch_clock is None or not data:
        fail(f"no launch clock or data path in {path}")

    # capture: the end's clock pin (or an output's reference), uncertainty,
    # pessimism and the setup or external delay
    capture_clock = None
    setup = None
    uncertainty = crpr = 0.0
    previous_time = None
    # The start and the end are instances (or ports), whose names may hold
    # the hierarchy's slashes in a flat session.
    end_instance = end
    for line in capture_lines:
        pin = LINE.match(line)
        if pin:
            name = pin.group(5)
            if name.rsplit("/", 1)[0] == end_instance and capture_clock is None:
                capture_clock = float(pin.group(3)) - period
            previous_time = float(pin.group(3))
            continue
        note = NOTE.match(line)
        if not note:
            continue
        what = note.group(3)
        if what == "clock uncertainty":
            uncertainty = float(note.group(1))
        elif what == "clock reconvergence pessimism":
            crpr = float(note.group(1))
        elif what in ("library setup time", "clock gating setup time"):
            setup = -float(note.group(1))
        elif what == "output external delay":
            setup = -float(note.group(1))
            if capture_clock is None:
                capture_clock = previous_time - period
        elif what in ("clock source latency", "clock clk (rise edge)", "data required time"):
            if what == "clock source latency":
                previous_time = float(note.group(2))
    if capture_clock is None or setup is None:
        fail(f"no capture clock or setup time in {path}")

    # The first arc is the launch (clock to output, a macro's read, a view's
    # clock to pin, or a port's drive); after it, input pins carry the wire
    # and output pins the cell.
    cell_delay = wire_delay = macro = 0.0
    depth = 0
    kinds = collections.Counter()
    first = data[0]
    launch_arc = first[0]
    if first[2].startswith("fakeram"):
        macro += launch_arc
    for index, (delay, name, cell) in enumerate(data[1:], start=1):
        if index % 2 == 1:
            wire_delay += delay
        else:
            cell_delay += delay
            depth += 1
            kinds[vt(cell)] += 1
    last_cell = data[-1][2]
    kinds_text = ", ".join(f"{kinds[k]} {k}" for k in ("SLVT", "LVT", "RVT", "view") if kinds[k])
    return {
        "slack": float(slack.group(1)),
        "start": start,
        "end": end,
        "start_cell": first[2],
        "end_cell": last_cell,
        "launch_arc": launch_arc,
        "external": external,
        "depth": depth,
        "cell": cell_delay,
        "wire": wire_delay,
        "macro_read": macro,
        "macro_setup": setup if last_cell.startswith("fakeram") else 0.0,
        "setup": setup,
        "launch_clock": launch_clock,
        "capture_clock": capture_clock,
        "uncertainty": uncertainty,
        "crpr": crpr,
        "vt": kinds_text or "none",
    }


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


def short(name):
    name = name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_SDFF_PP0_", "")
    return name


def main():
    if len(sys.argv) < 5:
        fail("usage: timing_profile.py PROFILE_DIR PARTITION_NETLIST TOP_NETLIST PERIOD...")
    folder = sys.argv[1]
    netlists = [("partition", sys.argv[2]), ("top, own cells", sys.argv[3])]
    periods = [int(p) for p in sys.argv[4:]]
    first = periods[0]
    print(".. generated by scripts/timing_profile.py from the reports of scripts/timing_profile.tcl")
    print()
    for level, title in LEVELS:
        tag = f"{level}_ss"
        by_period = {p: slacks(folder, tag, p) for p in periods}
        groups = [g for g in by_period[first] if g != "worst" and not g.startswith("vt_trial")]
        trials = [p for p in periods if "vt_trial" in by_period[p]]
        print(title)
        print("~" * len(title))
        print()
        def cell(p, group):
            value, failing, tns = by_period[p][group]
            text = f"{value:+.1f}"
            if value < 0 and failing != "-":
                text += f" ({failing}, {tns:.0f})"
            return text

        def meets(group):
            """The period at which the group's worst path alone meets. A
            register-to-register path or a fixed budget loses the period's
            change one for one; a budget that moves with the period (the
            partition's chain ports) leaves the slack where it is; where the
            worst path changes between periods, the last two give a line."""
            values = [by_period[p][group][0] for p in periods]
            steps = [(periods[i] - periods[i + 1], values[i] - values[i + 1]) for i in range(len(periods) - 1)]
            if all(abs(change) < 0.2 for _, change in steps):
                return "any"
            if all(abs(change - step) < 0.3 for step, change in steps):
                return f"{first - values[0]:.0f}"
            step, change = steps[-1]
            if change <= 0:
                return "unknown"
            return f"about {periods[-1] - values[-1] * step / change:.0f}"

        rows = []
        for group in groups + ["worst"]:
            row = [group if group != "worst" else "(level's worst)"]
            row += [cell(p, group) for p in periods]
            row.append(meets(group))
            for p in trials:
                if group == "worst":
                    value, failing, text = by_period[p]["vt_trial"]
                    row.append(f"{value:+.1f}")
                else:
                    row.append(f"{by_period[p]['vt_trial:' + group][0]:+.1f}")
            rows.append(row)
        header = ["group"] + [f"slack at {p}" for p in periods] + ["alone meets at"]
        header += [f"SLVT trial at {p}" for p in trials]
        print(table(header, rows))
        print()
        for p in trials:
            value, failing, text = by_period[p]["vt_trial"]
            print(f"SLVT trial at {p} ps: {text}; {failing} endpoints still failing, worst {value:+.1f} ps.")
            print()
        rows = []
        for group in groups:
            a = anatomy(f"{folder}/{tag}_{first}_{group}.rpt", first)
            if abs(a["slack"] - by_period[first][group][0]) > 0.15:
                fail(f"{group}: report slack {a['slack']} differs from {by_period[first][group][0]}")
            launch = f"{a['launch_arc']:.0f}"
            if a["macro_read"]:
                launch += " (macro read)"
            elif a["start_cell"] == "cls_partition":
                launch += " (view)"
            elif a["start_cell"] == "in":
                launch = f"{a['external']:.0f} outside + {a['launch_arc']:.0f}"
            setup = f"{a['setup']:.0f}"
            if a["macro_setup"]:
                setup += " (macro)"
            elif a["end_cell"] == "out":
                setup += " outside"
            rows.append([group, short(a["start"]), short(a["end"]), a["depth"], launch,
                         f"{a['cell']:.0f}", f"{a['wire']:.0f}", setup,
                         f"{a['launch_clock']:.0f}", f"{a['capture_clock']:.0f}",
                         f"{a['capture_clock'] - a['launch_clock']:+.0f}", a["vt"]])
        header = ["group", "start", "end", "depth", "launch arc", "cells", "wires", "setup",
                  "launch clk", "capture clk", "difference", "cells by Vt"]
        print(table(header, rows))
        print()

    # hold endpoints at FF
    rows = []
    for level, title in HOLD_LEVELS:
        text = read(f"{folder}/{level}_ff_hold.tsv").splitlines()
        if not text or text[0] != "endpoint\tslack_ps":
            fail(f"unread hold list of {level}")
        values = [float(line.split("\t")[1]) for line in text[1:]]
        log = read(f"{folder}/{level}_ff.log")
        worst = re.search(r"worst hold (-?[\d.]+) ps", log)
        if not worst:
            fail(f"no worst hold in {level}_ff.log")
        rows.append([title, len(values), sum(1 for v in values if v < 0), worst.group(1)])
    print("Hold at FF, func, 943 ps")
    print("~~~~~~~~~~~~~~~~~~~~~~~~")
    print()
    print(table(["level", "endpoints under 10 ps", "of them missed", "worst hold"], rows))
    print()

    # threshold voltage of the logic cells: fill, tap and decap cells, the
    # macros and the partitions are not counted
    rows = []
    cell = re.compile(r"^\s*(\S+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)
    for level, path in netlists:
        counts = collections.Counter()
        for master, flavor in cell.findall(read(path)):
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            counts[flavor] += 1
        total = sum(counts.values())
        if not total:
            fail(f"no cells in {path}")
        rows.append([level, total, counts["SL"], f"{100 * counts['SL'] / total:.1f}%",
                     counts["L"], counts["R"]])
    print("Threshold voltage of the logic cells")
    print("~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~")
    print()
    print(table(["level", "cells", "SLVT", "SLVT share", "LVT", "RVT"], rows))
    print()


if __name__ == "__main__":
    main()
