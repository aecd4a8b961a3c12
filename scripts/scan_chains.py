#!/usr/bin/env python3
"""Scan chains of a netlist, followed from each scan_out back to its scan_in."""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ChainError(f"unparsed text {skipped.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ChainError(f"unparsed text {text[position:].strip()[:40]!r}")


def constant_bits(literal):
    width, value = literal.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def parse(path):
    """Modules of a structural netlist, with every connection as bit nets."""
    stream = list(tokens(open(path).read()))
    modules = {}
    index = 0

    def take(expected=None):
        nonlocal index
        token = stream[index]
        if expected is not None and token != expected:
            raise ChainError(f"{path}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def declared_range():
        if stream[index] != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def bits_of(module, name):
        span = module.widths.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression(module)
                if take() == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        if stream[index] == "[":
            take("[")
            bit = take()
            take("]")
            return [f"{token}[{bit}]"]
        return bits_of(module, token)

    while index < len(stream):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while stream[index] != "endmodule":
            keyword = stream[index]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                span = declared_range()
                while True:
                    name = take()
                    if span:
                        module.widths[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise ChainError(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"Y": [target], "A": [source]}))
            else:
                cell = take()
                name = take()
                take("(")
                pins = {}
                while stream[index] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if stream[index] != ")" else []
                    take(")")
                    if stream[index] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def cell_outputs(sources):
    """Output pins of every cell model, by its name without the threshold suffix."""
    outputs = {}
    paths = []
    for source in sources:
        paths += sorted(glob.glob(os.path.join(source, "*.v"))) if os.path.isdir(source) else [source]
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+([^;]*);", match.group(3)):
                names.update(part.strip().split()[-1] for part in declaration.group(1).split(","))
            outputs[VT_SUFFIX.sub("", match.group(1))] = names
    if not outputs:
        raise ChainError(f"no cell models in {' '.join(sources)}")
    return outputs


def read_table(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, length, inversions = line.split()[:3]
        chains[int(chain)] = (int(length), int(inversions))
    if not chains:
        raise ChainError(f"{path} lists no chain")
    return chains


def trace(module, outputs, blocks):
    drivers = {}
    for cell, name, pins in module.instances:
        base = VT_SUFFIX.sub("", cell)
        if cell in blocks:
            out_pins = {pin for pin in pins if blocks[cell]["ports"].get(pin) == "output"}
        elif cell == "assign":
            out_pins = {"Y"}
        elif base in outputs:
            out_pins = outputs[base]
        else:
            raise ChainError(f"no model for cell {cell} ({name})")
        for pin in out_pins:
            nets = pins.get(pin, [])
            span = blocks[cell]["widths"].get(pin) if cell in blocks else None
            for offset, net in enumerate(nets):
                if span is None:
                    label = pin
                else:
                    msb, lsb = span
                    label = f"{pin}[{msb - offset if msb >= lsb else msb + offset}]"
                drivers[net] = (cell, name, label, pins)

    # each chain from its scan_out back to its scan_in
    scan_in = expand_port(module, "scan_in")
    scan_out = expand_port(module, "scan_out")
    count = len(scan_out)
    if len(scan_in) != count:
        raise ChainError(f"{module.name} has {len(scan_in)} scan inputs and {count} scan outputs")
    scan_in_index = {net: int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0 for net in scan_in}

    flops = {name for cell, name, pins in module.instances if cell.startswith("SDFH")}
    block_chains = {(name, chain) for cell, name, pins in module.instances if cell in blocks
                    for chain in blocks[cell]["chains"]}
    seen = set()
    used_chains = set()
    results = []
    errors = []

    for out_net in scan_out:
        chain = int(re.search(r"\[(\d+)\]$", out_net).group(1)) if "[" in out_net else 0
        net = out_net
        length = 0
        inversions = 0
        order = []
        passed = set()
        try:
            while True:
                if net in passed:
                    raise ChainError(f"chain {chain} loops at net {net}")
                passed.add(net)
                if net in scan_in_index:
                    if scan_in_index[net] != chain:
                        raise ChainError(f"chain {chain} begins at {net}, not scan_in[{chain}]")
                    break
                if net.startswith("1'b"):
                    raise ChainError(f"chain {chain} stops at a constant {net} after {length} flops from scan_out")
                if net not in drivers:
                    raise ChainError(f"chain {chain} stops at net {net}, which nothing drives, "
                                     f"{length} flops from scan_out")
                cell, name, pin, pins = drivers[net]
                base = VT_SUFFIX.sub("", cell)
                if cell.startswith("SDFH") and pin == "QN":
                    if name in seen:
                        raise ChainError(f"chain {chain} meets {name} a second time")
                    seen.add(name)
                    length += 1
                    inversions += 1
                    order.append(name)
                    net = single(pins, "SI", name)
                elif re.match(r"(BUF|HB)", base) and pin == "Y" or cell == "assign":
                    net = single(pins, "A", name)
                elif re.match(r"(INV|CKINV)", base) and pin == "Y":
                    inversions += 1
                    net = single(pins, "A", name)
                elif cell in blocks and pin.startswith("scan_out"):
                    inner = int(re.search(r"\[(\d+)\]$", pin).group(1)) if "[" in pin else 0
                    if (name, inner) in used_chains:
                        raise ChainError(f"chain {chain} passes {name} chain {inner} a second time")
                    used_chains.add((name, inner))
                    inner_length, inner_inversions = blocks[cell]["chains"][inner]
                    length += inner_length
                    inversions += inner_inversions
                    order.append(f"{name} chain {inner} ({inner_length} flops)")
                    net = block_input(blocks[cell], pins, f"scan_in[{inner}]", name)
                else:
                    raise ChainError(f"chain {chain} meets {cell} {name} pin {pin}, "
                                     f"{length} flops from scan_out")
        except ChainError as error:
            errors.append(str(error))
            continue
        order.reverse()
        results.append((chain, length, inversions, order))

    # every scan flop and block chain on exactly one chain
    stray = sorted(flops - seen)
    if stray and not errors:
        errors.append(f"{len(stray)} scan flops are on no chain, for example {', '.join(stray[:3])}")
    elif stray:
        errors.append(f"{len(stray)} scan flops are on no whole chain")
    unused = sorted(block_chains - used_chains)
    if unused and not errors:
        errors.append(f"{len(unused)} block chains are on no chain, for example {unused[:3]}")

    # scan enable of every scan flop and clock gate
    enable = expand_port(module, "scan_en")
    wrong = []
    for cell, name, pins in module.instances:
        if not (cell.startswith("SDFH") or cell.startswith("ICG")):
            continue
        net = single(pins, "SE", name)
        inverted = False
        for _ in range(64):
            if net in enable or net not in drivers:
                break
            driver_cell, driver_name, driver_pin, driver_pins = drivers[net]
            driver_base = VT_SUFFIX.sub("", driver_cell)
            if re.match(r"(INV|CKINV)", driver_base):
                inverted = not inverted
            elif not re.match(r"(BUF|HB)", driver_base):
                break
            net = single(driver_pins, "A", driver_name)
        if net not in enable or inverted:
            wrong.append(name)
    if wrong:
        errors.append(f"{len(wrong)} scan flops or clock gates take SE from elsewhere than scan_en, "
                      f"for example {', '.join(wrong[:3])}")
    return sorted(results), len(flops), errors


def expand_port(module, name):
    if name not in module.ports:
        raise ChainError(f"{module.name} has no port {name}")
    span = module.widths.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def single(pins, pin, name):
    nets = pins.get(pin)
    if not nets or len(nets) != 1:
        raise ChainError(f"{name} has no connection on {pin}")
    return nets[0]


def block_input(block, pins, pin_bit, name):
    port, bit = re.match(r"(\w+)\[(\d+)\]", pin_bit).groups()
    span = block["widths"].get(port)
    nets = pins.get(port)
    if span is None or not nets:
        raise ChainError(f"{name} has no connection on {port}")
    msb, lsb = span
    offset = msb - int(bit) if msb >= lsb else int(bit) - msb
    return nets[offset]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out", help="prefix of the .tsv, .order and .svh files written")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files or folders")
    parser.add_argument("--block", action="append", default=[],
                        help="NETLIST=TABLE: a block whose instances are crossed through the chains in TABLE")
    args = parser.parse_args()

    try:
        outputs = cell_outputs(args.models)
        blocks = {}
        for entry in args.block:
            netlist, table = entry.split("=")
            for name, module in parse(netlist).items():
                blocks[name] = {"ports": module.ports, "widths": module.widths, "chains": read_table(table)}
        modules = parse(args.netlist)
        if args.top not in modules:
            raise ChainError(f"{args.netlist} has no module {args.top}")
        results, flops, errors = trace(modules[args.top], outputs, blocks)
    except ChainError as error:
        print(f"scan_chains: {args.top}: {error}")
        return 1

    for error in errors:
        print(f"scan_chains: {args.top}: {error}")
    if errors:
        return 1

    with open(args.out + ".tsv", "w") as table:
        table.write(f"# chain length inversions, written by scripts/scan_chains.py from {args.netlist}\n")
        for chain, length, inversions, order in results:
            table.write(f"{chain} {length} {inversions}\n")
    with open(args.out + ".order", "w") as listing:
        for chain, length, inversions, order in results:
            listing.write(f"chain {chain}\n")
            listing.writelines(f"  {position} {item}\n" for position, item in enumerate(order))
    with open(args.out + ".svh", "w") as header:
        header.write(f"// written by scripts/scan_chains.py from {args.netlist}\n")
        header.write(f"localparam int CHAINS = {len(results)};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(length) for _, length, _, _ in results) + "};\n")
        header.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                     + ", ".join(str(inversions % 2) for _, _, inversions, _ in results) + "};\n")

    for chain, length, inversions, order in results:
        parity = "inverts" if inversions % 2 else "keeps its polarity"
        print(f"scan_chains: {args.top} chain {chain}: {length} flops, {inversions} inversions, {parity}")
    print(f"scan_chains: {args.top}: {len(results)} chains hold all {flops} of its own scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
