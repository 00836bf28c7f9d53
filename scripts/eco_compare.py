#!/usr/bin/env python3
"""Compares two flat synthesized netlists of the block register by register and writes the cones that a
functional ECO must add to the routed database."""

import argparse
import glob
import gzip
import hashlib
import heapq
import os
import random
import re
import sys
import time
from collections import defaultdict

CONST_NETS = {"1'b0": 0, "1'b1": 1}
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
EXHAUSTIVE_INPUTS = 16
RANDOM_VECTORS = 4096
SAT_CONFLICTS = 20000


class InputError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>\w+)\s*\(\s*(?P<group_arg>[^)]*?)\s*\)\s*\{
    | (?P<close>\})
    | (?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n)|$)
    | (?P<complex>\w+)\s*\([^)]*\)\s*;?
    | /\*.*?\*/
    | \\\n
    )""", re.X | re.S)


LIBERTY_SKIPPED = {"timing", "internal_power", "leakage_power", "lu_table_template", "power_lut_template",
                   "operating_conditions", "output_current_template", "normalized_driver_waveform"}
BRACE = re.compile(r"[{}]")


def liberty_statements(text, path):
    """Yields (depth, kind, name, argument) for the groups and attributes of a Liberty text. Timing and
    power groups are skipped whole."""
    depth = 0
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}: cannot read Liberty near line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            if match.group("group") in LIBERTY_SKIPPED:
                level = 1
                for brace in BRACE.finditer(text, position):
                    level += 1 if brace.group(0) == "{" else -1
                    if level == 0:
                        position = brace.end()
                        break
                else:
                    raise InputError(f"{path}: unbalanced group {match.group('group')}")
                continue
            yield depth, "group", match.group("group"), match.group("group_arg").strip('"')
            depth += 1
        elif match.group("close"):
            depth -= 1
            yield depth, "close", None, None
        elif match.group("attr"):
            yield depth, "attr", match.group("attr"), match.group("value").strip().strip('"')


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.direction = {}
        self.functions = {}
        self.clock_pins = set()
        self.bus_width = {}
        self.inputs = []
        self.outputs = []
        self.evaluate = {}
        self.table_key = {}
        self.constant = {}
        self.identity = {}
        self.symmetry = {}
        self.templates = {}


def read_cell(cell, text, path, types):
    """Pins, functions and sequential class of one cell from its Liberty group."""
    pin_stack = []
    for depth, kind, name, argument in liberty_statements(text, path):
        if kind == "group":
            if depth == 1 and name in ("pin", "bus"):
                pin_stack = [name, argument, {}]
            elif depth == 1 and name in ("ff", "ff_bank"):
                cell.kind = "flop"
            elif depth == 1 and name in ("latch", "latch_bank"):
                cell.kind = "latch"
            elif depth == 1 and name == "statetable" and cell.kind == "comb":
                cell.kind = "statetable"
            elif depth == 1 and name == "memory":
                cell.kind = "macro"
        elif kind == "attr":
            if depth == 1 and name == "clock_gating_integrated_cell":
                cell.kind = "icg"
            elif depth == 2 and pin_stack:
                pin_stack[2][name] = argument
        elif kind == "close" and depth == 1 and pin_stack:
            group, pin, attributes = pin_stack
            pin_stack = []
            direction = attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise InputError(f"{path}: cell {cell.name} pin {pin}: no direction")
            if direction == "internal":
                continue
            if group == "bus":
                width = types.get(attributes.get("bus_type"))
                if not width:
                    raise InputError(f"{path}: cell {cell.name} bus {pin}: unknown bus type")
                cell.bus_width[pin] = width
            cell.direction[pin] = direction
            if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(pin)
            if "function" in attributes and direction == "output":
                cell.functions[pin] = attributes["function"]


def read_types(text, path):
    types = {}
    name = None
    for depth, kind, word, argument in liberty_statements(text, path):
        if kind == "group" and word == "type" and depth == 1:
            name = argument
        elif kind == "attr" and word == "bit_width" and name is not None and depth == 2:
            types[name] = int(argument)
        elif kind == "close" and depth == 1:
            name = None
    return types


def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)


def read_library(directory, masters):
    """Cells named in masters, from the SS Liberty of their threshold voltage or from the macro's own file."""
    wanted = set(masters)
    files = set()
    for master in wanted:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match:
            vt = VT_TAGS.get(match.group(1))
            if vt is None:
                raise InputError(f"unknown cell {master}: no Liberty for its threshold voltage")
            files.update(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{vt}_SS_*.lib*")))
        else:
            path = os.path.join(directory, master + ".lib")
            if not os.path.exists(path):
                raise InputError(f"unknown cell {master}: no Liberty {path}")
            files.add(path)
    library = {}
    for path in sorted(files):
        text = open_text(path)
        headers = list(CELL_HEADER.finditer(text))
        if not any(header.group(1) in wanted for header in headers):
            continue
        types = read_types(text[:headers[0].start()] if headers else text, path)
        macro_file = not os.path.basename(path).startswith("asap7sc7p5t_")
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in library:
                continue
            stop = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            block = text[header.end():stop]
            # the last cell's block runs to the end of the library, so drop the library's closing brace
            if index + 1 == len(headers):
                block = block.rstrip().rstrip("}")
            cell = Cell(name)
            read_cell(cell, "cell (x) {" + block, path, types)
            if macro_file:
                cell.kind = "macro"
            finish_cell(cell, path)
            library[name] = cell
    missing = sorted(wanted - set(library))
    if missing:
        raise InputError(f"unknown cells, in no Liberty of {directory}: {' '.join(missing[:10])}")
    return library


def finish_cell(cell, path):
    for pin, direction in cell.direction.items():
        bits = [f"{pin}[{index}]" for index in range(cell.bus_width[pin])] if pin in cell.bus_width else [pin]
        if direction == "input":
            cell.inputs.extend(bits)
        elif direction == "output":
            cell.outputs.extend(bits)
        else:
            raise InputError(f"{path}: cell {cell.name} pin {pin}: inout pins are not supported")
    cell.inputs.sort()
    if cell.kind == "statetable":
        raise InputError(f"{path}: cell {cell.name}: a state table outside a clock gate is not supported")
    if cell.kind == "comb":
        if cell.clock_pins:
            raise InputError(f"{path}: cell {cell.name}: a clock pin on a combinational cell")
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise InputError(f"{path}: cell {cell.name} output {pin}: no function")
            tree = parse_function(cell.functions[pin], cell.inputs, f"{path}: cell {cell.name} pin {pin}")
            tree = flatten(tree, cell.inputs)
            cell.functions[pin] = tree
            cell.evaluate[pin] = compile_function(tree)
            width = 1 << len(cell.inputs)
            mask = (1 << width) - 1
            table = cell.evaluate[pin]([pattern(index, width) for index in range(len(cell.inputs))], mask)
            cell.table_key[pin] = (len(cell.inputs), table)
            if table in (0, mask):
                cell.constant[pin] = 1 if table else 0
            for index in range(len(cell.inputs)):
                if table == pattern(index, width):
                    cell.identity[pin] = cell.inputs[index]
            cell.symmetry[pin] = symmetry_classes(cell.evaluate[pin], len(cell.inputs), table)
    elif not cell.clock_pins:
        raise InputError(f"{path}: sequential cell {cell.name} has no clock pin")


def symmetry_classes(evaluate, count, table):
    """Groups of input positions that can be exchanged without changing the function."""
    width = 1 << count
    mask = (1 << width) - 1
    patterns = [pattern(index, width) for index in range(count)]
    classes = []
    for index in range(count):
        for group in classes:
            swapped = list(patterns)
            swapped[index], swapped[group[0]] = swapped[group[0]], swapped[index]
            if evaluate(swapped, mask) == table:
                group.append(index)
                break
        else:
            classes.append([index])
    return [group for group in classes if len(group) > 1]


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text, inputs, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    # juxtaposition is an AND
    joined = []
    for token in tokens:
        if joined and (joined[-1] not in "!(*&+|^") and (token not in ")*&+|^'"):
            joined.append("*")
        joined.append(token)
    tokens = joined
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def alternatives():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = alternatives()
            if peek() != ")":
                raise InputError(f"{where}: unbalanced function {text!r}")
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise InputError(f"{where}: function {text!r} names {token}, which is no input")
            node = ("var", token)
        else:
            raise InputError(f"{where}: cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = alternatives()
    if cursor[0] != len(tokens):
        raise InputError(f"{where}: cannot read function {text!r}")
    return tree


def flatten(tree, inputs):
    """n-ary AND and OR, and inputs by position."""
    kind = tree[0]
    if kind == "var":
        return ("var", inputs.index(tree[1]))
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", flatten(tree[1], inputs))
    if kind == "xor":
        return ("xor", flatten(tree[1], inputs), flatten(tree[2], inputs))
    children = []
    for child in tree[1:]:
        child = flatten(child, inputs)
        children.extend(child[1] if child[0] == kind else [child])
    return (kind, children)


def compile_function(tree):
    def emit(node):
        kind = node[0]
        if kind == "var":
            return f"v[{node[1]}]"
        if kind == "const":
            return "m" if node[1] else "0"
        if kind == "not":
            return f"(m ^ {emit(node[1])})"
        if kind == "xor":
            return f"({emit(node[1])} ^ {emit(node[2])})"
        return "(" + (" & " if kind == "and" else " | ").join(emit(child) for child in node[1]) + ")"

    return eval(f"lambda v, m: {emit(tree)}")


def pattern(index, width):
    """Bit k is bit index of k, over width vectors (a power of two)."""
    half = 1 << index
    if 2 * half > width:
        return 0 if half >= width else ((1 << half) - 1) << half
    block = ((1 << half) - 1) << half
    return block * (((1 << width) - 1) // ((1 << (2 * half)) - 1))


# verilog

VERILOG_TOKEN = re.compile(r"""\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S""")
VERILOG_COMMENT = re.compile(r"(\\\S+)|/\*.*?\*/|//[^\n]*", re.S)
NAME_START = set("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ_\\")
END = "<end of file>"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_verilog(path):
    try:
        text = open_text(path)
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    # comments become blank lines, so token positions keep their line
    if "/*" in text or "//" in text:
        text = VERILOG_COMMENT.sub(lambda match: match.group(1) or "\n" * match.group(0).count("\n") or " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    tokens.append(END)
    netlist = Netlist(path)
    ranges = netlist.ranges
    cursor = 0

    def fail(message):
        line = 1
        for count, match in enumerate(VERILOG_TOKEN.finditer(text)):
            if count == cursor:
                line = text.count("\n", 0, match.start()) + 1
                break
        else:
            line = text.count("\n") + 1
        raise InputError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal cursor
        token = tokens[cursor]
        if token is END or (expected is not None and token != expected):
            fail(f"expected {expected or 'more'}, found {token!r}")
        cursor += 1
        return token

    def name():
        nonlocal cursor
        token = tokens[cursor]
        if token[0] not in NAME_START or token is END:
            fail(f"expected a name, found {token!r}")
        cursor += 1
        return token[1:] if token[0] == "\\" else token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found {token!r}")
        return int(token)

    def bit_range():
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def constant(token):
        match = re.match(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$", token)
        if not match:
            fail(f"cannot read constant {token!r}")
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]

    def expression():
        """Bits of an expression, most significant first."""
        token = tokens[cursor]
        if token == "{":
            take("{")
            if tokens[cursor].isdigit() and tokens[cursor + 1] == "{":
                count = number()
                inner = expression()
                take("}")
                return inner * count
            bits = expression()
            while tokens[cursor] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if "'" in token and token is not END:
            take()
            return constant(token)
        base = name()
        if tokens[cursor] == "[":
            take("[")
            high = number()
            if tokens[cursor] == ":":
                take(":")
                low = number()
                take("]")
                return [f"{base}[{bit}]" for bit in span(high, low)]
            take("]")
            return [f"{base}[{high}]"]
        if base in ranges:
            return [f"{base}[{bit}]" for bit in span(*ranges[base])]
        return [base]

    def declaration(kind):
        if tokens[cursor] in ("wire", "reg"):
            take()
        declared = bit_range() if tokens[cursor] == "[" else None
        while True:
            base = name()
            if declared:
                ranges[base] = declared
            if kind in ("input", "output"):
                bits = [f"{base}[{bit}]" for bit in span(*declared)] if declared else [base]
                for bit in bits:
                    netlist.direction[bit] = kind
                netlist.ports.extend(bits)
            if tokens[cursor] == ",":
                take(",")
                continue
            take(";")
            return

    take("module")
    netlist.module = name()
    take("(")
    while tokens[cursor] != ")":
        name()
        if tokens[cursor] == ",":
            take(",")
        elif tokens[cursor] != ")":
            fail(f"expected ',' or ')' in the port list, found {tokens[cursor]!r}")
    take(")")
    take(";")
    instances = netlist.instances
    while True:
        token = tokens[cursor]
        if token == "endmodule":
            take()
            break
        if token == "wire":
            # one scalar wire a line is most of the file
            if tokens[cursor + 2] == ";" and tokens[cursor + 1][0] in NAME_START:
                cursor += 3
                continue
            take()
            declaration("wire")
        elif token in ("input", "output"):
            take()
            declaration(token)
        elif token in ("inout", "module", "reg", "supply0", "supply1", "tri", END):
            fail(f"{token!r} is not supported in a flat netlist")
        elif token == "assign":
            take()
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    fail("assign of different widths")
                netlist.assigns.extend(zip(left, right))
                if tokens[cursor] == ",":
                    take(",")
                    continue
                take(";")
                break
        else:
            master = name()
            if tokens[cursor] == "#":
                fail(f"parameters on an instance of {master} are not supported")
            instance = name()
            take("(")
            connections = {}
            while tokens[cursor] == ".":
                cursor += 1
                pin = name()
                take("(")
                # a single scalar net is most connections
                net = tokens[cursor]
                if tokens[cursor + 1] == ")" and net[0] in NAME_START and net is not END:
                    net = net[1:] if net[0] == "\\" else net
                    if net in ranges:
                        connections[pin] = [f"{net}[{bit}]" for bit in span(*ranges[net])]
                    else:
                        connections[pin] = [net]
                    cursor += 2
                else:
                    connections[pin] = expression() if net != ")" else []
                    take(")")
                if tokens[cursor] == ",":
                    cursor += 1
                    if tokens[cursor] != ".":
                        fail(f"expected a pin after ',' in {instance}")
            take(")")
            take(";")
            instances.append((instance, master, connections))
    if tokens[cursor] is not END:
        fail("text after endmodule")
    for port in netlist.ports:
        if port not in netlist.direction:
            fail(f"port {port} has no direction")
    return netlist


# design

def natural(name):
    """Sort key that puts bit 2 before bit 10."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_name(instance):
    return instance.split("$", 1)[0]


class Design:
    """A flat netlist with its cells' Liberty: drivers, loads, compare points and cones."""

    def __init__(self, netlist, library):
        self.path = netlist.path
        self.names = []
        self.cells = []
        self.pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_direction = netlist.direction
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        names_seen = set()
        for instance, master, connections in netlist.instances:
            cell = library[master]
            if instance in names_seen:
                raise InputError(f"{netlist.path}: instance {instance} appears twice")
            names_seen.add(instance)
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.bus_width:
                    if bits and len(bits) != cell.bus_width[pin]:
                        raise InputError(f"{netlist.path}: {instance} pin {pin}: {len(bits)} bits for a bus of "
                                         f"{cell.bus_width[pin]}")
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                elif pin in cell.direction:
                    if len(bits) > 1:
                        raise InputError(f"{netlist.path}: {instance} pin {pin}: {len(bits)} bits on a single pin")
                    if bits:
                        pins[pin] = bits[0]
                else:
                    raise InputError(f"{netlist.path}: {instance}: {master} has no pin {pin}")
            index = len(self.cells)
            self.names.append(instance)
            self.cells.append(cell)
            self.pins.append(pins)
            if cell.kind in ("flop", "latch"):
                register = register_name(instance)
                if register in self.registers:
                    raise InputError(f"{netlist.path}: register {register} appears twice")
                self.registers[register] = index
            elif cell.kind == "icg":
                self.clock_gates[instance] = index
            elif cell.kind == "macro":
                self.macros[instance] = index
        # assigns are aliases, so every pin reads the net of its real driver
        alias = {}
        for left, right in netlist.assigns:
            if left in alias or left in CONST_NETS:
                raise InputError(f"{netlist.path}: net {left} is assigned twice")
            alias[left] = right

        def real(net):
            seen = set()
            while net in alias:
                if net in seen:
                    raise InputError(f"{netlist.path}: assign loop through {net}")
                seen.add(net)
                net = alias[net]
            return net

        for index, pins in enumerate(self.pins):
            cell = self.cells[index]
            for pin, net in list(pins.items()):
                net = real(net)
                pins[pin] = net
                if pin in cell.outputs:
                    if net in CONST_NETS:
                        raise InputError(f"{netlist.path}: {self.names[index]} pin {pin} drives a constant")
                    if net in self.driver:
                        raise InputError(f"{netlist.path}: net {net} has two drivers, {self.names[index]} and "
                                         f"{self.describe_driver(net)}")
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        for left in alias:
            if left in self.driver:
                raise InputError(f"{netlist.path}: net {left} is assigned and driven by {self.describe_driver(left)}")
        for port in netlist.ports:
            if self.port_direction[port] == "input":
                if port in self.driver or port in alias:
                    raise InputError(f"{netlist.path}: input port {port} is driven inside the block")
                self.driver[port] = (-1, port)
        self.outputs = {}
        for port in netlist.ports:
            if self.port_direction[port] == "output":
                net = real(port)
                self.outputs[port] = net
                self.loads[net].append((-1, port))
        for net, loads in self.loads.items():
            if net not in self.driver and net not in CONST_NETS:
                index, pin = loads[0]
                where = f"{self.names[index]} pin {pin}" if index >= 0 else f"port {pin}"
                raise InputError(f"{netlist.path}: net {net} has no driver (read by {where})")
        self.find_clock_network()
        self.cones = {}

    def describe_driver(self, net):
        index, pin = self.driver[net]
        return f"port {pin}" if index < 0 else f"{self.names[index]} pin {pin}"

    def source(self, net):
        """(index, pin) of the driver, index -1 for an input port, or the value of a constant."""
        if net in CONST_NETS:
            return CONST_NETS[net]
        return self.driver[net]

    def gate_inputs(self, index):
        cell = self.cells[index]
        pins = self.pins[index]
        nets = []
        for pin in cell.inputs:
            if pin not in pins:
                raise InputError(f"{self.path}: input {pin} of {self.names[index]} is not connected")
            nets.append(pins[pin])
        return nets

    # clocks

    def sequential_clock_pins(self):
        for index, cell in enumerate(self.cells):
            if cell.kind != "comb":
                for pin in sorted(cell.clock_pins):
                    if pin in self.pins[index]:
                        yield index, pin

    def find_clock_network(self):
        """Nets that carry a clock: behind a clock pin, and reached from a port that feeds nothing but clocks."""
        behind = set()
        stack = [self.pins[index][pin] for index, pin in self.sequential_clock_pins()]
        while stack:
            net = stack.pop()
            if net in behind:
                continue
            behind.add(net)
            source = self.source(net)
            if not isinstance(source, tuple) or source[0] < 0:
                continue
            index, pin = source
            cell = self.cells[index]
            if cell.kind == "comb":
                stack.extend(self.gate_inputs(index))
            elif cell.kind == "icg":
                stack.extend(self.pins[index][clock] for clock in cell.clock_pins if clock in self.pins[index])

        def feeds_clocks_only(net):
            for index, pin in self.loads.get(net, []):
                if index < 0:
                    return False
                cell = self.cells[index]
                if pin in cell.clock_pins:
                    continue
                if cell.kind != "comb":
                    return False
                if not any(self.pins[index].get(output) in behind for output in cell.outputs):
                    return False
            return True

        self.clock_ports = sorted(port for port, direction in self.port_direction.items()
                                  if direction == "input" and port in behind and feeds_clocks_only(port))
        self.carriers = set()
        stack = list(self.clock_ports)
        while stack:
            net = stack.pop()
            for index, pin in self.loads.get(net, []):
                if index < 0:
                    continue
                cell = self.cells[index]
                if cell.kind == "comb" or (cell.kind == "icg" and pin in cell.clock_pins):
                    for output in cell.outputs:
                        target = self.pins[index].get(output)
                        if target in behind and target not in self.carriers:
                            self.carriers.add(target)
                            stack.append(target)

    # structure

    def leaf(self, net):
        """The cone input that a net is, or None where a combinational gate drives it."""
        source = self.source(net)
        if not isinstance(source, tuple):
            return ("const", source)
        index, pin = source
        if index < 0:
            return ("port", pin)
        cell = self.cells[index]
        if cell.kind in ("flop", "latch"):
            return ("register", register_name(self.names[index]), pin)
        if cell.kind == "macro":
            return ("macro", self.names[index], pin)
        if cell.kind == "icg":
            return ("clockgate", self.names[index])
        if pin in cell.constant:
            return ("const", cell.constant[pin])
        if net in self.carriers:
            return ("clock", net)
        return None

    def cone(self, net):
        """Gates of the fan-in cone of a net in topological order, as (output net, index, pin), and its
        inputs as {net: leaf}."""
        if net in self.cones:
            return self.cones[net]
        gates = []
        inputs = {}
        done = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                inputs[current] = leaf
                done.add(current)
                continue
            index, pin = self.source(current)
            missing = [item for item in self.gate_inputs(index) if item not in done]
            if missing:
                if expanded:
                    raise InputError(f"{self.path}: combinational loop through {self.names[index]}")
                stack.append((current, True))
                stack.extend((item, False) for item in missing)
                continue
            done.add(current)
            gates.append((current, index, pin))
        self.cones[net] = (gates, inputs)
        return gates, inputs

    # compare points

    def points(self):
        """Every compare point by name, as (kind, index)."""
        found = {}
        for register, index in self.registers.items():
            found[register] = ("register", index)
        for name, index in self.clock_gates.items():
            found[name] = ("clock gate", index)
        for name, index in self.macros.items():
            found[name] = ("macro", index)
        for port in self.outputs:
            found[port] = ("output", -1)
        return found

    def point_pins(self, kind, index, name):
        """Data pins and clock pins of a point, each as (pin, net or None)."""
        if kind == "output":
            return [("port", self.outputs[name])], []
        cell = self.cells[index]
        pins = self.pins[index]
        data = [(pin, pins.get(pin)) for pin in cell.inputs if pin not in cell.clock_pins]
        clocks = [(pin, pins.get(pin)) for pin in sorted(cell.clock_pins)]
        return data, clocks


# matching

SIGNATURE_MASK = (1 << 192) - 1
INVERTER = (1, 1)
LOCAL_INPUTS = 14
LOCAL_GATES = 80
LOCAL_SAT_INPUTS = 40
LOCAL_CONFLICTS = 100


def input_signature(key):
    """192 simulation bits of a cone input: 64 even, 64 mostly ones and 64 mostly zeros, so that wide AND
    and OR functions get signatures of their own."""
    digest = hashlib.blake2b(repr(key).encode(), digest_size=56).digest()
    words = [int.from_bytes(digest[8 * index:8 * index + 8], "big") for index in range(7)]
    return words[0] | (words[1] | words[2] | words[3]) << 64 | (words[4] & words[5] & words[6]) << 128


def canonical(ids, classes):
    """Input ids with each group of exchangeable inputs sorted."""
    if not classes:
        return tuple(ids)
    ids = list(ids)
    for group in classes:
        ordered = sorted(ids[position] for position in group)
        for position, value in zip(group, ordered):
            ids[position] = value
    return tuple(ids)


class Matcher:
    """Ids of the nets of both designs, equal ids meaning equal functions over the same named inputs.

    The old design's ids are structural, with buffers transparent and exchangeable gate inputs sorted. A net
    of the new design takes the old id where its structure matches. Where it does not, it is compared with the
    old nets of the same simulation signature over a cut of nets already matched, exhaustively or by the
    solver, and a net proved equal lends its id, so that the structure above matches again."""

    def __init__(self, old, new, functional):
        self.old = old
        self.new = new
        self.functional = functional
        self.table = {}
        self.ids = {old: {}, new: {}}
        self.signatures = {old: {}, new: {}}
        self.seen = {old: set(), new: set()}
        self.by_signature = defaultdict(list)
        self.nodes = {old: {}, new: {}}
        self.counts = defaultdict(int)

    def node(self, design, net):
        """(leaf key, None) for a cone input, or (head, input nets) for the gate that drives the net."""
        nodes = self.nodes[design]
        found = nodes.get(net)
        if found is None:
            found = nodes[net] = self.read_node(design, net)
        return found

    def read_node(self, design, net):
        source = design.source(net)
        if not isinstance(source, tuple):
            return ("const", source), None
        index, pin = source
        if index < 0:
            return ("port", pin), None
        cell = design.cells[index]
        kind = cell.kind
        if kind == "comb":
            if pin in cell.constant:
                return ("const", cell.constant[pin]), None
            if pin in cell.identity:
                return None, [design.pins[index][cell.identity[pin]]]
            return (cell.table_key[pin], cell.symmetry[pin], index, pin), design.gate_inputs(index)
        if kind in ("flop", "latch"):
            return ("register", register_name(design.names[index]), pin), None
        if kind == "macro":
            return ("macro", design.names[index], pin), None
        return ("clockgate", design.names[index]), [design.pins[index][clock] for clock in sorted(cell.clock_pins)]

    def id(self, design, net):
        ids = self.ids[design]
        if net in ids:
            return ids[net]
        signatures = self.signatures[design]
        seen = self.seen[design]
        table = self.table
        is_old = design is self.old
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in ids:
                continue
            head, inputs = self.node(design, current)
            if inputs is None:
                number = table.setdefault(head, len(table))
                if head[0] == "const":
                    signature = SIGNATURE_MASK if head[1] else 0
                else:
                    signature = input_signature(head)
            else:
                missing = [item for item in inputs if item not in ids]
                if missing:
                    if expanded:
                        raise InputError(f"{design.path}: combinational loop at net {current}")
                    stack.append((current, True))
                    stack.extend((item, False) for item in missing)
                    continue
                if head is None:
                    number = ids[inputs[0]]
                    signature = signatures[inputs[0]]
                elif head[0] == "clockgate":
                    number = table.setdefault((head, ids[inputs[0]]), len(table))
                    signature = input_signature(head)
                else:
                    function, classes, index, pin = head
                    signature = design.cells[index].evaluate[pin]([signatures[item] for item in inputs],
                                                                  SIGNATURE_MASK)
                    key = (function, canonical([ids[item] for item in inputs], classes))
                    number = table.setdefault(key, len(table))
                    if not is_old and self.functional and number not in self.seen[self.old]:
                        number = self.match(current, signature, number)
            ids[current] = number
            signatures[current] = signature
            seen.add(number)
            if is_old:
                bucket = self.by_signature[signature]
                if len(bucket) < 4:
                    bucket.append(current)
        return ids[net]

    def match(self, net, signature, number):
        old = self.old
        for inverted, wanted in ((False, signature), (True, signature ^ SIGNATURE_MASK)):
            for candidate in self.by_signature.get(wanted, ()):
                cut = self.mutual_cut(net, candidate, LOCAL_GATES)
                if cut is None:
                    continue
                verdict = self.exhaustive(cut, inverted, LOCAL_INPUTS)
                if verdict is None and len(cut.variables) <= LOCAL_SAT_INPUTS:
                    verdict = self.satisfy(cut, inverted, LOCAL_CONFLICTS)
                    verdict = None if verdict is None else verdict[0]
                if verdict:
                    self.counts["merged"] += 1
                    found = self.ids[old][candidate]
                    return self.table.setdefault((INVERTER, (found,)), len(self.table)) if inverted else found
        self.counts["unmatched"] += 1
        return number

    def expandable(self, design, net):
        head, inputs = self.node(design, net)
        return inputs is not None and (head is None or head[0] != "clockgate")

    def mutual_cut(self, new_net, old_net, most_gates):
        """Both cones down to a cut of nets that the two designs share, or None past most_gates a side.

        The cut starts at the nearest common nets of each side, and a side opens any net of its cut that the
        other side's cut does not hold, until both cuts hold the same ids or reach the cone inputs."""
        sides = ((self.new, new_net, self.ids[self.new]), (self.old, old_net, self.ids[self.old]))
        opened = [set(), set()]
        frontier = [set(), set()]
        visited = [set(), set()]
        pending = [[new_net], [old_net]]
        while True:
            for side in (0, 1):
                design, root, ids = sides[side]
                for net in pending[side]:
                    if net in opened[side]:
                        continue
                    if not self.expandable(design, net):
                        visited[side].add(net)
                        frontier[side].add(net)
                        continue
                    opened[side].add(net)
                    frontier[side].discard(net)
                    for item in self.node(design, net)[1]:
                        if item not in visited[side]:
                            visited[side].add(item)
                            frontier[side].add(item)
                if len(opened[side]) > most_gates:
                    return None
            held = [{sides[side][2][net] for net in frontier[side]} for side in (0, 1)]
            pending = [[], []]
            for side in (0, 1):
                design, root, ids = sides[side]
                for net in frontier[side]:
                    if ids[net] not in held[1 - side] and self.expandable(design, net):
                        pending[side].append(net)
            if not pending[0] and not pending[1]:
                break
        return Cut([(design, root, ids, frontier[side], opened[side])
                    for side, (design, root, ids) in enumerate(sides)], self)

    def full_cut(self, new_net, old_net):
        """Both cones down to their inputs: registers, ports, macros, clock gates, clocks and constants."""
        sides = []
        for design, root in ((self.new, new_net), (self.old, old_net)):
            frontier = set()
            opened = set()
            stack = [root]
            while stack:
                net = stack.pop()
                if net in opened or net in frontier:
                    continue
                if not self.expandable(design, net) or net in design.carriers:
                    frontier.add(net)
                    continue
                opened.add(net)
                stack.extend(self.node(design, net)[1])
            sides.append((design, root, self.ids[design], frontier, opened))
        return Cut(sides, self)

    def exhaustive(self, cut, inverted, most_inputs):
        """True or False when the cut has at most most_inputs variables, else None. False over a cut that is
        not the cone inputs is no proof of a difference."""
        if len(cut.variables) > most_inputs:
            return None
        width = 1 << len(cut.variables)
        mask = (1 << width) - 1
        values = {number: pattern(position, width) for position, number in enumerate(cut.variables)}
        new_value, old_value = cut.simulate(values, mask)
        return new_value == (old_value ^ mask if inverted else old_value)

    def satisfy(self, cut, inverted, conflicts):
        """(True, None) when the miter is unsatisfiable, (False, values) with a distinguishing assignment of
        the cut's variables, or None past the conflict limit."""
        solver = Solver()
        true = solver.variable() * 2
        solver.add([true])
        # nets of equal id are one literal, so the miter holds only the logic that differs
        by_id = {}
        literals = {}
        roots = []
        for design, root, ids, frontier, gates in cut.sides:
            stack = [(root, False)]
            while stack:
                net, ready = stack.pop()
                number = ids.get(net, ("pending", net))
                if number in by_id:
                    continue
                if net in frontier:
                    constant = cut.constant(design, net)
                    if constant is None:
                        literals[number] = by_id[number] = 2 * solver.variable()
                    else:
                        by_id[number] = true ^ (1 - constant)
                    continue
                head, inputs = self.node(design, net)
                if not ready:
                    stack.append((net, True))
                    stack.extend((item, False) for item in inputs if ids.get(item) not in by_id)
                    continue
                if head is None:
                    by_id[number] = by_id[ids.get(inputs[0], ("pending", inputs[0]))]
                else:
                    function, classes, index, pin = head
                    by_id[number] = encode_cell(solver, design.cells[index], pin,
                                                [by_id[ids[item]] for item in inputs], true)
            roots.append(by_id[ids.get(root, ("pending", root))])
        new_root, old_root = roots
        if inverted:
            old_root ^= 1
        solver.add([new_root, old_root])
        solver.add([new_root ^ 1, old_root ^ 1])
        verdict = solver.solve(conflicts)
        if verdict is None:
            return None
        if not verdict:
            return True, None
        return False, {number: solver.model[literal >> 1] for number, literal in literals.items()}


class Cut:
    """The two cones of a comparison down to a cut, with its variables by id."""

    def __init__(self, sides, matcher):
        self.matcher = matcher
        self.sides = []
        variables = set()
        for design, root, ids, frontier, opened in sides:
            gates = []
            done = set(frontier)
            stack = [(root, False)]
            while stack:
                net, ready = stack.pop()
                if net in done:
                    continue
                head, inputs = matcher.node(design, net)
                if not ready:
                    stack.append((net, True))
                    stack.extend((item, False) for item in inputs if item not in done)
                    continue
                done.add(net)
                gates.append((net, head, inputs))
            self.sides.append((design, root, ids, frontier, gates))
            variables.update(ids[net] for net in frontier if self.constant(design, net) is None)
        self.variables = sorted(variables)

    def constant(self, design, net):
        head, inputs = self.matcher.node(design, net)
        if inputs is None and head[0] == "const":
            return head[1]
        return None

    def simulate(self, values, mask):
        """Values of both roots, new first, for values of the cut's variables."""
        results = []
        for design, root, ids, frontier, gates in self.sides:
            known = {}
            for net in frontier:
                constant = self.constant(design, net)
                known[net] = values[ids[net]] if constant is None else (mask if constant else 0)
            for net, head, inputs in gates:
                if head is None:
                    known[net] = known[inputs[0]]
                else:
                    function, classes, index, pin = head
                    known[net] = design.cells[index].evaluate[pin]([known[item] for item in inputs], mask)
            results.append(known[root])
        return results


# satisfiability

class Slots:
    """Stands in for the solver while a cell function is turned into a clause template."""

    def __init__(self, inputs):
        self.count = inputs - 1
        self.clauses = []

    def variable(self):
        self.count += 1
        return self.count

    def add(self, clause):
        self.clauses.append(clause)


def encode_cell(solver, cell, pin, literals, true):
    """Literal of a cell output over its input literals, from a clause template made once a cell pin. The
    template's clauses go in unchecked where the inputs are distinct variables."""
    template = cell.templates.get(pin)
    if template is None:
        tree = cell.functions[pin]
        slots = Slots(len(cell.inputs))
        if not has_constant(tree):
            output = encode(slots, tree, [2 * index for index in range(len(cell.inputs))], None)
            clean = all(len({literal >> 1 for literal in clause}) == len(clause) for clause in slots.clauses)
            template = (slots.count + 1 - len(cell.inputs), slots.clauses, output) if clean else False
        else:
            template = False
        cell.templates[pin] = template
    variables = {literal >> 1 for literal in literals}
    if template is False or len(variables) < len(literals) or true >> 1 in variables:
        return encode(solver, cell.functions[pin], literals, true)
    aux, clauses, output = template
    mapping = literals + [2 * solver.variable() for _ in range(aux)]
    for clause in clauses:
        solver.add_clean([mapping[literal >> 1] ^ (literal & 1) for literal in clause])
    return mapping[output >> 1] ^ (output & 1)


def has_constant(tree):
    if tree[0] == "const":
        return True
    if tree[0] == "var":
        return False
    children = tree[1] if tree[0] in ("and", "or") else tree[1:]
    return any(has_constant(child) for child in children)


def encode(solver, tree, literals, true):
    """Literal of a cell function over the literals of its inputs, by Tseitin clauses."""
    kind = tree[0]
    if kind == "var":
        return literals[tree[1]]
    if kind == "const":
        return true if tree[1] else true ^ 1
    if kind == "not":
        return encode(solver, tree[1], literals, true) ^ 1
    if kind == "xor":
        left = encode(solver, tree[1], literals, true)
        right = encode(solver, tree[2], literals, true)
        output = 2 * solver.variable()
        solver.add([output ^ 1, left, right])
        solver.add([output ^ 1, left ^ 1, right ^ 1])
        solver.add([output, left ^ 1, right])
        solver.add([output, left, right ^ 1])
        return output
    parts = [encode(solver, child, literals, true) for child in tree[1]]
    output = 2 * solver.variable()
    if kind == "and":
        for part in parts:
            solver.add([output ^ 1, part])
        solver.add([output] + [part ^ 1 for part in parts])
    else:
        for part in parts:
            solver.add([output, part ^ 1])
        solver.add([output ^ 1] + parts)
    return output


class Solver:
    """Conflict-driven clause learning on literals 2v (true) and 2v+1 (false) of variables 1..n."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.watches = [[], []]
        self.empty = False
        self.units = []

    def variable(self):
        self.count += 1
        self.watches.append([])
        self.watches.append([])
        return self.count

    def add_clean(self, clause):
        """A clause of distinct variables and at least two literals."""
        index = len(self.clauses)
        self.clauses.append(clause)
        self.watches[clause[0]].append(index)
        self.watches[clause[1]].append(index)

    def add(self, literals):
        clause = list(dict.fromkeys(literals))
        if len(clause) > 1:
            present = set(clause)
            for literal in clause:
                if literal ^ 1 in present:
                    return
        if not clause:
            self.empty = True
        elif len(clause) == 1:
            self.units.append(clause[0])
        else:
            index = len(self.clauses)
            self.clauses.append(clause)
            self.watches[clause[0]].append(index)
            self.watches[clause[1]].append(index)

    def solve(self, limit, restart_base=100):
        """True with a model in self.model, False when unsatisfiable, None past limit conflicts."""
        if self.empty:
            return False
        count = self.count
        value = [-1] * (2 * count + 2)
        level = [0] * (count + 1)
        reason = [None] * (count + 1)
        activity = [0.0] * (count + 1)
        phase = [1] * (count + 1)
        seen = [False] * (count + 1)
        in_heap = [True] * (count + 1)
        watches = self.watches
        clauses = self.clauses
        trail = []
        limits = []
        heap = [(0.0, var) for var in range(1, count + 1)]
        bump = 1.0
        heappush = heapq.heappush
        heappop = heapq.heappop

        for literal in self.units:
            if value[literal] == 0:
                return False
            if value[literal] < 0:
                value[literal] = 1
                value[literal ^ 1] = 0
                trail.append(literal)
        head = 0
        conflicts = 0
        restart = 0
        next_restart = restart_base
        while True:
            # propagate
            conflict = None
            while head < len(trail):
                false = trail[head] ^ 1
                head += 1
                watching = watches[false]
                kept = 0
                index = 0
                total = len(watching)
                while index < total:
                    number = watching[index]
                    index += 1
                    clause = clauses[number]
                    first = clause[0]
                    if first == false:
                        first = clause[1]
                        clause[0] = first
                        clause[1] = false
                    if value[first] == 1:
                        watching[kept] = number
                        kept += 1
                        continue
                    for position in range(2, len(clause)):
                        literal = clause[position]
                        if value[literal] != 0:
                            clause[1] = literal
                            clause[position] = false
                            watches[literal].append(number)
                            break
                    else:
                        watching[kept] = number
                        kept += 1
                        if value[first] == 0:
                            watching[kept:] = watching[index:total]
                            kept += total - index
                            conflict = number
                            break
                        value[first] = 1
                        value[first ^ 1] = 0
                        var = first >> 1
                        level[var] = len(limits)
                        reason[var] = number
                        trail.append(first)
                del watching[kept:]
                if conflict is not None:
                    break
            if conflict is not None:
                conflicts += 1
                if not limits:
                    return False
                if conflicts > limit:
                    return None
                # analyze, first unique implication point
                current = len(limits)
                learned = [0]
                marked = []
                counter = 0
                literal = -1
                index = len(trail) - 1
                clause = clauses[conflict]
                while True:
                    for other in clause:
                        if other == literal:
                            continue
                        var = other >> 1
                        if seen[var] or level[var] == 0:
                            continue
                        seen[var] = True
                        marked.append(var)
                        activity[var] += bump
                        heappush(heap, (-activity[var], var))
                        in_heap[var] = True
                        if level[var] == current:
                            counter += 1
                        else:
                            learned.append(other)
                    while not seen[trail[index] >> 1]:
                        index -= 1
                    literal = trail[index]
                    index -= 1
                    counter -= 1
                    if counter == 0:
                        break
                    seen[literal >> 1] = False
                    clause = clauses[reason[literal >> 1]]
                learned[0] = literal ^ 1
                # drop literals implied by the others
                if len(learned) > 2:
                    kept_literals = [learned[0]]
                    for other in learned[1:]:
                        why = reason[other >> 1]
                        if why is None:
                            kept_literals.append(other)
                            continue
                        for item in clauses[why]:
                            var = item >> 1
                            if var != other >> 1 and not seen[var] and level[var] > 0:
                                kept_literals.append(other)
                                break
                    learned = kept_literals
                for var in marked:
                    seen[var] = False
                back = 0
                if len(learned) > 1:
                    best = 1
                    for position in range(2, len(learned)):
                        if level[learned[position] >> 1] > level[learned[best] >> 1]:
                            best = position
                    learned[1], learned[best] = learned[best], learned[1]
                    back = level[learned[1] >> 1]
                # back jump
                if len(limits) > back:
                    stop = limits[back]
                    for undone in trail[stop:]:
                        var = undone >> 1
                        phase[var] = undone & 1
                        value[undone] = -1
                        value[undone ^ 1] = -1
                        if not in_heap[var]:
                            in_heap[var] = True
                            heappush(heap, (-activity[var], var))
                    del trail[stop:]
                    del limits[back:]
                    head = stop
                first = learned[0]
                if len(learned) == 1:
                    why = None
                else:
                    why = len(clauses)
                    clauses.append(learned)
                    watches[learned[0]].append(why)
                    watches[learned[1]].append(why)
                value[first] = 1
                value[first ^ 1] = 0
                level[first >> 1] = len(limits)
                reason[first >> 1] = why
                trail.append(first)
                bump /= 0.95
                if bump > 1e100:
                    for var in range(1, count + 1):
                        activity[var] *= 1e-100
                    bump *= 1e-100
                    heap = [(-activity[var], var) for var in range(1, count + 1)]
                    heapq.heapify(heap)
                    in_heap = [True] * (count + 1)
                if conflicts >= next_restart and limits:
                    restart += 1
                    next_restart = conflicts + restart_base * luby(restart)
                    stop = limits[0]
                    for undone in trail[stop:]:
                        var = undone >> 1
                        phase[var] = undone & 1
                        value[undone] = -1
                        value[undone ^ 1] = -1
                        if not in_heap[var]:
                            in_heap[var] = True
                            heappush(heap, (-activity[var], var))
                    del trail[stop:]
                    del limits[:]
                    head = stop
                continue
            # decide
            var = 0
            while heap:
                candidate = heappop(heap)[1]
                if value[2 * candidate] < 0:
                    var = candidate
                    break
                in_heap[candidate] = False
            if not var:
                self.model = [None] + [value[2 * item] for item in range(1, count + 1)]
                return True
            in_heap[var] = False
            limits.append(len(trail))
            literal = 2 * var + phase[var]
            value[literal] = 1
            value[literal ^ 1] = 0
            level[var] = len(limits)
            reason[var] = None
            trail.append(literal)


def luby(index):
    size = 1
    sequence = 0
    while size < index + 1:
        sequence += 1
        size = 2 * size + 1
    while size - 1 != index:
        size = (size - 1) >> 1
        sequence -= 1
        index %= size
    return 1 << sequence


# function

class Judge:
    """Equality of the functions of an old and a new net that the matcher left with different ids."""

    def __init__(self, matcher, seed):
        self.matcher = matcher
        self.random = random.Random(seed)

    def equal(self, old_net, new_net):
        """(equal, method) for an old and a new net."""
        matcher = self.matcher
        if matcher.signatures[matcher.old][old_net] != matcher.signatures[matcher.new][new_net]:
            return False, "signature"
        cut = matcher.full_cut(new_net, old_net)
        verdict = matcher.exhaustive(cut, False, EXHAUSTIVE_INPUTS)
        if verdict is not None:
            return verdict, "exhaustive"
        mask = (1 << RANDOM_VECTORS) - 1
        values = {number: self.random.getrandbits(RANDOM_VECTORS) for number in cut.variables}
        new_value, old_value = cut.simulate(values, mask)
        if new_value != old_value:
            return False, "random"
        verdict = matcher.satisfy(cut, False, SAT_CONFLICTS)
        if verdict is None:
            return True, "random only"
        if not verdict[0]:
            # a model must show the difference in simulation too
            values = {number: 1 if verdict[1].get(number) == 1 else 0 for number in cut.variables}
            new_value, old_value = cut.simulate(values, 1)
            if new_value == old_value:
                raise RuntimeError(f"the solver's distinguishing vector does not distinguish {old_net}")
        return verdict[0], "sat"


# comparison

class Comparison:
    def __init__(self, old, new, allowed, seed, only=None):
        self.old = old
        self.new = new
        self.allowed = allowed
        self.seed = seed
        self.points_old = old.points()
        self.points_new = new.points()
        if only is not None:
            self.points_old = {name: point for name, point in self.points_old.items() if name in only}
            self.points_new = {name: point for name, point in self.points_new.items() if name in only}
        self.added = []
        self.removed = []
        self.changed = {}
        self.unchanged = defaultdict(int)
        self.structure_differs = defaultdict(int)
        self.compared = defaultdict(int)
        self.times = {}
        self.methods = defaultdict(int)
        self.clock_changed = []
        self.unproved = []
        self.clock_like_added = {}
        self.fails = []

    def allowed_name(self, name):
        return any(name.startswith(prefix) for prefix in self.allowed)

    def clock_description(self, design, net):
        """Clock gates and root ports of a clock net, from the register side."""
        if net is None:
            return "unconnected"
        chain = []
        while True:
            source = design.source(net)
            if not isinstance(source, tuple):
                chain.append(f"constant {source}")
                break
            index, pin = source
            if index < 0:
                chain.append(f"port {pin}")
                break
            cell = design.cells[index]
            if cell.kind == "icg":
                chain.append(design.names[index])
                net = design.pins[index][sorted(cell.clock_pins)[0]]
            elif cell.kind == "comb" and pin in cell.identity:
                net = design.pins[index][cell.identity[pin]]
            elif cell.kind == "comb":
                chain.append("gates of " + ", ".join(root_ports(design, net)))
                break
            else:
                chain.append(f"{cell.kind} {design.names[index]}")
                break
        return " < ".join(chain)

    def point_nets(self, design, points):
        for name, (kind, index) in sorted(points.items()):
            data, clocks = design.point_pins(kind, index, name)
            for pin, net in data + clocks:
                if net is not None:
                    yield net

    def run(self):
        old, new = self.old, self.new
        self.removed = sorted(set(self.points_old) - set(self.points_new), key=natural)
        self.added = sorted(set(self.points_new) - set(self.points_old), key=natural)
        common = sorted(set(self.points_old) & set(self.points_new), key=natural)

        # structure alone, for the record
        start = time.time()
        structural = Matcher(old, new, functional=False)
        for design, points in ((old, self.points_old), (new, self.points_new)):
            for net in self.point_nets(design, points):
                structural.id(design, net)
        self.times["structure"] = time.time() - start

        # structure with proved merges
        start = time.time()
        matcher = Matcher(old, new, functional=True)
        self.matcher = matcher
        for design, points in ((old, self.points_old), (new, self.points_new)):
            for net in self.point_nets(design, points):
                matcher.id(design, net)
        self.times["matching"] = time.time() - start

        start = time.time()
        judge = Judge(matcher, self.seed)
        self.clock_like = {}
        for register in sorted(old.registers, key=natural):
            if register in new.registers:
                index = old.registers[register]
                clock = old.pins[index].get(sorted(old.cells[index].clock_pins)[0])
                if clock is not None:
                    self.clock_like.setdefault(matcher.id(old, clock), register)
        for name in common:
            kind_old, index_old = self.points_old[name]
            kind_new, index_new = self.points_new[name]
            if kind_old != kind_new:
                self.changed[name] = {"kind": kind_new, "pins": ["kind"], "note": f"was a {kind_old}"}
                continue
            self.compared[kind_old] += 1
            data_old, clocks_old = old.point_pins(kind_old, index_old, name)
            data_new, clocks_new = new.point_pins(kind_new, index_new, name)
            pins_changed = []
            differs = False
            if [pin for pin, net in data_old] != [pin for pin, net in data_new]:
                pins_changed.append("pins")
            else:
                for (pin, net_old), (_, net_new) in zip(data_old, data_new):
                    if net_old is None or net_new is None:
                        if net_old != net_new:
                            pins_changed.append(pin)
                        continue
                    if structural.id(old, net_old) != structural.id(new, net_new):
                        differs = True
                    if matcher.id(old, net_old) == matcher.id(new, net_new):
                        self.methods[(kind_old, "merged" if differs else "structure")] += 1
                        continue
                    same, method = judge.equal(net_old, net_new)
                    self.methods[(kind_old, method if same else "changed, " + method)] += 1
                    if same and method == "random only":
                        self.unproved.append(f"{name} {pin}")
                    if not same:
                        pins_changed.append(pin)
            if differs:
                self.structure_differs[kind_old] += 1
            for (pin, net_old), (_, net_new) in zip(clocks_old, clocks_new):
                id_old = matcher.id(old, net_old) if net_old else None
                id_new = matcher.id(new, net_new) if net_new else None
                if id_old != id_new:
                    self.clock_changed.append((name, kind_old, pin, self.clock_description(old, net_old),
                                               self.clock_description(new, net_new)))
            if pins_changed:
                self.changed[name] = {"kind": kind_old, "pins": pins_changed}
            else:
                self.unchanged[kind_old] += 1
        self.times["judging"] = time.time() - start
        self.judge_allowed()

    def clock_readers(self, design, points):
        """Points whose data cones read a clock net or the output of a clock gate."""
        matcher = self.matcher
        reads = {}
        found = []
        for name, (kind, index) in sorted(points.items(), key=lambda item: natural(item[0])):
            data, clocks = design.point_pins(kind, index, name)
            hit = False
            for pin, net in data:
                if net is None:
                    continue
                stack = [(net, False)]
                while stack:
                    current, ready = stack.pop()
                    if current in reads:
                        continue
                    head, inputs = matcher.node(design, current)
                    if current in design.carriers or (inputs is not None and head is not None
                                                      and head[0] == "clockgate"):
                        reads[current] = True
                        continue
                    if inputs is None:
                        reads[current] = False
                        continue
                    if not ready:
                        stack.append((current, True))
                        stack.extend((item, False) for item in inputs if item not in reads)
                        continue
                    reads[current] = any(reads[item] for item in inputs)
                hit = hit or reads[net]
            if hit:
                found.append(name)
        return found

    def judge_allowed(self):
        for name in self.added:
            kind = self.points_new[name][0]
            if not self.allowed_name(name):
                self.fails.append(f"{kind} {name} added outside the allowed units")
        for name in self.removed:
            kind = self.points_old[name][0]
            if not self.allowed_name(name):
                self.fails.append(f"{kind} {name} removed outside the allowed units")
        for name, change in sorted(self.changed.items(), key=lambda item: natural(item[0])):
            if not self.allowed_name(name):
                self.fails.append(f"{change['kind']} {name} changed outside the allowed units "
                                  f"(pins {' '.join(change['pins'])})")
        for name, kind, pin, before, after in self.clock_changed:
            self.fails.append(f"{kind} {name} clock pin {pin} changed: {before} -> {after}")

    def find_clocks(self):
        """An existing register with the clock of each added register, on the same clock net of the new
        design where one is there, preferring the nearest name."""
        old, new = self.old, self.new
        changed_clock = {entry[0] for entry in self.clock_changed}
        on_net = defaultdict(list)
        for register, index in new.registers.items():
            clock = new.pins[index].get(sorted(new.cells[index].clock_pins)[0])
            if register in old.registers and register not in changed_clock:
                on_net[clock].append(register)
        for name in self.added:
            kind, index = self.points_new[name]
            if kind != "register":
                continue
            clock = new.pins[index].get(sorted(new.cells[index].clock_pins)[0])
            candidates = on_net.get(clock)
            if candidates:
                like = min(candidates, key=lambda other: (-len(os.path.commonprefix([name, other])),
                                                          natural(other)))
            else:
                like = self.clock_like.get(self.matcher.id(new, clock)) if clock else None
            if like is None:
                self.fails.append(f"register {name} added on a clock that no existing register has "
                                  f"({self.clock_description(new, clock)})")
                continue
            self.clock_like_added[name] = (like, self.clock_description(new, clock))


def root_ports(design, net):
    """Ports and cells behind a net through combinational gates."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = design.source(current)
        if not isinstance(source, tuple):
            found.add(f"constant {source}")
        elif source[0] < 0:
            found.add(source[1])
        elif design.cells[source[0]].kind == "comb":
            stack.extend(design.gate_inputs(source[0]))
        else:
            found.add(design.names[source[0]])
    return sorted(found)


# patch

def patch_name(prefix, name, taken):
    base = prefix + (re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") or "net")
    candidate = base
    suffix = 1
    while candidate in taken:
        suffix += 1
        candidate = f"{base}_{suffix}"
    taken.add(candidate)
    return candidate


class Patch:
    """The cells, nets and connections that the layout script adds: the fan-in cones of the added and changed
    points, copied from the new design, down to signals that the routed database already has."""

    def __init__(self, comparison):
        self.comparison = comparison
        old, new = comparison.old, comparison.new
        self.fails = []
        self.cones = {}
        targets = []
        for name in comparison.added:
            kind, index = comparison.points_new[name]
            if kind != "register":
                self.fails.append(f"{kind} {name} added, which the patch cannot do")
                continue
            data, clocks = new.point_pins(kind, index, name)
            targets.extend(("added", name, pin, net) for pin, net in data if net is not None)
        for name, change in sorted(comparison.changed.items(), key=lambda item: natural(item[0])):
            kind, index = comparison.points_new[name]
            if "kind" in change["pins"] or "pins" in change["pins"]:
                self.fails.append(f"{kind} {name} changed its pins, which the patch cannot do")
                continue
            nets = dict(new.point_pins(kind, index, name)[0])
            targets.extend(("changed", name, pin, nets[pin]) for pin in change["pins"] if nets[pin] is not None)
        for name in comparison.removed:
            if comparison.points_old[name][0] != "register":
                self.fails.append(f"{comparison.points_old[name][0]} {name} removed, which the patch cannot do")

        # cones, each cell once and fanin first
        cells = []
        seen_cells = set()
        leaves = {}
        driven = []
        for action, name, pin, net in targets:
            gates, inputs = new.cone(net)
            cone_cells = []
            for output, index, output_pin in gates:
                cone_cells.append(index)
                if index not in seen_cells:
                    seen_cells.add(index)
                    cells.append(index)
                driven.append(output)
            leaves.update(inputs)
            self.cones.setdefault(name, {"cells": [], "inputs": {}, "pins": []})
            cone = self.cones[name]
            cone["pins"].append(pin)
            cone["cells"].extend(index for index in dict.fromkeys(cone_cells) if index not in cone["cells"])
            cone["inputs"].update(inputs)

        # names
        taken = set()
        self.net_name = {}
        for net in dict.fromkeys(list(leaves) + driven):
            if net not in self.net_name:
                self.net_name[net] = patch_name("eco_net_", net, taken)
        self.cell_name = {}
        taken_cells = set()
        for index in cells:
            self.cell_name[index] = patch_name("eco_", new.names[index], taken_cells)

        records = []
        added_registers = {name for action, name, pin, net in targets if action == "added"}
        for net in dict.fromkeys(list(leaves) + driven):
            name = self.net_name[net]
            records.append(("net", name))
            if net in leaves:
                records.extend(self.input_record(name, leaves[net], added_registers))
        for name in sorted(added_registers, key=natural):
            index = new.registers[name]
            records.append(("cell", new.names[index], new.cells[index].name))
        for index in cells:
            records.append(("cell", self.cell_name[index], new.cells[index].name))
        for index in cells:
            cell = new.cells[index]
            for pin in cell.inputs + cell.outputs:
                net = new.pins[index].get(pin)
                if net in self.net_name:
                    records.append(("pin", self.cell_name[index], pin, self.net_name[net]))
        for name in sorted(added_registers, key=natural):
            index = new.registers[name]
            cell = new.cells[index]
            for pin in cell.inputs + cell.outputs:
                net = new.pins[index].get(pin)
                if pin not in cell.clock_pins and net in self.net_name:
                    records.append(("pin", new.names[index], pin, self.net_name[net]))
        for name in sorted(added_registers, key=natural):
            like = comparison.clock_like_added.get(name)
            if like is not None:
                records.append(("clock", new.names[new.registers[name]], "like", old.names[old.registers[like[0]]]))
        for action, name, pin, net in targets:
            if action != "changed":
                continue
            kind, index = comparison.points_old[name]
            if kind == "output":
                records.append(("drive", name, self.net_name[net]))
            else:
                instance = old.names[index]
                records.append(("rewire", instance, pin, self.net_name[net]))
        for name in comparison.removed:
            kind, index = comparison.points_old[name]
            if kind == "register":
                records.append(("remove", old.names[index]))
        self.records = records
        self.cells = cells
        self.added_registers = added_registers

    def input_record(self, name, leaf, added_registers):
        comparison = self.comparison
        old = comparison.old
        kind = leaf[0]
        if kind == "register":
            register, pin = leaf[1], leaf[2]
            if register in added_registers:
                return []
            if register not in old.registers:
                self.fails.append(f"cone input {register} is neither an existing nor an added register")
                return []
            if pin != "QN":
                self.fails.append(f"cone input {register} pin {pin}: only QN outputs are written")
                return []
            return [("input", name, "register", old.names[old.registers[register]])]
        if kind == "port":
            if old.port_direction.get(leaf[1]) != "input":
                self.fails.append(f"cone input port {leaf[1]} is no input of the old design")
            return [("input", name, "port", leaf[1])]
        if kind == "macro":
            if leaf[1] not in old.macros:
                self.fails.append(f"cone input macro {leaf[1]} is not in the old design")
            return [("input", name, "macro", leaf[1], leaf[2])]
        if kind == "const":
            return [("input", name, "const", str(leaf[1]))]
        if kind == "clockgate":
            if leaf[1] not in old.clock_gates:
                self.fails.append(f"cone input clock gate {leaf[1]} is not in the old design")
            return [("input", name, "clockgate", leaf[1])]
        like = comparison.clock_like.get(comparison.matcher.id(comparison.new, leaf[1]))
        if like is None:
            self.fails.append(f"a cone reads clock net {leaf[1]}, which no existing register's clock pin has")
            return []
        return [("input", name, "clock", old.names[old.registers[like]])]


# the patch: one record a line, fields split by single spaces, names as in the netlist without escapes.
#   cell NAME MASTER                 add a cell; gates are named eco_*, added registers keep their
#                                    instance name from the new netlist
#   net NAME                         add a net (eco_net_*), always before its first use
#   input NET register INSTANCE      NET is the QN net of an existing register
#   input NET port PORT              NET is an input port
#   input NET macro INSTANCE PIN     NET is a macro output pin, bus bits as rd_out[5]
#   input NET const 0|1              NET is a tie-low or tie-high
#   input NET clockgate INSTANCE     NET is the gated clock of an existing clock gate
#   input NET clock INSTANCE         NET is the clock at the clock pin of an existing register
#   pin CELL PIN NET                 connect a pin of an added cell
#   clock REGISTER like INSTANCE     clock an added register from the clock net of an existing one
#   rewire INSTANCE PIN NET          move an input pin of an existing register (or clock gate, macro)
#   drive PORT NET                   an output port is driven from NET
#   remove INSTANCE                  delete a register that the new design no longer has
# the records come as nets (each with its input record), cells, pins, clocks, rewires, drives and removes.
def write_patch(path, records):
    with open(path, "w") as handle:
        for record in records:
            if any(not field or any(character.isspace() for character in field) for field in record):
                raise InputError(f"patch record with an empty or spaced field: {record}")
            handle.write(" ".join(record) + "\n")


# replay

def replay(netlist, records):
    """The old netlist with the patch applied, as the layout script would apply it. Nets that a removed
    register drove read 0, so a reader that the patch left behind shows as a changed point."""
    instances = {name: [master, {pin: list(bits) for pin, bits in connections.items()}]
                 for name, master, connections in netlist.instances}
    assigns = list(netlist.assigns)
    declared = set()
    problems = []

    def pin_net(instance, pin):
        if instance not in instances:
            raise InputError(f"patch names {instance}, which the old netlist does not have")
        connections = instances[instance][1]
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match and match.group(1) in connections:
            bits = connections[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        if not connections.get(pin):
            connections[pin] = [f"replay_{instance}_{pin}"]
        return connections[pin][0]

    for record in records:
        kind = record[0]
        used = {"input": 1, "pin": 3, "rewire": 3, "drive": 2}.get(kind)
        if used is not None and record[used] not in declared:
            problems.append(f"record '{' '.join(record)}' uses a net before its net record")
        if kind == "net":
            if record[1] in declared:
                problems.append(f"net {record[1]} is declared twice")
            declared.add(record[1])
        elif kind == "input":
            source = {"register": lambda: pin_net(record[3], "QN"), "port": lambda: record[3],
                      "macro": lambda: pin_net(record[3], record[4]), "const": lambda: f"1'b{record[3]}",
                      "clockgate": lambda: pin_net(record[3], "GCLK"),
                      "clock": lambda: pin_net(record[3], "CLK")}[record[2]]()
            assigns.append((record[1], source))
        elif kind == "cell":
            if record[1] in instances:
                raise InputError(f"patch adds cell {record[1]}, which the old netlist has")
            instances[record[1]] = [record[2], {}]
        elif kind == "pin":
            instances[record[1]][1][record[2]] = [record[3]]
        elif kind == "clock":
            instances[record[1]][1]["CLK"] = [pin_net(record[3], "CLK")]
        elif kind == "rewire":
            pin_net(record[1], record[2])
            instances[record[1]][1][record[2]] = [record[3]]
        elif kind == "remove":
            master, connections = instances.pop(record[1])
            for pin, bits in connections.items():
                if pin == "QN":
                    assigns.extend((bit, "1'b0") for bit in bits)
        elif kind == "drive":
            raise InputError("the replay does not take drive records")
    replayed = Netlist(netlist.path + " with the patch")
    replayed.module = netlist.module
    replayed.ports = netlist.ports
    replayed.direction = netlist.direction
    replayed.ranges = netlist.ranges
    replayed.instances = [(name, master, connections) for name, (master, connections) in instances.items()]
    replayed.assigns = assigns
    return replayed, problems


def check_replay(netlist, library, comparison, patch):
    """Findings where the old netlist with the patch differs from the new netlist."""
    replayed, findings = replay(netlist, patch.records)
    try:
        replayed = Design(replayed, library)
    except InputError as error:
        return findings + [f"the old netlist with the patch cannot be read: {error}"], 0
    names = set(comparison.added) | set(comparison.changed) | set(comparison.removed)
    check = Comparison(replayed, comparison.new, [], comparison.seed, only=names)
    check.run()
    for name in check.added:
        findings.append(f"{name} is in the new netlist but not in the replay")
    for name in check.removed:
        findings.append(f"{name} is in the replay but not in the new netlist")
    for name, change in sorted(check.changed.items(), key=lambda item: natural(item[0])):
        findings.append(f"{name} pins {' '.join(change['pins'])} differ from the new netlist")
    for name, kind, pin, before, after in check.clock_changed:
        findings.append(f"{name} clock pin {pin}: {before} in the replay, {after} in the new netlist")
    extra = set(replayed.registers) ^ set(comparison.new.registers)
    if extra:
        findings.append(f"{len(extra)} registers differ between the replay and the new netlist, "
                        f"e.g. {sorted(extra)[0]}")
    return findings, sum(check.compared.values())


# database

def check_database(path, library_dir, comparison, patch):
    """Findings against the routed netlist: every instance, port and pin that the patch names must be there,
    and no name that it adds."""
    netlist = read_verilog(path)
    library = read_library(library_dir, {master for _, master, _ in netlist.instances})
    instances = {name: library[master] for name, master, _ in netlist.instances}
    nets = set(netlist.ports)
    for name, master, connections in netlist.instances:
        for bits in connections.values():
            nets.update(bits)
    findings = []
    missing = []
    old = comparison.old
    for register, index in old.registers.items():
        if old.names[index] not in instances:
            missing.append(old.names[index])
    if missing:
        findings.append(f"{len(missing)} registers of the old netlist are not in the database, "
                        f"e.g. {missing[0]}")
    for record in patch.records:
        kind = record[0]
        if kind == "cell" and record[1] in instances:
            findings.append(f"added cell {record[1]} is already in the database")
        elif kind == "net" and record[1] in nets:
            findings.append(f"added net {record[1]} is already in the database")
        elif kind == "input":
            source = record[2]
            if source in ("register", "clock"):
                cell = instances.get(record[3])
                if cell is None or cell.kind not in ("flop", "latch"):
                    findings.append(f"{' '.join(record)}: no such register in the database")
                elif source == "register" and "QN" not in cell.outputs:
                    findings.append(f"{' '.join(record)}: {cell.name} has no QN")
            elif source == "macro":
                cell = instances.get(record[3])
                if cell is None or cell.kind != "macro" or record[4] not in cell.outputs:
                    findings.append(f"{' '.join(record)}: no such macro output in the database")
            elif source == "clockgate":
                if record[3] not in instances or instances[record[3]].kind != "icg":
                    findings.append(f"{' '.join(record)}: no such clock gate in the database")
            elif source == "port" and netlist.direction.get(record[3]) != "input":
                findings.append(f"{' '.join(record)}: no such input port in the database")
        elif kind in ("rewire", "remove", "clock"):
            instance = record[3] if kind == "clock" else record[1]
            cell = instances.get(instance)
            if cell is None:
                findings.append(f"{' '.join(record)}: {instance} is not in the database")
            elif kind == "rewire" and record[2] not in cell.inputs:
                findings.append(f"{' '.join(record)}: {cell.name} has no input {record[2]}")
        elif kind == "drive" and netlist.direction.get(record[1]) != "output":
            findings.append(f"{' '.join(record)}: no such output port in the database")
    return findings, len(instances)


# report

def summarize_names(names):
    """Bits of one base name written as a range: u_regs.snap_blocks[0:23]."""
    groups = defaultdict(list)
    single = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    words = []
    for base, bits in sorted(groups.items(), key=lambda item: natural(item[0])):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return sorted(single, key=natural) + words


def leaf_names(inputs):
    names = set()
    for leaf in inputs.values():
        if leaf[0] == "register":
            names.add(leaf[1])
        elif leaf[0] == "port":
            names.add(f"port {leaf[1]}")
        elif leaf[0] == "macro":
            names.add(f"{leaf[1]}/{leaf[2]}")
        elif leaf[0] == "const":
            names.add(f"constant {leaf[1]}")
        elif leaf[0] == "clockgate":
            names.add(f"clock gate {leaf[1]}")
        else:
            names.add(f"clock net {leaf[1]}")
    return summarize_names(names)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


METHODS = {
    "structure": "same gates over the same named inputs (buffers skipped, exchangeable inputs sorted)",
    "merged": "same structure once internal nets proved equal by their function were merged",
    "exhaustive": "every input vector of the cone, at most 2^16",
    "sat": "the miter of both cones proved unsatisfiable (or satisfiable, for a change)",
    "signature": "differs on the 192 simulation vectors of the whole design",
    "random": "differs on one of 4096 random vectors",
    "random only": "equal on 4096 random vectors, not proved within the solver's conflict limit",
}


def write_report(path, comparison, patch, times, database, replayed):
    old, new = comparison.old, comparison.new
    lines = [f"ECO comparison of {new.path} against {old.path}", ""]
    kinds = ("register", "clock gate", "macro", "output")
    count = {design: defaultdict(int) for design in (old, new)}
    for design, points in ((old, comparison.points_old), (new, comparison.points_new)):
        for kind, index in points.values():
            count[design][kind] += 1
    lines.append(f"old netlist: {old.path}, {len(old.cells)} cells, {len(old.registers)} registers")
    lines.append(f"new netlist: {new.path}, {len(new.cells)} cells, {len(new.registers)} registers")
    lines.append(f"allowed units: {' '.join(comparison.allowed) or 'none'}")
    fails = (comparison.fails + patch.fails + [f"replay: {finding}" for finding in replayed[0]]
             + [f"database: {finding}" for finding in database[0]])
    lines.append(f"result: {'FAIL, ' + str(len(fails)) + ' findings' if fails else 'PASS'}")
    registers = sum(1 for change in comparison.changed.values() if change["kind"] == "register")
    lines.append(f"registers: {len(patch.added_registers)} added, "
                 f"{sum(1 for name in comparison.removed if comparison.points_old[name][0] == 'register')} removed, "
                 f"{registers} changed, {comparison.unchanged['register']} unchanged")
    lines.append(f"cells: {len(patch.added_registers) + len(patch.cells)} added by the patch, "
                 f"{len(patch.added_registers)} of them registers")
    lines += ["", "Points", "------", ""]
    rows = []
    for kind in kinds:
        added = sum(1 for name in comparison.added if comparison.points_new[name][0] == kind)
        removed = sum(1 for name in comparison.removed if comparison.points_old[name][0] == kind)
        changed = sum(1 for change in comparison.changed.values() if change["kind"] == kind)
        compared = comparison.compared[kind]
        differs = comparison.structure_differs[kind]
        share = f"{100.0 * differs / compared:.1f} %" if compared else "-"
        rows.append((kind, count[old][kind], count[new][kind], added, removed, changed, comparison.unchanged[kind],
                     differs, share))
    lines += table(rows, ("kind", "old", "new", "added", "removed", "changed", "unchanged", "structure differs",
                          "share"))
    lines += ["", "A point is a register (its data and asynchronous pins), a clock gate (enable and test pins), a "
              "macro (every input bit) or an output port bit. Structure differs where a pin's cone is not the "
              "same gate structure over the same named inputs.", ""]
    lines += ["Judgement", "---------", ""]
    rows = []
    for (kind, method), number in sorted(comparison.methods.items()):
        rows.append((kind, method, number))
    lines += table(rows, ("kind", "method", "pins"))
    lines.append("")
    for method, text in METHODS.items():
        lines.append(f"{method}: {text}")
    lines.append("")
    if comparison.unproved:
        lines.append(f"Unproved, equal on random vectors only ({len(comparison.unproved)} pins):")
        lines += [f"  {name}" for name in comparison.unproved]
    else:
        lines.append("Every unchanged pin was proved; none rests on random vectors alone.")
    lines += ["", "Clocks", "------", ""]
    if comparison.clock_changed:
        for name, kind, pin, before, after in comparison.clock_changed:
            lines.append(f"{kind} {name} pin {pin}: {before} -> {after}")
    else:
        lines.append("No point present in both netlists changed its clock.")
    lines.append("")
    roots = defaultdict(lambda: [0, 0, None])
    matcher = comparison.matcher
    for design, side in ((old, 0), (new, 1)):
        for register, index in design.registers.items():
            clock = design.pins[index].get(sorted(design.cells[index].clock_pins)[0])
            if clock is None:
                continue
            root = roots[matcher.id(design, clock)]
            root[side] += 1
            if root[2] is None:
                root[2] = comparison.clock_description(design, clock)
    rows = []
    for number, (old_count, new_count, text) in sorted(roots.items(), key=lambda item: item[1][2]):
        rows.append((comparison.clock_like.get(number, "(none)"), old_count, new_count, text))
    lines += table(rows, ("clocked like", "old", "new", "clock gates and root"))
    lines.append("")
    for label, design, points in (("old", old, comparison.points_old), ("new", new, comparison.points_new)):
        readers = comparison.clock_readers(design, points)
        lines.append(f"Points of the {label} netlist whose data cones read a clock net or a clock gate output: "
                     + (f"{len(readers)}, " + ", ".join(summarize_names(readers)) if readers else "none") + ".")
    lines += ["", "Added registers", "---------------", ""]
    rows = []
    for name in comparison.added:
        kind, index = comparison.points_new[name]
        cone = patch.cones.get(name, {"cells": [], "inputs": {}})
        like = comparison.clock_like_added.get(name, ("(none)", ""))
        rows.append((name, new.cells[index].name if index >= 0 else kind, like[0], len(cone["cells"]),
                     len(cone["inputs"])))
    lines += table(rows, ("register", "cell", "clocked like", "cone cells", "cone inputs")) if rows else ["none"]
    lines += ["", "Removed", "-------", ""]
    lines += [f"{comparison.points_old[name][0]} {name}" for name in comparison.removed] or ["none"]
    lines += ["", "Changed", "-------", ""]
    rows = []
    for name, change in sorted(comparison.changed.items(), key=lambda item: natural(item[0])):
        cone = patch.cones.get(name, {"cells": [], "inputs": {}})
        rows.append((name, change["kind"], " ".join(change["pins"]), len(cone["cells"]), len(cone["inputs"])))
    lines += table(rows, ("point", "kind", "pins", "cone cells", "cone inputs")) if rows else ["none"]
    lines += ["", "Cones", "-----", "",
              "The cone of each added or changed point in the new netlist, as the patch names its cells. A cell "
              "used by several cones is added once.", ""]
    for name, cone in sorted(patch.cones.items(), key=lambda item: natural(item[0])):
        lines.append(f"{name} ({' '.join(cone['pins'])}): {len(cone['cells'])} cells, "
                     f"{len(cone['inputs'])} inputs")
        lines.append("  inputs: " + ", ".join(leaf_names(cone["inputs"])))
        for index in cone["cells"]:
            lines.append(f"  {patch.cell_name[index]}  {new.names[index]}  {new.cells[index].name}")
        lines.append("")
    lines += ["Patch", "-----", ""]
    kinds_count = defaultdict(int)
    for record in patch.records:
        kinds_count[record[0] if record[0] != "input" else "input " + record[2]] += 1
    lines += table(sorted(kinds_count.items()), ("record", "count"))
    lines += ["", "The patch was applied to the old netlist as the layout script applies it, and the result was "
              f"compared with the new netlist at the {replayed[1]} added and changed points: "
              + (f"{len(replayed[0])} differences." if replayed[0] else "no difference.")]
    if database[1] is not None:
        lines += ["", "Database", "--------", "",
                  f"{database[2]}: {database[1]} instances; "
                  + (f"{len(database[0])} findings" if database[0] else
                     "every instance, port and pin that the patch names is there, and none of its new names")]
    lines += ["", "Findings", "--------", ""]
    lines += [f"FAIL {finding}" for finding in fails] or ["none"]
    lines += ["", "Run time", "--------", ""]
    lines += table([(step, f"{seconds:.1f}") for step, seconds in times.items()], ("step", "s"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return fails


def main():
    parser = argparse.ArgumentParser(description="register by register comparison of two flat netlists")
    parser.add_argument("old", help="netlist of the released design")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--allow", action="append", default=[], metavar="PREFIX",
                        help="a unit where changes are expected, such as u_regs.")
    parser.add_argument("--report", required=True, help="readable report")
    parser.add_argument("--patch", required=True, help="records for the layout script")
    parser.add_argument("--database", help="routed netlist that the patch must fit")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    times = {}
    start = time.time()
    try:
        netlists = [read_verilog(path) for path in (arguments.old, arguments.new)]
        masters = {master for netlist in netlists for _, master, _ in netlist.instances}
        library = read_library(arguments.liberty_dir, masters)
        old = Design(netlists[0], library)
        new = Design(netlists[1], library)
    except InputError as error:
        print(f"FAIL unreadable input: {error}")
        return 2
    times["read"] = time.time() - start

    try:
        comparison = Comparison(old, new, arguments.allow, arguments.seed)
        comparison.run()
        times.update(comparison.times)
        step = time.time()
        comparison.find_clocks()
        patch = Patch(comparison)
        times["patch"] = time.time() - step
        step = time.time()
        replayed = check_replay(netlists[0], library, comparison, patch)
        times["replay"] = time.time() - step
        database = ([], None, arguments.database)
        if arguments.database:
            step = time.time()
            findings, instances = check_database(arguments.database, arguments.liberty_dir, comparison, patch)
            database = (findings, instances, arguments.database)
            times["database"] = time.time() - step
    except InputError as error:
        print(f"FAIL unreadable input: {error}")
        return 2
    times["total"] = time.time() - start
    write_patch(arguments.patch, patch.records)
    fails = write_report(arguments.report, comparison, patch, times, database, replayed)

    registers = [name for name in comparison.changed if comparison.changed[name]["kind"] == "register"]
    print(f"eco compare: {len(comparison.added)} added, {len(comparison.removed)} removed, "
          f"{len(comparison.changed)} changed ({len(registers)} registers), "
          f"{comparison.unchanged['register']} registers unchanged, "
          f"{sum(comparison.structure_differs.values())} points of different structure, "
          f"{len(comparison.unproved)} pins on random vectors only, {times['total']:.1f} s")
    print(f"report: {arguments.report}")
    print(f"patch: {arguments.patch}, {len(patch.records)} records")
    for finding in fails:
        print(f"FAIL {finding}")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
