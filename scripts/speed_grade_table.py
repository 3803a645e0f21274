#!/usr/bin/env python3
"""Print the speed-grade path classes of each timing report as RST tables, and fail on a report
that is missing, cut short or holds a line that cannot be read."""
import argparse
import os
import re
import sys

CLASSES = ("sram_read_1p_512x64", "sram_read_1p_512x32", "sram_read_2p_512x32", "sram_input", "clock_gate_enable",
           "cm_port", "position_accumulator", "fft_butterfly", "resampler", "other")
NEAR_NS = 0.1
NUMBER = r"-?\d+(?:\.\d+)?"
PATH = r"(\d+) stages, (\S+) -> (\S+)"
LINES = {
    "session": re.compile(r"^session (\S+) (kit|platform)$"),
    "cells": re.compile(r"^cells (\S+) revision ([\d.]+)$"),
    "timer": re.compile(r"^timer (\S+) (\S+)$"),
    "layout": re.compile(r"^layout (\S+) written (\S+)$"),
    "parasitics": re.compile(r"^parasitics (estimated placement|\S+\.spef)$"),
    "unannotated": re.compile(r"^unannotated drivers (\d+)$"),
    "constraints": re.compile(r"^constraints (\S+)$"),
    "reference": re.compile(r"^reference pins (\S+)$"),
    "clocks": re.compile(rf"^clocks (propagated|ideal), (\d+) tree buffers, clk period ({NUMBER}) ns$"),
    "endpoint": re.compile(rf"^endpoint (\S+) ({NUMBER}) ns, {PATH}$"),
    "class": re.compile(rf"^class (\S+) (\d+) below 0, (\d+) below 0\.1, (?:worst ({NUMBER}) ns, {PATH}|no path)$"),
    "endpoints": re.compile(r"^endpoints clk (\d+) timed, (\d+) below 0\.1, (\d+) of other clocks below 0\.1$"),
    "worst": re.compile(rf"^worst setup design ({NUMBER}) ns, clk ({NUMBER}) ns$"),
    "end": re.compile(r"^end$"),
}
ONCE = ("session", "cells", "timer", "layout", "parasitics", "unannotated", "constraints", "reference", "clocks",
        "endpoints", "worst", "end")


class Problems(list):
    def add(self, text):
        self.append(text)
        print(f"problem: {text}", file=sys.stderr)


def read_report(path, problems):
    """The report's lines by kind, every line read and checked against the others; None where it cannot be used."""
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return None
    found = {kind: [] for kind in LINES}
    count = len(problems)
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if found["end"]:
            problems.add(f"{path}:{number}: line after the end line: {line}")
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            problems.add(f"{path}:{number}: unread line: {line}")
    for kind in ONCE:
        if len(found[kind]) != 1:
            problems.add(f"{path}: {len(found[kind])} {kind} lines, not 1")

    # endpoint lines against the class lines
    counted = {name: [0, 0, None] for name in CLASSES}
    for name, slack, *_ in found["endpoint"]:
        if name not in counted:
            problems.add(f"{path}: endpoint of an unknown class {name}")
            continue
        value = float(slack)
        if value > NEAR_NS:
            problems.add(f"{path}: endpoint of {name} at {slack} ns, above {NEAR_NS} ns")
        counted[name][0] += value < 0
        counted[name][1] += 1
        if counted[name][2] is None or value < counted[name][2]:
            counted[name][2] = value
    classes = {}
    for name, failing, close, worst, stages, start, end in found["class"]:
        if name not in counted:
            problems.add(f"{path}: class line of an unknown class {name}")
            continue
        if name in classes:
            problems.add(f"{path}: two class lines of {name}")
            continue
        classes[name] = (int(failing), int(close), None if worst is None else float(worst), stages, start, end)
        if [int(failing), int(close)] != counted[name][:2]:
            problems.add(f"{path}: class {name} counts {failing} below 0 and {close} below 0.1, its endpoint lines "
                         f"{counted[name][0]} and {counted[name][1]}")
        lowest = counted[name][2]
        if lowest is not None and (worst is None or abs(float(worst) - lowest) > 5e-5):
            problems.add(f"{path}: class {name} worst {worst} ns, its worst endpoint line {lowest} ns")
    for name in CLASSES:
        if name not in classes:
            problems.add(f"{path}: no class line of {name}")
    if len(found["endpoints"]) == 1 and int(found["endpoints"][0][1]) != len(found["endpoint"]):
        problems.add(f"{path}: {found['endpoints'][0][1]} endpoints below 0.1 counted, {len(found['endpoint'])} listed")
    if len(found["endpoints"]) == 1 and int(found["endpoints"][0][2]):
        problems.add(f"{path}: {found['endpoints'][0][2]} endpoints of other clocks below 0.1, none listed")
    if len(problems) > count:
        return None
    return found, classes


def table(rows, heads):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", action="store_true", help="also list each class's worst path")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    problems = Problems()
    out = []
    for path in arguments.reports:
        read = read_report(path, problems)
        if read is None:
            continue
        found, classes = read
        layout, cells = found["session"][0]
        revision = found["cells"][0][1]
        clocks, _, period = found["clocks"][0]
        parasitics = "placement estimate" if found["parasitics"][0][0] == "estimated placement" else "extracted"
        title = f"{layout}, {cells} cells {revision}, clk {float(period):.3f} ns, {clocks} clocks, {parasitics} parasitics"
        rows = []
        for name in CLASSES:
            failing, close, worst, stages, start, end = classes[name]
            rows.append((name, failing, close, "" if worst is None else f"{worst:+.4f}", stages or ""))
        timed, close, _ = found["endpoints"][0]
        design, clk = found["worst"][0]
        rows.append(("all of clk", sum(row[1] for row in rows), close, f"{float(clk):+.4f}", ""))
        out += [title, "-" * len(title), ""]
        out += table(rows, ("Class", "Endpoints < 0", "< +0.1", "Worst slack ns", "Stages")) + [""]
        if arguments.paths:
            paths = [(name, classes[name][4], classes[name][5]) for name in CLASSES if classes[name][2] is not None]
            out += table(paths, ("Class", "Worst path start", "Worst path end")) + [""]
        out.append(f"{timed} endpoints of clk timed; worst setup of the design {float(design):+.6f} ns; "
                   f"constraints {found['constraints'][0][0]}, reference pins {found['reference'][0][0]}.")
        out.append("")
    print("\n".join(out))
    if problems:
        print(f"{len(problems)} problems", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
