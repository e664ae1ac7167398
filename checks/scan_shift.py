#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys

CHAINS = 9
CORE_CHAINS = 8
CHAIN_CLOCK = ["core_clk"] * CORE_CHAINS + ["cfg_clk"]
EXTRA_BITS = 64
LIBERTY_CACHE_VERSION = 2


def fail(message):
    print(f"scan-shift: ERROR {message}", file=sys.stderr)
    sys.exit(2)


# LIBERTY
# Only the attributes that give a cell's logic are read: pins and their
# direction and function, ff and latch groups, clock gating, bus widths.

LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIB_VTS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128"]

LIB_LINE = re.compile(
    r"^\s*(cell|pin|pg_pin|bus|ff|latch|statetable|type|function|direction|next_state|clocked_on|"
    r"clear|preset|clear_preset_var1|clear_preset_var2|enable|data_in|bus_type|bit_from|bit_to|"
    r"clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|"
    r"clock_gate_test_pin|clock_gate_out_pin)\s*([(:])\s*(.*?)\s*$",
    re.M,
)


def liberty_files(flow_home):
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in LIB_VTS:
        for group in LIB_GROUPS:
            found = sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no TT Liberty for {group} {vt} under {nldm}")
            files.append(found[0])
    for macro in MACROS:
        path = os.path.join(nldm, f"{macro}.lib")
        if not os.path.exists(path):
            fail(f"no Liberty for macro {macro}: {path}")
        files.append(path)
    return files


def unquote(value):
    value = value.rstrip(";").strip()
    if value.endswith("{"):
        value = value[:-1].strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        value = value[1:-1]
    return value.strip()


def group_name(value):
    match = re.match(r"\(\s*([^)]*?)\s*\)", value)
    return match.group(1).strip().strip('"') if match else ""


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    cells = {}
    types = {}
    cell = None
    pin = None
    seq = None
    current_type = None
    for match in LIB_LINE.finditer(text):
        key, sep, rest = match.groups()
        if sep == "(":
            name = group_name("(" + rest)
            if key == "cell":
                cell = {"pins": {}, "pg": [], "ff": None, "latch": None, "icg": None, "statetable": False}
                cells[name] = cell
                pin = seq = current_type = None
            elif key == "pg_pin" and cell is not None:
                cell["pg"].append(name)
                pin = seq = None
            elif key in ("pin", "bus") and cell is not None:
                pin = {"bus": key == "bus"}
                cell["pins"][name] = pin
                seq = None
            elif key in ("ff", "latch") and cell is not None:
                variables = [v.strip() for v in name.split(",")]
                seq = {"vars": variables}
                cell[key] = seq
                pin = None
            elif key == "statetable" and cell is not None:
                cell["statetable"] = True
                pin = seq = None
            elif key == "type":
                current_type = {}
                types[name] = current_type
                pin = seq = None
            continue
        value = unquote(rest)
        if key in ("bit_from", "bit_to") and current_type is not None and cell is None:
            current_type[key] = int(value)
        elif key == "clock_gating_integrated_cell" and cell is not None:
            cell["icg"] = {"style": value}
        elif key.startswith("clock_gate_") and cell is not None and pin is not None:
            pin["role"] = key
        elif key in ("direction", "function", "bus_type") and pin is not None:
            pin[key] = value
        elif key in ("next_state", "clocked_on", "clear", "preset", "clear_preset_var1",
                     "clear_preset_var2", "enable", "data_in") and seq is not None:
            seq[key] = value
    for cell in cells.values():
        for pin in cell["pins"].values():
            if pin.get("bus"):
                bus_type = types.get(pin.get("bus_type", ""))
                if not bus_type or "bit_from" not in bus_type:
                    fail(f"bus {pin} without a width in {path}")
                pin["range"] = [bus_type["bit_from"], bus_type["bit_to"]]
    return cells


def load_liberty(flow_home, cache_path):
    files = liberty_files(flow_home)
    key = [LIBERTY_CACHE_VERSION] + [[path, os.path.getsize(path), int(os.path.getmtime(path))] for path in files]
    if cache_path and os.path.exists(cache_path):
        try:
            with open(cache_path) as handle:
                cached = json.load(handle)
            if cached.get("key") == key:
                return cached["cells"]
        except (OSError, ValueError):
            pass
    cells = {}
    for path in files:
        for name, cell in read_liberty(path).items():
            cells.setdefault(name, cell)
    if cache_path:
        with open(f"{cache_path}.{os.getpid()}", "w") as handle:
            json.dump({"key": key, "cells": cells}, handle)
        os.replace(f"{cache_path}.{os.getpid()}", cache_path)
    return cells


# BOOLEAN EXPRESSIONS
# Liberty precedence: ! and ' bind first, then ^, then * & or a space, then + |.

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expr(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = peek()
        index[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in {text!r}")
    return node


def to_verilog(node, rename=lambda name: name):
    kind = node[0]
    if kind == "var":
        return rename(node[1])
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"(~{to_verilog(node[1], rename)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1], rename)} {operator} {to_verilog(node[2], rename)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# CELL MODELS
# Flops update with non-blocking assignments and all logic is continuous, so a
# clock edge reaches every flop through the zero-delay clock tree before any
# flop output moves: no races between buffered clock branches.

def pin_lists(cell):
    inputs, outputs = [], []
    for name, pin in cell["pins"].items():
        direction = pin.get("direction")
        if direction == "input":
            inputs.append(name)
        elif direction in ("output", "inout"):
            outputs.append(name)
        elif direction in (None, "internal"):
            continue
        else:
            raise ValueError(f"pin {name} has direction {direction}")
    return sorted(inputs), sorted(outputs)


def declaration(direction, name, pin):
    if pin.get("range"):
        return f"  {direction} [{pin['range'][0]}:{pin['range'][1]}] {name};"
    return f"  {direction} {name};"


def model_macro(name, cell, supply=()):
    inputs, outputs = pin_lists(cell)
    lines = [f"// {name}: stub, outputs held at 0 (macros are not in scan chains)",
             f"module {name} ({', '.join(outputs + inputs + list(supply))});"]
    lines += [f"  input {pin};" for pin in supply]
    for pin in outputs:
        lines.append(declaration("output", pin, cell["pins"][pin]))
        lines.append(f"  assign {pin} = 0;")
    for pin in inputs:
        lines.append(declaration("input", pin, cell["pins"][pin]))
    lines.append("endmodule")
    return "\n".join(lines)


def model_cell(name, cell, supply=()):
    """Supply pins, where the netlist has them, become inputs that nothing reads (inout ports
    would make Icarus build switch networks, minutes of compile)."""
    inputs, outputs = pin_lists(cell)
    lines = [f"module {name} ({', '.join(outputs + inputs + list(supply))});"]
    lines += [f"  input {pin};" for pin in supply]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    rename = lambda var: var
    if cell.get("icg"):
        roles = {pin.get("role"): pin_name for pin_name, pin in cell["pins"].items() if pin.get("role")}
        if not cell["icg"]["style"].startswith("latch_posedge") or len(roles) != 4:
            raise ValueError(f"clock gate {name} of style {cell['icg']['style']}")
        clock = roles["clock_gate_clock_pin"]
        lines += [
            "  reg enabled;",
            f"  always @({clock} or {roles['clock_gate_enable_pin']} or {roles['clock_gate_test_pin']})",
            f"    if (!{clock}) enabled <= {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};",
            f"  assign {roles['clock_gate_out_pin']} = {clock} & enabled;",
            "endmodule",
        ]
        return "\n".join(lines)
    seq = cell.get("ff") or cell.get("latch")
    if seq:
        first, second = seq["vars"]
        lines += ["  reg state;", f"  wire {first} = state;", f"  wire {second} = ~state;"]
        if cell.get("ff"):
            lines.append(f"  wire clock = {to_verilog(parse_expr(seq['clocked_on']))};")
            events = ["posedge clock"]
            branches = []
            if "clear" in seq:
                lines.append(f"  wire clear = {to_verilog(parse_expr(seq['clear']))};")
                events.append("posedge clear")
            if "preset" in seq:
                lines.append(f"  wire preset = {to_verilog(parse_expr(seq['preset']))};")
                events.append("posedge preset")
            if "clear" in seq and "preset" in seq:
                both = {"L": "1'b0", "H": "1'b1", "N": "state", "T": "~state", "X": "1'bx"}[
                    seq.get("clear_preset_var1", "X")]
                branches.append(f"if (clear & preset) state <= {both};")
            if "clear" in seq:
                branches.append("if (clear) state <= 1'b0;")
            if "preset" in seq:
                branches.append("if (preset) state <= 1'b1;")
            branches.append(f"state <= {to_verilog(parse_expr(seq['next_state']))};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        else:
            lines.append(f"  wire enable = {to_verilog(parse_expr(seq['enable']))};")
            lines.append(f"  always @* if (enable) state <= {to_verilog(parse_expr(seq['data_in']))};")
    elif cell.get("statetable"):
        raise ValueError(f"cell {name} has a state table that is not a clock gate")
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise ValueError(f"output {name}/{pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_expr(function), rename)};")
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST
# A reader for the flat structural Verilog that OpenROAD writes.

NETLIST_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|"
    r"(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|"
    r"(?P<punct>[()\[\]{}.,;:=#])|(?P<other>.)",
    re.S,
)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}      # name -> (direction, range or None)
        self.wires = {}      # name -> range or None
        self.instances = {}  # name -> {"cell", "pins": {pin: [bits]}, "spans": {pin: (start, end)}}
        self.assigns = []    # (lhs bits, rhs bits)
        self.module = None
        self._parse()

    def _tokens(self):
        for match in NETLIST_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise ValueError(f"{self.path}: unexpected {match.group()!r} at offset {match.start()}")
            # An escaped name keeps its backslash: \a[0] is not bit 0 of a.
            yield kind, match.group(), match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        self.tokens = tokens
        position = 0

        def statement_end(start):
            index = start
            while tokens[index][1] != ";":
                index += 1
            return index

        while position < len(tokens):
            kind, value, _, _ = tokens[position]
            if value == "module":
                self.module = tokens[position + 1][1]
                position = statement_end(position) + 1
            elif value == "endmodule":
                position += 1
                if self.module:
                    # Only the first module is read; cell libraries are not expected here.
                    break
            elif value in ("input", "output", "inout", "wire"):
                end = statement_end(position)
                body = tokens[position + 1:end]
                bus = None
                if body and body[0][1] == "[":
                    bus = (int(body[1][1]), int(body[3][1]))
                    body = body[5:]
                for _, name, _, _ in body:
                    if name == ",":
                        continue
                    if value == "wire":
                        self.wires[name] = bus
                    else:
                        self.ports[name] = (value, bus)
                position = end + 1
            elif value == "assign":
                end = statement_end(position)
                equal = next(i for i in range(position, end) if tokens[i][1] == "=")
                lhs = self._bits(tokens[position + 1:equal])
                rhs = self._bits(tokens[equal + 1:end])
                if len(lhs) != len(rhs):
                    raise ValueError(f"{self.path}: assign widths differ at offset {tokens[position][2]}")
                self.assigns.append((lhs, rhs))
                position = end + 1
            elif kind in ("name", "escaped"):
                position = self._instance(tokens, position)
            else:
                raise ValueError(f"{self.path}: unexpected {value!r} at offset {tokens[position][2]}")

    def _instance(self, tokens, position):
        cell = tokens[position][1]
        index = position + 1
        if tokens[index][1] == "#":
            raise ValueError(f"{self.path}: parameterised instance of {cell}")
        name = tokens[index][1]
        index += 1
        if tokens[index][1] != "(":
            raise ValueError(f"{self.path}: expected ( after instance {name}")
        index += 1
        pins = {}
        spans = {}
        while tokens[index][1] != ")":
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != ".":
                raise ValueError(f"{self.path}: positional connection in instance {name}")
            pin = tokens[index + 1][1]
            if tokens[index + 2][1] != "(":
                raise ValueError(f"{self.path}: bad connection of {name}/{pin}")
            depth = 1
            start = index + 3
            index = start
            while depth:
                if tokens[index][1] == "(":
                    depth += 1
                elif tokens[index][1] == ")":
                    depth -= 1
                index += 1
            expression = tokens[start:index - 1]
            pins[pin] = self._bits(expression)
            if expression:
                spans[pin] = (expression[0][2], expression[-1][3])
            else:
                spans[pin] = (tokens[start - 1][3], tokens[start - 1][3])
        if tokens[index + 1][1] != ";":
            raise ValueError(f"{self.path}: expected ; after instance {name}")
        if name in self.instances:
            raise ValueError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins, "spans": spans}
        return index + 2

    def _range(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def _bits(self, expression):
        """Bits of a connection, most significant first; constants as '1'b0'-like keys."""
        bits = []
        index = 0
        values = [token[1] for token in expression]
        while index < len(values):
            value = values[index]
            if value in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d", value):
                match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", value)
                if not match:
                    raise ValueError(f"{self.path}: unsized constant {value}")
                width = int(match.group(1) or 32)
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
                digits = match.group(3).replace("_", "")
                if re.search(r"[xXzZ?]", digits):
                    bits += [f"const:x"] * width
                else:
                    number = int(digits, base)
                    bits += [f"const:{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                index += 1
                continue
            if index + 1 < len(values) and values[index + 1] == "[":
                high = int(values[index + 2])
                if values[index + 3] == ":":
                    low = int(values[index + 4])
                    index += 6
                else:
                    low = high
                    index += 4
                step = -1 if high >= low else 1
                bits += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                continue
            declared = self._range(value)
            if declared:
                high, low = declared
                step = -1 if high >= low else 1
                bits += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(value)
            index += 1
        return bits


# CONNECTIVITY

class Design:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.loads = {}    # net -> [(instance, pin)]
        self.driver = {}   # net -> (instance, pin) or ("port", name)
        self.port_loads = {}  # net -> [output port bits]
        self.unknown = {}
        self.physical = set()
        for name, (direction, bus) in netlist.ports.items():
            for bit in self._port_bits(name, bus):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.port_loads.setdefault(bit, []).append(bit)
        # Supply pins (write_verilog -include_pwr_gnd) carry no logic.
        supplies = {pin for cell in liberty.values() for pin in cell.get("pg", [])}
        self.supplies = {}  # cell -> supply pins connected somewhere
        for name, instance in netlist.instances.items():
            cell = liberty.get(instance["cell"])
            supply = {pin for pin in instance["pins"] if pin in supplies and (cell is None or pin not in cell["pins"])}
            if supply:
                self.supplies.setdefault(instance["cell"], set()).update(supply)
            if cell is None:
                if any(bits for pin, bits in instance["pins"].items() if pin not in supply):
                    self.unknown.setdefault(instance["cell"], name)
                else:
                    self.physical.add(instance["cell"])
                continue
            for pin, bits in instance["pins"].items():
                if pin in supply:
                    continue
                info = cell["pins"].get(pin)
                if info is None:
                    raise ValueError(f"instance {name}: cell {instance['cell']} has no pin {pin}")
                for bit in bits:
                    if info.get("direction") == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
                    else:
                        self.driver[bit] = (name, pin)
        # assign lhs = rhs acts as a buffer from rhs to lhs
        for lhs, rhs in netlist.assigns:
            for left, right in zip(lhs, rhs):
                self.loads.setdefault(right, []).append(("assign", left))
                self.driver.setdefault(left, ("assign", right))
        self.kinds = {}
        for cell_name in {instance["cell"] for instance in netlist.instances.values()}:
            cell = liberty.get(cell_name)
            if cell is not None:
                self.kinds[cell_name] = classify(cell_name, cell)

    @staticmethod
    def _port_bits(name, bus):
        if not bus:
            return [name]
        high, low = bus
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def reach(self, net):
        """Scan inputs and output ports reached from net through buffers and inverters.

        Returns [(scan flop, inversions mod 2)], [(output port bit, inversions mod 2)]."""
        scan_inputs, ports = [], []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_loads.get(current, []):
                ports.append((port, parity))
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    stack.append((pin, parity))
                    continue
                cell_name = self.netlist.instances[instance]["cell"]
                kind = self.kinds.get(cell_name, {})
                if kind.get("type") in ("buf", "inv"):
                    output = self.netlist.instances[instance]["pins"].get(kind["output"], [])
                    if output:
                        stack.append((output[0], parity ^ (kind["type"] == "inv")))
                elif kind.get("type") == "scan" and pin == kind["si"]:
                    scan_inputs.append((instance, parity))
        return scan_inputs, ports

    def clock_root(self, instance, pin):
        """Port that clocks instance/pin, through buffers, inverters and clock gates."""
        net = self.netlist.instances[instance]["pins"].get(pin, [None])[0]
        for _ in range(10000):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell_name = self.netlist.instances[driver[0]]["cell"]
            kind = self.kinds.get(cell_name, {})
            if kind.get("type") in ("buf", "inv"):
                net = self.netlist.instances[driver[0]]["pins"].get(kind["input"], [None])[0]
            elif kind.get("type") == "icg":
                net = self.netlist.instances[driver[0]]["pins"].get(kind["clock"], [None])[0]
            else:
                return f"{driver[0]}/{driver[1]}"
        return None


def classify(name, cell):
    inputs, outputs = pin_lists(cell)
    if cell.get("icg"):
        clock = [pin for pin, info in cell["pins"].items() if info.get("role") == "clock_gate_clock_pin"]
        return {"type": "icg", "clock": clock[0]}
    seq = cell.get("ff")
    if seq and "SI" in cell["pins"] and "SE" in cell["pins"] and len(outputs) == 1:
        # Polarity of a scan flop in shift: the output after a clock, for SI = 0 and 1, with SE = 1.
        ns = parse_expr(seq["next_state"])
        function = parse_expr(cell["pins"][outputs[0]]["function"])
        polarity = set()
        for si in (0, 1):
            for d in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({"SE": 1, "SI": si, "D": d})
                state = evaluate(ns, values)
                values[seq["vars"][0]] = state
                values[seq["vars"][1]] = 1 - state
                polarity.add(evaluate(function, values) ^ si)
        if len(polarity) != 1:
            raise ValueError(f"scan cell {name} does not shift SI with SE = 1")
        return {"type": "scan", "si": "SI", "output": outputs[0], "clock": seq["clocked_on"],
                "invert": polarity.pop()}
    if seq or cell.get("latch") or cell.get("statetable"):
        return {"type": "seq"}
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]].get("function")
        if function is not None:
            node = parse_expr(function)
            if evaluate(node, {inputs[0]: 0}) == 0 and evaluate(node, {inputs[0]: 1}) == 1:
                return {"type": "buf", "input": inputs[0], "output": outputs[0]}
            if evaluate(node, {inputs[0]: 0}) == 1 and evaluate(node, {inputs[0]: 1}) == 0:
                return {"type": "inv", "input": inputs[0], "output": outputs[0]}
    return {"type": "logic"}


# CHAIN TRACE

def trace_chains(design):
    instances = design.netlist.instances
    chains = []
    in_chain = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "parity": None, "problems": []}
        chains.append(chain)
        start = f"scan_in[{index}]"
        if design.driver.get(start) != ("port", start):
            chain["problems"].append(f"port {start} is missing")
            continue
        net, parity, source = start, 0, start
        while True:
            scan_inputs, ports = design.reach(net)
            own = [(port, p) for port, p in ports if port == f"scan_out[{index}]"]
            other = [port for port, _ in ports if port.startswith("scan_out[") and port != f"scan_out[{index}]"]
            if other:
                chain["problems"].append(f"{source} reaches {', '.join(other)}")
            if len(scan_inputs) > 1:
                names = ", ".join(name for name, _ in scan_inputs[:4])
                chain["problems"].append(f"{source} forks to {len(scan_inputs)} scan inputs ({names})")
                break
            if own and scan_inputs:
                chain["problems"].append(f"{source} reaches scan_out[{index}] and the scan input of {scan_inputs[0][0]}")
                break
            if own:
                chain["parity"] = parity ^ own[0][1]
                break
            if not scan_inputs:
                chain["problems"].append(
                    f"broken after stage {len(chain['flops'])}: {source} reaches no scan input and not scan_out[{index}]")
                break
            flop, hop = scan_inputs[0]
            if flop in in_chain:
                chain["problems"].append(f"{flop} already in chain {in_chain[flop]}")
                break
            in_chain[flop] = index
            chain["flops"].append(flop)
            kind = design.kinds[instances[flop]["cell"]]
            parity ^= hop ^ kind["invert"]
            output = instances[flop]["pins"].get(kind["output"], [])
            if not output:
                chain["problems"].append(f"{flop} output is not connected")
                break
            net, source = output[0], f"{flop}/{kind['output']}"
        # Clock domain of each stage
        wrong = []
        for flop in chain["flops"]:
            kind = design.kinds[instances[flop]["cell"]]
            clock_pin = kind["clock"].lstrip("!").strip()
            root = design.clock_root(flop, clock_pin)
            if root != CHAIN_CLOCK[index]:
                wrong.append(f"{flop} on {root}")
        if wrong:
            chain["problems"].append(f"{len(wrong)} stage(s) not on {CHAIN_CLOCK[index]}, first {wrong[0]}")
        chain["length"] = len(chain["flops"])
    scan_flops = [name for name, inst in instances.items()
                  if design.kinds.get(inst["cell"], {}).get("type") == "scan"]
    orphans = [name for name in scan_flops if name not in in_chain]
    return chains, scan_flops, orphans


# STEPS

def lfsr_bits(seed, count):
    """Bits of a 31-bit Fibonacci LFSR (x^31 + x^28 + 1), one per chain seed."""
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    liberty = load_liberty(args.flow_home, args.cache)
    try:
        netlist = Netlist(args.netlist)
    except ValueError as error:
        fail(f"cannot read netlist {args.netlist}: {error}")
    except IndexError:
        fail(f"cannot read netlist {args.netlist}: it ends inside a statement")
    if netlist.module != "cygnus_ser":
        fail(f"{args.netlist}: first module is {netlist.module}, not cygnus_ser")
    design = Design(netlist, liberty)
    if design.unknown:
        listed = ", ".join(f"{cell} ({name})" for cell, name in sorted(design.unknown.items()))
        fail(f"no Liberty model for connected cells: {listed}")

    # Models of the cells the netlist uses; physical-only cells get empty modules.
    used = sorted({instance["cell"] for instance in netlist.instances.values()})
    models = ["// Generated by checks/scan_shift.py from the kit's TT Liberty; do not edit.",
              "`timescale 1ns/1ps"]
    for name in used:
        supply = sorted(design.supplies.get(name, []))
        if name in design.physical:
            model = "\n".join([f"// {name}: physical only", f"module {name} ({', '.join(supply)});"]
                              + [f"  input {pin};" for pin in supply] + ["endmodule"])
        elif name in MACROS or any(pin.get("bus") for pin in liberty[name]["pins"].values()):
            model = model_macro(name, liberty[name], supply)
        else:
            try:
                model = model_cell(name, liberty[name], supply)
            except ValueError as error:
                fail(f"cannot model {name}: {error}")
        models.append(model)
    with open(os.path.join(args.work, "cells.v"), "w") as handle:
        handle.write("\n\n".join(models) + "\n")

    chains, scan_flops, orphans = trace_chains(design)
    longest = max([chain["length"] for chain in chains] + [1])
    cycles = max(longest, len(scan_flops) // CORE_CHAINS + 1) + EXTRA_BITS + 8
    patterns = [lfsr_bits(0x1234567 + 0x9E3779B * (index + 1), cycles) for index in range(CHAINS)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    summary = {
        "netlist": args.netlist,
        "cycles": cycles,
        "chains": [{key: chain[key] for key in ("index", "length", "parity", "problems")}
                   | {"first": chain["flops"][:1], "last": chain["flops"][-1:],
                      "middle": chain["flops"][len(chain["flops"]) // 2] if chain["flops"] else None}
                   for chain in chains],
        "scan_flops": len(scan_flops),
        "orphans": orphans,
        "instances": len(netlist.instances),
        "physical": sorted(design.physical),
    }
    with open(os.path.join(args.work, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.work, "chain_flops.txt"), "w") as handle:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{chain['index']} {position + 1} {flop}\n")
    print(cycles)


def check(args):
    with open(os.path.join(args.work, "chains.json")) as handle:
        summary = json.load(handle)
    with open(os.path.join(args.work, "pattern.mem")) as handle:
        pattern = [line.strip() for line in handle if line.strip()]
    observed = []
    if os.path.exists(os.path.join(args.work, "scan_out.mem")):
        with open(os.path.join(args.work, "scan_out.mem")) as handle:
            observed = [line.strip().lower() for line in handle if line.strip()]
    cycles = summary["cycles"]
    if args.flip is not None and observed:
        # Self-test of the comparison: one recorded bit of one chain inverted, the last one.
        row = observed[-1]
        position = CHAINS - 1 - args.flip
        observed[-1] = row[:position] + {"0": "1", "1": "0"}.get(row[position], "0") + row[position + 1:]
    failures = []
    if len(observed) != cycles:
        failures.append(f"bench recorded {len(observed)} of {cycles} shift cycles")

    def bit(rows, cycle, index):
        return rows[cycle][CHAINS - 1 - index]

    lengths = []   # traced length, None where the trace did not reach scan_out
    compared = 0
    for chain in summary["chains"]:
        index, length, parity = chain["index"], chain["length"], chain["parity"]
        name = f"chain {index} ({CHAIN_CLOCK[index]})"
        lengths.append(None if parity is None else length)
        for problem in chain["problems"]:
            failures.append(f"{name}: netlist trace: {problem}")
        if len(observed) != cycles:
            continue
        outputs = [bit(observed, cycle, index) for cycle in range(cycles)]
        inputs = [int(bit(pattern, cycle, index)) for cycle in range(cycles)]
        if parity is None:
            # No traced length: say at which delay, if any, the output follows the input.
            found = None
            for delay in range(0, cycles - EXTRA_BITS):
                for polarity in (0, 1):
                    if all(outputs[t] == str(inputs[t - delay] ^ polarity) for t in range(delay, cycles)):
                        found = (delay, polarity)
                        break
                if found:
                    break
            if found:
                failures.append(f"{name}: simulation: scan_out[{index}] follows scan_in[{index}] "
                                f"{found[0]} cycles later")
            else:
                unknown = sum(value not in ("0", "1") for value in outputs[-EXTRA_BITS:])
                failures.append(f"{name}: simulation: scan_out[{index}] follows scan_in[{index}] at no delay "
                                f"({unknown} of its last {EXTRA_BITS} values X or Z)")
            continue
        compared += cycles - length
        unknown = [t for t in range(length, cycles) if outputs[t] not in ("0", "1")]
        if unknown:
            failures.append(f"{name}: simulation: scan_out[{index}] is {outputs[unknown[0]].upper()} at shift cycle "
                            f"{unknown[0]} after the chain of {length} was filled ({len(unknown)} such cycles)")
            continue
        wrong = [t for t in range(length, cycles) if outputs[t] != str(inputs[t - length] ^ parity)]
        if wrong:
            failures.append(f"{name}: simulation: scan_out[{index}] differs from scan_in[{index}] delayed by "
                            f"{length} (polarity {'inverted' if parity else 'true'}) at shift cycle {wrong[0]}, "
                            f"{len(wrong)} of {cycles - length} compared bits")
    core = [length for length in lengths[:CORE_CHAINS] if length is not None]
    if core and max(core) - min(core) > 1:
        failures.append(f"core_clk chains differ in length by more than one: {' '.join(map(str, core))}")
    if summary["orphans"]:
        failures.append(f"{len(summary['orphans'])} scan flop(s) in no chain, first {summary['orphans'][0]}")
    for failure in failures:
        print(f"scan-shift: {failure}")
    tail = f"{summary['scan_flops']} scan flops, {cycles} shift cycles, {compared} bits compared"
    if args.seconds:
        tail += f", {args.seconds} s"
    text = ["broken" if length is None else str(length) for length in lengths]
    lengths_text = f"lengths {' '.join(text[:CORE_CHAINS])} (core_clk) {text[CORE_CHAINS]} (cfg_clk)"
    if failures:
        print(f"scan-shift: FAIL {len(failures)} problem(s); {lengths_text}; {tail}; netlist {summary['netlist']}")
        return 1
    inverted = " ".join(str(chain["index"]) for chain in summary["chains"] if chain["parity"])
    print(f"scan-shift: PASS {CHAINS} chains, {lengths_text}, scan_out inverted on {inverted or 'none'}; "
          f"{tail}; netlist {summary['netlist']}")
    return 0


def corrupt(args):
    """Damage one chain of a copy of the netlist; prints what was done."""
    liberty = load_liberty(args.flow_home, args.cache)
    netlist = Netlist(args.netlist)
    design = Design(netlist, liberty)
    chains, _, _ = trace_chains(design)
    chain = chains[args.chain]
    if len(chain["flops"]) < 8 or chain["problems"]:
        fail(f"chain {args.chain} cannot be corrupted: {chain['problems'] or 'too short'}")
    flop = chain["flops"][len(chain["flops"]) // 2]
    instance = netlist.instances[flop]
    if args.case == "si":
        # SI of a stage in the middle of the chain moves to that flop's own D net.
        pin, new = "SI", instance["pins"].get("D", [None])[0]
        if new is None or new.startswith("const:"):
            fail(f"{flop} has no D net to move SI to")
        # An escaped name ends at white space.
        text_new = new + " " if new.startswith("\\") else new
    elif args.case == "se":
        # SE of a stage in the middle of the chain tied low: that flop captures D while shifting.
        pin, new, text_new = "SE", "1'b0", "1'b0"
    else:
        fail(f"unknown corruption {args.case}")
    start, end = instance["spans"][pin]
    old = netlist.text[start:end]
    text = netlist.text[:start] + text_new + netlist.text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: {flop}/{pin} moved from {old.strip()} to {text_new.strip()} "
          f"(stage {len(chain['flops']) // 2 + 1} of {len(chain['flops'])})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    flow_home = os.environ.get("FLOW_HOME", "")
    for name in ("prepare", "corrupt"):
        step = sub.add_parser(name)
        step.add_argument("--netlist", required=True)
        step.add_argument("--flow-home", default=flow_home)
        step.add_argument("--cache", default=None, help="file caching what is read from Liberty")
        if name == "prepare":
            step.add_argument("--work", required=True)
        else:
            step.add_argument("--out", required=True)
            step.add_argument("--chain", type=int, default=3)
            step.add_argument("--case", choices=["si", "se"], default="si")
    step = sub.add_parser("check")
    step.add_argument("--work", required=True)
    step.add_argument("--seconds", default=None)
    step.add_argument("--flip", type=int, default=None, help="invert the last recorded bit of this chain")
    args = parser.parse_args()
    if args.step in ("prepare", "corrupt") and not args.flow_home:
        fail("FLOW_HOME is not set")
    if args.step == "prepare":
        prepare(args)
    elif args.step == "corrupt":
        corrupt(args)
    else:
        sys.exit(check(args))


if __name__ == "__main__":
    main()
