#!/usr/bin/env python3
"""Functional patch of a metal-only ECO, bound onto the layout's spare cells."""

import argparse
import fnmatch
import hashlib
import heapq
import json
import os
import random
import re
import subprocess
import sys
import time

sys.setrecursionlimit(200000)

INVERSION_UM = 140.0


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# Liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
''', re.X | re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def liberty_tokens(text, path):
    position = 0
    line = 1
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            tokens.append(("newline", value, line))
            line += 1
        elif kind in ("space", "comment"):
            line += value.count("\n")
        else:
            tokens.append((kind, value, line))
            line += value.count("\n")
    if position != len(text):
        fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = liberty_tokens(text, path)
    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "newline":
            index += 1

    def expect(value):
        nonlocal index
        skip_newlines()
        if index >= len(tokens) or tokens[index][1] != value:
            where = tokens[index][2] if index < len(tokens) else "end"
            found = tokens[index][1] if index < len(tokens) else "end of file"
            fail(f"{path}:{where}: expected {value!r}, found {found!r}")
        index += 1

    def unquote(value):
        if value.startswith('"'):
            return value[1:-1].replace("\\\n", " ").replace("\\\r\n", " ")
        return value

    def statement(parent):
        nonlocal index
        skip_newlines()
        kind, name, line = tokens[index]
        if kind != "word":
            fail(f"{path}:{line}: unparsed statement at {name!r}")
        index += 1
        skip_newlines()
        token = tokens[index][1]
        if token == ":":
            index += 1
            values = []
            while index < len(tokens) and tokens[index][1] != ";" and tokens[index][0] != "newline":
                if tokens[index][1] in "{}":
                    fail(f"{path}:{tokens[index][2]}: unparsed attribute {name}")
                values.append(unquote(tokens[index][1]))
                index += 1
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
            parent.attrs[name] = " ".join(values)
            return
        if token != "(":
            fail(f"{path}:{line}: unparsed statement at {name!r}")
        index += 1
        args = []
        current = ""
        while True:
            skip_newlines()
            kind, value, _ = tokens[index]
            index += 1
            if value == ")":
                break
            if value == ",":
                args.append(current)
                current = ""
            else:
                current += unquote(value)
        if current or args:
            args.append(current)
        skip_newlines()
        if index < len(tokens) and tokens[index][1] == "{":
            index += 1
            group = Group(name, args)
            while True:
                skip_newlines()
                if tokens[index][1] == "}":
                    index += 1
                    break
                statement(group)
            parent.children.append(group)
            return
        if index < len(tokens) and tokens[index][1] == ";":
            index += 1
        parent.children.append(Group(name, args))

    root = Group("root", [])
    while True:
        skip_newlines()
        if index >= len(tokens):
            break
        statement(root)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])(?![A-Za-z0-9_])|(?P<op>[!'*&+|^()]))")


def parse_function(text):
    """Liberty function to a tree of ('var', name), ('const', v), ('not', x) and ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    stripped = text.strip()
    while position < len(stripped):
        match = FUNCTION_TOKEN.match(stripped, position)
        if not match or match.end() == position:
            fail(f"unparsed function {text!r}")
        position = match.end()
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind == "name":
            index += 1
            node = ("var", value)
        elif kind == "const":
            index += 1
            node = ("const", int(value))
        elif value == "!":
            index += 1
            return ("not", primary())
        elif value == "(":
            index += 1
            node = disjunction()
            if peek()[1] != ")":
                fail(f"unbalanced function {text!r}")
            index += 1
        else:
            fail(f"unparsed function {text!r}")
        while peek()[1] == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek()[1] == "^":
            index += 1
            node = ("xor", node, primary())
        return node

    def conjunction():
        nonlocal index
        node = exclusive()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                index += 1
                node = ("and", node, exclusive())
            elif kind in ("name", "const") or value in ("!", "("):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        nonlocal index
        node = conjunction()
        while peek()[1] in ("+", "|"):
            index += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        fail(f"unparsed function {text!r}")
    return tree


def function_names(tree, names):
    if tree[0] == "var":
        names.append(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_names(child, names)
    return names


def python_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return f"v[{names.index(tree[1])}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


def verilog_expression(tree, rename):
    kind = tree[0]
    if kind == "var":
        return rename[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(tree[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], rename)} {operator} {verilog_expression(tree[2], rename)})"


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.pins = {}            # pin or pin bit -> direction
        self.pin_order = []
        self.buses = {}           # bus -> list of bit names, first bit first in a concatenation
        self.clock_pins = set()
        self.functions = {}       # output pin -> tree
        self.state_outputs = {}   # output pin -> inverted?
        self.area = 0.0

    def width(self, pin):
        return len(self.buses.get(pin, [pin]))

    def bits(self, pin):
        return self.buses.get(pin, [pin])


class Library:
    def __init__(self):
        self.cells = {}
        self.compiled = {}
        self.max_fanout = None

    def read(self, path):
        library = parse_liberty(path)
        if self.max_fanout is None and "default_max_fanout" in library.attrs:
            self.max_fanout = int(float(library.attrs["default_max_fanout"]))
        types = {}
        for group in library.children:
            if group.kind == "type" and group.args:
                attrs = group.attrs
                if "bit_from" not in attrs or "bit_to" not in attrs:
                    fail(f"{path}: type {group.args[0]} without bit_from or bit_to")
                types[group.args[0]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))
        for group in library.children:
            if group.kind != "cell":
                continue
            cell = LibertyCell(group.args[0])
            cell.area = float(group.attrs.get("area", "0") or 0)
            state = None
            for child in group.children:
                if child.kind in ("ff", "latch"):
                    state = child.kind
                elif child.kind == "statetable":
                    state = "statetable"
                elif child.kind == "memory":
                    state = "memory"
            if "clock_gating_integrated_cell" in group.attrs:
                state = "gate"
            for child in group.children:
                if child.kind == "pin":
                    self._pin(path, cell, child.args[0], child.attrs, child)
                elif child.kind == "bus":
                    bus_type = child.attrs.get("bus_type")
                    if bus_type not in types:
                        fail(f"{path}: bus {child.args[0]} of {cell.name} has an unknown type {bus_type}")
                    first, last = types[bus_type]
                    step = 1 if last >= first else -1
                    bits = [f"{child.args[0]}[{i}]" for i in range(first, last + step, step)]
                    cell.buses[child.args[0]] = bits
                    direction = child.attrs.get("direction")
                    inner = [g for g in child.children if g.kind == "pin"]
                    if direction is None and inner:
                        direction = inner[0].attrs.get("direction")
                    attrs = dict(child.attrs)
                    attrs["direction"] = direction
                    cell.pin_order.append(child.args[0])
                    for bit in bits:
                        cell.pins[bit] = direction
                    if attrs.get("clock") == "true":
                        cell.clock_pins.update(bits)
            outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
            if state in ("ff", "latch"):
                cell.kind = "register"
            elif state in ("gate", "statetable"):
                cell.kind = "clock_gate"
            elif state == "memory" or any(pin not in cell.functions for pin in outputs):
                cell.kind = "macro" if outputs else "passive"
            elif not outputs:
                cell.kind = "passive"
            self.cells[cell.name] = cell

    def _pin(self, path, cell, name, attrs, group):
        direction = attrs.get("direction")
        if direction not in ("input", "output", "inout", "internal"):
            fail(f"{path}: pin {name} of {cell.name} has no direction")
        if direction == "internal":
            return
        cell.pins[name] = direction
        cell.pin_order.append(name)
        if attrs.get("clock") == "true":
            cell.clock_pins.add(name)
        if "three_state" in attrs:
            cell.functions[name] = ("three_state", attrs["three_state"])
            return
        function = attrs.get("function")
        if direction == "output" and function:
            tree = parse_function(function)
            names = function_names(tree, [])
            if names and set(names) <= {"IQ", "IQN"}:
                cell.state_outputs[name] = names == ["IQN"] or tree == ("not", ("var", "IQ"))
                if tree not in (("var", "IQ"), ("var", "IQN"), ("not", ("var", "IQ"))):
                    fail(f"{path}: {cell.name}/{name} has an unsupported state function {function!r}")
            else:
                cell.functions[name] = tree

    def cell(self, name):
        if name not in self.cells:
            fail(f"cell {name} is in no Liberty file")
        return self.cells[name]

    def evaluator(self, cell_name, pin):
        """Python function of the output pin over a list of input values, and the input pin names."""
        key = (cell_name, pin)
        if key not in self.compiled:
            tree = self.cells[cell_name].functions[pin]
            if tree[0] == "three_state":
                fail(f"{cell_name}/{pin} is a three-state output")
            names = sorted(set(function_names(tree, [])))
            code = f"lambda v, M: {python_expression(tree, names)}"
            self.compiled[key] = (eval(code), names)
        return self.compiled[key]


# Verilog netlists

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
''', re.X | re.S)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"^(.*)\[(-?\d+)\]$")


class Instance:
    __slots__ = ("name", "cell", "pins", "span", "changed")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}        # pin or bus -> list of net bit names (None: open)
        self.span = None
        self.changed = False


class Module:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.text = ""
        self.port_order = []
        self.ports = {}        # port -> (direction, range or None)
        self.vectors = {}      # declared vector -> (msb, lsb)
        self.escaped = set()   # net names written as escaped identifiers
        self.instances = {}
        self.instance_order = []
        self.assigns = []      # (left bit, right bit)
        self.first_instance = None
        self.added_wires = []

    def port_bits(self, port):
        _, bounds = self.ports[port]
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def read_verilog(path, library):
    with open(path) as handle:
        text = handle.read()
    module = Module(path)
    module.text = text

    def tokens():
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                line = text.count("\n", 0, position) + 1
                fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            yield kind, match.group(), match.start(), match.end()
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")

    stream = tokens()
    lookahead = []

    def next_token():
        if lookahead:
            return lookahead.pop()
        return next(stream, (None, None, len(text), len(text)))

    def push(token):
        lookahead.append(token)

    def where(token):
        return f"{path}:{text.count(chr(10), 0, token[2]) + 1}"

    def expect(value):
        token = next_token()
        if token[1] != value:
            fail(f"{where(token)}: expected {value!r}, found {token[1]!r}")
        return token

    def identifier():
        token = next_token()
        if token[0] == "name":
            return token[1], False
        if token[0] == "escaped":
            return token[1][1:], True
        fail(f"{where(token)}: expected a name, found {token[1]!r}")

    def integer():
        token = next_token()
        if token[0] != "number" or not token[1].isdigit():
            if token[1] == "-":
                fail(f"{where(token)}: negative index")
            fail(f"{where(token)}: expected a number, found {token[1]!r}")
        return int(token[1])

    def bounds():
        token = next_token()
        if token[1] != "[":
            push(token)
            return None
        msb = integer()
        expect(":")
        lsb = integer()
        expect("]")
        return msb, lsb

    def constant_bits(value, token):
        match = re.match(r"^(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)$", value)
        if not match:
            fail(f"{where(token)}: unsupported constant {value!r}")
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        number = int(match.group(3).replace("_", ""), base)
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]

    def expression():
        """Net bits of a connection or assignment, first bit first."""
        token = next_token()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(expression())
                token = next_token()
                if token[1] == "}":
                    return bits
                if token[1] != ",":
                    fail(f"{where(token)}: expected ',' or '}}' in a concatenation")
        if token[0] == "number":
            if token[1].isdigit():
                fail(f"{where(token)}: unsized constant {token[1]}")
            return constant_bits(token[1], token)
        push(token)
        name, escaped = identifier()
        token = next_token()
        if token[1] == "[":
            first = integer()
            token = next_token()
            if token[1] == ":":
                last = integer()
                expect("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            if token[1] != "]":
                fail(f"{where(token)}: unparsed index")
            if escaped:
                fail(f"{where(token)}: index on an escaped name")
            return [f"{name}[{first}]"]
        push(token)
        if escaped:
            module.escaped.add(name)
            if BIT_NAME.match(name) and BIT_NAME.match(name).group(1) in module.vectors:
                fail(f"{where(token)}: escaped name {name} collides with a bit of a declared vector")
            return [name]
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    expect("module")
    module.name, _ = identifier()
    token = next_token()
    if token[1] == "(":
        while True:
            token = next_token()
            if token[1] == ")":
                break
            if token[1] == ",":
                continue
            if token[1] in ("input", "output", "inout"):
                fail(f"{where(token)}: ports declared in the header are not supported")
            push(token)
            name, _ = identifier()
            module.port_order.append(name)
        expect(";")
    elif token[1] != ";":
        fail(f"{where(token)}: unparsed module header")

    while True:
        token = next_token()
        keyword = token[1]
        if token[0] is None:
            fail(f"{path}: no endmodule")
        if keyword == "endmodule":
            token = next_token()
            if token[0] is not None:
                fail(f"{where(token)}: more than one module")
            break
        if keyword in ("input", "output", "inout", "wire"):
            token = next_token()
            if token[1] == "signed":
                token = next_token()
            push(token)
            declared = bounds()
            while True:
                name, _ = identifier()
                if declared is not None:
                    module.vectors[name] = declared
                if keyword != "wire":
                    if name not in module.port_order:
                        fail(f"{where(token)}: {keyword} {name} is not in the port list")
                    module.ports[name] = (keyword, declared)
                token = next_token()
                if token[1] == ";":
                    break
                if token[1] != ",":
                    fail(f"{where(token)}: unparsed declaration")
            continue
        if keyword == "assign":
            while True:
                left = expression()
                expect("=")
                right = expression()
                if len(left) != len(right):
                    fail(f"{where(token)}: assignment of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                token = next_token()
                if token[1] == ";":
                    break
                if token[1] != ",":
                    fail(f"{where(token)}: unparsed assignment")
            continue
        if token[0] not in ("name", "escaped") or keyword in ("reg", "always", "initial", "parameter", "generate", "defparam", "supply0", "supply1", "tri"):
            fail(f"{where(token)}: unparsed statement {keyword!r}")
        start = token[2]
        cell_name = keyword if token[0] == "name" else keyword[1:]
        cell = library.cell(cell_name)
        token = next_token()
        if token[1] == "#":
            fail(f"{where(token)}: parameters on instance of {cell_name}")
        push(token)
        instance_name, _ = identifier()
        instance = Instance(instance_name, cell_name)
        expect("(")
        token = next_token()
        if token[1] != ")":
            push(token)
            while True:
                token = expect(".")
                pin, _ = identifier()
                expect("(")
                token = next_token()
                if token[1] == ")":
                    bits = [None] * cell.width(pin)
                else:
                    push(token)
                    bits = expression()
                    expect(")")
                if pin not in cell.pins and pin not in cell.buses:
                    fail(f"{where(token)}: {cell_name} has no pin {pin}")
                if len(bits) != cell.width(pin):
                    fail(f"{where(token)}: {instance_name}/{pin} takes {cell.width(pin)} bits, given {len(bits)}")
                instance.pins[pin] = bits
                token = next_token()
                if token[1] == ")":
                    break
                if token[1] != ",":
                    fail(f"{where(token)}: unparsed connection list of {instance_name}")
        end = expect(";")[3]
        instance.span = (start, end)
        if instance_name in module.instances:
            fail(f"{where(token)}: instance {instance_name} is declared twice")
        if module.first_instance is None:
            module.first_instance = start
        module.instances[instance_name] = instance
        module.instance_order.append(instance_name)
    for port in module.port_order:
        if port not in module.ports:
            fail(f"{path}: port {port} has no direction")
    return module


def verilog_name(name):
    if SIMPLE_NAME.match(name):
        return name
    return f"\\{name} "


def verilog_net(module, name):
    if name is None:
        return ""
    if name.startswith("1'b"):
        return name
    match = BIT_NAME.match(name)
    if match and match.group(1) in module.vectors and name not in module.escaped:
        return f"{verilog_name(match.group(1))}[{match.group(2)}]"
    return verilog_name(name)


def instance_text(module, instance, library):
    cell = library.cell(instance.cell)
    connections = []
    for pin, bits in instance.pins.items():
        if len(bits) == 1 and pin not in cell.buses:
            connections.append(f".{pin}({verilog_net(module, bits[0])})")
        else:
            connections.append(f".{pin}({{{', '.join(verilog_net(module, bit) for bit in bits)}}})")
    joined = ",\n    ".join(connections)
    return f"{verilog_name(instance.cell)} {verilog_name(instance.name)} ({joined});"


def write_verilog(module, library, path, header):
    pieces = []
    position = 0
    inserted = False
    changed = sorted((module.instances[name] for name in module.instance_order if module.instances[name].changed),
                     key=lambda instance: instance.span[0])
    for instance in changed:
        start, end = instance.span
        if not inserted and module.added_wires and module.first_instance <= start:
            pieces.append(module.text[position:module.first_instance])
            pieces.append("".join(f"wire {verilog_name(name)};\n " for name in module.added_wires))
            position = module.first_instance
            inserted = True
        pieces.append(module.text[position:start])
        pieces.append(instance_text(module, instance, library))
        position = end
    if not inserted and module.added_wires:
        pieces.append(module.text[position:module.first_instance])
        pieces.append("".join(f"wire {verilog_name(name)};\n " for name in module.added_wires))
        position = module.first_instance
    pieces.append(module.text[position:])
    with open(path, "w") as handle:
        handle.write(header)
        handle.write("".join(pieces))


# Layout data

def read_def(path):
    """Places of components and pins, in um, from the COMPONENTS and PINS sections."""
    places = {}
    masters = {}
    pins = {}
    units = None
    section = None
    statement = []
    done = set()

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                    section = words[0]
                    statement = []
                elif words[0] == "NETS" and {"COMPONENTS", "PINS"} <= done:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}:{number}: unfinished statement in {section}")
                done.add(section)
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                fail(f"{path}:{number}: unparsed {section} statement {' '.join(statement[:6])}")
            name = unescape(statement[1])
            location = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and index + 4 < len(statement) and statement[index + 1] == "(":
                    try:
                        location = (float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
                    except ValueError:
                        fail(f"{path}:{number}: unparsed location in {' '.join(statement[:8])}")
                    break
            if section == "COMPONENTS":
                masters[name] = statement[2]
                if location:
                    places[name] = location
            elif location:
                pins[name] = location
            statement = []
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not {"COMPONENTS", "PINS"} <= done:
        fail(f"{path}: no complete COMPONENTS and PINS sections")
    places = {name: (x / units, y / units, orient) for name, (x, y, orient) in places.items()}
    pins = {name: (x / units, y / units) for name, (x, y, _) in pins.items()}
    return places, masters, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[current] = (float(words[1]), float(words[3]))
                elif current and words[:2] == ["END", current]:
                    current = None
    return sizes


class Places:
    def __init__(self, components, masters, pins, sizes):
        self.centres = {}
        for name, (x, y, orient) in components.items():
            width, height = sizes.get(masters.get(name), (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centres[name] = (x + width / 2, y + height / 2)
        self.pins = pins

    def of(self, reference):
        kind, name = reference
        if kind == "port":
            return self.pins.get(name) or self.pins.get(re.sub(r"\[(\d+)\]$", r"[\1]", name))
        return self.centres.get(name)


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Designs as simulation graphs

class Design:
    """A netlist as nets, drivers, loads and the combinational cells in topological order."""

    def __init__(self, module, library, holds, label):
        self.module = module
        self.library = library
        self.label = label
        self.net_index = {}
        self.net_names = []
        self.drivers = []
        self.loads = []
        self.registers = {}      # instance -> cell name, for register, clock gate and macro kinds
        self.variables = []      # (net, variable name, inverted)
        self.constants = []      # (net, value)
        self.operations = []     # (net, function, input nets, instance)
        self.undriven = []

        for name in module.port_order:
            direction, _ = module.ports[name]
            for bit in module.port_bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                elif direction == "output":
                    self.loads[net].append(("port", bit))
                else:
                    fail(f"{module.path}: inout port {bit} is not supported")

        for value in (0, 1):
            net = self.net(f"1'b{value}")
            self.drivers[net] = ("constant", value)

        pending = []
        for name in module.instance_order:
            instance = module.instances[name]
            cell = library.cell(instance.cell)
            if cell.kind in ("register", "clock_gate", "macro"):
                self.registers[name] = instance.cell
            for pin, bits in instance.pins.items():
                for bit_pin, net_name in zip(cell.bits(pin), bits):
                    if net_name is None:
                        continue
                    direction = cell.pins[bit_pin]
                    net = self.net(net_name)
                    if direction == "output":
                        if self.drivers[net] is not None:
                            fail(f"{module.path}: net {net_name} has two drivers, {self.describe(self.drivers[net])} and {name}/{bit_pin}")
                        self.drivers[net] = ("pin", name, bit_pin)
                    elif direction == "input":
                        self.loads[net].append(("pin", name, bit_pin))
                    else:
                        fail(f"{module.path}: {name}/{bit_pin} is an inout pin")
            if cell.kind == "combinational":
                pending.append(instance)
        for left, right in module.assigns:
            net = self.net(left)
            source = self.net(right)
            if self.drivers[net] is not None:
                fail(f"{module.path}: net {left} has two drivers")
            self.drivers[net] = ("assign", right)
            self.loads[source].append(("assign", left))

        # free variables and constants
        for net, driver in enumerate(self.drivers):
            if driver is None:
                if self.loads[net] and not self.net_names[net].startswith("1'b"):
                    self.undriven.append(net)
                    self.variables.append((net, f"undriven:{self.net_names[net]}", False))
                continue
            if driver[0] == "port":
                bit = driver[1]
                if bit in holds:
                    self.constants.append((net, holds[bit]))
                else:
                    self.variables.append((net, f"port:{bit}", False))
            elif driver[0] == "constant":
                self.constants.append((net, driver[1]))
            elif driver[0] == "pin":
                _, name, pin = driver
                cell = library.cell(module.instances[name].cell)
                if cell.kind == "register":
                    if pin not in cell.state_outputs:
                        fail(f"{module.path}: {name}/{pin} of {cell.name} has no state function")
                    self.variables.append((net, f"reg:{name}", cell.state_outputs[pin]))
                elif cell.kind == "clock_gate":
                    self.variables.append((net, f"gclk:{name}", False))
                elif cell.kind == "macro":
                    self.variables.append((net, f"macro:{name}/{pin}", False))
        self.variable_nets = {net for net, _, _ in self.variables}
        self.variable_of = {net: (name, inverted) for net, name, inverted in self.variables}
        self.constant_of = dict(self.constants)

        # combinational order
        waiting = {}
        ready_nets = [False] * len(self.net_names)
        for net, _, _ in self.variables:
            ready_nets[net] = True
        for net, _ in self.constants:
            ready_nets[net] = True
        items = []
        for instance in pending:
            cell = library.cell(instance.cell)
            for pin in cell.functions:
                bits = instance.pins.get(pin, [None])
                if bits[0] is None:
                    continue
                function, names = library.evaluator(instance.cell, pin)
                inputs = []
                for input_pin in names:
                    connected = instance.pins.get(input_pin, [None])[0]
                    if connected is None:
                        fail(f"{module.path}: input {instance.name}/{input_pin} is open")
                    inputs.append(self.net(connected))
                items.append((self.net_index[bits[0]], function, inputs, instance.name))
        for left, right in module.assigns:
            items.append((self.net_index[left], ASSIGN, [self.net_index[right]], None))
        readers = {}
        for position, (out, function, inputs, _) in enumerate(items):
            missing = 0
            for net in set(inputs):
                if not ready_nets[net]:
                    missing += 1
                    readers.setdefault(net, []).append(position)
            waiting[position] = missing
        queue = [position for position, missing in waiting.items() if missing == 0]
        while queue:
            position = queue.pop()
            self.operations.append(items[position])
            out = items[position][0]
            if ready_nets[out]:
                continue
            ready_nets[out] = True
            for reader in readers.get(out, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    queue.append(reader)
        if len(self.operations) != len(items):
            stuck = [self.net_names[items[p][0]] for p, missing in waiting.items() if missing > 0][:5]
            fail(f"{module.path}: combinational loop or undriven cone through {', '.join(stuck)}")
        self.operation_of = {operation[0]: operation for operation in self.operations}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.drivers.append(None)
            self.loads.append([])
        return index

    def describe(self, reference):
        if reference is None:
            return "nothing"
        if reference[0] == "pin":
            return f"{reference[1]}/{reference[2]}"
        return f"{reference[0]} {reference[1]}"

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance].pins
        match = BIT_NAME.match(pin)
        cell = self.library.cell(self.module.instances[instance].cell)
        if pin in bits:
            name = bits[pin][0]
        elif match and match.group(1) in cell.buses:
            name = bits.get(match.group(1), [None] * cell.width(match.group(1)))[cell.buses[match.group(1)].index(pin)]
        else:
            return None
        return None if name is None else self.net_index[name]

    def simulate(self, values_of, mask, nets_needed=None):
        values = [None] * len(self.net_names)
        for net, name, inverted in self.variables:
            value = values_of(name)
            values[net] = value ^ mask if inverted else value
        for net, value in self.constants:
            values[net] = mask if value else 0
        for out, function, inputs, _ in self.operations:
            values[out] = function([values[net] for net in inputs], mask)
        return values

    def cone(self, nets):
        """Operations of the fan-in cones of nets, in order, and the variable nets reached."""
        seen = set()
        order = []
        reached = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(self.operation_of[net])
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in self.operation_of:
                stack.append((net, True))
                for source in self.operation_of[net][2]:
                    if source not in seen:
                        stack.append((source, False))
            elif net in self.variable_nets:
                reached.add(net)
        return order, reached

    def evaluate(self, net, values_of, mask):
        """Value of one net from its fan-in cone alone; variables not in values_of are 0."""
        operations, reached = self.cone([net])
        values = {}
        for variable_net in reached:
            name, inverted = self.variable_of[variable_net]
            value = values_of.get(name, 0)
            values[variable_net] = value ^ mask if inverted else value
        for out, function, inputs, _ in operations:
            arguments = []
            for source in inputs:
                if source in values:
                    arguments.append(values[source])
                elif source in self.constant_of:
                    arguments.append(mask if self.constant_of[source] else 0)
                else:
                    fail(f"net {self.net_names[source]} of the {self.label} netlist is undriven in a cone")
            values[out] = function(arguments, mask)
        if net in values:
            return values[net]
        if net in self.constant_of:
            return mask if self.constant_of[net] else 0
        fail(f"net {self.net_names[net]} of the {self.label} netlist is undriven")

    def alias(self, net):
        """The net at the head of the buffers and inverters that drive net, and their polarity."""
        if not hasattr(self, "aliases"):
            self.aliases = {}
            for out, _, inputs, instance in self.operations:
                kind = 1 if instance is None else identity_cell(self.library, self.module.instances[instance].cell)
                if kind:
                    source, polarity = self.aliases.get(inputs[0], (inputs[0], False))
                    self.aliases[out] = (source, polarity ^ (kind < 0))
        return self.aliases.get(net, (net, False))

    def justify(self, targets, random_bits, rows_of):
        """Variable values under which each net of targets takes its value, or None. Gates are
        expanded from the outputs down, so that each one sees every value its readers need before
        it picks a row of its table at random, and a net stands for the buffers and inverters that
        it drives."""
        if not hasattr(self, "position"):
            self.position = {operation[0]: index for index, operation in enumerate(self.operations)}
        required = {}
        assignment = {}
        queue = []

        def need(net, value):
            root, polarity = self.alias(net)
            value ^= polarity
            if root in required:
                return required[root] == value
            required[root] = value
            heapq.heappush(queue, (-self.position.get(root, -1), root))
            return True

        def known(net):
            root, polarity = self.alias(net)
            value = required.get(root)
            return None if value is None else value ^ polarity

        for net, value in targets:
            if not need(net, value):
                return None
        while queue:
            _, current = heapq.heappop(queue)
            wanted = required[current]
            if current in self.variable_of:
                name, inverted = self.variable_of[current]
                bit = wanted ^ inverted
                if assignment.get(name, bit) != bit:
                    return None
                assignment[name] = bit
            elif current in self.constant_of:
                if self.constant_of[current] != wanted:
                    return None
            elif current in self.operation_of:
                _, function, inputs, _ = self.operation_of[current]
                values = [known(source) for source in inputs]
                rows = [row for row in rows_of(function, len(inputs))[wanted]
                        if all(value is None or value == (row >> position) & 1 for position, value in enumerate(values))]
                if not rows:
                    return None
                row = rows[random_bits() % len(rows)]
                for position, source in enumerate(inputs):
                    if not need(source, (row >> position) & 1):
                        return None
            else:
                return None
        return assignment

    def search(self, targets, limit, random_bits, rows_of, three_valued):
        """Variable values under which each net of targets takes its value, by a search over the free
        variables of their cones that backtracks at a contradiction; False where no values exist, and
        None where the search gives up after limit backtracks."""
        operations, reached = self.cone([net for net, _ in targets])
        readers = {}
        for operation in operations:
            for source in set(operation[2]):
                readers.setdefault(source, []).append(operation)
        nets_of = {}
        for net in reached:
            nets_of.setdefault(self.variable_of[net][0], []).append(net)
        value = {}
        trail = []

        def settle(changed):
            queue = list(changed)
            while queue:
                net = queue.pop()
                for out, function, inputs, _ in readers.get(net, ()):
                    if out in value:
                        continue
                    result = three_valued(function, tuple(value.get(source) for source in inputs))
                    if result is not None:
                        value[out] = result
                        trail.append(out)
                        queue.append(out)

        constants = []
        for out, function, inputs, _ in operations:
            for source in inputs:
                if source in self.constant_of and source not in value:
                    value[source] = self.constant_of[source]
                    constants.append(source)
        settle(constants)
        trail.clear()

        def assign(name, bit):
            changed = []
            for net in nets_of[name]:
                value[net] = bit ^ self.variable_of[net][1]
                trail.append(net)
                changed.append(net)
            settle(changed)

        decisions = []
        backtracks = 0
        while True:
            objective = None
            conflict = False
            for net, wanted in targets:
                current = value.get(net)
                if current is None:
                    if objective is None:
                        objective = (net, wanted)
                elif current != wanted:
                    conflict = True
                    break
            if not conflict and objective is None:
                return {name: value[nets[0]] ^ self.variable_of[nets[0]][1] for name, nets in nets_of.items()
                        if nets[0] in value}
            if not conflict:
                net, wanted = objective
                while net in self.operation_of and net not in self.variable_of:
                    _, function, inputs, _ = self.operation_of[net]
                    known = [value.get(source) for source in inputs]
                    rows = [row for row in rows_of(function, len(inputs))[wanted]
                            if all(bit is None or bit == (row >> position) & 1 for position, bit in enumerate(known))]
                    if not rows:
                        conflict = True
                        break
                    row = rows[random_bits() % len(rows)]
                    open_inputs = [position for position, bit in enumerate(known) if bit is None]
                    position = open_inputs[random_bits() % len(open_inputs)]
                    net, wanted = inputs[position], (row >> position) & 1
                if not conflict:
                    if net not in self.variable_of:
                        return None
                    name, inverted = self.variable_of[net]
                    decisions.append([name, wanted ^ inverted, False, len(trail)])
                    assign(name, wanted ^ inverted)
                    continue
            while decisions:
                name, bit, flipped, mark = decisions[-1]
                while len(trail) > mark:
                    del value[trail.pop()]
                if flipped:
                    decisions.pop()
                    continue
                backtracks += 1
                if backtracks > limit:
                    return None
                decisions[-1][1] ^= 1
                decisions[-1][2] = True
                assign(name, bit ^ 1)
                break
            else:
                return False

    def cut_cone(self, net, is_cut, limit):
        """Operations from the cut nets (and free variables and constants) up to net, in order, and
        those leaves; None past limit operations."""
        order = []
        leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(self.operation_of[current])
                continue
            if current in seen:
                continue
            seen.add(current)
            if current != net and is_cut(current) or current not in self.operation_of:
                leaves.add(current)
                continue
            if len(order) + len(stack) > limit:
                return None
            stack.append((current, True))
            for source in self.operation_of[current][2]:
                if source not in seen:
                    stack.append((source, False))
        return order, leaves

    def supports(self, limit):
        """Variable names of each net's support, or None where it has more than limit."""
        support = [frozenset()] * len(self.net_names)
        for net, name, _ in self.variables:
            support[net] = frozenset((name,))
        for out, _, inputs, _ in self.operations:
            union = set()
            for net in inputs:
                part = support[net]
                if part is None:
                    union = None
                    break
                union |= part
            support[out] = None if union is None or len(union) > limit else frozenset(union)
        return support

    def endpoints(self, ignored_outputs):
        """Endpoint key -> (net, instance, pin, is_clock)."""
        found = {}
        for name, cell_name in self.registers.items():
            cell = self.library.cell(cell_name)
            for pin, direction in cell.pins.items():
                if direction != "input":
                    continue
                net = self.pin_net(name, pin)
                found[f"{name}/{pin}"] = (net, name, pin, pin in cell.clock_pins)
        for port in self.module.port_order:
            direction, _ = self.module.ports[port]
            if direction != "output":
                continue
            for bit in self.module.port_bits(port):
                if any(fnmatch.fnmatchcase(bit, pattern) for pattern in ignored_outputs):
                    continue
                found[f"port:{bit}"] = (self.net_index[bit], None, bit, False)
        return found


def ASSIGN(values, mask):
    return values[0]


def identity_cell(library, cell_name):
    """1 for a buffer, -1 for an inverter, 0 otherwise."""
    cell = library.cells.get(cell_name)
    if cell is None or cell.kind != "combinational" or len(cell.functions) != 1:
        return 0
    tree = next(iter(cell.functions.values()))
    if tree[0] == "var":
        return 1
    if tree[0] == "not" and tree[1][0] == "var":
        return -1
    return 0


class Miter:
    """The cones of two nets down to shared cut classes, with an exclusive OR of the two, for the
    search."""

    def __init__(self, patch, pair, new_net, layout_net):
        self.operation_of = {}
        self.variable_of = {}
        self.constant_of = {}
        names = {}

        def name(design, net):
            key = (design is patch.new, net)
            if key not in names:
                names[key] = len(names)
            return names[key]

        for design, operations in ((patch.new, pair[0]), (patch.layout, pair[1])):
            for out, function, inputs, instance in operations:
                self.operation_of[name(design, out)] = (name(design, out), function,
                                                       [name(design, source) for source in inputs], instance)
        for design, net, (key, polarity) in pair[2]:
            if key == "c":
                self.constant_of[name(design, net)] = int(polarity)
            else:
                self.variable_of[name(design, net)] = (key, polarity)
        self.variable_nets = set(self.variable_of)
        self.output = len(names)
        self.operation_of[self.output] = (self.output, EXCLUSIVE, [name(patch.new, new_net), name(patch.layout, layout_net)], None)

    cone = Design.cone
    search = Design.search


def EXCLUSIVE(values, mask):
    return values[0] ^ values[1]


# Patterns

class Patterns:
    def __init__(self, seed, width):
        if width % 2048:
            fail("the pattern count must be a multiple of 2048")
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.cache = {}

    def raw(self, name, part, bits):
        digest = hashlib.shake_256(f"{self.seed}:{part}:{name}".encode()).digest(bits // 8)
        return int.from_bytes(digest, "little")

    def value(self, name):
        """Half of the patterns give each value even odds, the other half lean towards 0 or 1 by variable."""
        cached = self.cache.get(name)
        if cached is not None:
            return cached
        half = self.width // 2
        even = self.raw(name, 0, half)
        bias = self.raw(name, 1, 8) % 4
        first, second, third = (self.raw(name, part, half) for part in (2, 3, 4))
        if bias == 0:
            biased = first & second
        elif bias == 1:
            biased = first | second
        elif bias == 2:
            biased = first & second & third
        else:
            biased = first | second | third
        value = even | (biased << half)
        self.cache[name] = value
        return value


def exhaustive_pattern(position, count, cache={}):
    """Truth-table column of variable position among count variables."""
    key = (position, count)
    if key not in cache:
        width = 1 << count
        period = 1 << (position + 1)
        block = ((1 << (period // 2)) - 1) << (period // 2)
        cache[key] = block * (((1 << width) - 1) // ((1 << period) - 1))
    return cache[key]


def truth_table(target, inputs, mask):
    """Rows of a function of inputs that gives target (bit r set where row r gives 1), or None where
    the inputs do not determine target. Rows that never occur read 0."""
    rows = 0
    for row in range(1 << len(inputs)):
        where = mask
        for position, value in enumerate(inputs):
            where &= value if (row >> position) & 1 else value ^ mask
            if not where:
                break
        if not where:
            continue
        hit = target & where
        if hit == where:
            rows |= 1 << row
        elif hit:
            return None
    return rows


def table_value(rows, inputs, mask):
    value = 0
    for row in range(1 << len(inputs)):
        if not (rows >> row) & 1:
            continue
        term = mask
        for position, source in enumerate(inputs):
            term &= source if (row >> position) & 1 else source ^ mask
        value |= term
    return value


def low_entropy(value, width):
    ones = value.bit_count()
    return min(ones, width - ones) < width // 64


# The patch

class Source:
    """What drives a net of the new netlist in the patched layout."""
    __slots__ = ("kind", "net", "inverted", "register")

    def __init__(self, kind, net=None, inverted=False, register=None):
        self.kind = kind          # constant, layout, new_register, patch, old (a rectified net's old
                                  # function) or table (a function over sources, in tables)
        self.net = net            # layout net, new net or constant value
        self.inverted = inverted
        self.register = register

    def key(self):
        return (self.kind, self.net, self.register)


def flipped(source):
    if source.kind == "constant":
        return Source("constant", 1 - source.net)
    return Source(source.kind, source.net, not source.inverted, source.register)


def name_label(name):
    return re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


class EcoPatch:
    def __init__(self, arguments):
        self.arguments = arguments
        self.started = time.time()
        self.times = []
        self.notes = []

    def step(self, label):
        elapsed = time.time() - self.started
        self.times.append((label, elapsed))
        print(f"eco_patch: {label} ({elapsed:.1f} s)", flush=True)

    def run(self):
        arguments = self.arguments
        self.holds = {}
        for hold in arguments.hold:
            name, _, value = hold.partition("=")
            if value not in ("0", "1"):
                fail(f"--hold {hold}: the value must be 0 or 1")
            self.holds[name] = int(value)

        library = Library()
        for path in arguments.liberty:
            library.read(path)
        self.library = library
        self.max_fanout = arguments.max_fanout or library.max_fanout
        if not self.max_fanout:
            fail("no Liberty file gives default_max_fanout, and no --max-fanout was given")
        self.step("Liberty read")

        layout_module = read_verilog(arguments.layout, library)
        self.step("layout netlist read")
        new_module = read_verilog(arguments.new, library)
        self.step("new netlist read")
        layout_ports = {port: layout_module.ports[port] for port in layout_module.port_order}
        new_ports = {port: new_module.ports[port] for port in new_module.port_order}
        if layout_ports != new_ports:
            differing = sorted(set(layout_ports) ^ set(new_ports)) or \
                sorted(port for port in layout_ports if layout_ports[port] != new_ports[port])
            fail(f"the ports of the two netlists differ: {', '.join(differing[:8])}")
        for name in self.holds:
            if name not in layout_ports:
                fail(f"held input {name} is no port of the netlists")

        components, masters, pins = read_def(arguments.def_file)
        self.places = Places(components, masters, pins, read_lef_sizes(arguments.lef))
        self.step("DEF read")

        self.layout = Design(layout_module, library, self.holds, "layout")
        self.new = Design(new_module, library, self.holds, "new")
        self.step("designs built")

        self.patterns = Patterns(arguments.seed, arguments.patterns)
        self.mask = self.patterns.mask
        for design in (self.layout, self.new):
            design.random = design.simulate(self.patterns.value, self.mask)
            design.support = design.supports(max(arguments.exhaustive, arguments.exhaustive_rare))
        self.step("simulated")
        self.aim()
        self.step("aimed patterns")
        self.find_spares()
        self.sweep()
        self.step("nets proved equal")
        self.compare()
        self.step("endpoints compared")
        if self.changed:
            self.rectify()
            self.step("rectified nets searched")
            self.build_patch()
            self.step("patch extracted")
            self.map_patch()
            self.step("patch mapped")
            self.bind()
            self.step("spares bound")
        else:
            self.empty_patch()
        self.write_outputs()
        if self.changed:
            self.check_patched()
            self.step("patched netlist checked")
        self.write_report()

    # patterns aimed at rare values

    def rows_of(self, function, count):
        key = (function, count)
        if key not in self.rows_cache:
            rows = {0: [], 1: []}
            for row in range(1 << count):
                rows[function([(row >> i) & 1 for i in range(count)], 1) & 1].append(row)
            self.rows_cache[key] = rows
        return self.rows_cache[key]

    def aim(self):
        """Patterns that drive rarely taken nets of either netlist to their rare value."""
        arguments = self.arguments
        width = self.patterns.width
        self.rows_cache = {}
        self.generator = random.Random(arguments.seed)
        targets = []
        for design in (self.new, self.layout):
            for net, value in enumerate(design.random):
                if value is None or net in design.variable_nets or net in design.constant_of:
                    continue
                if low_entropy(value, width):
                    targets.append((design, net, 1 if 2 * value.bit_count() < width else 0))
        self.generator.shuffle(targets)
        assignments = []
        failed = 0
        for design, net, rare in targets:
            if len(assignments) >= arguments.aimed:
                break
            for _ in range(3):
                assignment = design.justify([(net, rare)], lambda: self.generator.getrandbits(24), self.rows_of)
                if assignment is not None:
                    assignments.append(assignment)
                    break
            else:
                failed += 1
        self.aimed_targets = len(targets)
        self.aimed_failed = failed
        self.aimed_count = len(assignments)
        self.aimed_width = max(64, len(assignments))
        self.aimed_mask = (1 << self.aimed_width) - 1
        self.aimed_value_of = self.packed(assignments, "aimed", self.aimed_width)
        for design in (self.layout, self.new):
            design.aimed = design.simulate(self.aimed_value_of, self.aimed_mask)

    def packed(self, assignments, label, width):
        """Variable values with one assignment in each bit, random where an assignment is silent."""
        ones = {}
        zeros = {}
        for position, assignment in enumerate(assignments):
            bit = 1 << position
            for name, value in assignment.items():
                if value:
                    ones[name] = ones.get(name, 0) | bit
                else:
                    zeros[name] = zeros.get(name, 0) | bit
        mask = (1 << width) - 1
        bits = max(2048, (width + 2047) // 2048 * 2048)

        def value_of(name):
            base = self.patterns.raw(name, label, bits) & mask
            return (base & ~zeros.get(name, 0)) | ones.get(name, 0)
        return value_of

    def signature(self, design, net):
        return (design.random[net], design.aimed[net])

    def complement(self, signature):
        return (signature[0] ^ self.mask, signature[1] ^ self.aimed_mask)

    # nets proved equal

    def sweep(self):
        """Classes of nets proved equal across the netlists, in the new netlist's order, each proof
        exhaustive over cut nets that are already in classes."""
        layout, new = self.layout, self.new
        self.layout_class = {}
        self.new_class = {}
        self.parent = {}
        self.class_members = {}
        self.class_new = {}
        self.proofs = {"tried": 0, "proved": 0, "refuted": 0, "open": 0}
        layout.operation_by_instance = {}
        for operation in layout.operations:
            if operation[3] is not None:
                layout.operation_by_instance.setdefault(operation[3], []).append(operation)
        for net, name, inverted in layout.variables:
            self.join_layout(net, f"v:{name}", inverted)
        for net, value in layout.constants:
            self.join_layout(net, "c", bool(value))
        for net, name, inverted in new.variables:
            if f"v:{name}" in self.class_members:
                self.new_class[net] = (f"v:{name}", inverted)
                self.class_new.setdefault(f"v:{name}", (net, inverted))
        for net, value in new.constants:
            self.new_class[net] = ("c", bool(value))

        by_signature = {}
        for net, value in enumerate(layout.random):
            if value is not None and layout.drivers[net] is not None and net not in self.spare_nets:
                by_signature.setdefault((value, layout.aimed[net]), []).append(net)
        self.by_signature = by_signature

        for out, _, _, _ in new.operations:
            if out in self.new_class:
                continue
            signature = self.signature(new, out)
            candidates = [(net, False) for net in by_signature.get(signature, ())] + \
                         [(net, True) for net in by_signature.get(self.complement(signature), ())]
            name = new.net_names[out]
            candidates.sort(key=lambda item: (layout.net_names[item[0]] != name, item[0] not in self.layout_class,
                                              self.buffered(item[0])))
            for layout_net, inverted in candidates[:6]:
                if out in self.new_class and layout_net in self.layout_class \
                        and self.find(self.layout_class[layout_net][0])[0] == self.find(self.new_class[out][0])[0]:
                    continue
                if self.prove(out, layout_net, inverted, 64, self.arguments.exhaustive)[0]:
                    self.join_new(out, layout_net, inverted)

    def buffered(self, layout_net):
        driver = self.layout.drivers[layout_net]
        return driver is not None and driver[0] == "pin" and \
            identity_cell(self.library, self.layout.module.instances[driver[1]].cell) != 0

    def find(self, key):
        """Root of a class key and the polarity of the key against it."""
        polarity = False
        path = []
        while key in self.parent:
            path.append(key)
            key, step = self.parent[key]
            polarity ^= step
        root = key
        running = polarity
        for item in path:
            step = self.parent[item][1]
            self.parent[item] = (root, running)
            running ^= step
        return root, polarity

    def union(self, first, second, inverted):
        """Join the class of key first to that of key second, where first equals second ^ inverted."""
        first_root, first_polarity = self.find(first)
        second_root, second_polarity = self.find(second)
        if first_root == second_root:
            return
        if first_root == "c":
            first_root, second_root = second_root, first_root
            first_polarity, second_polarity = second_polarity, first_polarity
        parity = first_polarity ^ second_polarity ^ inverted
        self.parent[first_root] = (second_root, parity)
        for net, polarity in self.class_members.pop(first_root, []):
            self.class_members.setdefault(second_root, []).append((net, polarity ^ parity))
        if first_root in self.class_new and second_root not in self.class_new:
            net, polarity = self.class_new.pop(first_root)
            self.class_new[second_root] = (net, polarity ^ parity)

    def join_layout(self, net, key, inverted):
        """Put a layout net in a class, with the buffer tree that it belongs to."""
        layout = self.layout
        while True:
            driver = layout.drivers[net]
            if driver is None or driver[0] != "pin" or driver[1] in self.spare_cells:
                break
            kind = identity_cell(self.library, layout.module.instances[driver[1]].cell)
            source = layout.operation_of[net][2][0] if kind and net in layout.operation_of else None
            if source is None or source in self.layout_class:
                break
            net, inverted = source, inverted ^ (kind < 0)
        root, polarity = self.find(key)
        stack = [(net, inverted ^ polarity)]
        while stack:
            current, current_polarity = stack.pop()
            if current in self.layout_class:
                continue
            self.layout_class[current] = (root, current_polarity)
            self.class_members.setdefault(root, []).append((current, current_polarity))
            for load in layout.loads[current]:
                if load[0] != "pin" or load[1] in self.spare_cells:
                    continue
                for out, _, _, instance in layout.operation_by_instance.get(load[1], ()):
                    kind = identity_cell(self.library, layout.module.instances[instance].cell)
                    if kind and out not in self.layout_class:
                        stack.append((out, current_polarity ^ (kind < 0)))

    def join_new(self, net, layout_net, inverted):
        if layout_net not in self.layout_class:
            if net in self.new_class:
                key, polarity = self.new_class[net]
                self.join_layout(layout_net, key, polarity ^ inverted)
                return
            self.join_layout(layout_net, f"l:{layout_net}", False)
        key, polarity = self.layout_class[layout_net]
        if net in self.new_class:
            own, own_polarity = self.new_class[net]
            self.union(own, key, own_polarity ^ polarity ^ inverted)
            return
        self.new_class[net] = (key, polarity ^ inverted)
        root, root_polarity = self.find(key)
        self.class_new.setdefault(root, (net, polarity ^ inverted ^ root_polarity))

    def leaf_key(self, design, net):
        classes = self.new_class if design is self.new else self.layout_class
        if net in classes:
            key, polarity = classes[net]
        elif net in design.variable_of:
            name, polarity = design.variable_of[net]
            key = f"v:{name}"
        elif net in design.constant_of:
            return ("c", bool(design.constant_of[net]))
        else:
            return None
        root, root_polarity = self.find(key)
        return (root, polarity ^ root_polarity)

    def same_class(self, new_net, layout_net):
        return new_net in self.new_class and layout_net in self.layout_class and \
            self.leaf_key(self.new, new_net) == self.leaf_key(self.layout, layout_net)

    def cut_pair(self, new_net, layout_net, limit):
        """Cones of both nets down to cut nets in classes, with the cuts that only one cone has
        opened, up to three times, so that both end on the same classes where they can; None where
        a cone grows past limit gates."""
        new, layout = self.new, self.layout
        opened = {new: set(), layout: set()}
        for attempt in range(4):
            first = new.cut_cone(new_net, lambda net: net in self.new_class and net not in opened[new], limit)
            second = layout.cut_cone(layout_net, lambda net: net in self.layout_class and net not in opened[layout], limit)
            if first is None or second is None:
                return None
            keys = {new: {}, layout: {}}
            leaves = []
            for design, (_, cut) in ((new, first), (layout, second)):
                for net in cut:
                    key = self.leaf_key(design, net)
                    if key is None:
                        fail(f"net {design.net_names[net]} of the {design.label} netlist is undriven in a cone")
                    leaves.append((design, net, key))
                    if key[0] != "c":
                        keys[design][key[0]] = net
            lonely = {design: [net for key, net in keys[design].items()
                               if key not in keys[other] and net in design.operation_of]
                      for design, other in ((new, layout), (layout, new))}
            if attempt == 3 or not (lonely[new] or lonely[layout]):
                break
            opened[new].update(lonely[new])
            opened[layout].update(lonely[layout])
        return first[0], second[0], leaves, sorted(set(keys[new]) | set(keys[layout]))

    def evaluate_pair(self, pair, new_net, layout_net, patterns, mask):
        results = []
        for design, operations, root in ((self.new, pair[0], new_net), (self.layout, pair[1], layout_net)):
            values = {}
            for leaf_design, net, (key, polarity) in pair[2]:
                if leaf_design is not design:
                    continue
                if key == "c":
                    values[net] = mask if polarity else 0
                else:
                    values[net] = patterns[key] ^ mask if polarity else patterns[key]
            for out, function, inputs, _ in operations:
                values[out] = function([values[source] for source in inputs], mask)
            results.append(values[root])
        return results

    def prove(self, new_net, layout_net, inverted, limit, keys_limit):
        """(True, None) where the nets are equal over every value of the cut nets, (False, values of
        the cut classes where they differ), or (None, None) where the cones are too large."""
        self.proofs["tried"] += 1
        pair = self.cut_pair(new_net, layout_net, limit)
        if pair is None or len(pair[3]) > keys_limit:
            self.proofs["open"] += 1
            return None, None
        order = pair[3]
        count = max(len(order), 6)
        mask = (1 << (1 << count)) - 1
        patterns = {key: exhaustive_pattern(position, count) for position, key in enumerate(order)}
        first, second = self.evaluate_pair(pair, new_net, layout_net, patterns, mask)
        difference = (first ^ mask if inverted else first) ^ second
        if not difference:
            self.proofs["proved"] += 1
            return True, None
        self.proofs["refuted"] += 1
        position = (difference & -difference).bit_length() - 1
        return False, {key: (patterns[key] >> position) & 1 for key in order}

    def three_valued(self, function, values):
        key = (function, values)
        result = self.three_cache.get(key, 2)
        if result == 2:
            open_positions = [position for position, value in enumerate(values) if value is None]
            outcomes = set()
            for row in range(1 << len(open_positions)):
                bits = list(values)
                for index, position in enumerate(open_positions):
                    bits[position] = (row >> index) & 1
                outcomes.add(function(bits, 1) & 1)
                if len(outcomes) > 1:
                    break
            result = outcomes.pop() if len(outcomes) == 1 else None
            self.three_cache[key] = result
        return result

    def class_targets(self, values):
        """Nets of the new netlist and values that stand for the cut values of a refuted proof."""
        targets = []
        for class_key, value in values.items():
            if class_key not in self.class_new:
                return None
            net, polarity = self.class_new[class_key]
            targets.append((net, value ^ polarity))
        return targets

    def confirm(self, refuted, unresolved):
        """Settle open endpoints by search. Over the cut classes, a search on the exclusive OR of the
        two cones either runs out of values (the endpoint is equal) or finds cut values under which
        they differ. Those are then justified down to the free variables, and both netlists are
        simulated on the result, so that a difference is only taken from a real input pattern."""
        new = self.new
        self.three_cache = {}
        random_bits = lambda: self.generator.getrandbits(24)
        cases = [(key, values) for key, values in refuted] + [(key, None) for key in unresolved]
        proved = set()
        assignments = []
        owners = []
        budget = self.arguments.confirm_budget
        for key, values in cases:
            if budget <= 0:
                break
            new_net = self.new_ends[key][0]
            layout_net = self.layout_ends[key][0]
            pair = self.cut_pair(new_net, layout_net, self.arguments.cone_limit)
            if pair is None:
                continue
            miter = Miter(self, pair, new_net, layout_net)
            found = [values] if values else []
            for _ in range(3):
                budget -= 1
                result = miter.search([(miter.output, 1)], self.arguments.search_limit, random_bits, self.rows_of, self.three_valued)
                if result is False:
                    proved.add(key)
                    break
                if result is None:
                    break
                found.append(result)
            for values in found:
                targets = self.class_targets(values)
                if targets is None:
                    continue
                assignment = new.search(targets, self.arguments.search_limit, random_bits, self.rows_of, self.three_valued)
                if assignment:
                    assignments.append(assignment)
                    owners.append(key)
                    break
        self.search_proved = sorted(proved)
        self.confirm_patterns = len(assignments)
        confirmed = set()
        width = self.patterns.width
        for first in range(0, len(assignments), width):
            chunk = assignments[first:first + width]
            size = max(64, len(chunk))
            mask = (1 << size) - 1
            value_of = self.packed(chunk, f"confirm {first}", size)
            new_values = new.simulate(value_of, mask)
            layout_values = self.layout.simulate(value_of, mask)
            for position, key in enumerate(owners[first:first + width]):
                if ((new_values[self.new_ends[key][0]] ^ layout_values[self.layout_ends[key][0]]) >> position) & 1:
                    confirmed.add(key)
        return confirmed

    # spares

    def find_spares(self):
        layout = self.layout
        module = layout.module
        prefix = self.arguments.spare_prefix
        self.spare_cells = {name for name in module.instance_order if name.startswith(prefix)}
        self.spare_nets = set()
        self.tie_nets = {0: [], 1: []}
        for name in module.instance_order:
            instance = module.instances[name]
            if self.is_tie(instance.cell):
                value = next(iter(self.library.cell(instance.cell).functions.values()))[1]
                net_name = next(iter(instance.pins.values()))[0]
                if net_name is not None:
                    self.tie_nets[value].append((name, layout.net_index[net_name]))
            if name in self.spare_cells:
                for bits in instance.pins.values():
                    self.spare_nets.update(layout.net_index[bit] for bit in bits if bit is not None)
        self.free_spares = {}
        self.shut_spares = set()
        if self.arguments.exclude_spares:
            with open(self.arguments.exclude_spares) as listing:
                self.shut_spares = {line.strip() for line in listing if line.strip()}
            unknown = sorted(self.shut_spares - self.spare_cells)
            if unknown:
                fail(f"{self.arguments.exclude_spares} names cells that are no spares: {', '.join(unknown[:5])}")
        for name in sorted(self.spare_cells):
            instance = module.instances[name]
            cell = self.library.cell(instance.cell)
            if self.is_tie(instance.cell) or name in self.shut_spares:
                continue
            free = True
            for pin, direction in cell.pins.items():
                net = layout.pin_net(name, pin)
                if direction == "input":
                    driver = layout.drivers[net] if net is not None else None
                    if driver is None or driver[0] != "pin" or driver[1] not in self.spare_cells \
                            or not self.is_tie(module.instances[driver[1]].cell) \
                            or next(iter(self.library.cell(module.instances[driver[1]].cell).functions.values()))[1] != 0:
                        free = False
                elif net is not None and layout.loads[net]:
                    free = False
            if free:
                if self.places.of(("instance", name)) is None:
                    fail(f"spare {name} has no place in the DEF")
                self.free_spares.setdefault(instance.cell, []).append(name)
        self.used_spares = set()

    def is_tie(self, cell_name):
        cell = self.library.cell(cell_name)
        return cell.kind == "combinational" and len(cell.functions) == 1 \
            and next(iter(cell.functions.values()))[0] == "const" \
            and all(direction == "output" for direction in cell.pins.values())

    # comparison of the endpoints

    def exhaustive_limit(self, rare):
        return self.arguments.exhaustive_rare if rare else self.arguments.exhaustive

    def exhaustive_equal(self, new_net, layout_net, inverted):
        """Both nets over every value of their free variables, or None where the support is too large."""
        first = self.new.support[new_net]
        second = self.layout.support[layout_net]
        if first is None or second is None:
            return None
        names = first | second
        if len(names) > self.exhaustive_limit(low_entropy(self.new.random[new_net], self.patterns.width)):
            return None
        order = sorted(names)
        count = max(len(order), 6)
        mask = (1 << (1 << count)) - 1
        patterns = {name: exhaustive_pattern(position, count) for position, name in enumerate(order)}
        one = self.new.evaluate(new_net, patterns, mask)
        other = self.layout.evaluate(layout_net, patterns, mask)
        return (one ^ mask if inverted else one) == other

    def compare(self):
        arguments = self.arguments
        layout, new = self.layout, self.new
        self.layout_ends = layout.endpoints(arguments.ignore_output)
        self.new_ends = new.endpoints(arguments.ignore_output)

        # registers, clock gates and memories by name
        self.new_registers = []
        for name, cell_name in new.registers.items():
            cell = self.library.cell(cell_name)
            if name in layout.registers:
                layout_cell = self.library.cell(layout.registers[name])
                if layout_cell.kind != cell.kind:
                    fail(f"{name} is a {cell.kind} in the new netlist and a {layout_cell.kind} in the layout")
                continue
            if cell.kind != "register" or cell.clock_pins != {"CLK"} or \
                    {pin for pin, direction in cell.pins.items() if direction == "input"} - {"CLK", "D", "RESET_B"}:
                fail(f"the new netlist adds {name} ({cell_name}), which no spare kind can take")
            self.new_registers.append(name)
        self.removed = sorted(name for name in layout.registers if name not in new.registers and name not in self.spare_cells)

        # scan enables of the layout's flops held inactive
        for key, (net, instance, pin, _) in self.layout_ends.items():
            if pin == "SCE" and instance in new.registers and key not in self.new_ends:
                if net is None or layout.random[net] != 0 or layout.support[net] != frozenset():
                    fail(f"{key} is not held at 0 in functional mode")

        changed = []
        self.outcomes = {"simulation": 0, "classes": 0, "cut proof": 0, "exhaustive": 0}
        clock_changes = []
        refuted = []
        unresolved = []
        for key, (net, instance, pin, is_clock) in sorted(self.new_ends.items()):
            if instance in self.new_registers:
                continue
            if key not in self.layout_ends:
                fail(f"endpoint {key} of the new netlist is missing in the layout")
            layout_net = self.layout_ends[key][0]
            found = clock_changes if is_clock else changed
            if net is None or layout_net is None:
                if net != layout_net:
                    found.append(key)
                continue
            if self.signature(new, net) != self.signature(layout, layout_net):
                self.outcomes["simulation"] += 1
                found.append(key)
                continue
            if self.same_class(net, layout_net):
                self.outcomes["classes"] += 1
                continue
            same, values = self.prove(net, layout_net, False, arguments.cone_limit, arguments.exhaustive_rare)
            if same:
                self.outcomes["cut proof"] += 1
                continue
            exhaustive = self.exhaustive_equal(net, layout_net, False)
            if exhaustive is not None:
                self.outcomes["exhaustive"] += 1
                if not exhaustive:
                    found.append(key)
                continue
            if same is False:
                refuted.append((key, values))
            else:
                unresolved.append(key)
        confirmed = self.confirm(refuted, unresolved)
        self.outcomes["search"] = len(self.search_proved)
        unresolved = [key for key in unresolved if key not in confirmed and key not in self.search_proved]
        self.confirmed = sorted(confirmed)
        self.suspects = sorted(key for key, _ in refuted if key not in confirmed)
        changed.extend(self.confirmed)
        if arguments.suspects == "patch":
            changed.extend(self.suspects)
        else:
            unresolved.extend(self.suspects)
        for key in arguments.force:
            if key not in self.new_ends:
                fail(f"forced endpoint {key} is no endpoint of the new netlist")
            if key not in changed:
                changed.append(key)
        if clock_changes:
            fail(f"clock pins changed, which a metal-only patch cannot follow: {', '.join(clock_changes[:10])}")
        for name in self.new_registers:
            cell = self.library.cell(new.registers[name])
            changed += [f"{name}/{pin}" for pin, direction in cell.pins.items()
                        if direction == "input" and pin not in cell.clock_pins]
        self.changed = changed
        self.unresolved = sorted(unresolved)

    # rectification at shared nets

    def rectify(self):
        """Layout nets that, given a new function, mend a group of changed endpoints at once. Each
        net R in the fan-in of the changed endpoints is forced to the signature of a net M of the new
        netlist, or its complement, and its fan-out is simulated again; the pair holds where every
        endpoint that R reaches then matches the new netlist. Pairs that mend more endpoints come
        first, then those whose new logic is smaller."""
        arguments = self.arguments
        layout, new = self.layout, self.new
        self.rectifications = []
        self.rect_of = {}
        self.rectified_keys = set()
        self.excluded = set()
        self.rectify_tested = 0
        self.layout_position = {operation[0]: index for index, operation in enumerate(layout.operations)}
        keys = []
        need = {}
        for key in self.changed:
            if key.rpartition("/")[0] in self.new_registers:
                continue
            layout_net, new_net = self.layout_ends[key][0], self.new_ends[key][0]
            if layout_net is None or new_net is None:
                continue
            difference = (new.random[new_net] ^ layout.random[layout_net], new.aimed[new_net] ^ layout.aimed[layout_net])
            # an endpoint that differs only on a searched pattern is left to its own cone
            if difference != (0, 0):
                keys.append(key)
                need[key] = difference
        if arguments.no_rectify or not keys:
            return
        self.ends_of_net = {}
        for key, (net, instance, _, _) in self.layout_ends.items():
            if net is not None and instance not in self.spare_cells:
                self.ends_of_net.setdefault(net, []).append(key)

        # layout nets that reach the changed endpoints
        reach = {}
        for key in keys:
            operations, _ = layout.cone([self.layout_ends[key][0]])
            for out, _, _, _ in operations:
                reach.setdefault(out, []).append(key)
        candidates = [net for net in reach if self.rectifiable(net)]
        candidates.sort(key=lambda net: (-len(reach[net]), self.buffered(net), self.layout_position[net]))

        # new functions: nets of the new netlist in the fan-in of the changed endpoints, one for
        # each signature, the one nearest the inputs
        functions = {}
        for key in keys:
            operations, variables = new.cone([self.new_ends[key][0]])
            for net in list(variables) + [operation[0] for operation in operations]:
                signature = self.signature(new, net)
                if signature not in functions or self.new_order(net) < self.new_order(functions[signature]):
                    functions[signature] = net

        found = []
        covered = set()
        widest = 0
        for examined, net in enumerate(candidates):
            if self.rectify_tested >= arguments.rectify_budget or examined >= arguments.rectify_budget:
                self.notes.append(f"The search for rectified nets stopped after {examined} of {len(candidates)} nets "
                                  f"and {self.rectify_tested} trials (--rectify-budget).")
                break
            if covered >= set(keys) and len(reach[net]) < widest:
                break
            flips = [0, 0]
            for key in reach[net]:
                flips[0] |= need[key][0]
                flips[1] |= need[key][1]
            old = self.signature(layout, net)
            options = []
            for signature, member in functions.items():
                for inverted in (False, True):
                    value = self.complement(signature) if inverted else signature
                    # R must change wherever an endpoint that it reaches does
                    if flips[0] & ~(value[0] ^ old[0]) or flips[1] & ~(value[1] ^ old[1]):
                        continue
                    options.append((member, inverted, value))
            if not options:
                continue
            operations = self.fanout(net, arguments.cone_limit * 4)
            if operations is None:
                continue
            touched = {net} | {operation[0] for operation in operations}
            best = None
            for member, inverted, value in options:
                self.rectify_tested += 1
                mended = self.forced_matches(net, value, operations, need)
                if not mended:
                    continue
                cost = self.patch_cost(member, touched)
                if cost is None:
                    continue
                rank = (-len(mended), cost, self.new_order(member))
                if best is None or rank < best[0]:
                    best = (rank, member, inverted, mended)
            if best is None:
                continue
            _, member, inverted, mended = best
            # A net that serves one endpoint is rectified only where that costs less than the
            # endpoint's own cone, since it moves a driver that is no spare.
            if len(mended) == 1:
                own = self.patch_cost(self.new_ends[mended[0]][0], set())
                if own is not None and own <= best[0][1]:
                    continue
            found.append({"net": net, "member": member, "inverted": inverted, "mended": sorted(mended),
                          "touched": touched, "cost": best[0][1]})
            covered.update(mended)
            widest = max(widest, len(mended))

        # disjoint pairs, widest first
        taken = set()
        for pair in sorted(found, key=lambda item: (-len(item["mended"]), item["cost"], self.layout_position[item["net"]])):
            if pair["touched"] & taken or self.rectified_keys & set(pair["mended"]):
                continue
            taken |= pair["touched"]
            driver = layout.drivers[pair["net"]]
            pair["driver"] = (driver[1], driver[2])
            pair["key"] = f"net:{layout.net_names[pair['net']]}"
            self.rectifications.append(pair)
            self.rect_of[pair["key"]] = pair
            self.rectified_keys.update(pair["mended"])
        self.excluded = set(taken)

    def rectifiable(self, net):
        layout = self.layout
        driver = layout.drivers[net]
        return driver is not None and driver[0] == "pin" and driver[1] not in self.spare_cells \
            and net in layout.operation_of and net not in self.spare_nets \
            and self.library.cell(layout.module.instances[driver[1]].cell).kind == "combinational"

    def new_order(self, net):
        return self.new_position(net) if net in self.new.operation_of else -1

    def fanout(self, net, limit):
        """Operations in the combinational fan-out of a layout net, in order; None past limit."""
        layout = self.layout
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for load in layout.loads[current]:
                if load[0] == "pin":
                    outputs = [operation[0] for operation in layout.operation_by_instance.get(load[1], ())]
                elif load[0] == "assign":
                    outputs = [layout.net_index[load[1]]]
                else:
                    continue
                for out in outputs:
                    if out not in found:
                        found.add(out)
                        stack.append(out)
            if len(found) > limit:
                return None
        return [layout.operation_of[out] for out in sorted(found, key=self.layout_position.get)]

    def forced_matches(self, net, signature, operations, need):
        """Changed endpoints that forcing a layout net to a signature mends, or None where an
        endpoint that it reaches still differs or comes to differ."""
        layout, new = self.layout, self.new
        values = []
        for field, value, mask in (("random", signature[0], self.mask), ("aimed", signature[1], self.aimed_mask)):
            base = getattr(layout, field)
            current = {net: value}
            for out, function, inputs, _ in operations:
                current[out] = function([current[source] if source in current else base[source] for source in inputs], mask)
            values.append(current)
        mended = []
        for touched in [net] + [operation[0] for operation in operations]:
            for key in self.ends_of_net.get(touched, ()):
                if key not in self.new_ends:
                    continue
                new_net = self.new_ends[key][0]
                if new_net is None or values[0][touched] != new.random[new_net] or values[1][touched] != new.aimed[new_net]:
                    return None
                if key in need:
                    mended.append(key)
        return mended

    def resolvable(self, net, blocked):
        """Whether a net of the new netlist needs no patch gate: a new register, a constant, or a
        net proved equal to a usable layout net outside blocked."""
        new = self.new
        variable = new.variable_of.get(net)
        if variable and variable[0].startswith("reg:") and variable[0][4:] in self.new_registers:
            return True
        if new.support[net] == frozenset() and new.random[net] in (0, self.mask):
            return True
        if net in self.new_class:
            key, _ = self.leaf_key(new, net)
            return any(self.usable(member) and member not in blocked for member, _ in self.class_members.get(key, ()))
        return False

    def dry_cone(self, net, blocked):
        """Gates of the new netlist that a patch for net would take, and the nets it would read;
        None where it reaches a net that the layout lacks or grows past --max-cells."""
        new = self.new
        gates, leaves = set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in gates or current in leaves:
                continue
            if self.resolvable(current, blocked):
                leaves.add(current)
                continue
            if current not in new.operation_of or len(gates) >= self.arguments.max_cells:
                return None
            gates.add(current)
            stack.extend(new.operation_of[current][2])
        return gates, leaves

    def patch_cost(self, net, blocked):
        """Gates of a patch for net, buffers and inverters at half weight, doubled to stay whole."""
        cone = self.dry_cone(net, blocked)
        if cone is None:
            return None
        cost = 0
        for gate in cone[0]:
            instance = self.new.operation_of[gate][3]
            simple = instance is None or identity_cell(self.library, self.new.module.instances[instance].cell) != 0
            cost += 1 if simple else 2
        return cost

    def absorb(self, pair, hint):
        """The rectified net's new function written over its old one and the fewest nets of the new
        cone, where that holds over every value of their variables. None where the old function
        saves no input, or the variables are too many to enumerate."""
        layout, new = self.layout, self.new
        cone = self.dry_cone(pair["member"], self.excluded)
        if cone is None or not cone[0]:
            return None
        leaves = sorted(cone[1], key=self.new_order)
        names = set()
        for support in [layout.support[pair["net"]], new.support[pair["member"]]] + [new.support[leaf] for leaf in leaves]:
            if support is None:
                return None
            names |= support
        if len(names) > self.arguments.exhaustive:
            return None
        order = sorted(names)
        count = max(len(order), 6)
        mask = (1 << (1 << count)) - 1
        patterns = {name: exhaustive_pattern(position, count) for position, name in enumerate(order)}
        target = new.evaluate(pair["member"], patterns, mask)
        if pair["inverted"]:
            target ^= mask
        old = layout.evaluate(pair["net"], patterns, mask)
        values = {leaf: new.evaluate(leaf, patterns, mask) for leaf in leaves}
        kept = list(leaves)
        for leaf in leaves:
            trial = [item for item in kept if item != leaf]
            if truth_table(target, [old] + [values[item] for item in trial], mask) is not None:
                kept = trial
        if len(kept) == len(leaves):
            return None
        rows = truth_table(target, [old] + [values[item] for item in kept], mask)
        inputs = [Source("old", pair["net"])] + [self.resolve(leaf, hint) for leaf in kept]
        self.tables.append((inputs, rows))
        pair["absorbed"] = [new.net_names[leaf] for leaf in leaves if leaf not in kept]
        return Source("table", len(self.tables) - 1)

    # the cones to patch

    def rewire_point(self, key):
        """Pin to rewire for an endpoint: the head of the chain of buffers and inverters that serve
        it alone, so that the delay they add stays, and whether the chain inverts."""
        layout = self.layout
        net, instance, pin, _ = self.layout_ends[key]
        point = ("port", pin) if instance is None else ("pin", instance, pin)
        chain = []
        inverted = False
        while net is not None:
            loads = layout.loads[net]
            driver = layout.drivers[net]
            if len(loads) != 1 or loads[0] != point or driver is None or driver[0] != "pin":
                break
            cell_name = layout.module.instances[driver[1]].cell
            kind = identity_cell(self.library, cell_name)
            if driver[1] in self.spare_cells or kind == 0:
                break
            chain.append(net)
            inverted ^= kind < 0
            input_pin = next(p for p, d in self.library.cell(cell_name).pins.items() if d == "input")
            point = ("pin", driver[1], input_pin)
            net = layout.pin_net(driver[1], input_pin)
        if point[0] == "port":
            fail(f"output {pin} is driven by {layout.describe(layout.drivers[net])}, which has other loads, so it cannot be rewired")
        return point, net, chain, inverted

    def build_patch(self):
        self.points = {}
        self.tables = []
        self.patch_keys = [key for key in self.changed if key not in self.rectified_keys] + \
            [pair["key"] for pair in self.rectifications]
        for key in self.changed:
            if key.rpartition("/")[0] in self.new_registers or key in self.rectified_keys:
                continue
            point, old_net, chain, inverted = self.rewire_point(key)
            self.points[key] = (point, old_net, chain, inverted)
            self.excluded.update(chain)
        self.sources = {}
        self.patch_operations = {}
        self.matches = []
        self.endpoint_sources = {}
        for pair in self.rectifications:
            hint = self.driver_place(pair["net"])
            source = self.absorb(pair, hint)
            if source is None:
                source = self.resolve(pair["member"], hint)
                if pair["inverted"]:
                    source = flipped(source)
            self.endpoint_sources[pair["key"]] = source
        for key in self.changed:
            if key in self.rectified_keys:
                continue
            net = self.new_ends[key][0]
            if net is None:
                fail(f"endpoint {key} is open in the new netlist")
            hint = self.places.of(("instance", self.points[key][0][1])) if key in self.points else None
            if hint is None:
                # a new register has no place yet: the registers it reads
                _, reached = self.new.cone([net])
                names = [self.new.variable_of[variable][0] for variable in reached]
                hint = centroid([self.places.of(("instance", name[4:])) for name in names
                                 if name.startswith("reg:") and name[4:] not in self.new_registers])
            source = self.resolve(net, hint)
            if key in self.points and self.points[key][3]:
                source = flipped(source)
            self.endpoint_sources[key] = source
        if len(self.patch_operations) > self.arguments.max_cells:
            fail(f"the patch needs {len(self.patch_operations)} gates of the new netlist, more than --max-cells {self.arguments.max_cells}")

    def usable(self, layout_net):
        layout = self.layout
        driver = layout.drivers[layout_net]
        return layout_net not in self.excluded and layout_net not in self.spare_nets and driver is not None \
            and driver[0] in ("pin", "port", "assign") \
            and not (driver[0] == "pin" and self.library.cell(layout.module.instances[driver[1]].cell).kind == "clock_gate")

    def rank(self, layout_net, inverted, hint):
        layout = self.layout
        driver = layout.drivers[layout_net]
        delay = 0
        place = None
        if driver[0] == "pin":
            delay = 1 if layout.module.instances[driver[1]].cell.startswith("sg13g2_dlygate") else 0
            place = self.places.of(("instance", driver[1]))
        elif driver[0] == "port":
            place = self.places.of(("port", driver[1]))
        far = distance(place, hint) if place and hint else 0.0
        full = len(layout.loads[layout_net]) >= self.max_fanout
        # A copy of the signal near the patch costs less than a far one, even
        # if it needs an inverter: a branch to a tree's root loads every
        # path through it (a core reset root, tapped 270 um away, lost 0.5
        # ns). An inversion counts as one cluster's reach.
        return (full, delay, far + (INVERSION_UM if inverted else 0.0), inverted, layout.net_names[layout_net])

    def resolve(self, net, hint):
        if net in self.sources:
            return self.sources[net]
        new, layout = self.new, self.layout
        result = None
        variable = new.variable_of.get(net)
        if variable and variable[0].startswith("reg:") and variable[0][4:] in self.new_registers:
            result = Source("new_register", inverted=variable[1], register=variable[0][4:])
        elif new.support[net] == frozenset() and new.random[net] in (0, self.mask):
            result = Source("constant", 1 if new.random[net] else 0)
        elif net in self.new_class:
            key, polarity = self.leaf_key(new, net)
            members = [(member, polarity ^ member_polarity) for member, member_polarity in self.class_members.get(key, ())
                       if self.usable(member)]
            if members:
                member, inverted = min(members, key=lambda item: self.rank(item[0], item[1], hint))
                result = Source("layout", member, inverted)
                self.matches.append((new.net_names[net], layout.net_names[member], inverted, "proved"))
        if result is None and net not in new.operation_of and net in new.variable_of:
            fail(f"{new.variable_of[net][0]} of the new netlist has no net in the layout")
        if result is None and new.support[net] is not None:
            signature = self.signature(new, net)
            candidates = [(member, False) for member in self.by_signature.get(signature, ())] + \
                         [(member, True) for member in self.by_signature.get(self.complement(signature), ())]
            for member, inverted in sorted(candidates, key=lambda item: self.rank(item[0], item[1], hint)):
                if self.usable(member) and self.exhaustive_equal(net, member, inverted):
                    result = Source("layout", member, inverted)
                    self.matches.append((new.net_names[net], layout.net_names[member], inverted, "exhaustive"))
                    break
        if result is None:
            if net not in new.operation_of:
                fail(f"net {new.net_names[net]} of the new netlist ({new.describe(new.drivers[net])}) has no counterpart in the layout")
            result = Source("patch", net)
            self.sources[net] = result
            self.patch_operations[net] = new.operation_of[net]
            if len(self.patch_operations) > self.arguments.max_cells:
                fail(f"the patch needs more than --max-cells {self.arguments.max_cells} gates of the new netlist")
            for source in new.operation_of[net][2]:
                self.resolve(source, hint)
        self.sources[net] = result
        return result

    # mapping onto the spare kinds

    def map_patch(self):
        arguments = self.arguments
        new = self.new
        self.module_inputs = {}
        self.module_outputs = []
        self.direct = {}

        def input_name(source):
            key = source.key()
            if key not in self.module_inputs:
                self.module_inputs[key] = (f"i_{len(self.module_inputs)}", source)
            return self.module_inputs[key][0]

        def reference(source):
            if source.kind == "constant":
                return "1'b1" if source.net else "1'b0"
            if source.kind == "patch":
                return f"~n_{source.net}" if source.inverted else f"n_{source.net}"
            if source.kind == "table":
                return f"~t_{source.net}" if source.inverted else f"t_{source.net}"
            name = input_name(Source(source.kind, source.net, False, source.register))
            return f"~{name}" if source.inverted else name

        lines = []
        for net in sorted(self.patch_operations, key=self.new_position):
            out, _, inputs, instance = self.patch_operations[net]
            if instance is None:
                lines.append(f"  assign n_{out} = {reference(self.sources[inputs[0]])};")
                continue
            instance_ = new.module.instances[instance]
            cell = self.library.cell(instance_.cell)
            pin = next(pin for pin, bits in instance_.pins.items()
                       if cell.pins.get(pin) == "output" and bits[0] is not None and new.net_index[bits[0]] == out)
            tree = cell.functions[pin]
            rename = {name: reference(self.sources[new.net_index[instance_.pins[name][0]]]) for name in function_names(tree, [])}
            lines.append(f"  assign n_{out} = {verilog_expression(tree, rename)};")
        for index, (inputs, rows) in enumerate(self.tables):
            terms = []
            for row in range(1 << len(inputs)):
                if (rows >> row) & 1:
                    terms.append(" & ".join(reference(source) if (row >> position) & 1 else f"~{reference(source)}"
                                            for position, source in enumerate(inputs)))
            expression = " | ".join(f"({term})" for term in terms) or "1'b0"
            lines.append(f"  assign t_{index} = {expression};")
        for key in self.patch_keys:
            source = self.endpoint_sources[key]
            # a rectified net always takes a cell of its own, so that its wires stay
            if key not in self.rect_of and (source.kind == "constant" or
                                            (source.kind in ("layout", "new_register") and not source.inverted)):
                self.direct[key] = source
                continue
            name = f"o_{len(self.module_outputs)}"
            self.module_outputs.append((name, key))
            lines.append(f"  assign {name} = {reference(source)};")

        self.mapped = None
        self.mapped_counts = {}
        if not self.module_outputs:
            return
        input_names = [name for name, _ in sorted(self.module_inputs.values(), key=lambda item: int(item[0][2:]))]
        output_names = [name for name, _ in self.module_outputs]
        text = [f"module eco_patch ({', '.join(input_names + output_names)});"]
        text += [f"  input {name};" for name in input_names]
        text += [f"  output {name};" for name in output_names]
        text += [f"  wire n_{net};" for net in sorted(self.patch_operations, key=self.new_position)]
        text += [f"  wire t_{index};" for index in range(len(self.tables))]
        text += lines
        text.append("endmodule")
        rtl = os.path.join(arguments.out_dir, "patch.v")
        with open(rtl, "w") as handle:
            handle.write("\n".join(text) + "\n")

        if not arguments.map_command:
            fail("the patch needs mapping, and no --map-command was given")
        kinds = [kind for kind in arguments.kinds if kind != arguments.flop_kind and self.free_spares.get(kind)]
        barred = []
        while True:
            allowed = [kind for kind in kinds if kind not in barred]
            if not allowed:
                fail("no free spare kind is left to map the patch onto")
            netlist = os.path.join(arguments.out_dir, "patch_mapped.v")
            if os.path.exists(netlist):
                os.remove(netlist)
            environment = dict(os.environ, ECO_MAP_RTL=rtl, ECO_MAP_NETLIST=netlist, ECO_MAP_TOP="eco_patch",
                               ECO_MAP_LIBERTY=arguments.liberty[0], ECO_MAP_CELLS=" ".join(allowed))
            log_path = os.path.join(arguments.out_dir, "patch_map.log")
            with open(log_path, "w") as log:
                status = subprocess.run(arguments.map_command, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
            if status.returncode != 0 or not os.path.exists(netlist):
                fail(f"mapping the patch failed (exit {status.returncode}), see {log_path}")
            mapped = read_verilog(netlist, self.library)
            counts = {}
            for instance in mapped.instances.values():
                counts[instance.cell] = counts.get(instance.cell, 0) + 1
            outside = [cell for cell in counts if cell not in allowed and not self.is_tie(cell)]
            if outside:
                fail(f"the mapped patch uses cells of no allowed spare kind: {', '.join(outside)}")
            short = [cell for cell, count in counts.items()
                     if not self.is_tie(cell) and count > len(self.free_spares.get(cell, []))]
            if not short:
                break
            self.notes.append(f"The first mapping needed more {', '.join(short)} than are free, so it was mapped again without them.")
            barred.extend(short)
        self.mapped = mapped
        self.mapped_counts = counts
        self.verify_mapping(input_names)

    def new_position(self, net):
        if not hasattr(self, "_positions"):
            self._positions = {operation[0]: position for position, operation in enumerate(self.new.operations)}
        return self._positions[net]

    def verify_mapping(self, input_names):
        """The mapped patch against the gates it came from, exhaustively or on random patterns."""
        design = Design(self.mapped, self.library, {}, "mapped patch")
        count = len(input_names)
        if count <= self.arguments.exhaustive:
            width = 1 << max(count, 6)
            patterns = {f"port:{name}": exhaustive_pattern(position, max(count, 6)) for position, name in enumerate(input_names)}
            value_of = lambda name: patterns.get(name, 0)
            self.mapping_check = "exhaustively"
        else:
            width = self.patterns.width
            value_of = lambda name: self.patterns.raw(name, "mapping", width)
            self.mapping_check = f"on {width} random patterns"
        mask = (1 << width) - 1
        mapped_values = design.simulate(value_of, mask)
        computed = {}

        def evaluate(source):
            if source.kind == "constant":
                return mask if source.net else 0
            if source.kind == "patch":
                return computed[source.net] ^ mask if source.inverted else computed[source.net]
            if source.kind == "table":
                inputs, rows = self.tables[source.net]
                value = table_value(rows, [evaluate(item) for item in inputs], mask)
                return value ^ mask if source.inverted else value
            name = self.module_inputs[(source.kind, source.net, source.register)][0]
            value = value_of(f"port:{name}")
            return value ^ mask if source.inverted else value

        for net in sorted(self.patch_operations, key=self.new_position):
            out, function, inputs, _ = self.patch_operations[net]
            computed[out] = function([evaluate(self.sources[source]) for source in inputs], mask)
        for name, key in self.module_outputs:
            if evaluate(self.endpoint_sources[key]) != mapped_values[design.net_index[name]]:
                fail(f"the mapped patch differs from the new netlist at {name} ({key})")
        self.mapped_design = design

    # binding onto the spares

    def net_place(self, layout_net, near):
        """The pin of a layout net nearest to a point, since a new load can join the net anywhere."""
        layout = self.layout
        points = [self.driver_place(layout_net)]
        for load in layout.loads[layout_net]:
            points.append(self.places.of(("instance", load[1])) if load[0] == "pin" else self.places.of(("port", load[1])))
        points = [point for point in points if point is not None]
        return min(points, key=lambda point: distance(point, near)) if points else None

    def driver_place(self, layout_net):
        driver = self.layout.drivers[layout_net]
        if driver is not None and driver[0] == "pin":
            return self.places.of(("instance", driver[1]))
        if driver is not None and driver[0] == "port":
            return self.places.of(("port", driver[1]))
        return None

    def take(self, kind, target):
        free = [name for name in self.free_spares.get(kind, []) if name not in self.used_spares]
        if not free:
            fail(f"no free spare of kind {kind} is left")
        best = min(free, key=lambda name: (distance(self.places.of(("instance", name)), target), name))
        self.used_spares.add(best)
        return best

    def new_net(self, label):
        name = f"{self.arguments.net_prefix}{label}"
        if name in self.layout.net_index or name in self.new_nets:
            fail(f"new net {name} is already a net of the layout")
        self.new_nets.append(name)
        return name

    def bind(self):
        places = self.places
        layout = self.layout
        self.new_nets = []
        self.edits = []
        self.tie_loads = {}
        self.tie_choices = []
        self.clock_loads = {}
        self.spare_of = {}
        self.register_spares = {}
        self.register_nets = {}
        self.clock_choices = {}
        self.old_nets = {}
        endpoint_places = [places.of(("instance", point[1])) for point, _, _, _ in self.points.values()]
        endpoint_places += [self.driver_place(pair["net"]) for pair in self.rectifications]
        default = centroid(endpoint_places) or (0.0, 0.0)

        # A rectified net's old driver moves to a net of its own, which the patch may read.
        for pair in self.rectifications:
            self.old_nets[pair["net"]] = self.new_net(f"{name_label(layout.net_names[pair['net']])}_old")

        # New registers go on spare flops beside the logic that feeds their data and the endpoints
        # that read them, and on a leaf of their clock with room for one more load. The reset is
        # left out, as its net spans the block.
        for name in self.new_registers:
            points = []
            for key in self.patch_keys:
                owner, _, pin = key.rpartition("/")
                layout_nets, registers = self.source_leaves(self.endpoint_sources[key])
                if key not in self.rect_of and owner == name and pin == "D":
                    points += [self.driver_place(net) for net in layout_nets if len(layout.loads[net]) <= self.max_fanout]
                elif name in registers and key in self.rect_of:
                    points.append(self.driver_place(self.rect_of[key]["net"]))
                elif owner != name and name in registers and key in self.points:
                    points.append(places.of(("instance", self.points[key][0][1])))
            self.register_spares[name] = self.place_register(name, centroid(points) or default)
            self.register_nets[name] = self.new_net(f"{name_label(name)}_q")

        design = getattr(self, "mapped_design", None) if self.mapped is not None else None
        self.output_nets = {}
        if design is not None:
            mapped = self.mapped
            sources = {name: source for name, source in self.module_inputs.values()}

            def head(net):
                for _ in range(len(design.drivers)):
                    driver = design.drivers[net]
                    if driver is None or driver[0] != "assign":
                        return net
                    net = design.net_index[driver[1]]
                fail("assignment loop in the mapped patch")

            # a cell that gives a rectified net's function drives that net itself
            rectified = {}
            for name, key in self.module_outputs:
                if key not in self.rect_of:
                    continue
                net = head(design.net_index[name])
                driver = design.drivers[net]
                if driver is not None and driver[0] == "pin" and not self.is_tie(mapped.instances[driver[1]].cell):
                    if net in rectified:
                        fail(f"one cell of the patch would drive two rectified nets, {rectified[net]} and {key[4:]}")
                    rectified[net] = layout.net_names[self.rect_of[key]["net"]]

            names = {}
            for net, driver in enumerate(design.drivers):
                if driver is None or driver[0] == "assign":
                    continue
                if driver[0] == "port":
                    names[net] = ("source", sources[driver[1]])
                elif driver[0] == "constant":
                    names[net] = ("constant", driver[1])
                elif self.is_tie(mapped.instances[driver[1]].cell):
                    names[net] = ("constant", next(iter(self.library.cell(mapped.instances[driver[1]].cell).functions.values()))[1])
                elif net in rectified:
                    names[net] = ("new", rectified[net])
                else:
                    names[net] = ("new", self.new_net(str(len(self.new_nets))))

            def resolved(net):
                net = head(net)
                if design.drivers[net] is None:
                    fail(f"net {design.net_names[net]} of the mapped patch is undriven")
                return names[net]

            def loads(net):
                found = []
                for load in design.loads[net]:
                    if load[0] == "assign":
                        found.extend(loads(design.net_index[load[1]]))
                    else:
                        found.append(load)
                return found

            for name, key in self.module_outputs:
                self.output_nets[key] = resolved(design.net_index[name])
            outputs = dict(self.module_outputs)

            # cells from the endpoints back, each on the nearest spare of its kind
            for out, _, inputs, instance in reversed(design.operations):
                if instance is None or self.is_tie(mapped.instances[instance].cell):
                    continue
                points = []
                tapped = []
                for source_net in inputs:
                    kind, value = resolved(source_net)
                    if kind == "source" and value.kind == "layout":
                        tapped.append(value.net)
                    elif kind == "source" and value.kind == "old":
                        points.append(self.driver_place(value.net))
                    elif kind == "source" and value.kind == "new_register":
                        points.append(places.of(("instance", self.register_spares[value.register])))
                for load in loads(out):
                    if load[0] == "pin" and load[1] in self.spare_of:
                        points.append(places.of(("instance", self.spare_of[load[1]])))
                    elif load[0] == "port":
                        points.append(self.endpoint_place(outputs[load[1]]))
                near = centroid(points) or centroid([self.driver_place(net) for net in tapped]) or default
                points += [self.net_place(net, near) for net in tapped]
                self.spare_of[instance] = self.take(mapped.instances[instance].cell, centroid(points) or default)

            for instance_name, spare in self.spare_of.items():
                instance = mapped.instances[instance_name]
                cell = self.library.cell(instance.cell)
                for pin, bits in instance.pins.items():
                    if bits[0] is None:
                        continue
                    kind, value = resolved(design.net_index[bits[0]])
                    self.edit(spare, pin, self.net_for(kind, value, spare, pin))

        # rectified nets: the old driver leaves, and a spare buffer drives the net where no cell
        # of the patch gives its function
        for pair in self.rectifications:
            instance, pin = pair["driver"]
            self.edit(instance, pin, self.old_nets[pair["net"]])
            net_name = layout.net_names[pair["net"]]
            kind, value = self.output_nets[pair["key"]]
            if kind == "new" and value == net_name:
                continue
            buffer_kind = next((kind for kind in self.arguments.kinds
                                if identity_cell(self.library, kind) == 1 and self.free_spares.get(kind)), None)
            if buffer_kind is None:
                fail(f"rectified net {net_name} needs a buffer, and no buffer kind is among the spares")
            spare = self.take(buffer_kind, self.driver_place(pair["net"]))
            self.spare_of[f"buffer of {net_name}"] = spare
            cell = self.library.cell(buffer_kind)
            input_pin = next(pin for pin, direction in cell.pins.items() if direction == "input")
            output_pin = next(pin for pin, direction in cell.pins.items() if direction == "output")
            self.edit(spare, input_pin, self.net_for(kind, value, spare, input_pin))
            self.edit(spare, output_pin, net_name)

        # new registers: output, data, reset and clock
        for name, spare in self.register_spares.items():
            cell = self.library.cell(self.new.registers[name])
            self.edit(spare, "Q", self.register_nets[name])
            for pin, direction in cell.pins.items():
                if direction == "input" and pin not in cell.clock_pins:
                    self.edit(spare, pin, self.endpoint_net(f"{name}/{pin}", spare, pin))
            self.edit(spare, "CLK", self.clock_choices[name]["net"])

        # endpoints, at the head of their buffer chains
        for key, (point, _, _, _) in self.points.items():
            self.edit(point[1], point[2], self.endpoint_net(key, point[1], point[2]))

    def place_register(self, name, target):
        """A free spare flop for a new register, and a leaf net of the register's clock (the same
        clock and gate) whose driver has room for one more load, chosen together for the shortest
        new clock branch plus the distance to the data. A leaf takes no new load past the fanout
        limit, since sign-off checks it on clock nets too."""
        layout, new = self.layout, self.new
        clock = new.pin_net(name, "CLK")
        if clock is None:
            fail(f"new register {name} has no clock")
        wanted = self.signature(new, clock)
        nets = set()
        for register, cell_name in layout.registers.items():
            cell = self.library.cell(cell_name)
            if cell.kind != "register" or register in self.spare_cells:
                continue
            for pin in cell.clock_pins:
                net = layout.pin_net(register, pin)
                if net is not None and self.signature(layout, net) == wanted:
                    nets.add(net)
        if not nets:
            fail(f"no register of the layout has the clock of new register {name}")
        eligible = sorted((net for net in nets if len(layout.loads[net]) + self.clock_loads.get(net, 0) < self.max_fanout),
                          key=lambda net: layout.net_names[net])
        if not eligible:
            fail(f"all {len(nets)} leaf nets of the clock of new register {name} have {self.max_fanout} loads or more")
        free = [spare for spare in self.free_spares.get(self.arguments.flop_kind, []) if spare not in self.used_spares]
        if not free:
            fail(f"no free spare of kind {self.arguments.flop_kind} is left")
        best = None
        for spare in free:
            place = self.places.of(("instance", spare))
            data = distance(place, target)
            for net in eligible:
                branch = distance(place, self.net_place(net, place))
                rank = (data + branch, branch, spare, layout.net_names[net])
                if best is None or rank < best[0]:
                    best = (rank, spare, net, data, branch)
        _, spare, net, data, branch = best
        self.used_spares.add(spare)
        before = len(layout.loads[net]) + self.clock_loads.get(net, 0)
        self.clock_loads[net] = self.clock_loads.get(net, 0) + 1
        self.clock_choices[name] = {"net": layout.net_names[net], "spare": spare, "before": before, "after": before + 1,
                                    "branch": branch, "data": data, "leaves": len(nets), "full": len(nets) - len(eligible)}
        if branch > self.arguments.clock_reach:
            self.notes.append(f"The clock net {layout.net_names[net]} of {name} gets a branch of {branch:.0f} um to {spare}.")
        return spare

    def source_leaves(self, source):
        """Layout nets and new registers that a source is built from."""
        layout_nets = set()
        registers = set()
        stack = [source]
        seen = set()
        while stack:
            current = stack.pop()
            if current.kind in ("layout", "old"):
                layout_nets.add(current.net)
            elif current.kind == "new_register":
                registers.add(current.register)
            elif current.kind == "table":
                stack += self.tables[current.net][0]
            elif current.kind == "patch" and current.net not in seen:
                seen.add(current.net)
                stack += [self.sources[net] for net in self.patch_operations[current.net][2]]
        return layout_nets, registers

    def endpoint_place(self, key):
        if key in self.rect_of:
            return self.driver_place(self.rect_of[key]["net"])
        name = key.rpartition("/")[0]
        if name in self.register_spares:
            return self.places.of(("instance", self.register_spares[name]))
        return self.places.of(("instance", self.points[key][0][1]))

    def net_for(self, kind, value, instance, pin):
        if kind == "new":
            return value
        if kind == "constant":
            return self.tie_net(value, instance, pin)
        if value.kind == "constant":
            return self.tie_net(value.net, instance, pin)
        if value.inverted:
            fail("internal: an inverted source reached a pin")
        if value.kind == "layout":
            return self.layout.net_names[value.net]
        if value.kind == "old":
            return self.old_nets[value.net]
        return self.register_nets[value.register]

    def endpoint_net(self, key, instance, pin):
        if key in self.direct:
            return self.net_for("source", self.direct[key], instance, pin)
        kind, value = self.output_nets[key]
        return self.net_for(kind, value, instance, pin)

    def tie_net(self, value, instance, pin):
        """The nearest tie net of the value with room for one more load. A spare input that is to be
        held at 0 keeps its own tie."""
        layout = self.layout
        current = self.current_net(layout.module.instances[instance], pin)
        if current is not None:
            driver = layout.drivers[layout.net_index[current]]
            if driver and driver[0] == "pin" and self.is_tie(layout.module.instances[driver[1]].cell) \
                    and next(iter(self.library.cell(layout.module.instances[driver[1]].cell).functions.values()))[1] == value:
                return current
        place = self.places.of(("instance", instance))
        best = None
        for tie, net in self.tie_nets[value]:
            if len(layout.loads[net]) + self.tie_loads.get(net, 0) >= self.max_fanout:
                continue
            where = self.places.of(("instance", tie))
            if where is None or place is None:
                continue
            rank = (distance(where, place), tie)
            if best is None or rank < best[0]:
                best = (rank, net)
        if best is None:
            fail(f"no tie-{'high' if value else 'low'} net has room for {instance}/{pin}")
        before = len(layout.loads[best[1]]) + self.tie_loads.get(best[1], 0)
        self.tie_loads[best[1]] = self.tie_loads.get(best[1], 0) + 1
        self.tie_choices.append((instance, pin, value, layout.net_names[best[1]], before, before + 1))
        return layout.net_names[best[1]]

    def current_net(self, instance, pin):
        cell = self.library.cell(instance.cell)
        match = BIT_NAME.match(pin)
        if pin in instance.pins and pin not in cell.buses:
            return instance.pins[pin][0]
        if match and match.group(1) in cell.buses:
            bits = instance.pins.get(match.group(1))
            return None if bits is None else bits[cell.buses[match.group(1)].index(pin)]
        return None

    def edit(self, instance_name, pin, net_name):
        instance = self.layout.module.instances[instance_name]
        cell = self.library.cell(instance.cell)
        old = self.current_net(instance, pin)
        if old == net_name:
            return
        match = BIT_NAME.match(pin)
        if pin in cell.pins and pin not in cell.buses and not (match and match.group(1) in cell.buses):
            instance.pins[pin] = [net_name]
        elif match and match.group(1) in cell.buses:
            bits = instance.pins.setdefault(match.group(1), [None] * cell.width(match.group(1)))
            bits[cell.buses[match.group(1)].index(pin)] = net_name
        else:
            fail(f"{instance_name} has no pin {pin}")
        instance.changed = True
        self.edits.append({"instance": instance_name, "pin": pin, "from": old or "", "to": net_name})

    def empty_patch(self):
        self.points = {}
        self.edits = []
        self.new_nets = []
        self.matches = []
        self.patch_operations = {}
        self.mapped = None
        self.mapped_counts = {}
        self.spare_of = {}
        self.register_spares = {}
        self.clock_choices = {}
        self.tie_choices = []
        self.rectifications = []
        self.rect_of = {}
        self.rectified_keys = set()

    # outputs

    def rectified_at(self, key):
        return next(pair for pair in self.rectifications if key in pair["mended"])

    def rewired(self, key):
        if key in self.rectified_keys:
            return f"rectified net {self.layout.net_names[self.rectified_at(key)['net']]}"
        name, _, pin = key.rpartition("/")
        if name in self.register_spares:
            return f"{self.register_spares[name]}/{pin}"
        point, _, chain, inverted = self.points[key]
        if not chain:
            return f"{point[1]}/{point[2]}"
        return f"{point[1]}/{point[2]}, the head of {len(chain)} {'inverting ' if inverted else ''}buffer stages that serve it alone"

    def write_outputs(self):
        arguments = self.arguments
        layout = self.layout
        module = layout.module
        module.added_wires = list(self.new_nets)
        self.released = []
        for edit in self.edits:
            if not edit["from"]:
                continue
            driver = layout.drivers[layout.net_index[edit["from"]]]
            if driver and driver[0] == "pin" and self.is_tie(module.instances[driver[1]].cell):
                self.released.append({"instance": edit["instance"], "pin": edit["pin"], "net": edit["from"]})
        spares = []
        for name, spare in sorted(self.spare_of.items(), key=lambda item: item[1]):
            x, y = self.places.of(("instance", spare))
            spares.append({"instance": spare, "kind": module.instances[spare].cell, "x": round(x, 3), "y": round(y, 3)})
        for name, spare in sorted(self.register_spares.items()):
            x, y = self.places.of(("instance", spare))
            spares.append({"instance": spare, "kind": module.instances[spare].cell, "x": round(x, 3), "y": round(y, 3),
                           "register": name, "clock_net": self.clock_choices[name]["net"]})
        self.patch = {
            "design": module.name,
            "layout_netlist": os.path.basename(arguments.layout),
            "new_netlist": os.path.basename(arguments.new),
            "changed_endpoints": [{"endpoint": key, "rewired": self.rewired(key)} for key in self.changed],
            "new_nets": list(self.new_nets),
            "new_cells": [],
            "edits": self.edits,
            "released_tie_pins": self.released,
            "spares": spares,
            "rectified": [{"net": layout.net_names[pair["net"]], "driver": pair["driver"][0], "pin": pair["driver"][1],
                           "old_net": self.old_nets[pair["net"]], "function": self.new.net_names[pair["member"]],
                           "inverted": pair["inverted"], "endpoints": len(pair["mended"])}
                          for pair in self.rectifications],
            "reused_nets": [{"new": first, "layout": second, "inverted": inverted, "by": how}
                            for first, second, inverted, how in self.matches],
        }
        with open(arguments.patch, "w") as handle:
            json.dump(self.patch, handle, indent=1)
            handle.write("\n")
        header = f"// {os.path.basename(arguments.layout)} with the edits of {os.path.basename(arguments.patch)} (eco_patch.py)\n"
        write_verilog(module, self.library, arguments.netlist, header)

    def check_patched(self):
        """The patched netlist read back: every endpoint must now equal the new netlist's on the random
        and the aimed patterns."""
        module = read_verilog(self.arguments.netlist, self.library)
        design = Design(module, self.library, self.holds, "patched")
        renamed = {f"reg:{spare}": f"reg:{name}" for name, spare in self.register_spares.items()}
        back = {spare: name for name, spare in self.register_spares.items()}
        ends = design.endpoints(self.arguments.ignore_output)
        differing = []
        for values_of, mask, field in ((self.patterns.value, self.mask, "random"),
                                       (self.aimed_value_of, self.aimed_mask, "aimed")):
            values = design.simulate(lambda name: values_of(renamed.get(name, name)), mask)
            for key, (net, instance, pin, _) in ends.items():
                if instance in back:
                    new_key = f"{back[instance]}/{pin}"
                elif instance in self.spare_cells:
                    continue
                else:
                    new_key = key
                if new_key not in self.new_ends:
                    continue
                new_net = self.new_ends[new_key][0]
                if (net is None) != (new_net is None) or net is not None and values[net] != getattr(self.new, field)[new_net]:
                    differing.append(key)
        if differing:
            differing = sorted(set(differing))
            fail(f"the patched netlist still differs from the new netlist at {len(differing)} endpoints: {', '.join(differing[:8])}")
        self.patched_endpoints = len(ends)

    def spare_distance(self, spare):
        """Manhattan distance from a spare to the centroid of the other pins of its nets."""
        module = self.layout.module
        if not hasattr(self, "_members"):
            touched = {edit["to"] for edit in self.edits}
            members = {}
            for name in module.instance_order:
                for bits in module.instances[name].pins.values():
                    for bit in bits:
                        if bit in touched:
                            members.setdefault(bit, []).append(name)
            self._members = members
        points = []
        for bits in module.instances[spare].pins.values():
            for bit in bits:
                for name in self._members.get(bit, ()):
                    if name != spare and not self.is_tie(module.instances[name].cell):
                        points.append(self.places.of(("instance", name)))
        target = centroid(points)
        return distance(self.places.of(("instance", spare)), target) if target else 0.0

    def write_report(self):
        arguments = self.arguments
        outcomes = getattr(self, "outcomes", {})
        lines = ["Functional patch", "================", ""]
        lines.append(f"layout netlist: {arguments.layout}")
        lines.append(f"new netlist: {arguments.new}")
        lines.append(f"held inputs: {', '.join(f'{name}={value}' for name, value in sorted(self.holds.items())) or 'none'}")
        lines.append(f"spares left aside, with a pin that the wiring shuts in: {len(self.shut_spares)}")
        lines.append(f"patterns: {arguments.patterns} random (seed {arguments.seed}) and {self.aimed_count} aimed at "
                     f"{self.aimed_targets} rarely taken nets, of which {self.aimed_failed} were not reached")
        lines.append(f"nets proved equal across the netlists: {len(self.new_class)} of the new netlist's {len(self.new.net_names)}, "
                     f"proofs tried {self.proofs['tried']}, refuted {self.proofs['refuted']}, too large {self.proofs['open']}")
        lines.append("")
        lines.append("| endpoints | count |")
        lines.append("|---|---|")
        lines.append(f"| compared | {len(self.new_ends)} |")
        lines.append(f"| differ on a pattern | {outcomes.get('simulation', 0)} |")
        lines.append(f"| proved equal by classes | {outcomes.get('classes', 0)} |")
        lines.append(f"| proved equal over cut nets | {outcomes.get('cut proof', 0)} |")
        lines.append(f"| settled exhaustively on their inputs | {outcomes.get('exhaustive', 0)} |")
        lines.append(f"| proved equal over cut nets by a search | {outcomes.get('search', 0)} |")
        lines.append(f"| differ on a pattern found by a search | {len(self.confirmed)} |")
        what = "patched" if arguments.suspects == "patch" else "left to equivalence"
        lines.append(f"| differ over cut nets, no input pattern found ({what}) | {len(self.suspects)} |")
        lines.append(f"| left to equivalence, in all | {len(self.unresolved)} |")
        lines.append("")
        lines.append(f"new registers: {', '.join(self.new_registers) or 'none'}")
        lines.append(f"registers of the layout that the new netlist lacks: {', '.join(self.removed) or 'none'}")
        lines.append("")
        lines.append(f"Changed endpoints ({len(self.changed)})")
        lines.append("")
        for key in self.changed:
            lines.append(f"  {key}, rewired at {self.rewired(key)}")
        if self.unresolved:
            lines.append("")
            lines.append(f"Endpoints left to equivalence ({len(self.unresolved)})")
            lines.append("")
            lines += [f"  {key}" for key in self.unresolved[:40]]
            if len(self.unresolved) > 40:
                lines.append(f"  and {len(self.unresolved) - 40} more")
        lines.append("")
        lines.append(f"Reused nets of the layout ({len(self.matches)})")
        lines.append("")
        for first, second, inverted, how in self.matches:
            lines.append(f"  {second}{' inverted' if inverted else ''} for {first} ({how})")
        lines.append("")
        cells = sum(count for kind, count in self.mapped_counts.items() if not self.is_tie(kind))
        lines.append(f"Patch: {len(self.patch_operations)} gates of the new netlist, mapped to {cells} cells"
                     + (f" and checked {self.mapping_check}" if self.mapped is not None else ""))
        lines.append("")
        lines.append("| kind | cells | free spares before |")
        lines.append("|---|---|---|")
        counts = dict(self.mapped_counts)
        if self.new_registers:
            counts[arguments.flop_kind] = counts.get(arguments.flop_kind, 0) + len(self.new_registers)
        for kind in sorted(set(counts) | set(self.free_spares)):
            lines.append(f"| {kind} | {counts.get(kind, 0)} | {len(self.free_spares.get(kind, []))} |")
        lines.append("")
        if self.patch["spares"]:
            lines.append("| spare | kind | x (um) | y (um) | distance (um) |")
            lines.append("|---|---|---|---|---|")
            total = 0.0
            longest = 0.0
            for spare in self.patch["spares"]:
                far = self.spare_distance(spare["instance"])
                total += far
                longest = max(longest, far)
                lines.append(f"| {spare['instance']} | {spare['kind']} | {spare['x']:.1f} | {spare['y']:.1f} | {far:.1f} |")
            lines.append("")
            lines.append(f"Distance is from a spare to the centroid of the other pins of its nets: total {total:.1f} um, longest {longest:.1f} um.")
        if self.rectifications:
            lines.append("")
            lines.append(f"Rectified nets ({len(self.rectifications)}), tried {self.rectify_tested} forced functions")
            lines.append("")
            lines.append("| net | old driver, now on | new function | endpoints mended | patch input in place of |")
            lines.append("|---|---|---|---|---|")
            for pair in self.rectifications:
                function = ("~" if pair["inverted"] else "") + self.new.net_names[pair["member"]]
                absorbed = ", ".join(pair.get("absorbed", [])) or "none (the function is rebuilt)"
                lines.append(f"| {self.layout.net_names[pair['net']]} | {'/'.join(pair['driver'])}, {self.old_nets[pair['net']]} "
                             f"| {function} | {len(pair['mended'])} | {absorbed} |")
            lines.append("")
            lines.append("The old driver of a rectified net drives its own new net, which the patch reads where the "
                         "last column names nets, and the net keeps its loads and the tree below it.")
        if self.clock_choices:
            lines.append("")
            lines.append(f"| new register | spare | clock net | loads before | loads after | branch (um) | to data (um) | full leaves of the clock |")
            lines.append("|---|---|---|---|---|---|---|---|")
            for name, choice in self.clock_choices.items():
                lines.append(f"| {name} | {choice['spare']} | {choice['net']} | {choice['before']} | {choice['after']} "
                             f"| {choice['branch']:.1f} | {choice['data']:.1f} | {choice['full']} of {choice['leaves']} |")
        if self.tie_choices:
            lines.append("")
            lines.append("| pin | value | tie net | loads before | loads after |")
            lines.append("|---|---|---|---|---|")
            for instance, pin, value, net, before, after in self.tie_choices:
                lines.append(f"| {instance}/{pin} | {value} | {net} | {before} | {after} |")
        lines.append("")
        lines.append(f"Clock and tie nets take no load past the fanout limit of {self.max_fanout}.")
        gained = {}
        for edit in self.edits:
            net = self.layout.net_index.get(edit["to"])
            if net is None or self.library.cell(self.layout.module.instances[edit["instance"]].cell).pins.get(edit["pin"]) != "input":
                continue
            gained[net] = gained.get(net, 0) + 1
        over = sorted(f"{self.layout.net_names[net]} ({len(self.layout.loads[net])} to {len(self.layout.loads[net]) + count})"
                      for net, count in gained.items() if len(self.layout.loads[net]) + count > self.max_fanout)
        lines.append(f"Nets of the layout that take new loads: {len(gained)}, of which past the limit: {', '.join(over) or 'none'}.")
        lines.append(f"Edits {len(self.edits)}, new nets {len(self.new_nets)}, tie pins released {len(self.released)}.")
        lines += self.notes
        lines.append("")
        lines.append("| step | elapsed (s) |")
        lines.append("|---|---|")
        for label, elapsed in self.times:
            lines.append(f"| {label} | {elapsed:.1f} |")
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a metal-only ECO, bound onto spare cells")
    parser.add_argument("--layout", required=True, help="netlist of the released layout, with its spares")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, standard cells first")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, for the sizes of the cells")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--patch", help="patch JSON (OUT_DIR/patch.json)")
    parser.add_argument("--netlist", help="patched layout netlist (OUT_DIR/patched.v)")
    parser.add_argument("--report", help="report (OUT_DIR/report.txt)")
    parser.add_argument("--map-command", help="command that maps ECO_MAP_RTL onto ECO_MAP_CELLS into ECO_MAP_NETLIST")
    parser.add_argument("--hold", action="append", default=[], help="input held in functional mode, NAME=0 or NAME=1")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out, as patterns")
    parser.add_argument("--force", action="append", default=[], help="endpoint to patch although it compares equal")
    parser.add_argument("--suspects", choices=("patch", "leave"), default="leave",
                        help="endpoints refuted over cut nets without a pattern: patch them, or leave them to equivalence")
    parser.add_argument("--kinds", default="sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 "
                        "sg13g2_mux2_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_sdfrbpq_1")
    parser.add_argument("--flop-kind", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--exclude-spares", help="file of spares to leave aside, one name a line (pins the wiring shuts in)")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--aimed", type=int, default=8192, help="most patterns aimed at rarely taken nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", type=int, default=16, help="largest support that is checked exhaustively")
    parser.add_argument("--exhaustive-rare", type=int, default=20,
                        help="the same for a net that is rarely 1 or rarely 0, and for the cut nets of an endpoint")
    parser.add_argument("--cone-limit", type=int, default=4000, help="most gates in a cone proved over cut nets")
    parser.add_argument("--confirm-budget", type=int, default=20000,
                        help="most searches over the cut classes of open endpoints")
    parser.add_argument("--search-limit", type=int, default=200, help="most backtracks of one search")
    parser.add_argument("--max-cells", type=int, default=200)
    parser.add_argument("--max-fanout", type=int,
                        help="most loads of a clock or tie net that the patch joins (the Liberty's default_max_fanout)")
    parser.add_argument("--no-rectify", action="store_true",
                        help="rebuild each changed endpoint's cone, without looking for shared nets to rectify")
    parser.add_argument("--rectify-budget", type=int, default=4000,
                        help="most layout nets, and most forced functions, tried in the search for rectified nets")
    parser.add_argument("--clock-reach", type=float, default=100.0,
                        help="length in um of a new register's clock branch above which the report warns")
    arguments = parser.parse_args()
    arguments.kinds = arguments.kinds.split()
    if arguments.flop_kind not in arguments.kinds:
        arguments.kinds.append(arguments.flop_kind)
    arguments.patch = arguments.patch or os.path.join(arguments.out_dir, "patch.json")
    arguments.netlist = arguments.netlist or os.path.join(arguments.out_dir, "patched.v")
    arguments.report = arguments.report or os.path.join(arguments.out_dir, "report.txt")
    os.makedirs(arguments.out_dir, exist_ok=True)
    try:
        EcoPatch(arguments).run()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr)
        return 1
    print(f"eco_patch: patch in {arguments.patch}, report in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
