#!/usr/bin/env python3
"""Break one scan chain of a netlist for the scan checks to refuse."""

import re
import sys

USAGE = """usage: break_chain.py NETLIST ORDER OUT cut CHAIN POSITION
       break_chain.py NETLIST ORDER OUT swap CHAIN POSITION OTHER"""


def chain_flops(order_path, chain):
    flops = {}
    current = None
    for line in open(order_path):
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == chain:
            position, name = line.split(None, 1)
            flops[int(position)] = name.strip()
    return flops


def scan_input(text, name):
    head = re.search(r"^\s*SDFH\S+\s+" + re.escape(name) + r"\s*\(", text, flags=re.M)
    if head is None:
        sys.exit(f"break_chain: no scan flop {name}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, head.end())
    if pin is None or ";" in text[head.end():pin.start()]:
        sys.exit(f"break_chain: {name} has no SI connection")
    return pin


# Positions count from scan_in, as in the chain order that the tracer wrote.
# A cut ties one flop's scan input low. A swap exchanges the scan inputs of
# two flops of a chain, which shortens it and closes the flops between them
# into a loop.
def main():
    if len(sys.argv) < 7:
        sys.exit(USAGE)
    netlist, order, out, mode, chain = sys.argv[1:6]
    positions = [int(value) for value in sys.argv[6:]]
    flops = chain_flops(order, int(chain))
    names = []
    for position in positions:
        if position not in flops or " chain " in flops[position]:
            sys.exit(f"break_chain: chain {chain} has no flop at position {position}")
        names.append(flops[position])
    text = open(netlist).read()

    if mode == "cut" and len(names) == 1:
        pin = scan_input(text, names[0])
        text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
    elif mode == "swap" and len(names) == 2:
        first, second = sorted((scan_input(text, name) for name in names), key=lambda match: match.start())
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
                + first.group(1) + text[second.end(1):])
    else:
        sys.exit(USAGE)

    open(out, "w").write(text)
    print(f"break_chain: {mode} of chain {chain} at {', '.join(names)} in {out}")


if __name__ == "__main__":
    main()
