#!/usr/bin/env python3
"""The least main-clock period at which a routed revision meets setup at the slow corner."""

import argparse
import os
import re
import subprocess
import sys

WORST = re.compile(r"^worst setup design (-?[0-9.]+) ns, clk (-?[0-9.]+) ns$")
PERIOD = re.compile(r"^clocks \w+, \d+ tree buffers, clk period ([0-9.]+) ns$")
CLASS = re.compile(r"^class (\w+) (\d+) below 0, (\d+) below 0.1, worst (-?[0-9.]+) ns, (\d+) stages, (\S+) -> (\S+)$")


def session(arguments, period):
    """One timing session at the given period; returns the worst setup slack and the worst class line."""
    folder = os.path.join(arguments.out, f"{period:.4f}")
    os.makedirs(folder, exist_ok=True)
    sdc = os.path.join(folder, "grade.sdc")
    with open(sdc, "w") as stream:
        stream.write(f"set grade_clk_period {period:.4f}\nsource {arguments.constraints}\nunset grade_clk_period\n")
    report = os.path.join(folder, "report.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, GRADE_LAYOUT=arguments.label, GRADE_CELLS=arguments.cells, GRADE_DEF=arguments.layout,
                       GRADE_SPEF=arguments.parasitics, GRADE_SDC=sdc, GRADE_PINS=arguments.pins, GRADE_REPORT=report)
    with open(os.path.join(folder, "session.log"), "w") as log:
        status = subprocess.run(arguments.timer.split() + ["scripts/speed_grade_paths.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(report):
        sys.exit(f"FASTEST CLOCK FAIL: the session at {period:.4f} ns ended with {status}; see {folder}/session.log")
    worst, timed_period, worst_class = None, None, None
    with open(report) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if WORST.match(line):
                worst = float(WORST.match(line).group(1))
            elif PERIOD.match(line):
                timed_period = float(PERIOD.match(line).group(1))
            elif CLASS.match(line):
                match = CLASS.match(line)
                if worst_class is None or float(match.group(4)) < float(worst_class.group(4)):
                    worst_class = match
    if worst is None or timed_period is None or worst_class is None:
        sys.exit(f"FASTEST CLOCK FAIL: {report} has no worst slack, period or class line")
    if abs(timed_period - period) > 0.0005:
        sys.exit(f"FASTEST CLOCK FAIL: {report} timed clk at {timed_period} ns, not {period:.4f} ns")
    return worst, worst_class


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--layout", required=True, help="the routed DEF")
    parser.add_argument("--parasitics", required=True, help="its slow-corner SPEF")
    parser.add_argument("--constraints", required=True, help="the 120 MHz constraints file that the grade's sources")
    parser.add_argument("--pins", default="", help="a sign-off run's effective constraints, for the reference pins")
    parser.add_argument("--cells", default="platform", choices=["platform", "kit"])
    parser.add_argument("--start", type=float, default=7.692, help="the first period, ns")
    parser.add_argument("--resolution", type=float, default=0.002, help="ns")
    parser.add_argument("--timer", default="openroad -no_splash -threads 2 -exit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in (arguments.layout, arguments.parasitics, arguments.constraints):
        if not os.path.exists(path):
            sys.exit(f"FASTEST CLOCK FAIL: no {path}")

    # a passing and a failing period, then secant steps kept inside them
    tried = {}
    period = arguments.start
    passing, failing = None, None
    for step in range(12):
        worst, worst_class = session(arguments, period)
        tried[period] = (worst, worst_class)
        print(f"period {period:.4f} ns: worst setup {worst:+.4f} ns, {worst_class.group(1)} "
              f"{worst_class.group(6)} -> {worst_class.group(7)}", flush=True)
        if worst >= 0:
            passing = period if passing is None else min(passing, period)
        else:
            failing = period if failing is None else max(failing, period)
        if passing is not None and failing is not None and passing - failing <= arguments.resolution:
            break
        if passing is None:
            period = period + max(-worst, arguments.resolution)
        elif failing is None:
            period = period - max(worst, arguments.resolution)
        else:
            slack_pass, slack_fail = tried[passing][0], tried[failing][0]
            estimate = failing + (passing - failing) * (-slack_fail) / (slack_pass - slack_fail)
            period = min(max(estimate, failing + arguments.resolution / 2), passing - arguments.resolution / 2)
        period = round(period, 4)
        if period in tried:
            period = round((passing + failing) / 2, 4)
    else:
        sys.exit(f"FASTEST CLOCK FAIL: no bracket within {arguments.resolution} ns after 12 sessions")
    worst, worst_class = tried[passing]
    print(f"FASTEST CLOCK {arguments.label} {arguments.cells}: {passing:.4f} ns ({1000.0 / passing:.1f} MHz), "
          f"worst setup {worst:+.4f} ns; {failing:.4f} ns fails by {tried[failing][0]:.4f} ns; limiting path "
          f"{worst_class.group(1)} {worst_class.group(6)} -> {worst_class.group(7)}, {worst_class.group(5)} stages")


if __name__ == "__main__":
    main()
