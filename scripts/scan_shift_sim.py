#!/usr/bin/env python3
# Scan shift simulation

import itertools
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CHAINS = 8
PCLK_CHAINS = {0}
# The RTL names the first flop of every synchronizer stage1_q inside a
# u_sync* or u_reset_sync* instance, and the stitcher keys on the same names.
SYNC_FIRST_STAGE = re.compile(r"u_(reset_)?sync[^/]*/stage1_q")
MARGIN = 128
# Flop outputs change 0.1 ns after the clock, and every other cell has no
# delay, so that a scan link cannot overtake a clock behind buffers or gates.
Q_DELAY = "0.1"
SIM_TIMEOUT = 1800
JUDGED_FAIL = 3


class CheckError(Exception):
    pass


def say(tool, message):
    print(f"{tool}: {message}", flush=True)


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckError(f"{name} not found on PATH")
    return path


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} not found")
    return path


def kit_path():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    return Path(flow_home) / "platforms" / "ihp-sg13g2"


# Liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"Liberty: cannot read text at offset {position}")
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            tokens.append(("s", quoted[1:-1].replace("\\\n", "")))
        elif punctuation is not None:
            tokens.append(("p", punctuation))
        elif word is not None:
            tokens.append(("w", word))
    if position != len(text):
        raise CheckError(f"Liberty: cannot read text at offset {position}")
    return tokens


def read_liberty_file(path):
    tokens = liberty_tokens(Path(path).read_text())
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, value = tokens[index]
        if (kind, value) == ("p", "}"):
            stack.pop()
            if not stack:
                raise CheckError(f"Liberty {path}: unbalanced braces")
            index += 1
            continue
        if (kind, value) == ("p", ";"):
            index += 1
            continue
        if kind == "p" or index + 1 >= count:
            raise CheckError(f"Liberty {path}: unexpected '{value}'")
        following = tokens[index + 1]
        if following == ("p", ":"):
            # Stop at the next statement as well as at ';', since the SRAM
            # views leave out some semicolons.
            end = index + 3
            while end + 1 < count and tokens[end][0] != "p" and tokens[end + 1] not in (("p", ":"), ("p", "(")):
                end += 1
            stack[-1].attrs[value] = " ".join(token[1] for token in tokens[index + 2:end])
            index = end
        elif following == ("p", "("):
            end = index + 2
            args = []
            while end < count and tokens[end] != ("p", ")"):
                if tokens[end][0] != "p":
                    args.append(tokens[end][1])
                end += 1
            end += 1
            if end < count and tokens[end] == ("p", "{"):
                group = Group(value, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].attrs.setdefault(value, args)
            index = end
        else:
            raise CheckError(f"Liberty {path}: cannot read statement at '{value}'")
    if len(stack) != 1:
        raise CheckError(f"Liberty {path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, group, bus_types):
        self.name = group.args[0]
        self.pins = {}
        self.bus_range = {}
        self.functions = {}
        self.internal = {}
        self.clock_pin = None
        for pin in group.find("pin"):
            self.add_pin(pin, pin.args[0])
        for bus in group.find("bus"):
            name = bus.args[0]
            if bus.attrs.get("bus_type") not in bus_types:
                raise CheckError(f"Liberty: bus {self.name}/{name} has no known bus_type")
            self.bus_range[name] = bus_types[bus.attrs["bus_type"]]
            self.add_pin(bus, name)
        self.ff = group.find("ff")
        self.latch = group.find("latch")
        self.statetable = group.find("statetable")
        self.clock_gate = group.attrs.get("clock_gating_integrated_cell")
        self.scan_in = None
        for test_cell in group.find("test_cell"):
            for pin in test_cell.find("pin"):
                if pin.attrs.get("signal_type") == "test_scan_in":
                    self.scan_in = pin.args[0]
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]
        self.sequential = bool(self.ff or self.latch or self.statetable)
        self.scan_flop = bool(self.ff) and self.scan_in is not None
        if self.ff:
            clocked_on = self.ff[0].attrs.get("clocked_on", "").strip('"')
            self.clock_pin = clocked_on if clocked_on in self.pins else None
        self.follower = None
        if not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1 \
                and self.outputs[0] in self.functions:
            function = parse_expression(self.functions[self.outputs[0]])
            if function == ("var", self.inputs[0]):
                self.follower = False
            elif function == ("not", ("var", self.inputs[0])):
                self.follower = True

    def add_pin(self, group, name):
        direction = group.attrs.get("direction", "").strip('"')
        if direction == "internal":
            self.internal[name] = group.attrs.get("internal_node", name).strip('"')
            return
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"Liberty: pin {self.name}/{name} has direction '{direction}'")
        self.pins[name] = direction
        if group.attrs.get("clock_gate_clock_pin") == "true":
            self.clock_pin = name
        for attribute in ("function", "state_function"):
            if attribute in group.attrs:
                self.functions[name] = group.attrs[attribute].strip('"')

    def pin_bits(self, pin):
        if pin not in self.bus_range:
            return [pin]
        high, low = self.bus_range[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]


def read_library(paths):
    cells = {}
    for path in paths:
        root = read_liberty_file(need_file(path, "Liberty file"))
        for library in root.find("library"):
            bus_types = {}
            for bus_type in library.find("type"):
                try:
                    bus_types[bus_type.args[0]] = (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
                except (KeyError, ValueError):
                    raise CheckError(f"Liberty {path}: type {bus_type.args[0]} has no bit range")
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group, bus_types)
    return cells


def library_for(netlist):
    kit = kit_path()
    paths = [kit / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    for cell_name in sorted({instance.cell for instance in netlist.instances}):
        if not cell_name.startswith("sg13g2_"):
            macro = kit / "lib" / f"{cell_name}_typ_1p20V_25C.lib"
            if macro.is_file():
                paths.append(macro)
    return read_library(paths)


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read Liberty expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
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
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty expression '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read Liberty expression '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot read Liberty expression '{text}'")
    return tree


def expression_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                expression_inputs(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return names.get(tree[1], tree[1])
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


# Cell models

def udp_rows(inputs, outcome):
    # Give a row only where every binary completion of the x inputs agrees,
    # so that the primitive is as exact as four-state values allow.
    rows = []
    for combination in itertools.product("01x", repeat=len(inputs)):
        unknown = [index for index, value in enumerate(combination) if value == "x"]
        results = set()
        for filling in itertools.product((0, 1), repeat=len(unknown)):
            values = [0 if value == "0" else 1 for value in combination]
            for index, bit in zip(unknown, filling):
                values[index] = bit
            results.add(outcome(values))
            if len(results) > 1:
                break
        result = results.pop()
        if not results and result in (0, 1):
            rows.append((combination, result))
    return rows


def combinational_udp(name, tree):
    inputs = expression_inputs(tree)
    if not inputs:
        return None, []
    rows = udp_rows(inputs, lambda values: evaluate(tree, dict(zip(inputs, values))))
    text = [f"primitive {name} (y, {', '.join(inputs)});", "  output y;",
            f"  input {', '.join(inputs)};", "  table"]
    text += [f"    {' '.join(levels)} : {result};" for levels, result in rows]
    text += ["  endtable", "endprimitive", ""]
    return "\n".join(text), inputs


def statetable_udp(name, cell):
    table = cell.statetable[0]
    inputs = table.args[0].split()
    outputs = table.args[1].split()
    if len(outputs) != 1:
        raise CheckError(f"{cell.name}: statetable with {len(outputs)} outputs")
    rows = []
    for row in table.attrs.get("table", "").replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise CheckError(f"{cell.name}: cannot read statetable row '{row.strip()}'")
        if any(value not in ("L", "H", "-") for value in fields[0] + fields[1]) \
                or fields[2][0] not in ("L", "H", "N", "X", "-"):
            raise CheckError(f"{cell.name}: statetable row '{row.strip()}' has unsupported values")
        rows.append((fields[0], fields[1][0], fields[2][0]))

    def next_state(values):
        *levels, state = values
        for pattern, current, result in rows:
            if all(p == "-" or (p == "H") == bool(v) for p, v in zip(pattern, levels)) \
                    and (current == "-" or (current == "H") == bool(state)):
                return {"L": 0, "H": 1, "N": state}.get(result, "x")
        return "x"

    lines = [f"primitive {name} (q, {', '.join(inputs)});", "  output q;", "  reg q;",
             f"  input {', '.join(inputs)};", "  table"]
    for (*levels, state), result in udp_rows(inputs + ["state"], next_state):
        lines.append(f"    {' '.join(levels)} : {state} : {result};")
    lines += ["  endtable", "endprimitive", ""]
    return "\n".join(lines), inputs


def flop_block(cell, udp_prefix, primitives):
    ff = cell.ff[0]
    if len(ff.args) != 2:
        raise CheckError(f"{cell.name}: ff group without two state names")
    state, inverse = ff.args
    lines = [f"  reg {state};", "  reg last_clock;"]
    signals = {}
    for attribute in ("clocked_on", "next_state", "clear", "preset"):
        if attribute not in ff.attrs:
            continue
        tree = parse_expression(ff.attrs[attribute].strip('"'))
        udp_name = f"{udp_prefix}_{attribute}"
        udp, inputs = combinational_udp(udp_name, tree)
        lines.append(f"  wire {attribute};")
        if udp:
            primitives.append(udp)
            lines.append(f"  {udp_name} ({attribute}, {', '.join(inputs)});")
        else:
            lines.append(f"  assign {attribute} = 1'b{evaluate(tree, {})};")
        signals[attribute] = attribute
    if "clocked_on" not in signals or "next_state" not in signals:
        raise CheckError(f"{cell.name}: ff group without clocked_on and next_state")
    events = " or ".join(["clocked_on"] + [name for name in ("clear", "preset") if name in signals])
    lines.append(f"  always @({events}) begin")
    overrides = []
    if "clear" in signals and "preset" in signals:
        overrides.append(f"(clear === 1'b1 && preset === 1'b1) {state} = 1'bx;")
    if "clear" in signals:
        overrides.append(f"(clear === 1'b1) {state} = 1'b0;")
    if "preset" in signals:
        overrides.append(f"(preset === 1'b1) {state} = 1'b1;")
    for number, override in enumerate(overrides):
        lines.append(f"    {'else if' if number else 'if'} {override}")
    lines.append("    else begin" if overrides else "    begin")
    lines += [
        f"      if (last_clock === 1'b0 && clocked_on === 1'b1) {state} = next_state;",
        "      else if ((last_clock === 1'b0 && clocked_on === 1'bx) || (last_clock === 1'bx && clocked_on === 1'b1))",
        f"        if ({state} !== next_state) {state} = 1'bx;",
    ]
    if "clear" in signals:
        lines.append(f"      if (clear === 1'bx && {state} !== 1'b0) {state} = 1'bx;")
    if "preset" in signals:
        lines.append(f"      if (preset === 1'bx && {state} !== 1'b1) {state} = 1'bx;")
    lines += ["    end", "    last_clock = clocked_on;", "  end"]
    names = {state: state, inverse: f"(~{state})"}
    for pin in cell.outputs:
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}: output {pin} has no function")
        expression = verilog_expression(parse_expression(cell.functions[pin]), names)
        lines.append(f"  assign #({Q_DELAY}) {pin} = {expression};")
    return lines


def cell_model(cell, primitives):
    prefix = f"gila_{cell.name}"
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});" if ports else f"module {cell.name};"]
    for pin in ports:
        width = ""
        if pin in cell.bus_range:
            width = f"[{cell.bus_range[pin][0]}:{cell.bus_range[pin][1]}] "
        lines.append(f"  {cell.pins[pin]} {width}{pin};")
    if cell.latch:
        raise CheckError(f"{cell.name}: latch cells have no model here")
    if cell.ff:
        lines += flop_block(cell, prefix, primitives)
    else:
        for node in cell.internal.values():
            if not cell.statetable:
                raise CheckError(f"{cell.name}: internal node {node} without a statetable")
            udp, inputs = statetable_udp(f"{prefix}_{node}", cell)
            primitives.append(udp)
            lines.append(f"  wire {node};")
            lines.append(f"  {prefix}_{node} ({node}, {', '.join(inputs)});")
        for pin in cell.outputs:
            if pin not in cell.functions:
                width = len(cell.pin_bits(pin))
                lines.append(f"  assign {pin} = {{{width}{{1'bx}}}};")
                continue
            tree = parse_expression(cell.functions[pin])
            udp, inputs = combinational_udp(f"{prefix}_{pin}", tree)
            if udp:
                primitives.append(udp)
                lines.append(f"  {prefix}_{pin} ({pin}, {', '.join(inputs)});")
            else:
                lines.append(f"  assign {pin} = 1'b{evaluate(tree, {})};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(netlist, library, path):
    primitives = []
    modules = []
    for name in sorted({instance.cell for instance in netlist.instances}):
        modules.append(cell_model(library[name], primitives))
    Path(path).write_text("`timescale 1ns/1ps\n\n" + "\n".join(primitives) + "\n" + "\n".join(modules))
    return len(modules)


# Netlist reading

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;:.=#])",
    re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.instances = []
        self.aliases = {}
        self.read()

    def canonical(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            self.aliases[net], net = root, self.aliases.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.canonical(first), self.canonical(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.aliases[first] = second

    def read(self):
        text = self.path.read_text()
        tokens = []
        position = 0
        for match in NETLIST_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastindex:
                tokens.append(match.group(match.lastindex))
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{self.path}:{line}: cannot read netlist text")
        self.tokens = tokens
        self.index = 0
        modules = 0
        while self.index < len(tokens):
            if self.take() != "module":
                raise CheckError(f"{self.path}: text outside a module near '{tokens[self.index - 1]}'")
            modules += 1
            self.top = self.take()
            self.skip_to(";")
            self.read_module()
        if modules != 1:
            raise CheckError(f"{self.path}: {modules} modules, expected one flat module")
        del self.tokens

    def take(self):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of netlist")
        self.index += 1
        return self.tokens[self.index - 1]

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            raise CheckError(f"{self.path}: expected '{token}', found '{found}'")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name(self, token):
        if token.startswith("\\"):
            token = token[1:]
            return token if SIMPLE_NAME.match(token) else "\\" + token
        return token

    def read_range(self):
        self.expect("[")
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_module(self):
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = self.read_range() if self.peek() == "[" else None
                while True:
                    name = self.name(self.take())
                    if width:
                        self.vectors[name] = width
                    if keyword != "wire":
                        self.ports[name] = keyword
                        self.port_bits[name] = self.bits(name, *width) if width else [name]
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                while True:
                    left = self.expression()
                    self.expect("=")
                    right = self.expression()
                    if len(left) != len(right):
                        raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                    for target, source in zip(left, right):
                        self.join(target, source)
                    if self.take() == ";":
                        break
            else:
                self.read_instance(keyword)

    def read_instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on instance of {cell}")
        instance = Instance(cell, self.name(self.take()))
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append(instance)

    def expression(self):
        token = self.take()
        if token == "{":
            if re.match(r"\d+$", self.peek() or "") and self.tokens[self.index + 1] == "{":
                count = int(self.take())
                self.expect("{")
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            return bits
        if "'" in token:
            size, value = token.split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "").lower()
            if base != "b":
                if any(digit in "xz?" for digit in digits):
                    raise CheckError(f"{self.path}: constant {token} is not binary")
                digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if re.match(r"\d+$", token):
            raise CheckError(f"{self.path}: unsized constant {token}")
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            return self.bits(name, high, low)
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [name]


class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        missing = sorted({instance.cell for instance in netlist.instances} - set(library))
        if missing:
            raise CheckError(f"no Liberty cell for {', '.join(missing)}")
        for instance in netlist.instances:
            cell = library[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin}")
                pin_bits = cell.pin_bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise CheckError(f"{instance.name}/{pin}: {len(bits)} bits on a {len(pin_bits)}-bit pin")
                for pin_bit, net in zip(pin_bits, bits):
                    net = netlist.canonical(net)
                    self.pin_net[(instance.name, pin_bit)] = net
                    side = self.drivers if cell.pins[pin] == "output" else self.loads
                    side.setdefault(net, []).append((instance, pin_bit))
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits[port]:
                net = netlist.canonical(bit)
                side = self.drivers if direction == "input" else self.loads
                side.setdefault(net, []).append((None, bit))

    def cell(self, instance):
        return self.library[instance.cell]

    def net(self, instance, pin):
        return self.pin_net.get((instance.name, pin))

    def source(self, net, through_gates=False):
        # Walk back through buffers, inverters and, if asked, clock gates
        inverted = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                return net, None, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return net, None, inverted
            instance, pin = drivers[0]
            if instance is None:
                return pin, None, inverted
            cell = self.cell(instance)
            if cell.follower is not None:
                inverted ^= cell.follower
                net = self.net(instance, cell.inputs[0])
            elif through_gates and cell.clock_gate and cell.clock_pin:
                net = self.net(instance, cell.clock_pin)
            else:
                return net, instance, inverted
        return net, None, inverted

    def stops(self, starts):
        # Follow scan nets forward through buffers and inverters
        found = []
        stack = list(starts)
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, inverted))
                    continue
                cell = self.cell(instance)
                if cell.follower is not None:
                    output = self.net(instance, cell.outputs[0])
                    if output:
                        stack.append((output, inverted ^ cell.follower))
                elif self.scan_enable_gate(instance, cell, pin):
                    output = self.net(instance, cell.outputs[0])
                    if output:
                        stack.append((output, inverted))
                elif cell.scan_flop and pin == cell.scan_in:
                    found.append((instance, pin, inverted))
        return found

    def scan_enable_gate(self, instance, cell, pin):
        # An AND gate whose other input is scan_en passes the chain in shift
        if cell.sequential or len(cell.inputs) != 2 or len(cell.outputs) != 1:
            return False
        function = parse_expression(cell.functions.get(cell.outputs[0], ""))
        if function != ("and", ("var", cell.inputs[0]), ("var", cell.inputs[1])):
            return False
        other = [name for name in cell.inputs if name != pin]
        root, driver, inverted = self.source(self.net(instance, other[0]))
        return driver is None and root == "scan_en" and not inverted


# Chain tracing

def clock_domain(graph, instance):
    cell = graph.cell(instance)
    root, driver, inverted = graph.source(graph.net(instance, cell.clock_pin), through_gates=True)
    if driver is None and root in ("clk", "pclk") and not inverted:
        return root
    return f"{'inverted ' if inverted else ''}{driver.name if driver else root}"


def spare_flop(graph, instance):
    # A spare register drives nothing and its scan input is held by a tie cell
    cell = graph.cell(instance)
    for output in cell.outputs:
        net = graph.net(instance, output)
        if net and graph.loads.get(net):
            return False
    root, driver, _ = graph.source(graph.net(instance, cell.scan_in))
    if driver is None:
        return bool(root) and root.startswith("1'b")
    tie = graph.cell(driver)
    return not tie.inputs and len(tie.outputs) == 1 and tie.functions.get(tie.outputs[0]) in ("0", "1")


def trace_chains(graph):
    flops = [instance for instance in graph.netlist.instances if graph.cell(instance).scan_flop]
    plain = [instance.name for instance in graph.netlist.instances
             if graph.cell(instance).sequential and not graph.cell(instance).scan_flop
             and not graph.cell(instance).clock_gate]
    domains = {instance.name: clock_domain(graph, instance) for instance in flops}
    owner = {}
    chains = []
    for chain in range(CHAINS):
        result = {"chain": chain, "flops": [], "inverted": False, "complete": False, "problems": []}
        chains.append(result)
        start = f"scan_in[{chain}]"
        if start not in graph.netlist.port_bits.get("scan_in", []):
            result["problems"].append(f"no port {start}")
            continue
        starts = [(graph.netlist.canonical(start), False)]
        while True:
            stops = graph.stops(starts)
            if len(stops) != 1:
                last = result["flops"][-1].name if result["flops"] else start
                what = "reaches no scan input or scan_out" if not stops else \
                    "forks to " + ", ".join(stop[0].name if stop[0] else stop[1] for stop in stops[:3])
                result["problems"].append(f"stops after {len(result['flops'])} flops: {last} {what}")
                break
            instance, pin, inverted = stops[0]
            if instance is None:
                result["inverted"] = inverted
                result["complete"] = pin == f"scan_out[{chain}]"
                if not result["complete"]:
                    result["problems"].append(f"ends on {pin}")
                break
            if instance.name in owner:
                result["problems"].append(f"enters {instance.name}, already on chain {owner[instance.name]}")
                break
            owner[instance.name] = chain
            result["flops"].append(instance)

            # Continue from Q, or from QN with one more inversion
            cell = graph.cell(instance)
            starts = []
            for output in cell.outputs:
                function = cell.functions.get(output, "").replace(" ", "")
                net = graph.net(instance, output)
                if net and function in ("IQ", "IQN"):
                    starts.append((net, inverted ^ (function == "IQN")))
        wanted = "pclk" if chain in PCLK_CHAINS else "clk"
        wrong = [flop.name for flop in result["flops"] if domains[flop.name] != wanted]
        if wrong:
            result["problems"].append(f"{len(wrong)} flops not on {wanted}, first {wrong[0]} on {domains[wrong[0]]}")
        if result["flops"] and SYNC_FIRST_STAGE.search(result["flops"][-1].name):
            result["problems"].append(f"ends on a synchronizer first stage {result['flops'][-1].name}")
    spares = [instance.name for instance in flops if instance.name not in owner and spare_flop(graph, instance)]
    orphans = [instance.name for instance in flops if instance.name not in owner and instance.name not in spares]
    return chains, orphans, spares, plain, len(flops)


# Base comparison

def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_added(text):
    # An entry may name the expected neighbours on the base chain as
    # register:previous:next (scan_in[n] or scan_out[n] at a chain end). A bare
    # name only requires neighbours that were adjacent in the base, which a
    # register joined cleanly at another place of the chain also satisfies.
    added = {}
    for entry in text.split():
        fields = entry.split(":")
        if len(fields) not in (1, 3) or not all(fields):
            raise CheckError(f"ADDED entry '{entry}' is neither register nor register:previous:next")
        if fields[0] in added:
            raise CheckError(f"ADDED names {fields[0]} twice")
        added[fields[0]] = tuple(fields[1:]) or None
    if not added:
        raise CheckError("ADDED names no register")
    return added


def chain_names(chain):
    return [plain_name(flop.name) for flop in chain["flops"]]


def neighbours(names, index, number, skip=()):
    before = [name for name in names[:index] if name not in skip]
    after = [name for name in names[index + 1:] if name not in skip]
    return (before[-1] if before else f"scan_in[{number}]", after[0] if after else f"scan_out[{number}]")


def compare_with_base(tool, base_chains, chains, added):
    failures = []
    owner = {name: chain["chain"] for chain in chains for name in chain_names(chain)}
    base_owner = {name: chain["chain"] for chain in base_chains for name in chain_names(chain)}

    # Place every added register
    for register, expected in added.items():
        if register in base_owner:
            failures.append(f"{register} is already on chain {base_owner[register]} in the base")
            continue
        if register not in owner:
            failures.append(f"{register} is on no chain")
            continue
        number = owner[register]
        names = chain_names(chains[number])
        found = neighbours(names, names.index(register), number, added)
        say(tool, f"{register} is on chain {number} between {found[0]} and {found[1]}"
                  + ("" if expected else ", no place given"))
        if expected and found != expected:
            failures.append(f"{register} sits between {found[0]} and {found[1]}, "
                            f"expected {expected[0]} and {expected[1]}")
        previous, following = expected or (found[0], found[1])
        base_names = chain_names(base_chains[number])
        if previous == f"scan_in[{number}]":
            base_following = base_names[0] if base_names else f"scan_out[{number}]"
        elif previous in base_names:
            base_following = neighbours(base_names, base_names.index(previous), number)[1]
        else:
            base_following = None
        if base_following != following:
            failures.append(f"{previous} is not followed by {following} on base chain {number}")

    # Compare every chain with its base
    for base, chain in zip(base_chains, chains):
        number = chain["chain"]
        base_names = chain_names(base)
        names = chain_names(chain)
        joined = [name for name in names if name in added]
        rest = [name for name in names if name not in added]
        say(tool, f"chain {number}: base {len(base_names)} flops, now {len(names)}"
                  + (f", joined by {', '.join(joined)}" if joined else ""))
        if base["problems"] or not base["complete"]:
            failures.append(f"base chain {number} is not whole: {'; '.join(base['problems']) or 'incomplete'}")
        if base["inverted"] != chain["inverted"]:
            failures.append(f"chain {number} changed its inversion")
        if rest != base_names:
            if len(rest) != len(base_names):
                failures.append(f"chain {number} has {len(rest)} of its other flops, the base has {len(base_names)}")
            else:
                index = next(i for i, (a, b) in enumerate(zip(rest, base_names)) if a != b)
                failures.append(f"chain {number} differs from the base at flop {index}: {rest[index]}, "
                                f"base {base_names[index]}")
    grown = sum(1 for base, chain in zip(base_chains, chains) if len(chain["flops"]) > len(base["flops"]))
    if not grown:
        failures.append("no chain grew")
    return failures


# Simulation

def run(command, log, tool, timeout=SIM_TIMEOUT):
    try:
        with open(log, "w") as output:
            completed = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{tool} could not start: {error}")
    if completed.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{tool} exited with {completed.returncode}, see {log}: " + " | ".join(tail))
    return Path(log).read_text()


def compile_and_run(tool, netlist, library, testbench, top, out_dir, plusargs):
    models = out_dir / "cells.v"
    count = write_models(netlist, library, models)
    say(tool, f"wrote models of {count} cell types to {models}")
    image = out_dir / f"{top}.vvp"
    if image.exists():
        image.unlink()
    say(tool, "compiling with iverilog")
    started = time.time()
    run(["iverilog", "-g2012", "-o", str(image), "-s", top, str(testbench), str(models), str(netlist.path)],
        out_dir / "iverilog.log", "iverilog")
    say(tool, f"compiled in {time.time() - started:.0f} s")
    say(tool, "simulating with vvp")
    started = time.time()
    process = subprocess.Popen(["vvp", "-n", str(image)] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(SIM_TIMEOUT, process.kill)
    watchdog.start()
    lines = []
    with open(out_dir / "vvp.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("progress"):
                say(tool, line.split(" ", 1)[1].strip())
    process.wait()
    if not watchdog.is_alive():
        raise CheckError(f"vvp timed out after {SIM_TIMEOUT} s")
    watchdog.cancel()
    if process.returncode != 0:
        raise CheckError(f"vvp exited with {process.returncode}, see {out_dir / 'vvp.log'}")
    say(tool, f"simulated in {time.time() - started:.0f} s")
    return lines


def read_samples(lines, cycles):
    samples = {}
    for line in lines:
        if line.startswith("sample "):
            fields = line.split()
            if len(fields) != 4 or not re.match(r"[01xz]{8}$", fields[2]) or not re.match(r"[01xz]{8}$", fields[3]):
                raise CheckError(f"cannot read simulation line '{line}'")
            samples[int(fields[1])] = (fields[2][::-1], fields[3][::-1])
    if sorted(samples) != list(range(cycles + 1)):
        raise CheckError(f"simulation gave {len(samples)} samples, expected {cycles + 1}")
    return samples


def compare(samples, chain, length, inverted, cycles):
    sent = [samples[cycle][1][chain] for cycle in range(cycles + 1)]
    seen = [samples[cycle][0][chain] for cycle in range(cycles + 1)]
    flip = {"0": "1", "1": "0"}

    def matches(lag, invert):
        wrong = 0
        for cycle in range(lag, cycles + 1):
            expected = flip[sent[cycle - lag]] if invert else sent[cycle - lag]
            wrong += seen[cycle] != expected
        return cycles + 1 - lag, wrong

    if length is not None:
        compared, wrong = matches(length, inverted)
        if compared > 0 and wrong == 0:
            return True, f"{compared} bits out as sent"
        unknown = sum(value not in "01" for value in seen[length:])
        verdict = f"{wrong} of {compared} bits wrong, {unknown} unknown"
    else:
        verdict = "length unknown"
    for lag in range(0, cycles - 15):
        for invert in (False, True):
            if matches(lag, invert)[1] == 0:
                return False, f"{verdict}; the pattern{' inverted' if invert else ''} appears after {lag} cycles"
    return False, f"{verdict}; the pattern never appears"


def main():
    tool = "scan_shift_sim"
    started = time.time()
    try:
        netlist_path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("NETLIST")
        if not netlist_path:
            raise CheckError("give the netlist as NETLIST=... or as the first argument")
        out_dir = Path(os.environ.get("OUT", "build/scan_shift_sim")).resolve()
        out_dir.mkdir(parents=True, exist_ok=True)
        testbench = need_file(SCRIPTS / "scan_shift_sim.sv", "testbench")
        need_file(netlist_path, "netlist")
        need_tool("iverilog")
        need_tool("vvp")

        say(tool, f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        if netlist.top != "gila_hdr":
            raise CheckError(f"top module is {netlist.top}, not gila_hdr")
        library = library_for(netlist)
        graph = Graph(netlist, library)
        say(tool, f"{len(netlist.instances)} instances of {len({i.cell for i in netlist.instances})} cell types")

        # Trace the chains
        chains, orphans, spares, plain, flop_count = trace_chains(graph)
        failures = []
        if plain:
            failures.append(f"{len(plain)} registers are not scan flops, first {plain[0]}")
        if orphans:
            failures.append(f"{len(orphans)} scan flops on no chain, first {', '.join(orphans[:3])}")
        for chain in chains:
            flops = chain["flops"]
            say(tool, f"chain {chain['chain']} traced: {len(flops)} flops, "
                      f"{'inverted' if chain['inverted'] else 'not inverted'}, "
                      f"last {flops[-1].name if flops else 'none'}"
                      + "".join(f"; {problem}" for problem in chain["problems"]))
        say(tool, f"{flop_count} scan flops, {sum(len(c['flops']) for c in chains)} on chains, "
                  f"{len(spares)} spare flops on none (outputs unread, scan input tied)")

        # Compare the chains with the base netlist
        base_path = os.environ.get("BASE_NETLIST")
        if base_path:
            added = read_added(os.environ.get("ADDED", ""))
            need_file(base_path, "base netlist")
            say(tool, f"reading the base {base_path}")
            base_netlist = Netlist(base_path)
            base_library = library if {i.cell for i in base_netlist.instances} <= set(library) \
                else library_for(base_netlist)
            base_chains, _, base_spares, _, base_count = trace_chains(Graph(base_netlist, base_library))
            say(tool, f"base: {base_count} scan flops, {sum(len(c['flops']) for c in base_chains)} on chains, "
                      f"{len(base_spares)} spare flops on none")
            comparison = compare_with_base(tool, base_chains, chains, added)
            for failure in comparison:
                say(tool, f"base comparison: {failure}")
            say(tool, f"base comparison: {'FAIL' if comparison else 'PASS'}, "
                      f"{len(added)} registers expected to join, {len(comparison)} problems")
            failures += comparison

        # Shift a random pattern through every chain
        cycles = max(len(chain["flops"]) for chain in chains) + MARGIN
        seed = int(os.environ.get("SEED", "1"))
        say(tool, f"shifting {cycles} cycles at 50 ns on clk and pclk, seed {seed}")
        lines = compile_and_run(tool, netlist, library, testbench, "scan_shift_sim", out_dir,
                                [f"+cycles={cycles}", f"+seed={seed}"])
        if not any(line.startswith("done") for line in lines):
            raise CheckError("simulation ended without its done line")
        samples = read_samples(lines, cycles)
        for chain in chains:
            length = len(chain["flops"]) if chain["complete"] else None
            ok, detail = compare(samples, chain["chain"], length, chain["inverted"], cycles)
            shown = length if length is not None else "?"
            say(tool, f"chain {chain['chain']}: length {shown}, {'PASS' if ok else 'FAIL'} ({detail})")
            failures += [f"chain {chain['chain']}: {problem}" for problem in chain["problems"]]
            if not ok:
                failures.append(f"chain {chain['chain']}: shift {detail}")
    except CheckError as error:
        say(tool, f"FAIL: {error}")
        return 1
    elapsed = time.time() - started
    if failures:
        for failure in failures:
            say(tool, f"failed: {failure}")
        say(tool, f"FAIL: {len(failures)} failed, {elapsed:.0f} s")
        return JUDGED_FAIL
    say(tool, f"PASS: {CHAINS} chains, {flop_count} scan flops, each shifted exactly, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
