#!/usr/bin/env python3
"""Nets that the allocator ECO taps, and a check of the changed netlist.

usage: eco_points.py points NETLIST LIBERTY_DIR OUT_TCL MACRO_LIBERTY...
       eco_points.py check NETLIST REFERENCE LIBERTY_DIR MACRO_LIBERTY...

Netlists are simulated on random register states, every flop output and
every other source free. points matches each net with the register-level
functions of the unpatched allocator and writes the matches as Tcl. check
compares every register's next state, output and macro input of a changed
netlist with those of the resynthesized RTL, by register and pin name.
"""

import gzip
import random
import re
import sys
import zlib
from collections import defaultdict

PORTS = 8
WIDTH = 4096
MASK = (1 << WIDTH) - 1


# liberty functions, by cell name without the Vt suffix
def read_liberty(directory):
    import glob
    import os
    functions = {}
    sequential = set()
    names = glob.glob(os.path.join(directory, "asap7sc7p5t_*_LVT_SS_*.lib*"))
    if not names:
        sys.exit(f"no liberty files in {directory}")
    for name in names:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        cells = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for cell, body in zip(cells[1::2], cells[2::2]):
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(base)
                continue
            pins = {}
            parts = re.split(r"\n\s*pin\s*\((\w+)\)", body)
            for pin, text in zip(parts[1::2], parts[2::2]):
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", text)
                if "direction : output" in text and function:
                    pins[pin] = function.group(1)
            if pins:
                functions[base] = pins
    return functions, sequential


# pin directions of macros and partitions, by cell and pin or bus name
def read_macro_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cells = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for cell, body in zip(cells[1::2], cells[2::2]):
            parts = re.split(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body)
            for pin, block in zip(parts[1::2], parts[2::2]):
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if direction:
                    directions.setdefault((cell, re.sub(r"\[\d+\]$", "", pin)), direction.group(1))
    if not directions:
        sys.exit("no macro pins in " + " ".join(paths))
    return directions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # a tie cell's constant holds in every simulated state
    if expression.strip() == "1":
        expression = str(MASK)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# nets of a connection, most significant first
def expand(expression):
    if expression.startswith("{"):
        expression = expression[1:-1]
    bits = []
    for item in re.findall(r"\\\S+|[^,\s]+", expression):
        item = item.lstrip("\\")
        constant = re.fullmatch(r"(\d+)'b([01]+)", item)
        ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", item)
        if constant:
            bits += ["1'b" + bit for bit in constant.group(2)]
        elif ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            bits += [f"{ranged.group(1)}[{k}]" for k in range(high, low + step, step)]
        else:
            bits.append(item)
    return bits


# structural netlist: instances with their cell and pin connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(");") + 2:]
    instances = []
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;", body):
        name = match.group(4).lstrip("\\")
        if match.group(2) is None:
            ports[name] = match.group(1)
        else:
            for bit in expand(f"{name}[{match.group(2)}:{match.group(3)}]"):
                ports[bit] = match.group(1)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            bits = expand(expression.strip())
            if expression.strip().startswith("{") or len(bits) > 1:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif bits:
                pins[pin] = bits[0]
        instances.append((cell, name.strip().lstrip("\\"), pins))
    assigns = []
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=]+?)\s*=\s*([^;]+);", body):
        left = left.strip()
        if left in ports or left.lstrip("\\") in ports or "[" in left or left.startswith("{"):
            targets = expand(left)
        else:
            targets = [bit for bit in ports if bit.startswith(left + "[")]
            targets.sort(key=lambda bit: -int(bit[len(left) + 1:-1]))
            targets = targets or [left]
        sources = expand(right.strip())
        if len(targets) != len(sources):
            sys.exit(f"assign of {len(sources)} bits to {len(targets)}: {left}")
        assigns += list(zip(targets, sources))
    return instances, ports, assigns


# In the check's later passes each source is 1 with probability one
# eighth, one half or seven eighths, drawn per source and pass, so that wide
# decodes such as an address compare are also hit.
PASS = 0


def seeded(key):
    generator = random.Random(zlib.crc32(f"{key} {PASS}".encode()) if PASS else zlib.crc32(key.encode()))
    value = generator.getrandbits(WIDTH)
    bias = generator.randrange(3) if PASS else 1
    if bias != 1:
        value &= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
        if bias == 2:
            value ^= MASK
    return value


# Every source takes a value seeded by its name, so that two netlists with
# the same registers, ports and macros see the same state.
def simulate(netlist, functions, sequential, directions, overrides=None):
    instances, ports, assigns = read_netlist(netlist)
    value = {}
    registers = {}
    cells = {}
    gates = []
    drivers = {}
    for cell, name, pins in instances:
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        cells[name] = (base, pins)
        if base in functions:
            outputs = functions[base]
            gates.append((name, base, pins, outputs))
            for pin in outputs:
                if pin in pins:
                    drivers[pins[pin]] = len(gates) - 1
        elif base in sequential:
            for pin in ("QN", "Q", "GCLK"):
                if pin in pins:
                    bits = seeded("register " + name)
                    value[pins[pin]] = bits ^ MASK if pin == "Q" else bits
                    if pin in ("QN", "Q"):
                        registers[name] = (pin, pins[pin])
        else:
            # macros and partitions: their outputs are free
            for pin, net in pins.items():
                direction = directions.get((cell, re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    sys.exit(f"no direction for {cell} pin {pin}")
                if direction == "output":
                    value[net] = seeded(f"pin {name}/{pin}")
    for port, direction in ports.items():
        if direction == "input":
            value[port] = seeded("port " + port)
    value["1'b0"] = 0
    value["1'b1"] = MASK

    # evaluate in dependency order
    compiled = {}
    state = {}
    order = []

    def visit(index):
        stack = [(index, False)]
        while stack:
            gate, done = stack.pop()
            if done:
                if state.get(gate) != 2:
                    state[gate] = 2
                    order.append(gate)
                continue
            if state.get(gate):
                continue
            state[gate] = 1
            stack.append((gate, True))
            name, base, pins, outputs = gates[gate]
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                if net in drivers and not state.get(drivers[net]):
                    stack.append((drivers[net], False))

    for index in range(len(gates)):
        visit(index)
    for gate in order:
        name, base, pins, outputs = gates[gate]
        for pin, text in outputs.items():
            if pin not in pins:
                continue
            if text not in compiled:
                compiled[text] = compile_function(text)
            names, code = compiled[text]
            scope = {}
            for input_name in names:
                net = pins.get(input_name)
                scope[input_name] = value.get(net, 0) if net is not None else 0
            value[pins[pin]] = eval(code, {}, scope) & MASK
            if overrides and pins[pin] in overrides:
                value[pins[pin]] = overrides[pins[pin]](value)
    for left, right in assigns:
        value[left.strip()] = value.get(right.strip(), 0)

    return value, registers, cells, ports, directions


def main():
    if len(sys.argv) > 5 and sys.argv[1] == "points":
        points(*sys.argv[2:5], read_macro_directions(sys.argv[5:]))
    elif len(sys.argv) > 5 and sys.argv[1] == "check":
        check(*sys.argv[2:5], read_macro_directions(sys.argv[5:]))
    else:
        sys.exit(__doc__)


def points(netlist, liberty_dir, out_path, directions):
    functions, sequential = read_liberty(liberty_dir)
    value, registers, cells, ports, directions = simulate(netlist, functions, sequential, directions)

    # register values, from the flop outputs
    def register(name, constant=None):
        for suffix in ("$_SDFF_PP0_", "$_SDFF_PP1_", "$_DFF_P_", "$_DFFE_PP_", "$_SDFFCE_PN0P_",
                       "$_SDFF_PN1_", "$_SDFFE_PP1P_", "$_SDFFE_PP0P_"):
            if name + suffix in registers:
                pin, net = registers[name + suffix]
                return value[net] ^ MASK if pin == "QN" else value[net]
        if constant is not None:
            return constant
        sys.exit(f"no register {name}")

    def unit(i, name):
        return register(f"u_allocator.g_input[{i}].u_input.{name}")

    def arbiter(request, mask):
        upper = [request[i] & mask[i] for i in range(PORTS)]
        any_upper = 0
        for bit in upper:
            any_upper |= bit
        grant = []
        upper_below = 0
        request_below = 0
        for i in range(PORTS):
            pick_upper = upper[i] & ~upper_below
            pick_any = request[i] & ~request_below
            grant.append(((any_upper & pick_upper) | (~any_upper & pick_any)) & MASK)
            upper_below |= upper[i]
            request_below |= request[i]
        return grant

    slot_start = register("u_allocator.slot_start")
    visit0_open = [register(f"u_allocator.visit0_open[{k}]") for k in range(PORTS)]
    visit1_open = [register(f"u_allocator.visit1_open[{k}]") for k in range(PORTS)]
    # the top bit of a mask is always set, so synthesis kept no register for it
    mask0 = [register(f"u_allocator.mask0[{k}]", MASK if k == PORTS - 1 else None) for k in range(PORTS)]
    mask1 = [register(f"u_allocator.mask1[{k}]", MASK if k == PORTS - 1 else None) for k in range(PORTS)]

    # The metal-only revision cuts both engines' candidacies at their roots.
    # Engine 1's is kept as a net by the base RTL, and the all-layer revision
    # changes it at its registers.
    targets = {}
    candidate0 = []
    candidate1 = []
    for i in range(PORTS):
        hit0 = unit(i, "hit0")
        hit0_open = unit(i, "hit0_open")
        hit1 = unit(i, "hit1")
        unicast0 = unit(i, "unicast0")
        unicast1 = unit(i, "unicast1")
        free0 = unit(i, "free0")
        free1 = unit(i, "free1")
        request0 = unit(i, "request0")
        request0_open = unit(i, "request0_open")
        request1_open = unit(i, "request1_open")
        unicast_candidate0 = free0 & ~hit0 & request0
        eligible0 = (hit0 & ~unicast0) | unicast_candidate0
        unicast_candidate1 = free1 & ~hit1 & request1_open
        held = ~slot_start & eligible0 & (unicast_candidate0 | unicast_candidate1)
        candidate0.append(((hit0_open & ~unicast0) | (free0 & ~hit0 & request0_open)) & MASK)
        candidate1.append((((hit1 & ~unicast1) | unicast_candidate1) & ~held) & MASK)
        targets[f"candidate0 {i}"] = candidate0[i]
        targets[f"candidate1 {i}"] = candidate1[i]
    win0 = arbiter(candidate0, mask0)
    win1 = arbiter(candidate1, mask1)
    for i in range(PORTS):
        targets[f"win0 {i}"] = win0[i]
        targets[f"win1 {i}"] = win1[i]
        residual = [unit(i, f"residual[{k}]") for k in range(PORTS)]
        fill = [unit(i, f"fill[{k}]") for k in range(3)]
        head_valid = fill[0] | fill[1] | fill[2]
        elsewhere = 0
        for k in range(PORTS):
            elsewhere |= residual[k] & ~(visit0_open[k] | visit1_open[k])
        pop = slot_start & head_valid & ~elsewhere & (~unit(i, "hit0_open") | win0[i]) \
            & (~unit(i, "hit1") | win1[i])
        targets[f"pop {i}"] = pop & MASK
    test_mode = value["test_mode"]
    targets["rst"] = ((test_mode & ~value["rst_n"]) | (~test_mode & ~register("u_core_reset.sync_q"))) & MASK

    # the register bus's read of the revision word
    axi_reset = ((test_mode & ~value["aresetn"]) | (~test_mode & ~register("u_axi_reset.sync_q"))) & MASK
    address = [value[f"s_axi_araddr[{k}]"] for k in range(12)]
    read_base = MASK
    for k in range(4, 12):
        read_base &= ~address[k]
    targets["read_accept"] = (value["s_axi_arvalid"] & ~register("u_axi_lite_slave.rvalid_q") & ~axi_reset
                              & value["aresetn"]) & MASK
    targets["read_base"] = read_base & MASK
    targets["araddr2"] = address[2]
    targets["araddr3"] = address[3]

    # every net's response, by value
    by_value = defaultdict(list)
    for net, bits in value.items():
        if isinstance(bits, int) and not net.startswith("1'b"):
            by_value[bits].append(net)

    missing = []
    with open(out_path, "w") as out:
        out.write(f"# written by scripts/eco_points.py from {netlist}\n")
        for key, bits in targets.items():
            found = [(net, "true") for net in by_value.get(bits, [])] + \
                    [(net, "inverted") for net in by_value.get(bits ^ MASK, [])]
            if not found:
                missing.append(key)
            for net, polarity in found:
                out.write(f"lappend eco_point({key.replace(' ', ',')}) [list {{{net}}} {polarity}]\n")
            print(f"{key}: {len(found)} nets " + " ".join(f"{n}({p[0]})" for n, p in found[:6]))
    if missing:
        sys.exit("no net found for " + ", ".join(missing))


# Next state of every register, outputs and macro inputs, by name. Scan
# ports and scan inputs are left out, since the chains are the layout's.
def observed(value, registers, cells, ports, directions):
    result = {}
    for name, (base, pins) in cells.items():
        if name in registers:
            if "D" in pins:
                result["next state of " + name] = value.get(pins["D"])
            continue
        for pin, net in pins.items():
            if directions.get((base, re.sub(r"\[\d+\]$", "", pin))) == "input" and not pin.startswith("scan"):
                result[f"pin {name}/{pin}"] = value.get(net)
    for port, direction in ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result["port " + port] = value.get(port)
    return result


def check(netlist, reference, liberty_dir, directions):
    global PASS
    functions, sequential = read_liberty(liberty_dir)
    differ = set()
    for PASS in range(8):
        changed = observed(*simulate(netlist, functions, sequential, directions))
        expected = observed(*simulate(reference, functions, sequential, directions))
        missing = sorted(set(expected) - set(changed))
        differ |= {key for key in expected if key in changed and changed[key] != expected[key]}
    differ = sorted(differ)
    for key in missing[:20]:
        print("FAIL missing:", key)
    for key in differ[:50]:
        print("FAIL differs:", key)
    print(f"{len(expected)} points compared on eight sets of states, {len(missing)} missing, "
          f"{len(differ)} differ")
    if missing or differ:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
