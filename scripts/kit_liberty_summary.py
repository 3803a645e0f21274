#!/usr/bin/env python3
"""Read the kit Liberty timing reports, one for each revision, mode and corner, and hold every
figure: each line must be there and read, every check must pass, and the control with the flow
platform's copy of the cell Liberty must agree with the slacks that sign-off printed."""
import argparse
import csv
import os
import re
import sys

# the control and sign-off run the same timer on the same files
CONTROL_TOLERANCE_PS = 1.0
CHECKS = ("setup", "hold")
SIDES = {"max": "setup", "min": "hold"}
NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:no path|{NUMBER} ns at \S+)"
LINES = {
    "session": re.compile(r"^session (\S+) (\S+) (\S+) (\S+)$"),
    "corner": re.compile(r"^corner (\S+) (\S+)$"),
    "cells": re.compile(r"^cells (\S+) revision ([\d.]+)$"),
    "timer": re.compile(r"^timer (\S+) (\S+)$"),
    "layout": re.compile(r"^layout (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "constraints": re.compile(r"^constraints (\S+)$"),
    "reference": re.compile(r"^reference pins (\S+)$"),
    "worst": re.compile(rf"^worst (setup|hold) ({NUMBER}) ns, (\d+) failing endpoints$"),
    "path": re.compile(r"^path (setup|hold) (\S+) (\S+)$"),
    "groups": re.compile(r"^port groups (\d+), (\d+) ports$"),
    "port": re.compile(rf"^port (\w+) (input|output) (\d+) ports: setup ({SLACK}), hold ({SLACK})$"),
    "members": re.compile(r"^members (\w+) (\S+(?: \S+)*)$"),
    "slew_limits": re.compile(rf"^slew limits data ({NUMBER}) ns, clock ({NUMBER}) ns$"),
    "slew": re.compile(rf"^slew (data|clock) ({NUMBER}) ns at (\S+), (\d+) pins$"),
    "limit": re.compile(rf"^limit max_(slew|capacitance|fanout) slack ({NUMBER}) at (\S+), ({NUMBER}) against ({NUMBER})(?: (ns|pF))?$"),
    "violators": re.compile(r"^limit violators (\d+) listed, (\d+) counted$"),
    "sinks": re.compile(r"^clock sinks (\d+) registers, (\d+) memory clock pins$"),
    "clock_limits": re.compile(rf"^clock limits insertion ({NUMBER}) ns, skew ({NUMBER}) ns, early ({NUMBER}) ns$"),
    "tree": re.compile(rf"^clock tree mean ({NUMBER}) ns, earliest ({NUMBER}) ns, latest ({NUMBER}) ns, skew ({NUMBER}) ns, "
                       rf"memory first ({NUMBER}) ns, memory last ({NUMBER}) ns$"),
    "spread": re.compile(rf"^tree (\S+) (\d+) sinks, mean ({NUMBER}) ns, earliest ({NUMBER}) ns, latest ({NUMBER}) ns, "
                         rf"skew ({NUMBER}) ns, slew ({NUMBER}) ns at (\S+), (\d+) pins$"),
    "width": re.compile(rf"^pulse width slack ({NUMBER}) ns at (\S+) \((high|low)\), ({NUMBER}) ns required, ({NUMBER}) ns actual$"),
    "width_violators": re.compile(r"^pulse width violators (\d+)$"),
    "fail": re.compile(r"^FAIL (.+)$"),
    "failures": re.compile(r"^failures (\d+)$"),
    "end": re.compile(r"^end$"),
}
# lines that a report holds once, and those it holds once for each check, kind or section
ONCE = ("session", "corner", "cells", "timer", "layout", "parasitics", "constraints", "reference", "groups",
        "slew_limits", "violators", "sinks", "clock_limits", "tree", "width", "width_violators", "failures", "end")
TREES = ("clk", "ring_clk", "fe_clk")
KEYED = {"worst": CHECKS, "path": CHECKS, "slew": ("data", "clock"), "limit": ("slew", "capacitance", "fanout"),
         "spread": TREES}


class Problems(list):
    def add(self, text):
        self.append(text)
        print(f"problem: {text}")


def slack(text):
    """A port group's slack as the report gives it: None for no path, else (ns, port)."""
    if text == "no path":
        return None
    value, port = re.fullmatch(rf"({NUMBER}) ns at (\S+)", text).groups()
    return float(value), port


def read_report(path, problems):
    """Every line of one report up to its end line, each read or a problem; None where it cannot be used."""
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return None
    found = {}
    ports, members, fails = {}, {}, []
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            problems.add(f"{path}:{number}: unread line: {line}")
            continue
        words = match.groups()
        if kind == "port":
            if words[0] in ports:
                problems.add(f"{path}:{number}: port group {words[0]} twice")
            ports[words[0]] = {"direction": words[1], "count": int(words[2]),
                               "setup": slack(words[3]), "hold": slack(words[4])}
        elif kind == "members":
            members[words[0]] = words[1].split(" ")
        elif kind == "fail":
            fails.append(words[0])
        elif kind in KEYED:
            key = (kind, words[0])
            if key in found:
                problems.add(f"{path}:{number}: {kind} {words[0]} twice")
            found[key] = words[1:]
        else:
            if kind in found:
                problems.add(f"{path}:{number}: {kind} line twice")
            found[kind] = words
        if kind == "end":
            break
    missing = [kind for kind in ONCE if kind not in found]
    missing += [f"{kind} {key}" for kind, keys in KEYED.items() for key in keys if (kind, key) not in found]
    if missing:
        problems.add(f"{path}: no {', no '.join(missing)} line")
        return None
    groups, port_count = (int(value) for value in found["groups"])
    if len(ports) != groups or sorted(ports) != sorted(members):
        problems.add(f"{path}: {len(ports)} port group lines and {len(members)} member lines, not {groups}")
        return None
    if sum(group["count"] for group in ports.values()) != port_count:
        problems.add(f"{path}: the port groups do not hold the {port_count} ports")
    for name, group in ports.items():
        if len(members[name]) != group["count"]:
            problems.add(f"{path}: port group {name} names {len(members[name])} members, not {group['count']}")
    if int(found["failures"][0]) != len(fails):
        problems.add(f"{path}: {len(fails)} FAIL lines, {found['failures'][0]} failures counted")
    return {"lines": found, "ports": ports, "members": members, "fails": fails}


def read_printed(path, problems):
    """Sign-off's printed worst slacks of one mode and corner, and the slack of each output port."""
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return None
    worst, outputs, ended = {}, {}, False
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "worst" and len(words) == 3 and words[1] in SIDES:
            worst[SIDES[words[1]]] = float(words[2])
        elif words[0] == "slack" and len(words) == 7 and words[1] in SIDES:
            if words[3] == "1":
                key = (words[5], SIDES[words[1]])
                outputs[key] = min(float(words[4]), outputs.get(key, float(words[4])))
        elif words[0] == "end" and len(words) == 1:
            ended = True
        elif words[0] in ("worst", "slack", "end"):
            problems.add(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or set(worst) != set(CHECKS) or not outputs:
        problems.add(f"{path}: no end line, worst slacks or output slacks")
        return None
    return worst, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one for each revision")
    parser.add_argument("--csv", required=True)
    parser.add_argument("reports", nargs="+", help="CELLS/REVISION/MODE/CORNER.txt")
    arguments = parser.parse_args()

    problems = Problems()
    rows = []
    for path in arguments.reports:
        parts = os.path.normpath(path).split(os.sep)[-4:]
        parts[-1] = os.path.splitext(parts[-1])[0]
        cells, revision, mode, corner = parts
        report = read_report(path, problems)
        if report is None:
            continue
        lines, ports = report["lines"], report["ports"]
        label = f"{revision} {mode} {corner} {cells}"
        if list(lines["session"]) != [revision, mode, corner, cells]:
            problems.add(f"{path}: the report is of session {' '.join(lines['session'])}, not {label}")
            continue
        for text in report["fails"]:
            problems.add(f"{label}: {text}")
        suffix = lines["corner"][1]
        printed = read_printed(os.path.join(arguments.signoff, revision, "timing", mode, suffix, "sta.tsv"), problems)
        worst = {check: float(lines[("worst", check)][0]) for check in CHECKS}
        row = {"revision": revision, "mode": mode, "corner": corner, "cells": cells, "liberty": lines["cells"][1]}
        for check in CHECKS:
            row[f"{check}_ns"] = worst[check]
            row[f"{check}_failing"] = int(lines[("worst", check)][1])
            row[f"{check}_printed_ns"] = printed[0][check] if printed else None
            row[f"{check}_change_ps"] = round((worst[check] - printed[0][check]) * 1000, 3) if printed else None
        # the output groups' slacks against the least that sign-off printed for their ports
        outputs = []
        if printed:
            for name, group in ports.items():
                if group["direction"] != "output":
                    continue
                for check in CHECKS:
                    figures = [printed[1][port, check] for port in report["members"][name] if (port, check) in printed[1]]
                    if group[check] is None and not figures:
                        continue
                    if group[check] is None or not figures:
                        outputs.append((None, name, check, "no path here" if group[check] is None else "no slack printed"))
                        continue
                    outputs.append(((group[check][0] - min(figures)) * 1000, name, check, f"{min(figures):.6f} ns printed"))
        row["outputs_change_ps"] = max((round(item[0], 3) for item in outputs if item[0] is not None), key=abs, default=None)
        # the control reads sign-off's own files in sign-off's timer, and must give what it printed
        if cells == "platform" and printed:
            for check in CHECKS:
                if abs(row[f"{check}_change_ps"]) > CONTROL_TOLERANCE_PS:
                    problems.add(f"{label}: design {check} {worst[check]:.6f} ns, sign-off printed "
                                 f"{printed[0][check]:.6f} ns, {row[f'{check}_change_ps']:.3f} ps apart")
            for apart, name, check, text in outputs:
                if apart is None or abs(apart) > CONTROL_TOLERANCE_PS:
                    problems.add(f"{label}: port group {name} {check}: {text}"
                                 + ("" if apart is None else f", {apart:.3f} ps apart"))
        for name, group in ports.items():
            for check in CHECKS:
                row[f"{name}_{check}_ns"] = group[check][0] if group[check] else None
                row[f"{name}_{check}_port"] = group[check][1] if group[check] else None
        for kind in ("data", "clock"):
            value, pin, _count = lines[("slew", kind)]
            row[f"slew_{kind}_ns"], row[f"slew_{kind}_pin"] = float(value), pin
        row["slew_data_limit_ns"], row["slew_clock_limit_ns"] = (float(value) for value in lines["slew_limits"])
        for section in ("slew", "capacitance", "fanout"):
            row[f"max_{section}_slack"] = float(lines[("limit", section)][0])
            row[f"max_{section}_pin"] = lines[("limit", section)][1]
        row["violators"] = int(lines["violators"][0])
        mean, earliest, latest, skew, first, last = (float(value) for value in lines["tree"])
        row.update({"sinks": int(lines["sinks"][0]) + int(lines["sinks"][1]), "mean_ns": mean, "latest_ns": latest,
                    "skew_ns": skew, "memory_early_ns": -first, "memory_last_ns": last})
        # the trees and pulse widths are held here as well, so that a figure past its limit fails
        # even where its report names no failure
        insertion, skew_limit, early_limit = lines["clock_limits"]
        for clock in TREES:
            sinks, _mean, _earliest, latest_tree, skew_tree, slew, slew_pin, _pins = lines[("spread", clock)]
            row.update({f"{clock}_sinks": int(sinks), f"{clock}_latest_ns": float(latest_tree),
                        f"{clock}_skew_ns": float(skew_tree), f"{clock}_slew_ns": float(slew), f"{clock}_slew_pin": slew_pin})
            if float(latest_tree) > float(insertion):
                problems.add(f"{label}: {clock} insertion {latest_tree} ns over {insertion} ns")
            if float(skew_tree) > float(skew_limit):
                problems.add(f"{label}: {clock} skew {skew_tree} ns over {skew_limit} ns")
            if float(slew) > row["slew_clock_limit_ns"]:
                problems.add(f"{label}: {clock} slew {slew} ns at {slew_pin} over {row['slew_clock_limit_ns']} ns")
        width_slack, width_pin, width_level, required, actual = lines["width"]
        row.update({"width_slack_ns": float(width_slack), "width_pin": f"{width_pin} ({width_level})",
                    "width_required_ns": float(required), "width_violators": int(lines["width_violators"][0])})
        if row["width_slack_ns"] < 0 or row["width_violators"]:
            problems.add(f"{label}: pulse width {width_slack} ns at {width_pin} ({width_level}), "
                         f"{row['width_violators']} violators")
        row["failures"] = len(report["fails"])
        rows.append(row)

        print(f"{label} {lines['cells'][1]}: setup {worst['setup']:.4f} ns, {row['setup_failing']} failing endpoints "
              f"hold {worst['hold']:.4f} ns, {row['hold_failing']} failing endpoints")
        if printed:
            print(f"  against sign-off's printed setup {printed[0]['setup']:.4f} ns and hold {printed[0]['hold']:.4f} ns: "
                  f"{row['setup_change_ps']:+.3f} ps, {row['hold_change_ps']:+.3f} ps; output groups "
                  + ("none compared" if row["outputs_change_ps"] is None else f"{row['outputs_change_ps']:+.3f} ps at most"))
        shown = lambda figure: "no path" if figure is None else f"{figure[0]:.4f} ({figure[1]})"
        for name, group in ports.items():
            print(f"  port {name:12s} setup {shown(group['setup'])}, hold {shown(group['hold'])}")
        print(f"  slew data {row['slew_data_ns']:.4f} ns at {row['slew_data_pin']} (limit {row['slew_data_limit_ns']:.2f}), "
              f"clock {row['slew_clock_ns']:.4f} ns at {row['slew_clock_pin']} (limit {row['slew_clock_limit_ns']:.2f})")
        print(f"  limit checks: slew slack {row['max_slew_slack']:.4f} ns, capacitance slack {row['max_capacitance_slack']:.4f} pF, "
              f"fanout slack {row['max_fanout_slack']:g}; {row['violators']} violators")
        print(f"  clk latest {latest:.4f} ns (at most {insertion}), skew {skew:.4f} ns over {row['sinks']} sinks "
              f"(at most {skew_limit}), SRAM clock pins {-first:.4f} ns early at most (at most {early_limit})")
        for clock in TREES:
            print(f"  tree {clock:8s} {row[f'{clock}_sinks']} sinks, latest {row[f'{clock}_latest_ns']:.4f} ns, "
                  f"skew {row[f'{clock}_skew_ns']:.4f} ns, slew {row[f'{clock}_slew_ns']:.4f} ns at {row[f'{clock}_slew_pin']}")
        print(f"  pulse width slack {row['width_slack_ns']:.4f} ns at {row['width_pin']}, "
              f"{row['width_required_ns']:.4f} ns required, {row['width_violators']} violators")

    if rows:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    if len(rows) != len(arguments.reports):
        problems.add(f"{len(arguments.reports) - len(rows)} of {len(arguments.reports)} reports could not be read")
    if problems:
        print(f"KIT LIBERTY FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"KIT LIBERTY PASS: {len(rows)} sessions")


if __name__ == "__main__":
    main()
