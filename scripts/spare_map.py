#!/usr/bin/env python3
"""Functional patch remapped onto the spare cell types

Synthesis proves its netlist equal to the logic written here, and the
routed ECO is proved against the patched RTL; the random check below only
guards the conversion between the two."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402


def log(message):
    print(f"spare_map: {message}", flush=True)


def tcl_words(text):
    """Split a line of the patch as a Tcl list, braces taken off"""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start + 1:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_patch(path):
    with open(path) as source:
        return [(line.rstrip("\n"), tcl_words(line)) for line in source if line.strip()]


def verilog_expression(function, pins):
    """Liberty function as a Verilog expression over the given pin wires"""
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()]|\S", function)
    code = []
    for index, word in enumerate(words):
        if word == "!":
            code.append("~")
        elif word == "*":
            code.append("&")
        elif word == "+":
            code.append("|")
        elif word in "^()":
            code.append(word)
        elif word in "01":
            code.append(f"1'b{word}")
        else:
            code.append(pins[word])
            following = words[index + 1] if index + 1 < len(words) else ""
            if following and (following[0].isalpha() or following in "(!"):
                code.append("&")
    return " ".join(code)


class Logic:
    """The patch's new combinational cells as a module of their own"""

    def __init__(self, lines, cells):
        self.cells = cells
        self.masters = {}
        self.outputs_of = {}
        self.inputs_of = {}
        for _, words in lines:
            if words[0] == "cell":
                self.masters[words[1]] = words[2]
        for _, words in lines:
            if words[0] == "drive" and words[1] in self.masters:
                self.outputs_of.setdefault(words[1], {})[words[2]] = words[3]
            elif words[0] == "connect" and words[1] in self.masters:
                self.inputs_of.setdefault(words[1], {})[words[2]] = words[3]
        self.logic_nets = {net for pins in self.outputs_of.values() for net in pins.values()}

        # Module inputs: every handle that no new gate drives
        self.inputs = []
        for pins in self.inputs_of.values():
            for handle in pins.values():
                if self.internal(handle) is None and handle not in self.inputs:
                    self.inputs.append(handle)

        # Module outputs: gate outputs read by anything but a new gate
        self.outputs = []
        for _, words in lines:
            if words[0] in ("cell", "net") or (words[0] in ("drive", "connect") and words[1] in self.masters):
                continue
            for word in words[1:]:
                net = self.internal(word)
                if net is not None and net not in self.outputs:
                    self.outputs.append(net)
                for inner in tcl_words(word) if " " in word else []:
                    if inner in self.logic_nets and inner not in self.outputs:
                        self.outputs.append(inner)

    def internal(self, handle):
        kind, _, rest = handle.partition(" ")
        if kind == "net" and rest in self.logic_nets:
            return rest
        return None

    def wire(self, handle):
        net = self.internal(handle)
        if net is not None:
            return f"w_{net}" if net not in self.outputs else f"o{self.outputs.index(net)}"
        return f"i{self.inputs.index(handle)}"

    def verilog(self, name):
        ports = [f"i{index}" for index in range(len(self.inputs))] + [f"o{index}" for index in range(len(self.outputs))]
        text = [f"module {name} ({', '.join(ports)});"]
        text += [f"  input i{index};" for index in range(len(self.inputs))]
        text += [f"  output o{index};" for index in range(len(self.outputs))]
        text += [f"  wire w_{net};" for net in sorted(self.logic_nets) if net not in self.outputs]
        for instance, master in self.masters.items():
            cell = self.cells[master]
            pins = {pin: self.wire(handle) for pin, handle in self.inputs_of.get(instance, {}).items()}
            for pin, net in self.outputs_of.get(instance, {}).items():
                target = self.wire(f"net {net}")
                text.append(f"  assign {target} = {verilog_expression(cell.functions[pin], pins)};")
        text.append("endmodule")
        return "\n".join(text) + "\n"


def write_ports(path, lines, logic):
    """Each module input's handle and each output's loads in the layout, as
    Tcl lists: input NAME HANDLE, output NAME KIND INSTANCE PIN"""
    text = []
    for index, handle in enumerate(logic.inputs):
        text.append(f"input i{index} {{{handle}}}")
    for _, words in lines:
        if words[0] == "endpoint":
            net = logic.internal(words[3])
            if net is not None:
                text.append(f"output o{logic.outputs.index(net)} pin {{{words[1]}}} {words[2]}")
        elif words[0] == "connect" and words[1] not in logic.masters:
            net = logic.internal(words[3])
            if net is not None:
                text.append(f"output o{logic.outputs.index(net)} flop {{{words[1]}}} {words[2]}")
        elif words[0] == "port":
            net = logic.internal(words[2])
            if net is not None:
                text.append(f"output o{logic.outputs.index(net)} port {{{words[1]}}} -")
    with open(path, "w") as target:
        target.write("\n".join(text) + "\n")


def differing_outputs(reference, mapped):
    """Outputs at which two netlists of the same ports differ on random
    patterns and on all inputs low and all high"""
    inputs = [port for port, kind in mapped.ports.items() if kind == "input"]
    outputs = [port for port, kind in mapped.ports.items() if kind == "output"]
    generator = random.Random(1)
    values = {f"port:{port}": generator.getrandbits(eco_cone.PATTERNS) for port in inputs}
    for position, port in enumerate(inputs):
        values[f"port:{port}"] &= eco_cone.MASK ^ 3
        values[f"port:{port}"] |= 2
    first = eco_cone.simulate(reference, values)
    second = eco_cone.simulate(mapped, values)
    return [port for port in outputs if first.get(port) is None or first.get(port) != second.get(port)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["extract", "merge"])
    parser.add_argument("--patch", required=True, help="patch of the cone extraction")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", required=True, help="Verilog of the patch's logic, written or read")
    parser.add_argument("--mapped", help="the logic synthesized onto the spare types")
    parser.add_argument("--ports", help="where each port of the module connects in the layout, written")
    parser.add_argument("--types", nargs="*", default=[], help="cell types the mapped logic may use")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", help="remapped patch")
    args = parser.parse_args()

    cells = eco_cone.read_liberty(args.liberty)
    lines = read_patch(args.patch)
    logic = Logic(lines, cells)
    log(f"{len(logic.masters)} gates, {len(logic.inputs)} inputs, {len(logic.outputs)} outputs")
    if args.step == "extract":
        with open(args.module, "w") as target:
            target.write(logic.verilog("spare_patch"))
        log(f"wrote {args.module}")
        if args.ports:
            write_ports(args.ports, lines, logic)
            log(f"wrote {args.ports}")
        return

    # Prove the mapped logic equal to the patch's
    reference = eco_cone.Netlist.__new__(eco_cone.Netlist)
    reference.path = args.module
    reference.cells = cells
    reference.ports, reference.instances, reference.assigns = {}, {}, []
    mapped = eco_cone.Netlist(args.mapped, cells)
    mapped.connect()
    reference.ports = dict(mapped.ports)
    for instance, master in logic.masters.items():
        pins = {pin: [logic.wire(handle)] for pin, handle in logic.inputs_of.get(instance, {}).items()}
        for pin, net in logic.outputs_of.get(instance, {}).items():
            pins[pin] = [logic.wire(f"net {net}")]
        reference.instances[instance] = (master, pins)
    reference.connect()
    differ = differing_outputs(reference, mapped)
    if differ:
        sys.exit(f"spare_map: FAIL, the mapped logic differs from the patch's at {' '.join(differ[:10])}")
    log(f"the mapped logic matches the patch's on {eco_cone.PATTERNS} patterns, all inputs low and all high among them")

    # Every mapped cell must be a spare type
    counts = {}
    for instance, (master, _) in mapped.instances.items():
        counts[master] = counts.get(master, 0) + 1
    foreign = sorted(master for master in counts if args.types and master not in args.types)
    if foreign:
        sys.exit(f"spare_map: FAIL, mapped onto cells that are no spare type: {' '.join(foreign)}")

    # Write the patch again with the mapped gates
    def handle_of(net):
        match = re.fullmatch(r"i(\d+)", net)
        if match:
            return logic.inputs[int(match.group(1))]
        match = re.fullmatch(r"o(\d+)", net)
        if match:
            return f"net {logic.outputs[int(match.group(1))]}"
        return f"net {args.prefix}_m_{eco_cone.blif_name(net).replace('.', '_')}"

    text = []
    kept_nets = set(logic.outputs)
    for raw, words in lines:
        if words[0] == "net" and (words[1] not in logic.logic_nets or words[1] in kept_nets):
            text.append(raw)
    for net, (kind, name, _) in mapped.driver.items():
        if kind == "cell" and not re.fullmatch(r"o\d+", net):
            text.append(f"net {handle_of(net)[4:]}")
    for index, (instance, (master, pins)) in enumerate(sorted(mapped.instances.items())):
        name = f"{args.prefix}_s{index}"
        text.append(f"cell {name} {master} {{}}")
        for pin, bits in pins.items():
            if mapped.cells[master].pins[pin] == "output":
                text.append(f"drive {{{name}}} {pin} {handle_of(bits[0])[4:]}")
            else:
                text.append(f"connect {{{name}}} {pin} {{{handle_of(bits[0])}}}")
    for output, source in mapped.assigns:
        raise SystemExit(f"spare_map: FAIL, the mapped logic joins {output} to {source} by a wire")
    for raw, words in lines:
        if words[0] in ("net", "cell") or (words[0] in ("drive", "connect") and words[1] in logic.masters):
            continue
        text.append(raw)
    with open(args.out, "w") as target:
        target.write("\n".join(text) + "\n")
    total = sum(counts.values())
    log(f"{len(logic.masters)} gates of the patch mapped onto {total} spare gates")
    for master, count in sorted(counts.items(), key=lambda item: -item[1]):
        log(f"  {count:4d} {master}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
