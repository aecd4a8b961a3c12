#!/usr/bin/env python3
"""Every bench run of a design file on two sets of sources, with traced
results, compared run by run. A run that fails, times out or does not pass
on either set fails the comparison, and so does a lookup result that moved."""

import argparse
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_results import compare  # noqa: E402


def run_bench(sim, files, plusargs, folder, timeout):
    """Run one bench line; the traced results go to results.txt."""
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "run.log")
    command = shlex.split(sim) + ["-f", files, "--top", "stevia_tb", "--seed", "1"] + shlex.split(plusargs) \
        + ["+trace_results"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    text = open(log).read().splitlines()
    with open(os.path.join(folder, "results.txt"), "w") as handle:
        handle.writelines(line + "\n" for line in text if line.startswith("RESULT "))
    verdicts = [line for line in text if line.startswith("BENCH ")]
    if status != 0:
        return f"exit status {status}, {verdicts[-1] if verdicts else 'no verdict'}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return verdicts[-1] if verdicts else "no verdict"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file whose bench plusargs are run")
    parser.add_argument("out", help="folder of the runs")
    parser.add_argument("--sim", required=True, help="simulator command, taking -f FILES --top --seed")
    parser.add_argument("--side", action="append", required=True, metavar="NAME=FILES",
                        help="name and file list of a set of sources, the reference first")
    parser.add_argument("--timeout", type=int, default=100, help="seconds a run")
    args = parser.parse_args()

    sides = [side.split("=", 1) for side in args.side]
    if len(sides) != 2 or any(len(side) != 2 for side in sides):
        parser.error("give exactly two sides as NAME=FILES")
    try:
        runs = json.load(open(args.design))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"compare_releases: no bench runs in {args.design}: {error}")
        return 1
    if not runs:
        print(f"compare_releases: {args.design} lists no bench run")
        return 1

    failed = 0
    for number, plusargs in enumerate(runs, 1):
        name = f"run {number} ({plusargs})"
        folder = os.path.join(args.out, f"run{number:02d}")
        problems = []
        for side, files in sides:
            problem = run_bench(args.sim, files, plusargs, os.path.join(folder, side), args.timeout)
            if problem:
                problems.append(f"the {side} run failed: {problem}, see {os.path.join(folder, side, 'run.log')}")
        if problems:
            failed += 1
            for problem in problems:
                print(f"compare_releases: {name}: {problem}")
            continue
        lines, same = compare(*(os.path.join(folder, side, "results.txt") for side, _ in sides),
                              name, [side for side, _ in sides])
        print("\n".join(line.replace("compare_results:", "compare_releases:", 1) for line in lines))
        if not same:
            failed += 1

    if failed:
        print(f"compare_releases: {failed} of {len(runs)} runs failed or moved a lookup result")
        return 1
    print(f"compare_releases: all {len(runs)} runs passed on {sides[0][0]} and {sides[1][0]}, "
          "no lookup result moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
