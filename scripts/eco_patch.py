#!/usr/bin/env python3
"""Gate-level patch of the occupancy query on the released top netlist.

leaves: finds the nets of the released routed netlist that feed the patch
(eco/occupancy/patch.v) by simulating it bit-parallel from random register
states, and writes a wrapper with one port for each such net.

edits: checks the released netlist with the synthesised patch against the
netlist synthesised from the patched RTL, register by register, over random
and steered states, and writes the database edits as a Tcl script.
"""

import argparse
import gzip
import hashlib
import re
import sys

WIDTH = 4096
HALF = WIDTH // 2
MASK = (1 << WIDTH) - 1
# the second half of the patterns is steered towards a completed query
STEERED = MASK ^ ((1 << HALF) - 1)
SEED = "occupancy"

ENGINE = "u_update_engine"
QUEUE = "u_config_queue"
ENTRIES = 12
LOC_BITS = 13
STATUS_BIT = 1
SKIP_MASTERS = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", chunk)) or "clock_gating_integrated_cell" in chunk
            pins = {}
            for pin, body in re.findall(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)', chunk, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            blackbox = not sequential and not any(direction == "output" and function for direction, function in pins.values())
            cells[name] = {"sequential": sequential, "blackbox": blackbox, "pins": pins}
    return cells


COMPILED = {}


def compile_function(expression, inputs):
    key = (expression, tuple(sorted(inputs)))
    if key not in COMPILED:
        text = expression.replace("*", "&").replace("+", "|").replace("!", "~")
        names = set(re.findall(r"[A-Za-z_]\w*", text))
        if not names <= set(inputs):
            COMPILED[key] = None
        else:
            code = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", text)
            COMPILED[key] = eval(f"lambda v: ({code}) & MASK")
    return COMPILED[key]


# netlists
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b", text)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = [(net_name(left), net_name(right)) for left, right in re.findall(r"\bassign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", body)]
    instances = {}
    for master, name, connections in re.findall(r"\n\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", body, re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout") or master.startswith(SKIP_MASTERS):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^)\s]*)\s*\)", connections):
            if net.startswith("{"):
                parts = [net_name(part) for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return ports, assigns, instances


def register_name(instance):
    return instance.split("$")[0]


def random_value(key):
    digest = hashlib.shake_256(f"{SEED}:{key}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# register states, random with a steered half
def register_states(names):
    values = {name: random_value(name) for name in names}

    def get(name):
        if name not in values:
            fail(f"no register {name}")
        return values[name]

    def put(name, value, where):
        values[name] = (get(name) & ~where & MASK) | (value & where)

    def pointer_is(index):
        match = MASK
        for bit in range(4):
            value = get(f"{QUEUE}.read_pointer[{bit}]")
            match &= value if (index >> bit) & 1 else ~value
        return match & MASK

    for bit in range(5):
        put(f"{ENGINE}.state[{bit}]", 0, STEERED)
    put(f"{QUEUE}.count[0]", MASK, STEERED)
    put(f"{ENGINE}.header_pending", MASK, STEERED)
    rare = random_value("rare")
    for index in range(ENTRIES):
        put(f"{QUEUE}.g_entry[{index}].stored[120]", MASK, STEERED)
        put(f"{QUEUE}.g_entry[{index}].stored[121]", 0, STEERED & ~(rare & random_value("header")))
    opcode = STEERED & ~(rare & random_value("opcode"))
    for bit, value in enumerate((0, 0, 1, 0)):
        put(f"{ENGINE}.header_opcode[{bit}]", MASK if value else 0, opcode)
    tag_match = STEERED & ~(rare & random_value("tag"))
    for bit in range(16):
        head = 0
        for index in range(ENTRIES):
            head |= pointer_is(index) & get(f"{QUEUE}.g_entry[{index}].stored[{104 + bit}]")
        put(f"{ENGINE}.header_tag[{bit}]", head, tag_match)

    head_entry = {}
    for bit in [120, 121] + list(range(104, 120)):
        head = 0
        for index in range(ENTRIES):
            head |= pointer_is(index) & get(f"{QUEUE}.g_entry[{index}].stored[{bit}]")
        head_entry[bit] = head
    return values, head_entry


# bit-parallel simulation
class Simulation:
    def __init__(self, ports, assigns, instances, cells, registers, scan_off=True):
        self.cells = cells
        self.registers = registers
        self.driver = {}
        self.value = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        self.sequential = {}
        for name, direction in ports.items():
            if direction == "input":
                self.value[name] = 0 if (scan_off and name == "scan_en") else random_value(f"port:{name}")
        for left, right in assigns:
            self.driver[left] = ("assign", right)
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if cell["pins"].get(pin, ("", None))[0] != "output":
                    continue
                if cell["sequential"] or cell["blackbox"]:
                    self.driver[net] = ("source", name, pin, master)
                else:
                    self.driver[net] = ("gate", name, pin, master, pins)

    def source(self, instance, pin, master):
        cell = self.cells[master]
        if cell["sequential"] and "ICG" not in master:
            function = cell["pins"][pin][1]
            state = self.registers.get(register_name(instance))
            if state is None:
                fail(f"register {instance} has no state")
            if function in ("IQN",):
                return ~state & MASK
            if function in ("IQ",):
                return state
            fail(f"{master}/{pin}: output function {function} is not a register's")
        return random_value(f"pin:{instance}/{pin}")

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                fail(f"net {current} has no driver")
            if driver[0] == "assign":
                if driver[1] in self.value:
                    self.value[current] = self.value[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            if driver[0] == "source":
                self.value[current] = self.source(driver[1], driver[2], driver[3])
                stack.pop()
                continue
            _, instance, pin, master, pins = driver
            cell = self.cells[master]
            inputs = {name: net for name, net in pins.items() if cell["pins"].get(name, ("", None))[0] == "input"}
            missing = [net for net in inputs.values() if net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = cell["pins"][pin][1]
            if function is None:
                fail(f"{master}/{pin} has no function")
            compiled = compile_function(function, inputs)
            if compiled is None:
                fail(f"{master}/{pin}: {function} names a pin that is not connected")
            self.value[current] = compiled({name: self.value[net] for name, net in inputs.items()})
            stack.pop()
        return self.value[net]


def libraries(arguments):
    cells = read_liberty(arguments.lib)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def flops(instances, cells):
    found = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell and cell["sequential"] and "D" in pins and "ICG" not in master:
            found[register_name(name)] = (name, pins)
    return found


def leaf_table(old_flops, head_entry, simulation):
    # registers, through their inverted outputs
    leaves = []

    def register(port, name):
        if name not in old_flops:
            fail(f"no register {name} in the released netlist")
        instance, pins = old_flops[name]
        if "QN" in pins:
            leaves.append((port, pins["QN"], True))
        elif "Q" in pins:
            leaves.append((port, pins["Q"], False))
        else:
            fail(f"register {instance} has no output")

    def combinational(port, expected, preferred=None):
        inverse = ~expected & MASK
        candidates = []
        for net, value in simulation.value.items():
            if net.startswith("1'"):
                continue
            if value == expected:
                candidates.append((net != preferred, 0, net, False))
            elif value == inverse:
                candidates.append((net != preferred, 1, net, True))
        if not candidates:
            fail(f"no net of the released netlist carries {port}")
        candidates.sort()
        leaves.append((port, candidates[0][2], candidates[0][3]))
        return len(candidates)

    rule_gate = simulation.rule_gate_enable
    state_idle = MASK
    for bit in range(5):
        state_idle &= ~simulation.registers[f"{ENGINE}.state[{bit}]"]
    queue_valid = 0
    for bit in range(4):
        queue_valid |= simulation.registers[f"{QUEUE}.count[{bit}]"]
    key_pop = state_idle & queue_valid & head_entry[120] & MASK
    combinational("key_pop", key_pop, rule_gate)
    combinational("head_header", head_entry[121])
    for bit in range(16):
        combinational(f"head_tag[{bit}]", head_entry[104 + bit])
    register("header_pending", f"{ENGINE}.header_pending")
    for bit in range(16):
        register(f"header_tag[{bit}]", f"{ENGINE}.header_tag[{bit}]")
    for bit in range(4):
        register(f"header_opcode[{bit}]", f"{ENGINE}.header_opcode[{bit}]")
    for bit in range(3):
        register(f"header_bits[{bit}]", f"{ENGINE}.header_bits[{bit}]")
    for index in range(8):
        register(f"table_valid[{index}]", f"{ENGINE}.table_valid[{index}]")
        register(f"table_swept[{index}]", f"{ENGINE}.table_swept[{index}]")
    for index in range(8):
        for bit in range(11):
            register(f"occupancy[{11 * index + bit}]", f"{ENGINE}.occupancy[{index}][{bit}]")
    for bit in range(LOC_BITS):
        leaves.append((f"released_loc_next[{bit}]", old_flops[f"{ENGINE}.result_loc[{bit}]"][1]["D"], False))
    leaves.append(("released_status1_next", old_flops[f"{ENGINE}.status_code[{STATUS_BIT}]"][1]["D"], False))
    return leaves


def released(arguments):
    cells = libraries(arguments)
    ports, assigns, instances = read_netlist(arguments.released, arguments.top)
    old_flops = flops(instances, cells)
    states, head_entry = register_states(old_flops.keys())
    simulation = Simulation(ports, assigns, instances, cells, states)
    gate = instances.get(f"{ENGINE}.u_rule_gate.u_cell")
    if gate is None or "ENA" not in gate[1]:
        fail("no rule clock gate with an ENA pin")
    simulation.rule_gate_enable = gate[1]["ENA"]
    for net in list(simulation.driver):
        simulation.evaluate(net)
    return cells, ports, assigns, instances, old_flops, states, head_entry, simulation


def bus_port(port):
    match = re.match(r"(\w+)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def command_leaves(arguments):
    cells, ports, assigns, instances, old_flops, states, head_entry, simulation = released(arguments)
    leaves = leaf_table(old_flops, head_entry, simulation)
    with open(f"{arguments.out}/leaves.tsv", "w") as handle:
        handle.write("# generated by scripts/eco_patch.py leaves: patch input, released net, inverted\n")
        for port, net, inverted in leaves:
            handle.write(f"{port}\t{net}\t{int(inverted)}\n")

    # wrapper with one port for each released net
    buses = {}
    for index, (port, net, inverted) in enumerate(leaves):
        name, bit = bus_port(port)
        buses.setdefault(name, {})[bit] = f"{'~' if inverted else ''}leaf_{index}"
    lines = ["// generated by scripts/eco_patch.py leaves: one port for each released net",
             "module occupancy_patch_top ("]
    lines += [f"  input  logic leaf_{index}," for index in range(len(leaves))]
    lines += [f"  output logic loc_next_{bit}," for bit in range(LOC_BITS)]
    lines += ["  output logic status1_next", ");", "", "  logic [12:0] loc_next;", "",
              "  occupancy_patch u_patch ("]
    connections = []
    for name, bits in buses.items():
        if None in bits:
            connections.append(f"    .{name}({bits[None]})")
        else:
            connections.append(f"    .{name}({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})")
    connections += ["    .loc_next(loc_next)", "    .status1_next(status1_next)"]
    lines += [",\n".join(connections), "  );", ""]
    lines += [f"  assign loc_next_{bit} = loc_next[{bit}];" for bit in range(LOC_BITS)]
    lines += ["", "endmodule", ""]
    with open(f"{arguments.out}/patch_top.v", "w") as handle:
        handle.write("\n".join(lines))
    inverted = sum(1 for leaf in leaves if leaf[2])
    print(f"eco_patch: {len(leaves)} released nets feed the patch, {inverted} of them inverted")


def command_edits(arguments):
    cells, ports, assigns, instances, old_flops, states, head_entry, simulation = released(arguments)
    leaves = []
    with open(arguments.leaves) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            port, net, inverted = line.rstrip("\n").split("\t")
            leaves.append((port, net, inverted == "1"))

    # the synthesised patch, driven by the released nets
    patch_ports, patch_assigns, patch_instances = read_netlist(arguments.patch, "occupancy_patch_top")
    patch_values = {}
    for index, (port, net, inverted) in enumerate(leaves):
        if net not in simulation.value:
            fail(f"released net {net} was not simulated")
        patch_values[f"leaf_{index}"] = simulation.value[net]
    patch = Simulation({}, patch_assigns, patch_instances, cells, {}, scan_off=False)
    patch.value.update(patch_values)
    outputs = {f"loc_next_{bit}": f"{ENGINE}.result_loc[{bit}]" for bit in range(LOC_BITS)}
    outputs["status1_next"] = f"{ENGINE}.status_code[{STATUS_BIT}]"
    patched = {register: patch.evaluate(port) for port, register in outputs.items()}
    for name, (master, pins) in patch_instances.items():
        if cells.get(master) is None or cells[master]["sequential"]:
            fail(f"patch cell {name} is a {master}, not a combinational cell")

    # every register's next state and every output, against the patched RTL's netlist
    new_ports, new_assigns, new_instances = read_netlist(arguments.synthesised, arguments.top)
    new_flops = flops(new_instances, cells)
    if set(new_flops) != set(old_flops):
        fail(f"the registers differ: {sorted(set(new_flops) ^ set(old_flops))[:10]}")
    new = Simulation(new_ports, new_assigns, new_instances, cells, states)
    changed = []
    steered_hits = 0
    for register, (instance, pins) in sorted(new_flops.items()):
        new_value = new.evaluate(pins["D"])
        old_value = patched.get(register, simulation.value[old_flops[register][1]["D"]])
        if new_value != old_value:
            fail(f"{register}: next state differs from the patched RTL's netlist in {bin(new_value ^ old_value).count('1')} of {WIDTH} patterns")
        if register in patched and patched[register] != simulation.value[old_flops[register][1]["D"]]:
            changed.append(register)
            steered_hits |= patched[register] ^ simulation.value[old_flops[register][1]["D"]]
    blackboxes = 0
    for name, (master, pins) in new_instances.items():
        if not cells[master]["blackbox"]:
            continue
        blackboxes += 1
        old_pins = instances.get(name, (None, {}))[1]
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("", None))[0] != "input" or pin == "clk":
                continue
            if pin not in old_pins:
                fail(f"{name}/{pin} is not in the released netlist")
            if new.evaluate(net) != simulation.evaluate(old_pins[pin]):
                fail(f"{name}/{pin} differs from the patched RTL's netlist")
    if blackboxes == 0:
        fail("no hardened block was compared")
    for port, direction in new_ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        if new.evaluate(port) != simulation.evaluate(port):
            fail(f"output {port} differs from the patched RTL's netlist")
    print(f"eco_patch: {len(new_flops)} registers and every output agree with the patched RTL's netlist over {WIDTH} patterns")
    print(f"eco_patch: the patch changes {len(changed)} registers, in {bin(steered_hits).count('1')} patterns")
    if len(changed) != len(outputs):
        fail(f"the patch changed {len(changed)} of {len(outputs)} registers in these patterns")

    # database edits
    lines = ["# generated by scripts/eco_patch.py edits: the occupancy patch's cells and nets",
             "set eco_block [ord::get_db_block]", ""]
    renamed = {}
    for index, (port, net, inverted) in enumerate(leaves):
        renamed[f"leaf_{index}"] = net
    internal = 0
    for name in sorted(patch_instances):
        master, pins = patch_instances[name]
        for pin, net in pins.items():
            if net in renamed:
                continue
            if net in outputs:
                renamed[net] = f"eco_occupancy_{net}"
            elif net.startswith("1'"):
                fail(f"patch cell {name} has a constant input")
            else:
                internal += 1
                renamed[net] = f"eco_occupancy_net_{internal}"
    for port in outputs:
        if port not in renamed:
            fail(f"patch output {port} is not driven by a cell")
    created = sorted({net for net in renamed.values() if net.startswith("eco_occupancy_")})
    lines.append("# new nets")
    for net in created:
        lines.append(f"odb::dbNet_create $eco_block {{{net}}}")
    lines.append("")
    lines.append("# new cells")
    for index, name in enumerate(sorted(patch_instances), 1):
        master, pins = patch_instances[name]
        lines.append(f"set inst [eco_cell {master} eco_occupancy_{index}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect $inst {pin} {{{renamed[net]}}}")
    lines.append("")
    lines.append("# patched registers take the patch's next state")
    for port, register in outputs.items():
        instance = old_flops[register][0]
        lines.append(f"eco_reconnect {{{instance}}} D {{{renamed[port]}}}")
    lines.append("")
    touched = sorted({net for _, net, _ in leaves} | set(created))
    lines.append("# nets whose pins changed")
    lines.append("lappend eco_touched {*}{")
    lines += [f"    {{{net}}}" for net in touched]
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(patch_instances)} cells and {len(created)} nets added, {len(outputs)} register inputs moved, {len(touched)} nets touched")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["leaves", "edits"])
    parser.add_argument("--released", required=True, help="the released routed netlist")
    parser.add_argument("--top", default="stevia_cls")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--leaves")
    parser.add_argument("--patch", help="the synthesised patch")
    parser.add_argument("--synthesised", help="the netlist synthesised from the patched RTL")
    arguments = parser.parse_args()
    if arguments.command == "leaves":
        command_leaves(arguments)
    else:
        for option in ("leaves", "patch", "synthesised"):
            if getattr(arguments, option) is None:
                fail(f"edits needs --{option}")
        command_edits(arguments)


if __name__ == "__main__":
    main()
