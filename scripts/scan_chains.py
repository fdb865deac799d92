#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
import time

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(CK)?BUF|^HB")
INVERTER = re.compile(r"^(CK)?INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        tokens = [token.rstrip() for token in TOKEN.findall(text)]
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                index = self.read_module(tokens, index + 1)
            else:
                index += 1

    def read_module(self, tokens, index):
        name = tokens[index]
        module = {"ports": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            statement = []
            while tokens[index] != ";":
                statement.append(tokens[index])
                index += 1
            index += 1
            self.read_statement(module, statement)
        return index + 1

    def read_statement(self, module, words):
        if not words:
            return
        if words[0] in ("input", "output", "inout"):
            width = 1
            rest = words[1:]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    module["ports"][unescape(name)] = (words[0], width)
        elif words[0] == "assign":
            split = words.index("=")
            module["assigns"].append((net_bits(words[1:split]), net_bits(words[split + 1:])))
        elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        else:
            self.read_instance(module, words)

    def read_instance(self, module, words):
        cell = words[0]
        index = 1
        if words[index] == "#":
            depth = 0
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = unescape(words[index])
        pins = {}
        index += 2
        while index < len(words):
            if words[index] == ".":
                pin = unescape(words[index + 1])
                start = index + 3
                depth = 1
                end = start
                while depth:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = net_bits(words[start:end - 1])
                index = end
            else:
                index += 1
        module["instances"].append((cell, name, pins))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_bits(words):
    """Bits of a connection, most significant first"""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits += net_bits(part)
                part = []
            else:
                depth += word == "["
                depth -= word == "]"
                part.append(word)
        return bits + net_bits(part)
    if len(words) >= 4 and words[1] == "[":
        return [f"{unescape(words[0])}[{words[2]}]"]
    return [unescape(words[0]) if not re.match(r"\d", words[0]) else "const"]


class Level:
    """Connectivity of one module, with each bus pin split into bits"""

    def __init__(self, netlist, name):
        self.netlist = netlist
        self.name = name
        module = netlist.modules[name]
        self.ports = module["ports"]
        self.loads = {}
        for cell, instance, pins in module["instances"]:
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    bit_pin = pin if width == 1 and pin not in self.bus_pins(cell) else f"{pin}[{width - 1 - position}]"
                    self.loads.setdefault(net, []).append((cell, instance, bit_pin, pins))
        for left, right in module["assigns"]:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("assign", target, "A", {"Y": [target]}))
        self.children = {}
        self.bits = self.port_bits()

    def bus_pins(self, cell):
        module = self.netlist.modules.get(cell)
        if not module:
            return ()
        return [name for name, (_, width) in module["ports"].items() if width > 1]

    def child(self, cell):
        if cell not in self.children:
            self.children[cell] = Level(self.netlist, cell)
        return self.children[cell]

    def output_net(self, cell, pins, bit_pin):
        name, _, bit = bit_pin.partition("[")
        bits = pins.get(name)
        if not bits:
            return None
        if not bit:
            return bits[0]
        return bits[len(bits) - 1 - int(bit.rstrip("]"))]

    def trace(self, start, flops, path):
        """Follow a chain from a net to an output port: (port, flops, inversions)"""
        net = start
        length = 0
        inversions = 0
        while True:
            targets = []
            queue = [(net, 0)]
            seen = set()
            while queue:
                current, flips = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if re.match(r"scan_out(\[\d+\])?$", current) and current in self.bits:
                    targets.append(("port", current, None, None, flips))
                for cell, instance, pin, pins in self.loads.get(current, []):
                    if cell == "assign":
                        queue.append((pins["Y"][0], flips))
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        targets.append(("flop", instance, cell, pins, flips))
                    elif cell in self.netlist.modules and pin.startswith("scan_in"):
                        targets.append(("block", instance, cell, pin, flips))
                    elif BUFFER.match(cell) and pin == "A":
                        queue.append((pins["Y"][0], flips))
                    elif INVERTER.match(cell) and pin == "A":
                        queue.append((pins["Y"][0], flips + 1))
            if len(targets) != 1:
                where = path[-1] if path else start
                kind = "branches" if targets else "stops"
                raise ChainError(f"chain {kind} after {length} flops, at {where} (net {net})")
            kind, instance, cell, detail, flips = targets[0]
            inversions += flips
            if kind == "port":
                return instance, length, inversions
            if kind == "flop":
                if instance in flops:
                    raise ChainError(f"flop {instance} sits on two chains")
                flops[instance] = self.name
                path.append(instance)
                length += 1
                inversions += 1
                net = detail["QN"][0]
                continue
            inner = self.child(cell)
            inner_flops = {}
            port, inner_length, inner_inversions = inner.trace(detail, inner_flops, path)
            for name in inner_flops:
                flops[f"{instance}/{name}"] = cell
            length += inner_length
            inversions += inner_inversions
            net = self.output_net(cell, self.instance_pins(instance), port)
            if net is None:
                raise ChainError(f"{instance} {port} is unconnected")

    def instance_pins(self, instance):
        for cell, name, pins in self.netlist.modules[self.name]["instances"]:
            if name == instance:
                return pins
        return {}

    def port_bits(self):
        bits = set()
        for name, (_, width) in self.ports.items():
            if width == 1:
                bits.add(name)
            else:
                bits.update(f"{name}[{bit}]" for bit in range(width))
        return bits

    def scan_flop_count(self):
        """Scan flops that must be on a chain, and unused spare flops, which
        stay out of the chains until a change takes them"""
        count = 0
        spares = 0
        for cell, instance, pins in self.netlist.modules[self.name]["instances"]:
            if SCAN_FLOP.match(cell):
                if instance.startswith("spare_") and not pins.get("QN"):
                    spares += 1
                else:
                    count += 1
            elif cell in self.netlist.modules:
                inner, inner_spares = self.child(cell).scan_flop_count()
                count += inner
                spares += inner_spares
        return count, spares


class ChainError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--chains", type=int, required=True, help="chains expected")
    parser.add_argument("--table", help="write index, length and inversions of each chain here")
    args = parser.parse_args()

    # Read the netlists
    started = time.time()
    netlist = Netlist()
    for path in args.netlists:
        print(f"scan: reading {path}")
        netlist.read(path)
    if args.top not in netlist.modules:
        print(f"scan: FAIL module {args.top} not found")
        return 1
    level = Level(netlist, args.top)
    print(f"scan: {len(netlist.modules)} modules read in {time.time() - started:.0f} s")

    # Trace each chain from its scan input
    inputs = sorted((bit for bit in level.port_bits() if re.match(r"scan_in(\[\d+\])?$", bit)),
                    key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    flops = {}
    rows = []
    errors = []
    for port in inputs:
        try:
            end, length, inversions = level.trace(port, flops, [])
        except ChainError as error:
            errors.append(f"{port}: {error}")
            print(f"scan: {port}: {error}")
            continue
        index = int(re.sub(r"\D", "", port) or 0)
        out_index = int(re.sub(r"\D", "", end) or 0)
        rows.append((index, out_index, length, inversions))
        print(f"scan: {port} -> {end}: {length} flops, {inversions} inversions")

    # Every chain ends on its own output, and every scan flop is on one
    if len(rows) != args.chains:
        errors.append(f"{len(rows)} chains traced, {args.chains} expected")
    for index, out_index, *_ in rows:
        if index != out_index:
            errors.append(f"scan_in[{index}] ends on scan_out[{out_index}]")
    total, spares = level.scan_flop_count()
    print(f"scan: {len(flops)} of {total} scan flops on chains, {spares} unused spare flops left out")
    if len(flops) != total:
        errors.append(f"{total - len(flops)} scan flops on no chain")
    if rows:
        lengths = [row[2] for row in rows]
        print(f"scan: chain lengths {min(lengths)} to {max(lengths)}")

    if args.table:
        with open(args.table, "w") as table:
            for index, out_index, length, inversions in rows:
                table.write(f"{index} {length} {inversions % 2}\n")

    for error in errors:
        print(f"scan: error: {error}")
    print(f"scan: {'FAIL' if errors else 'PASS'} {len(rows)} chains traced")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
