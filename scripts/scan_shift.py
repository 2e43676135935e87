#!/usr/bin/env python3
"""Scan shift simulation of a placed or final netlist with the kit's cell models."""

import argparse
import fnmatch
import gzip
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_FILES = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC|DFFASRHQN)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^(DLL|DHL)x\w+_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL|SRAM)\b")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=]))")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# NETLIST PARSING
def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        escaped, name, sized, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:]))
        elif name is not None:
            tokens.append(("id", name))
        elif sized is not None:
            tokens.append(("const", sized))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("eof", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if kind and token[0] != kind or value and token[1] != value:
            fail(f"{self.path}: expected {value or kind}, found '{token[1]}' near token {self.index}")
        self.index += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            keyword = self.take("id")
            if keyword != "module":
                fail(f"{self.path}: unexpected '{keyword}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("id"))
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.ports.append(self.take("id"))
                if self.peek()[1] == ",":
                    self.take()
            self.take("sym", ")")
        self.take("sym", ";")
        while True:
            keyword = self.take("id")
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("sym", "=")
                right = self.expression(module)
                self.take("sym", ";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("num"))
            self.take("sym", ":")
            low = int(self.take("num"))
            self.take("sym", "]")
            bits = (high, low)
        while True:
            name = self.take("id")
            if keyword != "wire":
                module.directions[name] = keyword
            if bits:
                module.ranges[name] = bits
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("sym", ";")
            return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("sym", "}")
                return bits
        if token[0] == "const":
            self.take()
            width, value = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const:x"] * int(width)
            number = int(digits, base)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.take("id")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("num"))
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("num"))
            self.take("sym", "]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            fail(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.take("id")
        self.take("sym", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take("sym", ")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        module.instances.append((cell, name, pins))


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# FLATTENING
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top, black_box=()):
    nets = Nets()
    cells = []

    def local(prefix, net):
        return net if net.startswith("const:") else prefix + net

    def walk(module, prefix):
        for left, right in module.assigns:
            nets.join(local(prefix, left), local(prefix, right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    inner = port_bits(child, pin)
                    if bits and len(bits) != len(inner):
                        fail(f"{path}.{pin}: {len(bits)} bits for a {len(inner)}-bit port")
                    for outer_bit, inner_bit in zip(bits, inner):
                        nets.join(local(prefix, outer_bit), path + "/" + inner_bit)
                walk(child, path + "/")
            else:
                connected = {}
                boxed = any(fnmatch.fnmatchcase(cell, pattern) for pattern in black_box)
                for pin, bits in pins.items():
                    if len(bits) > 1 and boxed:
                        continue
                    if len(bits) > 1:
                        fail(f"{path}.{pin}: {len(bits)} bits on a cell pin")
                    if bits:
                        connected[pin] = local(prefix, bits[0])
                cells.append((path, cell, connected))

    walk(modules[top], "")
    flat = []
    for path, cell, connected in cells:
        flat.append((path, cell, {pin: nets.find(net) for pin, net in connected.items()}))
    return flat, nets


# CHAIN TRACING
def trace_chains(cells, nets, chains, in_port, out_port, unscanned):
    loads = {}
    for path, cell, pins in cells:
        if SCAN_FLOP.match(cell):
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("flop", path))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                loads.setdefault(pins["A"], []).append(("inv" if INVERTER.match(cell) else "buf", path))
        elif LOCKUP.match(cell):
            if "D" in pins and "Q" in pins:
                loads.setdefault(pins["D"], []).append(("buf", path))
    by_path = {path: (cell, pins) for path, cell, pins in cells}

    outputs = {}
    for chain in range(chains):
        net = nets.find(f"{out_port}[{chain}]")
        outputs[net] = chain

    def next_stage(net, chain, after):
        found = {}
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop()
            if current in outputs:
                found[("out", outputs[current])] = inversions
            for kind, path in loads.get(current, []):
                if kind == "flop":
                    key = ("flop", path)
                    if key in found and found[key] != inversions:
                        fail(f"chain {chain}: {path} is reached with both polarities after {after}")
                    found[key] = inversions
                    continue
                output = by_path[path][1]["Y" if "Y" in by_path[path][1] else "Q"]
                if output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (kind == "inv")))
        if not found:
            fail(f"chain {chain}: the path ends after {after}, no SI pin or {out_port}[{chain}] follows")
        if len(found) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name in list(found)[:4])
            fail(f"chain {chain}: {after} feeds {len(found)} scan stages ({names})")
        (kind, target), inversions = next(iter(found.items()))
        return kind, target, inversions

    result = []
    placed = {}
    for chain in range(chains):
        net = nets.find(f"{in_port}[{chain}]")
        after = f"{in_port}[{chain}]"
        parity = 0
        length = 0
        while True:
            kind, target, inversions = next_stage(net, chain, after)
            parity ^= inversions & 1
            if kind == "out":
                if target != chain:
                    fail(f"chain {chain}: {after} reaches {out_port}[{target}]")
                break
            if target in placed:
                fail(f"chain {chain}: {target} is already on chain {placed[target]}")
            placed[target] = chain
            length += 1
            parity ^= 1
            qn = by_path[target][1].get("QN")
            if qn is None:
                fail(f"chain {chain}: {target} has no QN connection")
            net = qn
            after = target
        result.append((length, parity))

    unchained = [path for path, cell, pins in cells if SCAN_FLOP.match(cell) and path not in placed]
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, first {unchained[:3]}")
    plain = [f"{path} ({cell})" for path, cell, pins in cells
             if PLAIN_FLOP.match(cell) and not LOCKUP.match(cell)
             and not any(fnmatch.fnmatchcase(path, pattern) for pattern in unscanned)]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[:3]}")
    return result


# LIBERTY MODELS
# Under Verilator the kit's flop models let data through in the same edge, so
# for Verilator every cell is written from the functions, flops, latches and
# state tables of the kit's Liberty.
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;', re.S)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = re.sub(r"/\*.*?\*/", " ", text[start.end():end], flags=re.S)
            cells[name] = read_cell(body, f"{path}: cell {name}")
    return cells


def read_cell(body, where):
    cell = {"pins": {}, "groups": []}
    stack = []
    for match in LIBERTY_ITEM.finditer(body):
        group, arguments, close, attribute, value = match.groups()[:5]
        if group:
            stack.append(group)
            if len(stack) == 1 and group == "pin":
                current = {"name": arguments.strip().strip('"')}
                cell["pins"][current["name"]] = current
            elif len(stack) == 1 and group in ("ff", "latch", "statetable"):
                current = {"kind": group, "arguments": [item.strip().strip('"') for item in arguments.split(",")]}
                cell["groups"].append(current)
            continue
        if close:
            if not stack:
                return cell
            stack.pop()
            continue
        if attribute and len(stack) == 1 and stack[0] in ("pin", "ff", "latch", "statetable"):
            current[attribute] = value.strip().strip('"')
    fail(f"{where}: the cell does not end")


def liberty_expression(text, names, where):
    verilog = []
    previous = None
    for token in re.findall(r"\w+|\S", text):
        operand = re.fullmatch(r"\w+", token) is not None
        # Juxtaposed operands are an AND in Liberty.
        if previous in ("operand", ")") and (operand or token in ("(", "!")):
            verilog.append("&")
        if operand:
            if token in ("0", "1"):
                verilog.append(f"1'b{token}")
            elif token in names:
                verilog.append(token)
            else:
                fail(f"{where}: unknown name {token} in '{text}'")
            previous = "operand"
            continue
        operators = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}
        if token not in operators:
            fail(f"{where}: cannot read '{token}' in '{text}'")
        verilog.append(operators[token])
        previous = token
    if not verilog:
        fail(f"{where}: empty function")
    return " ".join(verilog)


def state_value(letter, where):
    values = {"L": "1'b0", "H": "1'b1"}
    if letter not in values:
        fail(f"{where}: state value {letter} is not modelled")
    return values[letter]


def cell_model(name, cell):
    where = f"Liberty cell {name}"
    ports = [pin for pin in cell["pins"].values() if pin.get("direction") in ("input", "output")]
    names = {pin["name"] for pin in ports if pin["direction"] == "input"}
    for group in cell["groups"]:
        if group["kind"] == "statetable":
            names.update(group["arguments"][1].split())
        else:
            names.update(group["arguments"])
    lines = [f"module {name} ({', '.join(pin['name'] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['direction']} {pin['name']};")

    for group in cell["groups"]:
        if group["kind"] in ("ff", "latch"):
            true_name, false_name = group["arguments"]
            lines.append(f"  reg {true_name}, {false_name};")
            if group["kind"] == "ff":
                lines.append(f"  wire {true_name}_clock = {liberty_expression(group['clocked_on'], names, where)};")
                lines.append(f"  wire {true_name}_next = {liberty_expression(group['next_state'], names, where)};")
                events = [f"posedge {true_name}_clock"]
            else:
                lines.append(f"  wire {true_name}_enable = {liberty_expression(group['enable'], names, where)};")
                lines.append(f"  wire {true_name}_next = {liberty_expression(group['data_in'], names, where)};")
                events = []
            for control in ("clear", "preset"):
                if control in group:
                    lines.append(f"  wire {true_name}_{control} = {liberty_expression(group[control], names, where)};")
                    events.append(f"posedge {true_name}_{control}")
            assign = "<=" if group["kind"] == "ff" else "="
            branches = []
            if "clear" in group and "preset" in group:
                first = state_value(group.get("clear_preset_var1", "?"), where)
                second = state_value(group.get("clear_preset_var2", "?"), where)
                branches.append((f"{true_name}_clear && {true_name}_preset", first, second))
            if "clear" in group:
                branches.append((f"{true_name}_clear", "1'b0", "1'b1"))
            if "preset" in group:
                branches.append((f"{true_name}_preset", "1'b1", "1'b0"))
            if group["kind"] == "ff":
                lines.append(f"  always @({' or '.join(events)})")
                branches.append((None, f"{true_name}_next", f"~{true_name}_next"))
            else:
                lines.append("  always_latch")
                branches.append((f"{true_name}_enable", f"{true_name}_next", f"~{true_name}_next"))
            for number, (condition, true_value, false_value) in enumerate(branches):
                if condition is None:
                    head = "else" if number else ""
                else:
                    head = f"{'else if' if number else 'if'} ({condition})"
                lines.append(f"    {head} begin {true_name} {assign} {true_value}; "
                             f"{false_name} {assign} {false_value}; end")
        else:
            inputs = group["arguments"][0].split()
            nodes = group["arguments"][1].split()
            if len(nodes) != 1 or "table" not in group:
                fail(f"{where}: only a state table of one node is modelled")
            node = nodes[0]
            lines.append(f"  reg {node};")
            lines.append("  always_latch")
            number = 0
            for row in group["table"].replace("\\", " ").split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
                    fail(f"{where}: cannot read state table row '{row.strip()}'")
                if any(level not in ("L", "H", "-") for level in fields[0]):
                    fail(f"{where}: state table row '{row.strip()}' is not modelled")
                if fields[2][0] == "N":
                    continue
                terms = [pin if level == "H" else f"~{pin}"
                         for pin, level in zip(inputs, fields[0]) if level != "-"]
                keyword = "if" if number == 0 else "else if"
                lines.append(f"    {keyword} ({' && '.join(terms) or '1'}) {node} = {state_value(fields[2][0], where)};")
                number += 1

    for pin in ports:
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if not function:
            fail(f"{where}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {liberty_expression(function, names, where)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(path, masters, liberty_paths):
    empty = set()
    with open(os.path.join(MODEL_DIR, "empty.v")) as handle:
        empty.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    wanted = set(masters) - empty
    cells = read_liberty(liberty_paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty model for {len(missing)} cells, first {missing[:3]}")
    with open(path, "w") as handle:
        for name in sorted(wanted):
            handle.write(cell_model(name, cells[name]))
    return [path, os.path.join(MODEL_DIR, "empty.v")]


# Macros hold no scan flops, so a module of inputs only stands in for each.
# Their outputs float, which the shift path never selects.
def write_black_boxes(path, modules, patterns):
    widths = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in modules or not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
                continue
            known = widths.setdefault(cell, {})
            for pin, bits in pins.items():
                if known.get(pin) and bits and known[pin] != len(bits):
                    fail(f"{name}: pin {pin} of {cell} has {len(bits)} bits, elsewhere {known[pin]}")
                known[pin] = len(bits) or known.get(pin)
    with open(path, "w") as handle:
        for cell, pins in sorted(widths.items()):
            handle.write(f"module {cell} ({', '.join(pins)});\n")
            for pin, width in pins.items():
                handle.write(f"  input [{(width or 1) - 1}:0] {pin};\n")
            handle.write("endmodule\n")
    return sorted(widths)


# TESTBENCH
def write_bench(path, module, top, clocks, chains, in_port, out_port, holds, patterns, cycles, period):
    half = period / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            fail(f"port {port} of {top} has no direction")
        high, low = module.ranges.get(port, (0, 0))
        width = abs(high - low) + 1
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {port};")
        elif direction == "input":
            value = holds.get(port, 0)
            lines.append(f"  reg [{width - 1}:0] {port} = {width}'d{value};")
        else:
            fail(f"port {port} of {top} is {direction}")
        connections.append(f"    .{port}({port})")
    for clock in clocks:
        if module.directions.get(clock) != "input":
            fail(f"clock {clock} is no input of {top}")
    for port in (in_port, out_port):
        if port not in module.ranges:
            fail(f"scan port {port} is not a bus of {top}")
    lines.append("")
    for chain, pattern in enumerate(patterns):
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits};")
    lines.append("  integer cycle;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chains):
        lines.append(f"    {in_port}[{chain}] = pattern_{chain}[0];")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{half:.3f};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{half:.3f};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append(f"      $display(\"SHIFT %0d %b\", cycle, {out_port}[{chains - 1}:0]);")
    lines.append(f"      if (cycle < {cycles}) begin")
    for chain in range(chains):
        lines.append(f"        {in_port}[{chain}] = pattern_{chain}[cycle];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The pattern is made of runs of 3 to 24 equal bits. Every bit still passes
# every flop, but the logic behind the flops switches several times less than
# with random bits, and the simulation is that much shorter.
def run_pattern(generator, cycles):
    pattern = []
    value = generator.randint(0, 1)
    while len(pattern) < cycles:
        pattern.extend([value] * generator.randint(3, 24))
        value ^= 1
    return pattern[:cycles]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s, see {log}")
    return status


# COMPARISON
def shifts_matching(trace, pattern, cycles, window):
    found = []
    for delay in range(1, cycles - window + 2):
        for invert in (0, 1):
            if all(trace[cycle - 1] == str(pattern[cycle - delay] ^ invert) for cycle in range(delay, cycles + 1)):
                found.append((delay, invert))
    return found


# A two-state simulator starts every flop at a random 0 or 1 instead of
# unknown, so the output before the traced length says nothing. The length
# and inversion are then shown by the pattern matching at exactly one shift.
def judge(outputs, patterns, chains_found, cycles, two_state=False, window=64):
    problems = []
    for chain, (length, parity) in enumerate(chains_found):
        pattern = patterns[chain]
        trace = [outputs[cycle][chain] for cycle in range(1, cycles + 1)]
        wrong = []
        for cycle in range(1, cycles + 1):
            seen = trace[cycle - 1]
            if cycle < length:
                continue
            expected = str(pattern[cycle - length] ^ parity)
            if seen != expected:
                wrong.append(cycle)
        early = [] if two_state else [cycle for cycle in range(1, length) if trace[cycle - 1] in "01"]
        if not wrong and not early:
            others = [shift for shift in shifts_matching(trace, pattern, cycles, window) if shift != (length, parity)]
            if two_state and others:
                problems.append(f"chain {chain}: the output also matches a shift of {others[0][0]} with inversion "
                                f"{others[0][1]}, so the traced length {length} is not shown")
            continue
        guess = "no shift of the pattern matches"
        for delay in range(1, cycles):
            for invert in (0, 1):
                known = [(trace[cycle - 1], str(pattern[cycle - delay] ^ invert))
                         for cycle in range(delay, cycles + 1) if trace[cycle - 1] in "01"]
                if len(known) >= 16 and all(seen == expected for seen, expected in known):
                    guess = f"the output matches a shift of {delay} with inversion {invert}"
                    break
            else:
                continue
            break
        if wrong:
            first = wrong[0]
            problems.append(f"chain {chain}: {len(wrong)} of {cycles - length + 1} bits wrong from cycle {first} "
                            f"(seen {trace[first - 1]}), expected length {length} with inversion {parity}, {guess}")
        else:
            problems.append(f"chain {chain}: known output at cycle {early[0]}, before the traced length {length}, "
                            f"{guess}")
    return problems


def check_tools(simulator):
    tools = ("iverilog", "vvp") if simulator == "icarus" else ("verilator", "make", "c++")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if simulator == "icarus":
        # Icarus 12 leaves the models' delayed clock and data nets undriven, so
        # every flop stays unknown.
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
        match = re.search(r"Icarus Verilog version (\d+)", version)
        if not match or int(match.group(1)) < 13:
            fail(f"iverilog {shutil.which('iverilog')} is older than version 13")
        for name in MODEL_FILES:
            if not os.path.isfile(os.path.join(MODEL_DIR, name)):
                fail(f"cell model {os.path.join(MODEL_DIR, name)} is missing")
    else:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
        match = re.search(r"Verilator (\d+)\.(\d+)", version)
        if not match or int(match.group(1)) < 5:
            fail(f"verilator {shutil.which('verilator')} is older than version 5")


def write_netlist(odb, top, work):
    if not os.path.isfile(odb):
        fail(f"database {odb} is missing")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    netlist = os.path.join(work, f"{top}.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(odb)}\n")
        handle.write(f"write_verilog {os.path.abspath(netlist)}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    status = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                 os.path.join(work, "write_netlist.log"), 300)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write {netlist}, see {work}/write_netlist.log")
    return netlist


def simulate_icarus(arguments, bench, sources):
    image = os.path.join(arguments.work, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    models = [os.path.join(MODEL_DIR, name) for name in MODEL_FILES]
    compile_log = os.path.join(arguments.work, "compile.log")
    status = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + sources + models,
                 compile_log, arguments.timeout)
    if status != 0 or not os.path.isfile(image):
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        fail(f"iverilog failed (exit {status}), see {compile_log}: {errors[:3]}")

    started = time.time()
    simulation_log = os.path.join(arguments.work, "simulation.log")
    status = run(["vvp", "-n", image], simulation_log, arguments.timeout)
    if status != 0:
        fail(f"vvp failed (exit {status}), see {simulation_log}")
    return simulation_log, time.time() - started


def simulate_verilator(arguments, bench, sources, masters):
    models = write_models(os.path.join(arguments.work, "cell_models.v"), masters,
                          [os.path.join(LIBERTY_DIR, name) for name in LIBERTY_FILES])
    directory = os.path.join(arguments.work, "verilator")
    shutil.rmtree(directory, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--Mdir", directory,
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    if arguments.block:
        command.append("--hierarchical")
    compile_log = os.path.join(arguments.work, "compile.log")
    started = time.time()
    status = run(command + [bench] + sources + models, compile_log, arguments.timeout)
    print(f"scan shift: Verilator build took {time.time() - started:.0f} s")
    binary = os.path.join(directory, "Vscan_shift_tb")
    if status != 0 or not os.path.isfile(binary):
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if re.match(r"%Error|.*error:", line)]
        fail(f"verilator failed (exit {status}), see {compile_log}: {errors[:3]}")

    simulation_log = os.path.join(arguments.work, "simulation.log")
    started = time.time()
    status = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", "+verilator+quiet"],
                 simulation_log, arguments.timeout)
    if status != 0:
        fail(f"the Verilator model failed (exit {status}), see {simulation_log}")
    return simulation_log, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", help="Verilog netlists, top and any hardened blocks")
    parser.add_argument("--odb", help="database to write the top's netlist from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock ports, toggled together")
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"],
                        help="input held at a value, PORT=VALUE; other inputs are 0")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instances of flops that may stay off the chains, such as reset synchronizers")
    parser.add_argument("--black-box", action="append", default=[],
                        help="masters simulated as modules of inputs only, such as SRAM macros")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened modules that Verilator builds once for all their instances")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator and compiler threads")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    check_tools(arguments.simulator)
    os.makedirs(arguments.work, exist_ok=True)

    # NETLIST
    netlists = list(arguments.netlist or [])
    if arguments.odb:
        netlists.insert(0, write_netlist(arguments.odb, arguments.top, arguments.work))
    if not netlists:
        fail("give --netlist or --odb")
    modules = {}
    started = time.time()
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} is missing")
        with open(netlist) as handle:
            modules.update(Parser(tokenize(handle.read(), netlist), netlist).modules())
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in {' '.join(netlists)}")
    for block in arguments.block:
        if block not in modules:
            fail(f"block {block} is not in {' '.join(netlists)}")

    cells, nets = flatten(modules, arguments.top, arguments.black_box)
    chains_found = trace_chains(cells, nets, arguments.chains, arguments.scan_in, arguments.scan_out,
                                arguments.unscanned)
    for chain, (length, parity) in enumerate(chains_found):
        print(f"scan shift: chain {chain} traced, {length} flops, inversion {parity}")
    if any(length == 0 for length, parity in chains_found):
        fail("a chain holds no flop")
    cell_count = len(cells)
    if arguments.simulator == "verilator":
        print(f"scan shift: {cell_count} cells read and traced in {time.time() - started:.0f} s")
    del cells, nets

    # SIMULATION
    # The kit's models exist only in the R flavour, so the netlist copy names
    # every L and SL cell by its R twin, which has the same function.
    simulated = []
    for netlist in netlists:
        copy = os.path.join(arguments.work, "sim_" + os.path.basename(netlist))
        with open(netlist) as source:
            netlist_text = FLAVOUR.sub(r"\1_R", source.read())
        for block in arguments.block:
            netlist_text, count = re.subn(rf"^(module\s+{re.escape(block)}\b[^;]*;)",
                                          r"\1 /*verilator hier_block*/", netlist_text, flags=re.M)
            if count > 1:
                fail(f"module {block} is defined {count} times in {netlist}")
        with open(copy, "w") as target:
            target.write(netlist_text)
        simulated.append(copy)
    boxed = []
    if arguments.black_box:
        boxes = os.path.join(arguments.work, "black_boxes.v")
        boxed = write_black_boxes(boxes, modules, arguments.black_box)
        if not boxed:
            fail(f"no instance of {' '.join(arguments.black_box)}")
        simulated.append(boxes)

    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if not value.isdigit():
            fail(f"--hold {item} is not PORT=VALUE")
        holds[port] = int(value)
    cycles = max(length for length, parity in chains_found) + arguments.extra
    generator = random.Random(arguments.seed)
    patterns = [run_pattern(generator, cycles) for _ in range(arguments.chains)]
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    write_bench(bench, modules[arguments.top], arguments.top, arguments.clock, arguments.chains,
                arguments.scan_in, arguments.scan_out, holds, patterns, cycles, arguments.period)

    if arguments.simulator == "icarus":
        simulation_log, seconds = simulate_icarus(arguments, bench, simulated)
    else:
        masters = {FLAVOUR.sub(r"\1_R", cell) for module in modules.values() for cell, name, pins in module.instances}
        masters -= set(modules) | set(boxed)
        simulation_log, seconds = simulate_verilator(arguments, bench, simulated, masters)

    outputs = {}
    done = False
    with open(simulation_log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"SHIFT (\d+) ([01xz]+)", line)
            if match:
                outputs[int(match.group(1))] = match.group(2)[::-1]
            elif line == "SHIFT DONE":
                done = True
            elif re.match(r"(- )?\S+: (\$finish called at|Verilog \$finish$)", line) or line.startswith("VCD info"):
                continue
            else:
                fail(f"unexpected simulator line in {simulation_log}: {line}")
    if not done or len(outputs) != cycles:
        fail(f"simulation stopped after {len(outputs)} of {cycles} cycles, see {simulation_log}")

    problems = judge(outputs, patterns, chains_found, cycles, arguments.simulator == "verilator", arguments.extra)
    for problem in problems:
        print(f"scan shift: FAIL {problem}")
    if problems:
        return 1
    print(f"scan shift: PASS, {arguments.chains} chains, {cycles} cycles at {arguments.period} ns, "
          f"{cell_count} cells, {seconds:.1f} s of simulation")
    if arguments.simulator == "verilator":
        memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
        print(f"scan shift: largest tool process {memory:.1f} GB")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL {error}")
        sys.exit(1)
