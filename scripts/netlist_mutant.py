#!/usr/bin/env python3
"""Write a faulty copy of a gate-level netlist for the simulations that must fail on one."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")


class Netlist:
    def __init__(self, text):
        self.parse(text)

    def parse(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2).strip()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (cell, pins, match.span(3))
            for pin in ("Q", "X", "Y", "Z", "GCLK"):
                if pins.get(pin):
                    self.driver[pins[pin]] = (name, pin)
        for left, right in ASSIGN.findall(text):
            self.driver[left.strip()] = ("assign", right.strip())
        if not self.instances:
            sys.exit("no instances found in the netlist")

    def source(self, net):
        # the flop or scan input behind a net, through buffers, delay cells and inverter pairs
        inverted = False
        for _ in range(256):
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                return self.even(("port", int(match.group(1))), inverted, net)
            if net not in self.driver:
                return ("undriven", net)
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            cell, pins, _ = self.instances[name]
            if "SCD" in pins and pin == "Q":
                return self.even(("flop", name), inverted, net)
            if cell.startswith(PASS_CELLS):
                net = pins["A"]
                continue
            if cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = pins["A"]
                continue
            return ("cell", name)
        sys.exit(f"no end to the path behind {net}")

    @staticmethod
    def even(found, inverted, net):
        if inverted:
            sys.exit(f"the scan path from {net} inverts")
        return found

    def chain(self, index):
        following = {}
        for name, (cell, pins, _) in self.instances.items():
            if "SCD" not in pins:
                continue
            before = self.source(pins["SCD"])
            if before[0] in ("port", "flop"):
                if before in following:
                    sys.exit(f"{following[before]} and {name} share a scan input")
                following[before] = name
        members = []
        link = ("port", index)
        while link in following:
            members.append(following[link])
            link = ("flop", following[link])
            if len(members) > len(self.instances):
                sys.exit(f"chain {index} loops")
        if not members:
            sys.exit(f"chain {index} has no flops")
        end = self.source(f"scan_out[{index}]")
        if end != ("flop", members[-1]):
            sys.exit(f"chain {index} does not end on scan_out[{index}]")
        return members

    def connect(self, name, pin, net):
        start, stop = self.instances[name][2]
        body = self.text[start:stop]
        wire = re.compile(r"\.%s\(\s*(\\\S+|[^\s()]+)?\s*\)" % pin)
        edited, count = wire.subn(lambda _: f".{pin}({net} )", body)
        if count != 1:
            sys.exit(f"{name} has no pin {pin}")
        self.parse(self.text[:start] + edited + self.text[stop:])


def skip_flop(netlist, chain, position):
    members = netlist.chain(chain)
    if not 0 <= position < len(members) - 1:
        sys.exit(f"chain {chain} has {len(members)} flops, position {position} is not inside it")
    skipped, after = members[position], members[position + 1]
    scan_net = netlist.instances[skipped][1]["SCD"]
    netlist.connect(after, "SCD", scan_net)
    netlist.connect(skipped, "SCD", "1'b0")
    shorter = netlist.chain(chain)
    print(f"chain {chain}: {skipped} bypassed, {len(members)} -> {len(shorter)} flops")


def tie_reset(netlist, pattern):
    names = sorted(n for n in netlist.instances if fnmatch.fnmatchcase(n.lstrip("\\"), pattern))
    names = [n for n in names if "RESET_B" in netlist.instances[n][1]]
    if not names:
        sys.exit(f"no flop with a reset matches {pattern}")
    for name in names:
        netlist.connect(name, "RESET_B", "1'b1")
        print(f"{name}: RESET_B tied to 1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="command", required=True)
    skip = commands.add_parser("skip-flop", help="take one flop out of a scan chain")
    skip.add_argument("--chain", type=int, required=True)
    skip.add_argument("--position", type=int, required=True)
    tie = commands.add_parser("tie-reset", help="tie the reset pin of matching flops inactive")
    tie.add_argument("--instance", required=True, help="name pattern, without the escape")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        netlist = Netlist(file.read())
    if arguments.command == "skip-flop":
        skip_flop(netlist, arguments.chain, arguments.position)
    else:
        tie_reset(netlist, arguments.instance)
    with open(arguments.output, "w") as file:
        file.write(netlist.text)


if __name__ == "__main__":
    main()
