#!/usr/bin/env python3
"""Functional ECO cone extraction"""

import argparse
import gzip
import hashlib
import itertools
import operator
import os
import random
import re
import subprocess
import tempfile
import time

BASE_PATTERNS = 32768
PATTERNS = BASE_PATTERNS
BLOCK = 512
MASK = (1 << PATTERNS) - 1
# A net must show this many ones and zeros before it is matched by its
# signature, so that nearly constant nets are copied rather than guessed
RELIABLE = 24
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")


def register_name(instance):
    """Register name without the suffix of the synthesized cell type"""
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def log(message):
    print(f"eco_cone: {message}", flush=True)


# ---------------------------------------------------------------- Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.gate = False
        self.buses = set()

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.state:
            return "flop"
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "block"


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in source:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth + 1
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        pin_depth = depth + 1
                        if kind == "bus":
                            cell.buses.add(name)
                    elif kind == "ff" and cell is not None:
                        cell.state = [part.strip() for part in name.split(",")]
                    elif kind in ("latch", "statetable") and cell is not None:
                        cell.gate = cell.gate or kind == "statetable"
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if key == "direction" and pin is not None:
                            cell.pins[pin] = value.strip()
                        elif key == "function" and pin is not None:
                            cell.functions[pin] = value.strip()
                        elif key == "next_state":
                            cell.next_state = value.strip()
                        elif key == "clock_gating_integrated_cell":
                            cell.gate = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """Liberty expression to a Python function of a dict of pin values"""
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()']|\S", text)
    code = []
    names = []
    for index, word in enumerate(words):
        if word == "!":
            code.append("~")
        elif word == "*":
            code.append("&")
        elif word == "+":
            code.append("|")
        elif word in "^()":
            code.append(word)
        elif word == "1":
            code.append("MASK")
        elif word == "0":
            code.append("0")
        elif word == "'":
            raise ValueError(f"postfix negation in {text!r}")
        else:
            if word not in names:
                names.append(word)
            code.append(f"v[{word!r}]")
            following = words[index + 1] if index + 1 < len(words) else ""
            if following and (following[0].isalpha() or following in "(!"):
                code.append("&")
    # Python binds & ahead of ^, unlike Liberty, so a bare mix is refused
    if "^" in text and re.search(r"\^[^()]*[*+]|[*+][^()]*\^", text):
        raise ValueError(f"unbracketed XOR in {text!r}")
    expression = " ".join(code)
    function = eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})
    return function, names


# ---------------------------------------------------------------- Verilog

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        start = text.index("module")
        end = text.index("endmodule")
        statements = text[start:end].split(";")
        self.module = statements[0].split()[1].split("(")[0]
        declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
        for statement in statements[1:]:
            if not statement.strip():
                continue
            match = declaration.match(statement)
            if match:
                kind, high, low, names = match.groups()
                if kind == "wire":
                    continue
                for name in names.replace(",", " ").split():
                    name = name.lstrip("\\")
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            words = statement.split()
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=")
                self.assigns.append((self.bits(left)[0], self.bits(right)[0]))
                continue
            match = instance.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read {statement.strip()[:80]!r}")
            cell, name, body = match.groups()
            pins = {}
            for pin, connection in re.findall(r"\.\s*([\w\\\[\]]+)\s*\(\s*((?:\{[^}]*\}|[^()])*)\)", body):
                bits = self.bits(connection)
                if bits:
                    pins[pin] = bits
            if pins:
                self.instances[name.lstrip("\\")] = (cell, pins)

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in text[1:-1].split(","):
                bits += self.bits(part)
            return bits
        match = re.fullmatch(r"(\S+?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name.lstrip(chr(92))}[{bit}]" for bit in range(high, low + step, step)]
        match = re.fullmatch(r"\d+'[bB]([01]+)", text)
        if match:
            return [f"const{bit}" for bit in match.group(1)]
        return [text.lstrip("\\").strip()]

    def connect(self):
        """Drivers and loads of each net, with bus pins split into bits"""
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.instance_pins = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name, None)
            elif kind == "output":
                self.loads.setdefault(name, []).append(("port", name, None))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right, None)
            self.loads.setdefault(right, []).append(("assign", left, None))
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                raise ValueError(f"{self.path}: no Liberty for {cell_name} ({name})")
            for pin, bits in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ValueError(f"{self.path}: {cell_name} has no pin {pin}")
                bus = len(bits) > 1 or pin in cell.buses
                for position, net in enumerate(bits):
                    bit_pin = f"{pin}[{len(bits) - 1 - position}]" if bus else pin
                    self.pin_net[(name, bit_pin)] = net
                    self.instance_pins.setdefault(name, []).append((bit_pin, direction, net))
                    if direction == "output":
                        self.driver[net] = ("cell", name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, bit_pin))

    def startpoint(self, net):
        """Startpoint key of a net driven by a port, register, gate or block"""
        kind, name, pin = self.driver.get(net, (None, None, None))
        if kind == "port":
            return f"port:{name}"
        if kind == "cell":
            cell = self.cells[self.instances[name][0]]
            if cell.kind == "flop":
                return f"flop:{name}"
            if cell.kind in ("gate", "block"):
                return f"{cell.kind}:{name}/{pin}" if cell.kind == "block" else f"{cell.kind}:{name}"
        return None


# ---------------------------------------------------------------- simulation

class Values:
    """Random values of the startpoints, shared by both netlists

    The patterns come in blocks, and in each block every startpoint draws
    its own odds of a one, so that wide AND and OR terms switch too."""

    ODDS = (1, 2, 4, 8, 8, 12, 14, 15)

    def __init__(self, seed, held):
        self.seed = seed
        self.held = held
        self.values = {}

    def get(self, key):
        if key not in self.values:
            if key in self.held:
                self.values[key] = MASK if self.held[key] else 0
            else:
                digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
                draw = random.Random(digest)
                value = 0
                for block in range(PATTERNS // BLOCK):
                    odds = draw.choice(self.ODDS)
                    bits = 0
                    for position in range(4):
                        word = draw.getrandbits(BLOCK)
                        if odds >> position & 1:
                            bits |= word
                        else:
                            bits &= word
                    value |= bits << (block * BLOCK)
                self.values[key] = value
        return self.values[key]


class Focused:
    """Patterns near those on which the two designs differ

    Each such pattern is repeated with a few startpoints flipped, so that
    the logic that the change reaches switches far more often than under
    plain random patterns."""

    def __init__(self, base, positions, seed, held):
        self.base = base
        self.pick = operator.itemgetter(*positions) if len(positions) > 1 else (lambda bits: (bits[positions[0]],))
        self.width = PATTERNS
        self.seed = seed
        self.held = held
        self.values = {}

    def get(self, key):
        if key not in self.values:
            if key in self.held:
                self.values[key] = (1 << self.width) - 1 if self.held[key] else 0
            else:
                bits = format(self.base.get(key), f"0{self.width}b")[::-1]
                picked = "".join(self.pick(bits))
                tiled = (picked * (self.width // len(picked) + 1))[:self.width]
                draw = random.Random(hashlib.sha256(f"{self.seed}:{key}".encode()).digest())
                noise = draw.getrandbits(self.width)
                for _ in range(3):
                    noise &= draw.getrandbits(self.width)
                self.values[key] = int(tiled[::-1], 2) ^ noise
        return self.values[key]


class Joined:
    """Two pattern sets side by side"""

    def __init__(self, first, second, width):
        self.first = first
        self.second = second
        self.width = width

    def get(self, key):
        return self.first.get(key) | (self.second.get(key) << self.width)


def set_patterns(count):
    global PATTERNS, MASK
    PATTERNS = count
    MASK = (1 << count) - 1


def focused_patterns(seed, held, layout, patched):
    """Random patterns, and as many again near those that tell the designs apart"""
    set_patterns(BASE_PATTERNS)
    plain = Values(seed, held)
    layout_ends = endpoints(layout, simulate(layout, plain))
    patched_ends = endpoints(patched, simulate(patched, plain))
    difference = 0
    for key in set(layout_ends) & set(patched_ends):
        difference |= layout_ends[key][1] ^ patched_ends[key][1]
    bits = format(difference, f"0{PATTERNS}b")[::-1]
    positions = [index for index, bit in enumerate(bits) if bit == "1"] or list(range(PATTERNS))
    log(f"patterns {seed}: the designs differ on {len(positions)} of {PATTERNS}")
    joined = Joined(plain, Focused(plain, positions, f"{seed}-near", held), PATTERNS)
    set_patterns(2 * BASE_PATTERNS)
    return joined


def flop_polarity(cell):
    """True if the first state variable holds D, False if it holds !D"""
    function, names = compile_function(cell.next_state)
    values = {name: 0 for name in names}
    values["D"] = MASK
    return function(values) == MASK


def simulate(netlist, values, override=None):
    cells = netlist.cells
    nets = {"const0": 0, "const1": MASK}
    compiled = {}

    def function_of(cell, pin):
        key = (cell.name, pin)
        if key not in compiled:
            compiled[key] = compile_function(cell.functions[pin])
        return compiled[key]

    # Startpoints
    for net, (kind, name, pin) in netlist.driver.items():
        if kind == "port":
            nets[net] = values.get(f"port:{name}")
        elif kind == "cell":
            cell = cells[netlist.instances[name][0]]
            if cell.kind == "flop":
                true_value = values.get(f"flop:{register_name(name)}")
                first, second = cell.state
                state = {first: true_value, second: ~true_value & MASK}
                if not flop_polarity(cell):
                    state = {first: ~true_value & MASK, second: true_value}
                function, _ = function_of(cell, pin)
                nets[net] = function(state)
            elif cell.kind == "gate":
                nets[net] = values.get(f"gate:{name}")
            elif cell.kind == "block":
                nets[net] = values.get(f"block:{name}/{pin}")

    # Logic in order of its inputs
    pending = {}
    ready = []
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.kind != "logic":
            continue
        inputs = [netlist.pin_net[(name, pin)] for pin in cell.pins if cell.pins[pin] != "output" and (name, pin) in netlist.pin_net]
        waiting = sum(1 for net in inputs if net not in nets)
        pending[name] = waiting
        if waiting == 0:
            ready.append(name)
    for left, right in netlist.assigns:
        pending[("assign", left)] = 0 if right in nets else 1
        if right in nets:
            ready.append(("assign", left))
    evaluated = 0
    while ready:
        name = ready.pop()
        if isinstance(name, tuple):
            outputs = [(name[1], lambda right=netlist.driver[name[1]][1]: nets[right])]
        else:
            cell = cells[netlist.instances[name][0]]
            inputs = {pin: nets.get(netlist.pin_net.get((name, pin)), 0) for pin in cell.pins if cell.pins[pin] != "output"}
            outputs = []
            for pin in cell.functions:
                net = netlist.pin_net.get((name, pin))
                if net is not None:
                    function, _ = function_of(cell, pin)
                    outputs.append((net, lambda function=function: function(inputs)))
        for net, compute in outputs:
            nets[net] = compute() if override is None else override(net, compute())
            for kind, load, pin in netlist.loads.get(net, []):
                key = load if kind == "cell" else ("assign", load) if kind == "assign" else None
                if key in pending:
                    pending[key] -= 1
                    if pending[key] == 0:
                        ready.append(key)
        evaluated += 1
    stuck = [name for name, waiting in pending.items() if waiting > 0]
    if stuck:
        raise ValueError(f"{netlist.path}: {len(stuck)} gates never evaluated (a loop or an undriven net), such as {stuck[:3]}")
    return nets


def endpoints(netlist, nets):
    """Signature of each endpoint: register data, gate enables, block inputs and output ports"""
    found = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = netlist.cells[cell_name]
        if cell.kind == "flop":
            found[f"flop:{register_name(name)}"] = (name, nets.get(netlist.pin_net.get((name, "D")), 0))
        elif cell.kind == "gate":
            found[f"gate:{name}"] = ("ENA", nets.get(netlist.pin_net.get((name, "ENA")), 0))
        elif cell.kind == "block":
            for pin, direction, net in netlist.instance_pins[name]:
                # Clock and scan pins are no data endpoints
                if direction == "input" and not pin.startswith(("clk", "core_clk", "fab_clk", "scan_in")):
                    found[f"block:{name}/{pin}"] = (pin, nets.get(net, 0))
    for name, kind in netlist.ports.items():
        if kind == "output" and not name.startswith("scan_out"):
            found[f"port:{name}"] = (None, nets.get(name, 0))
    return found


def reliable(value):
    ones = bin(value).count("1")
    return RELIABLE <= ones <= PATTERNS - RELIABLE


# ---------------------------------------------------------------- patch

class Patch:
    def __init__(self, layout, patched, layout_nets, patched_nets, prefix, redriven=(), banned=()):
        self.layout = layout
        self.banned = banned
        self.reused = {}
        self.patched = patched
        self.layout_nets = layout_nets
        self.patched_nets = patched_nets
        self.prefix = prefix
        self.edits = []
        self.cells = []
        self.resolved = {}
        self.copied = {}
        self.new_flops = {}
        self.layout_registers = {}
        for name, (cell_name, _) in layout.instances.items():
            if layout.cells[cell_name].kind == "flop":
                self.layout_registers[register_name(name)] = name
        self.by_value = {}
        # A net driven anew keeps its old driver, so it carries no new
        # function, and nets behind one would close a loop through new logic
        behind = fanout_cone(layout, redriven)
        for net, value in layout_nets.items():
            handle = self.layout_handle(net)
            if handle is None or not reliable(value) or net in behind:
                continue
            previous = self.by_value.get(value)
            if previous is None or (previous[1] and not self.is_buffered(net)):
                self.by_value[value] = (handle, self.is_buffered(net), net)

    def is_buffered(self, net):
        kind, name, _ = self.layout.driver.get(net, (None, None, None))
        return kind == "cell" and BUFFER.match(self.layout.instances[name][0]) is not None

    def layout_handle(self, net):
        kind, name, pin = self.layout.driver.get(net, (None, None, None))
        if kind == "port":
            return f"port {name}"
        if kind == "cell":
            cell = self.layout.cells[self.layout.instances[name][0]]
            if cell.kind in ("logic", "flop", "block"):
                return f"pin {{{name}}} {pin}"
        return None

    def resolve(self, net):
        """Layout net or new net that carries the patched netlist's net"""
        if net in self.resolved:
            return self.resolved[net]
        value = self.patched_nets.get(net)
        start = self.patched.startpoint(net)
        handle = None
        if start is not None:
            kind, name = start.split(":", 1)
            if kind == "port":
                handle = f"port {name}"
            elif kind == "flop":
                pin = self.patched.driver[net][2]
                instance = self.layout_registers.get(register_name(name))
                if instance is not None:
                    layout_net = self.layout.pin_net.get((instance, pin))
                    if layout_net is None:
                        raise ValueError(f"register {instance} has no pin {pin} in the layout")
                    handle = self.layout_handle(layout_net)
                else:
                    handle = self.add_flop(name, pin)
            elif kind == "block":
                instance, pin = name.split("/", 1)
                layout_net = self.layout.pin_net.get((instance, pin))
                if layout_net is None:
                    raise ValueError(f"block pin {name} is not connected in the layout")
                handle = self.layout_handle(layout_net)
            elif kind == "gate":
                raise ValueError(f"a changed cone reaches the gated clock of {name}")
        elif value is not None and value in self.by_value and net not in self.banned:
            handle, _, layout_net = self.by_value[value]
            self.reused[net] = layout_net
        if handle is None:
            handle = self.copy_driver(net)
        self.resolved[net] = handle
        return handle

    def add_flop(self, instance, pin):
        cell_name, _ = self.patched.instances[instance]
        base, _, flavor = cell_name.partition("_ASAP7_75t_")
        if base not in SCAN_FLOP:
            raise ValueError(f"new register {instance} is a {cell_name}, which has no scan twin")
        if pin != "QN":
            raise ValueError(f"new register {instance} is read on {pin}")
        if instance not in self.new_flops:
            net = f"{self.prefix}_q{len(self.new_flops)}"
            master = f"{SCAN_FLOP[base]}_ASAP7_75t_{flavor}"
            self.new_flops[instance] = net
            self.cells.append((instance, master))
            self.edits.append(("net", net, None, None))
            self.edits.append(("flop", instance, master, self.clock_source(instance)))
            self.edits.append(("drive", instance, "QN", net))
        return f"net {self.new_flops[instance]}"

    def clock_source(self, instance):
        """Port or clock gate behind a register's clock pin, through buffers"""
        net = self.patched.pin_net[(instance, "CLK")]
        for _ in range(64):
            kind, name, pin = self.patched.driver.get(net, (None, None, None))
            if kind == "port":
                return f"port {name}"
            if kind == "cell":
                cell = self.patched.cells[self.patched.instances[name][0]]
                if cell.kind == "gate":
                    return f"gate {{{name}}}"
                if BUFFER.match(cell.name):
                    net = self.patched.pin_net[(name, "A")]
                    continue
            break
        raise ValueError(f"no clock source found for {instance}")

    def copy_driver(self, net):
        kind, name, pin = self.patched.driver.get(net, (None, None, None))
        if kind == "assign":
            return self.resolve(name)
        if kind != "cell":
            raise ValueError(f"net {net} of the patched netlist has no driver")
        cell_name, _ = self.patched.instances[name]
        cell = self.patched.cells[cell_name]
        if cell.kind != "logic":
            raise ValueError(f"cannot copy {name} ({cell_name})")
        if name not in self.copied:
            copy = f"{self.prefix}_g{len(self.copied)}"
            self.copied[name] = copy
            self.cells.append((copy, cell_name))
            self.edits.append(("cell", copy, cell_name, name))
            for output in cell.functions:
                if (name, output) in self.patched.pin_net:
                    new_net = f"{self.prefix}_n{len(self.copied) - 1}_{output}"
                    self.edits.append(("net", new_net, None, None))
                    self.edits.append(("drive", copy, output, new_net))
                    self.resolved[self.patched.pin_net[(name, output)]] = f"net {new_net}"
            for input_pin, direction in cell.pins.items():
                if direction == "output" or (name, input_pin) not in self.patched.pin_net:
                    continue
                source = self.resolve(self.patched.pin_net[(name, input_pin)])
                self.edits.append(("connect", copy, input_pin, source))
        return self.resolved[net]

    def lines(self):
        text = []
        for kind, name, pin, handle in self.edits:
            if kind == "net":
                text.append(f"net {name}")
            elif kind == "cell":
                text.append(f"cell {name} {pin} {{{handle}}}")
            elif kind == "flop":
                text.append(f"flop {{{name}}} {pin} {{{handle}}}")
            elif kind == "drive":
                text.append(f"drive {{{name}}} {pin} {handle}")
            elif kind == "port":
                text.append(f"port {{{name}}} {{{handle}}}")
            else:
                text.append(f"{kind} {{{name}}} {pin} {{{handle}}}")
        return text


def unloaded_cells(lines):
    """New gates of a written patch whose outputs reach no load, with the
    gates that feed only them"""
    cells = []
    outputs = {}
    users = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"cell (\S+) ", line)
        if match:
            cells.append(match[1])
            continue
        match = re.match(r"drive \{(.+?)\} \S+ (\S+)$", line)
        if match:
            outputs.setdefault(match[1], []).append(match[2])
            continue
        match = re.match(r"(?:connect|endpoint) \{(.+?)\} \S+ \{net (\S+)\}$", line) or \
            re.match(r"port \{(.+?)\} \{net (\S+)\}$", line)
        if match:
            users.setdefault(match[2], set()).add(match[1])
        elif not re.match(r"(net|flop|connect|endpoint|port) ", line):
            raise ValueError(f"unparsed patch line: {line}")
    dead = set()
    while True:
        more = [cell for cell in cells if cell not in dead
                and all(not (users.get(net, set()) - dead) for net in outputs.get(cell, []))]
        if not more:
            return [cell for cell in cells if cell in dead]
        dead |= set(more)


def chain_input(netlist, instance, pin):
    """First pin of the buffer chain that serves an endpoint alone

    Hold buffers in front of a register or macro pin stay where they are,
    and the new logic drives the chain."""
    for _ in range(32):
        net = netlist.pin_net[(instance, pin)]
        kind, driver, _ = netlist.driver.get(net, (None, None, None))
        if kind != "cell" or len(netlist.loads.get(net, [])) != 1 or not BUFFER.match(netlist.instances[driver][0]):
            break
        instance, pin = driver, "A"
    return instance, pin


def fanin_cone(netlist, nets):
    """Nets that the given nets depend on through logic"""
    found = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        kind, name, _ = netlist.driver.get(net, (None, None, None))
        inputs = []
        if kind == "assign":
            inputs = [name]
        elif kind == "cell":
            cell = netlist.cells[netlist.instances[name][0]]
            if cell.kind == "logic":
                inputs = [netlist.pin_net[(name, pin)] for pin, direction in cell.pins.items()
                          if direction != "output" and (name, pin) in netlist.pin_net]
        for input_net in inputs:
            if input_net not in found:
                found.add(input_net)
                queue.append(input_net)
    return found


def fanout_cone(netlist, nets):
    """Nets that depend on the given nets through logic"""
    found = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        for kind, name, pin in netlist.loads.get(net, []):
            outputs = []
            if kind == "assign":
                outputs = [name]
            elif kind == "cell" and netlist.cells[netlist.instances[name][0]].kind == "logic":
                outputs = [netlist.pin_net[(name, output)] for output in netlist.cells[netlist.instances[name][0]].functions
                           if (name, output) in netlist.pin_net]
            for output in outputs:
                if output not in found:
                    found.add(output)
                    queue.append(output)
    return found


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_\[\].$:/]", "_", text)


def endpoint_nets(netlist):
    """Net of each endpoint, keyed as by endpoints()"""
    found = {}
    for name, (cell_name, _) in netlist.instances.items():
        cell = netlist.cells[cell_name]
        if cell.kind == "flop":
            found[f"flop:{register_name(name)}"] = netlist.pin_net.get((name, "D"))
        elif cell.kind == "gate":
            found[f"gate:{name}"] = netlist.pin_net.get((name, "ENA"))
        elif cell.kind == "block":
            for pin, direction, net in netlist.instance_pins[name]:
                if direction == "input" and not pin.startswith(("clk", "core_clk", "fab_clk", "scan_in")):
                    found[f"block:{name}/{pin}"] = net
    for name, kind in netlist.ports.items():
        if kind == "output" and not name.startswith("scan_out"):
            found[f"port:{name}"] = name
    return found


def write_blif(netlist, path, inputs, outputs, held):
    """Logic between the startpoints and the given nets as a BLIF model

    outputs maps each output's name to its net."""
    tables = {}

    def table(cell, pin):
        if (cell.name, pin) not in tables:
            function, names = compile_function(cell.functions[pin])
            rows = [combination for combination in itertools.product((0, 1), repeat=len(names))
                    if function(dict(zip(names, combination)))]
            tables[(cell.name, pin)] = (names, rows)
        return tables[(cell.name, pin)]

    wire = lambda net: "n_" + blif_name(net) if net else "n_const0"
    lines = [".model compare", ".inputs " + " ".join(inputs), ".outputs " + " ".join(outputs)]
    for net, (kind, name, pin) in netlist.driver.items():
        if kind == "port":
            if f"port:{name}" in held:
                lines += [f".names {wire(net)}", "1" if held[f"port:{name}"] else "0"]
            else:
                lines += [f".names i_{blif_name('port:' + name)} {wire(net)}", "1 1"]
        elif kind == "assign":
            lines += [f".names {wire(name)} {wire(net)}", "1 1"]
        elif kind == "cell":
            cell = netlist.cells[netlist.instances[name][0]]
            if cell.kind == "flop":
                function, _ = compile_function(cell.functions[pin])
                first, second = cell.state
                holds_data = flop_polarity(cell)
                lines.append(f".names i_{blif_name('flop:' + register_name(name))} {wire(net)}")
                for state in (0, 1):
                    value = state if holds_data else 1 - state
                    if function({first: value, second: 1 - value}):
                        lines.append(f"{state} 1")
            elif cell.kind in ("gate", "block"):
                key = f"gate:{name}" if cell.kind == "gate" else f"block:{name}/{pin}"
                lines += [f".names i_{blif_name(key)} {wire(net)}", "1 1"]
            else:
                names, rows = table(cell, pin)
                inputs_of = [wire(netlist.pin_net.get((name, input_pin))) for input_pin in names]
                lines.append(f".names {' '.join(inputs_of)} {wire(net)}".replace("  ", " "))
                if names:
                    lines += ["".join(map(str, row)) + " 1" for row in rows]
                elif rows:
                    lines.append("1")
    lines += [".names n_const0", ".names n_const1", "1"]
    for output, net in outputs.items():
        lines += [f".names {wire(net)} {output}", "1 1"]
    lines.append(".end")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def prove_pairs(first, second, pairs, held, abc):
    """Names of the pairs (name, net of first, net of second) whose nets
    differ, proved by ABC's SAT sweeping"""
    set_patterns(1)

    def keys(netlist):
        found = set()
        for net in netlist.driver:
            key = netlist.startpoint(net)
            if key and key.startswith("flop:"):
                key = "flop:" + register_name(key[5:])
            if key:
                found.add(key)
        return found

    starts = sorted(f"i_{blif_name(key)}" for key in keys(first) | keys(second) if key not in held)
    # The miter orders outputs by name, so the names sort as the pairs do
    names = [f"o{index:07d}" for index in range(len(pairs))]
    with tempfile.TemporaryDirectory() as folder:
        write_blif(first, f"{folder}/first.blif", starts, dict(zip(names, (pair[1] for pair in pairs))), held)
        write_blif(second, f"{folder}/second.blif", starts, dict(zip(names, (pair[2] for pair in pairs))), held)
        script = f"miter -m {folder}/first.blif {folder}/second.blif; strash; fraig -C 100000; write_blif {folder}/miter.blif"
        run = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or "Error" in run.stdout or not os.path.exists(f"{folder}/miter.blif"):
            raise SystemExit(f"eco_cone: FAIL, ABC could not compare the netlists: {run.stdout[-400:]}")
        text = open(f"{folder}/miter.blif").read().replace("\\\n", " ")
        miter_outputs = re.search(r"\.outputs(.*?)\n", text).group(1).split()
        if len(miter_outputs) != len(pairs):
            raise SystemExit("eco_cone: FAIL, the miter lost outputs")
        constant = set()
        for match in re.finditer(r"\.names ([^\n]*)\n", text):
            signals = match.group(1).split()
            if len(signals) == 1:
                constant.add(signals[0])
        open_outputs = [index for index, output in enumerate(miter_outputs) if output not in constant]

        # Sweeping leaves an output open where it runs out of conflicts, as
        # on wide adders. Prove each open output on its own cone.
        differ = []
        for index in open_outputs:
            script = f"read_blif {folder}/miter.blif; strash; cone -O {index}; iprove"
            try:
                run = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=600)
                answer = run.stdout
            except subprocess.TimeoutExpired:
                answer = "timed out"
            if "UNSATISFIABLE" not in answer:
                differ.append(pairs[index][0])
                if "SATISFIABLE" not in answer:
                    log(f"no answer for {pairs[index][0]}, which counts as differing")
    set_patterns(2 * BASE_PATTERNS)
    return differ


def exact_differences(first, second, held, abc):
    """Endpoints at which two netlists differ"""
    first_nets = endpoint_nets(first)
    second_nets = endpoint_nets(second)
    common = sorted(set(first_nets) & set(second_nets))
    return prove_pairs(first, second, [(key, first_nets[key], second_nets[key]) for key in common], held, abc)


def apply_edits(layout, edits, patch_cells):
    """The layout's netlist with the patch applied, for a check by simulation"""
    changed = Netlist.__new__(Netlist)
    changed.path = f"{layout.path} with the patch"
    changed.cells = layout.cells
    changed.module = layout.module
    changed.ports = dict(layout.ports)
    changed.assigns = list(layout.assigns)
    changed.instances = dict(layout.instances)

    def net_of(handle):
        kind, _, rest = handle.partition(" ")
        if kind == "port":
            return rest
        if kind == "net":
            return rest
        name, pin = rest.rsplit(" ", 1)
        return layout.pin_net[(name.strip("{}"), pin)]

    def set_pin(name, pin, net):
        cell_name, pins = changed.instances[name]
        pins = dict(pins)
        base, _, bit = pin.partition("[")
        if bit and base in pins and len(pins[base]) > 1:
            bits = list(pins[base])
            bits[len(bits) - 1 - int(bit.rstrip("]"))] = net
            pins[base] = bits
        else:
            pins[pin] = [net]
        changed.instances[name] = (cell_name, pins)

    for name, master in patch_cells:
        changed.instances[name] = (master, {})
    for kind, name, pin, handle in edits:
        if kind in ("connect", "endpoint"):
            set_pin(name, pin, net_of(handle))
        elif kind == "drive":
            set_pin(name, pin, handle)
        elif kind == "port":
            changed.assigns = [(left, right) for left, right in changed.assigns if left != name]
            changed.assigns.append((name, net_of(handle)))
    changed.connect()
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", help="netlist of the routed database")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held, as NAME=VALUE")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--limit", type=int, help="most cells the patch may add")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the proof of the patched layout")
    parser.add_argument("--out", help="patch for the layout stage")
    parser.add_argument("--check-patch", help="only check a written patch for gates without loads")
    args = parser.parse_args()

    if args.check_patch:
        with open(args.check_patch) as source:
            dead = unloaded_cells(source.read().splitlines())
        if dead:
            raise SystemExit(f"eco_cone: FAIL, {len(dead)} new gates drive no load: {' '.join(dead[:20])}")
        log(f"{args.check_patch}: every new gate drives a load")
        log("PASS")
        return
    for name in ("layout", "patched", "liberty", "out"):
        if not getattr(args, name):
            parser.error(f"--{name} is required")

    began = time.time()
    cells = read_liberty(args.liberty)
    log(f"{len(cells)} cells read from Liberty")

    layout = Netlist(args.layout, cells)
    patched = Netlist(args.patched, cells)

    # Leave out the unused spare cells, which the RTL has no part of
    spares = [name for name in layout.instances if name.startswith("spare_")]
    for name in spares:
        del layout.instances[name]
    if spares:
        log(f"{len(spares)} spare cells of the layout left out")
    for netlist in (layout, patched):
        netlist.connect()
        log(f"{netlist.path}: {len(netlist.instances)} instances")

    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[f"port:{name}"] = int(value)
    values = focused_patterns(args.seed, held, layout, patched)
    layout_nets = simulate(layout, values)
    patched_nets = simulate(patched, values)
    log(f"both netlists simulated on {PATTERNS} patterns")

    # Compare the endpoints
    layout_ends = endpoints(layout, layout_nets)
    patched_ends = endpoints(patched, patched_nets)
    removed = sorted(set(layout_ends) - set(patched_ends))
    if removed:
        raise SystemExit(f"eco_cone: endpoints of the layout missing from the patched netlist: {removed[:10]}")
    added = sorted(set(patched_ends) - set(layout_ends))
    changed = sorted(key for key in set(patched_ends) & set(layout_ends) if patched_ends[key][1] != layout_ends[key][1])
    log(f"{len(changed)} endpoints changed and {len(added)} new, such as {' '.join((added + changed)[:12])}")
    for key in added:
        if not key.startswith("flop:"):
            raise SystemExit(f"eco_cone: new endpoint {key} is no register")

    # Pair each layout net that changes with the patched net that agrees with
    # it wherever the two designs agree at every endpoint. Walking the layout
    # in signal order, a net whose new function the patched netlist lacks is
    # driven from its partner, so that the logic behind it follows.
    difference = 0
    for key in changed:
        difference |= layout_ends[key][1] ^ patched_ends[key][1]
    same = ~difference & MASK
    log(f"the designs differ on {bin(difference).count('1')} of {PATTERNS} patterns")
    patched_values = set(patched_nets.values())
    layout_values = set(layout_nets.values())
    partners = {}
    for net, value in patched_nets.items():
        if value not in layout_values and patched.driver.get(net, ("",))[0] == "cell":
            key = value & same
            if RELIABLE <= bin(key).count("1") <= bin(same).count("1") - RELIABLE:
                partners.setdefault(key, []).append(net)
    log(f"{len(partners)} candidate partners, {sum(len(nets) > 1 for nets in partners.values())} of them shared")
    redriven = {}

    # A load that reaches no changed endpoint keeps the old logic, so that
    # the new logic never reaches an endpoint that the change leaves alone
    reaching = fanin_cone(layout, [net for key, net in endpoint_nets(layout).items() if key in changed and net])
    unchanged_pins = set()
    for key, (instance, _) in layout_ends.items():
        if key not in changed and key.startswith("flop:"):
            unchanged_pins.add((instance, "D"))
        elif key not in changed and key.startswith("block:"):
            unchanged_pins.add(tuple(key[6:].split("/", 1)))
        elif key not in changed and key.startswith("gate:"):
            unchanged_pins.add((key[5:], "ENA"))

    def keeps_old(name, pin):
        cell = layout.cells[layout.instances[name][0]]
        if cell.kind != "logic":
            return (name, pin) in unchanged_pins
        return not any(layout.pin_net.get((name, output)) in reaching for output in cell.functions)

    def function_of(netlist, net):
        kind, name, pin = netlist.driver.get(net, (None, None, None))
        if kind != "cell":
            return None
        return netlist.cells[netlist.instances[name][0]].functions.get(pin)

    def follow(net, value):
        if value in patched_values:
            return value
        candidates = partners.get(layout_nets.get(net, value) & same)
        if not candidates:
            return value
        # Among nets that agree alike, take the one of the same gate function
        own = function_of(layout, net)
        partner = next((candidate for candidate in candidates if function_of(patched, candidate) == own), candidates[0])
        redriven[net] = partner
        return patched_nets[partner]

    new_nets = simulate(layout, values, follow)
    new_ends = endpoints(layout, new_nets)
    missed = sorted(key for key in changed if new_ends[key][1] != patched_ends[key][1])
    log(f"{len(redriven)} layout nets driven anew, {len(missed)} endpoints left to drive")

    # Copy the patched logic behind them. A patched net is carried by a
    # layout net of the same signature unless a proof has banned that.
    def build(banned, driven):
        patch = Patch(layout, patched, new_nets, patched_nets, args.prefix, redriven, banned)

        def drive_endpoint(key):
            kind, name = key.split(":", 1)
            if kind == "flop":
                instance, pin = chain_input(layout, layout_ends[key][0], "D")
                source = patch.resolve(patched.pin_net[(patched_ends[key][0], "D")])
            elif kind == "gate":
                instance, pin = name, "ENA"
                source = patch.resolve(patched.pin_net[(name, "ENA")])
            elif kind == "block":
                block, block_pin = name.split("/", 1)
                source = patch.resolve(patched.pin_net[(block, block_pin)])
                instance, pin = chain_input(layout, block, block_pin)
            else:
                return [("port", name, None, patch.resolve(name))]
            return [("endpoint", instance, pin, source)]

        for key in added:
            instance = patched_ends[key][0]
            patch.resolve(patched.pin_net[(instance, "QN")])
            patch.edits.append(("connect", instance, "D", patch.resolve(patched.pin_net[(instance, "D")])))
        moved = []
        for net, partner in redriven.items():
            # Copy the partner's logic only where a load moves to it: a net
            # whose loads all keep the old logic would leave the copy without
            # loads
            loads = [(kind, name, pin) for kind, name, pin in layout.loads.get(net, [])
                     if (kind == "cell" and not keeps_old(name, pin)) or kind == "port"]
            if not loads:
                continue
            source = patch.resolve(partner)
            for kind, name, pin in loads:
                if kind == "cell":
                    moved.append(("endpoint", name, pin, source))
                else:
                    moved.append(("port", name, None, source))
        for key in sorted(driven):
            moved += drive_endpoint(key)
        patch.edits += moved
        log(f"{len(patch.copied)} gates copied, {len(patch.new_flops)} registers added, {len(moved)} pins moved to new logic")
        return patch

    banned = set()
    driven = set(missed)
    patch = build(banned, driven)

    # Check the patched layout against the patched netlist on fresh patterns.
    # An endpoint that differs is driven from the patched logic itself, and
    # the next round checks on patterns of its own, so that a pass never
    # rests on the patterns that chose a repair.
    for round in range(1, 4):
        changed_layout = apply_edits(layout, patch.edits, patch.cells)
        check = focused_patterns(f"{args.seed}-check{round}", held, layout, patched)
        changed_ends = endpoints(changed_layout, simulate(changed_layout, check))
        check_ends = endpoints(patched, simulate(patched, check))
        differ = sorted(key for key in set(changed_ends) | set(check_ends)
                        if key not in changed_ends or key not in check_ends or changed_ends[key][1] != check_ends[key][1])
        log(f"check {round} on fresh patterns: {len(differ)} endpoints differ from the patched netlist")
        if not differ or any(key not in layout_ends or key not in patched_ends for key in differ):
            break
        driven |= set(differ)
        patch = build(banned, driven)

    # Prove the patched layout against the patched netlist, endpoint by
    # endpoint, since rare cases escape random patterns. Where one differs,
    # each layout net that stands in for a patched net is proved too, those
    # that differ are banned, and the endpoint is driven from patched logic.
    for round in range(1, 5):
        changed_layout = apply_edits(layout, patch.edits, patch.cells)
        differ = exact_differences(changed_layout, patched, held, args.abc)
        log(f"proof {round}: {len(differ)} endpoints differ from the patched netlist {' '.join(differ[:8])}")
        if not differ or round == 4 or any(key not in layout_ends or key not in patched_ends for key in differ):
            break
        driven |= set(differ)
        proved = set()
        while True:
            pairs = [(patched_net, layout_net, patched_net) for patched_net, layout_net in patch.reused.items()
                     if patched_net not in proved]
            wrong = prove_pairs(layout, patched, pairs, held, args.abc) if pairs else []
            log(f"proof {round}: {len(wrong)} of {len(pairs)} layout nets that stand in for patched nets differ")
            proved |= {pair[0] for pair in pairs}
            banned |= set(wrong)
            patch = build(banned, driven)
            if not wrong:
                break
    copied = len(patch.copied)
    flops = len(patch.new_flops)

    with open(args.out, "w") as target:
        target.write("\n".join(patch.lines()) + "\n")
    log(f"wrote {args.out} in {time.time() - began:.0f} s")
    if differ:
        raise SystemExit(f"eco_cone: FAIL, the patched layout differs at {' '.join(differ[:20])}")
    if args.limit is not None and copied + flops > args.limit:
        raise SystemExit(f"eco_cone: FAIL, {copied + flops} cells added, over the limit of {args.limit}")
    if not changed and not added:
        raise SystemExit("eco_cone: FAIL, the patched netlist changes no endpoint")
    dead = unloaded_cells(patch.lines())
    if dead:
        raise SystemExit(f"eco_cone: FAIL, {len(dead)} new gates drive no load: {' '.join(dead[:20])}")
    log("every new gate drives a load")
    log("PASS")


if __name__ == "__main__":
    main()
