#!/usr/bin/env python3
"""Fan-in cone of one instance pin in flat gate-level netlists, and where two such cones differ."""
import argparse
import collections
import hashlib
import re
import sys


def braced(text, start):
    depth = 0
    for end in range(start, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:end]
    sys.exit("netlist_cone: unbalanced braces in a Liberty file")


def read_liberty(paths):
    cells = {}
    group = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        for cell in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            body = braced(text, cell.end() - 1)
            pins = {}
            for pin in group.finditer(body):
                if pin.group(1) == "cell":
                    continue
                pin_body = braced(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                name = pin.group(2)
                if name not in pins:
                    pins[name] = (direction.group(1) if direction else "",
                                  re.sub(r"\s+", "", function.group(1)) if function else None)
            state = re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) or \
                "clock_gating_integrated_cell" in body
            cells[cell.group(1)] = {"pins": pins, "state": bool(state)}
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if any(c in "xXzZ" for c in digits):
        return [f"1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(width))]


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.cells = cells
        self.ranges = {}
        self.inputs = set()
        self.instances = {}
        self.aliases = {}
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            sys.exit(f"netlist_cone: '{expected}' expected, '{token}' found near token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.take() != "module":
            pass
        self.top = self.name(self.take())
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assign()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = 1 if msb >= lsb else -1
            bits = list(range(msb, lsb - step, -step))
        while True:
            name = self.name(self.take())
            if bits is not None:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.update(f"{name}[{i}]" for i in bits) if bits is not None else self.inputs.add(name)
            if self.take() == ";":
                return

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = 1 if msb >= lsb else -1
                return [f"{name}[{i}]" for i in range(msb, lsb - step, -step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            return [f"{name}[{i}]" for i in self.ranges[name]]
        return [name]

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            sys.exit("netlist_cone: an assign of unequal widths")
        self.aliases.update(zip(left, right))

    def instance(self):
        kind = self.take()
        if self.peek() == "#":
            sys.exit(f"netlist_cone: parameters on an instance of {kind}")
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if kind not in self.cells:
            sys.exit(f"netlist_cone: no Liberty cell {kind} for instance {name}")
        self.instances[name] = (kind, pins)

    def drivers(self):
        driver = {}
        for name, (kind, pins) in self.instances.items():
            for pin, bits in pins.items():
                direction = self.cells[kind]["pins"].get(pin, ("", None))[0]
                if direction == "output":
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        if bit in driver:
                            sys.exit(f"netlist_cone: net {bit} has two drivers")
                        driver[bit] = (name, label)
        return driver


class Cone:
    def __init__(self, netlist, instance, pin):
        if instance not in netlist.instances:
            sys.exit(f"netlist_cone: no instance {instance}")
        kind, pins = netlist.instances[instance]
        if pin not in pins or len(pins[pin]) != 1:
            sys.exit(f"netlist_cone: {instance} has no one-bit connection at {pin}")
        self.netlist = netlist
        self.root = pins[pin][0]
        self.driver = netlist.drivers()
        self.cells = {}
        self.starts = set()
        self.nets = {}
        self.signature = {}
        self.depth = self.walk(self.root)

    def walk(self, net):
        # returns the logic depth; fills the cone's cells, nets, start points and signatures
        if net in self.nets:
            return self.nets[net]
        netlist = self.netlist
        while net in netlist.aliases and net not in self.driver:
            net = netlist.aliases[net]
        if net.startswith("1'b"):
            self.starts.add(f"constant {net}")
            self.signature[net] = net
            self.nets[net] = 0
            return 0
        if net not in self.driver:
            label = f"input {net}" if net in netlist.inputs else f"undriven {net}"
            self.starts.add(label)
            self.signature[net] = label
            self.nets[net] = 0
            return 0
        instance, pin = self.driver[net]
        kind, pins = netlist.instances[instance]
        cell = netlist.cells[kind]
        if cell["state"]:
            label = f"{instance}/{pin}"
            self.starts.add(label)
            self.signature[net] = label
            self.nets[net] = 0
            return 0
        self.cells[instance] = kind
        inputs = sorted(p for p in pins if cell["pins"].get(p, ("", None))[0] == "input")
        depth = 1 + max((self.walk(pins[p][0]) for p in inputs if pins[p]), default=0)
        function = cell["pins"][pin][1]
        if function is None:
            sys.exit(f"netlist_cone: {kind}/{pin} has no function")
        if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
            # buffers pass their input's signature on, and two inverters in a row cancel
            signature = self.signature[self.resolved(pins[inputs[0]][0])]
            if function != inputs[0]:
                signature = signature[1:] if signature.startswith("!") else "!" + signature
            self.signature[net] = signature
        else:
            parts = [function] + [f"{p}={self.signature[self.resolved(pins[p][0])]}" for p in inputs]
            self.signature[net] = "#" + hashlib.sha1("|".join(parts).encode()).hexdigest()[:16]
        self.nets[net] = depth
        return depth

    def resolved(self, net):
        while net in self.netlist.aliases and net not in self.driver:
            net = self.netlist.aliases[net]
        return net


def grouped(labels):
    # u.x[3]$_DFF_/Q and u.x[4]$_DFF_/Q read as u.x[4:3]$_DFF_/Q
    groups = collections.defaultdict(list)
    single = []
    for label in labels:
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", label)
        if match:
            groups[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            single.append(label)
    out = list(single)
    for (head, tail), indexes in groups.items():
        runs = []
        for index in sorted(indexes):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        text = ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))
        out.append(f"{head}[{text}]{tail}")
    return sorted(out)


def describe(name, path, cone, instance, pin):
    lines = [f"{name}: {path}",
             f"  {instance}/{pin} on net {cone.root}, {len(cone.cells)} cells, {cone.depth} levels of logic, "
             f"{len(cone.starts)} start points"]
    kinds = collections.Counter(cone.cells.values())
    lines.append("  cells by kind:")
    lines += [f"    {count:5d}  {kind}" for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))]
    lines.append("  start points:")
    lines += [f"    {label}" for label in grouped(cone.starts)]
    return lines


def differences(names, cones):
    lines = ["comparison by structure, with buffers and inverter pairs passed through and drive strengths alike:"]
    for this, other, name in ((cones[0], cones[1], names[0]), (cones[1], cones[0], names[1])):
        others = {signature for net, signature in other.signature.items() if net in other.nets}
        missing = [net for net in this.nets if net in this.driver and this.signature[net] not in others
                   and this.driver[net][0] in this.cells]
        driven = [net for net in this.nets if net in this.driver and this.driver[net][0] in this.cells]
        lines.append(f"  nets of the {name} cone: {len(driven)}, {len(driven) - len(missing)} of them with a "
                     f"counterpart in the other")
        lines.append(f"  nets of the {name} cone with no counterpart in the other: {len(missing)}")
        for net in sorted(missing, key=lambda n: (-this.nets[n], n)):
            instance, pin = this.driver[net]
            lines.append(f"    {net}  from {instance}/{pin} ({this.cells[instance]}), level {this.nets[net]}")
    only = [(names[0], cones[0].starts - cones[1].starts), (names[1], cones[1].starts - cones[0].starts)]
    for name, starts in only:
        lines.append(f"  start points of the {name} cone alone: {len(starts)}")
        lines += [f"    {label}" for label in grouped(starts)]
    same_root = cones[0].signature[cones[0].root] == cones[1].signature[cones[1].root]
    lines.append(f"  the pin's function is {'the same' if same_root else 'different'} by structure")
    return lines


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN")
    parser.add_argument("netlists", nargs="+", help="NAME=NETLIST, one or two")
    arguments = parser.parse_args()
    instance, pin = arguments.pin.rsplit("/", 1)
    cells = read_liberty(arguments.lib)
    names, cones, lines = [], [], [f"fan-in cone of {arguments.pin}, back to registers, latches, macros, "
                                    f"inputs and constants", ""]
    for item in arguments.netlists:
        name, path = item.split("=", 1)
        cone = Cone(Netlist(path, cells), instance, pin)
        names.append(name)
        cones.append(cone)
        lines += describe(name, path, cone, instance, pin) + [""]
    if len(cones) == 2:
        lines += differences(names, cones)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
