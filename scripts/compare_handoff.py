#!/usr/bin/env python3
"""Hold the hand-off constraints to the flow's: portable files, and the same port slacks."""
import argparse
import csv
import os
import re
import sys

TOLERANCE_NS = 0.001
CORNER_SUFFIXES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_SUFFIXES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAM_CELLS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
REFERENCE = re.compile(
    r"^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{([^{}\s]+)\}\]\]$")
# anything that reads another file or names a place on this machine
NOT_PORTABLE = re.compile(
    r"at_mean_arrival|mean_clock_arrival|clock_tree_built|::env|\$env|PDK_ROOT|FLOW_HOME"
    r"|(^|\[)\s*(source|exec|open|load|package|glob|file|read_\w+)\b"
    r"|(^|[\s{\"\[])~?/[A-Za-z_.]")
WARNING = re.compile(r"\bwarning\b", re.I)
INPUT = re.compile(r"^input (\S+)$")
PATH = re.compile(r"[\w.~/-]*/[\w.-]+\.(?:v|sv|sdc|spef|lib|lef|def|odb|gds|tcl)\b")
NUMBER = re.compile(r"^-?\d+\.\d+$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"problem: {text}")


def scan(folders, modes, corners, problems):
    """Each revision's constraints must stand alone, and its views must time with the same budgets."""
    for folder in folders:
        expected_files = set()
        texts = {}
        for mode in modes:
            for corner in corners:
                name = f"acq_engine.{mode}_{corner}.sdc"
                expected_files.add(name)
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    problems.add(f"{path}: missing")
                    continue
                texts[mode, corner] = open(path).read()
                references = 0
                for number, line in enumerate(texts[mode, corner].splitlines(), 1):
                    if NOT_PORTABLE.search(line):
                        problems.add(f"{path}:{number}: not portable: {line.strip()}")
                    if line.startswith("set ") and "-reference_pin" in line:
                        if REFERENCE.match(line):
                            references += 1
                        else:
                            problems.add(f"{path}:{number}: unread reference pin: {line.strip()}")
                if references != 3:
                    problems.add(f"{path}: {references} reference pins, not one for each of the three clocks")
                print(f"scanned {path}: {references} reference pins")
            # the corners of one mode differ only in their reference pins and comments
            present = [corner for corner in corners if (mode, corner) in texts]
            shapes = {corner: [REFERENCE.sub(r"set \1 PIN", line) for line in texts[mode, corner].splitlines()
                               if not line.lstrip().startswith("#")] for corner in present}
            for corner in present[1:]:
                if shapes[corner] != shapes[present[0]]:
                    problems.add(f"{folder}: the {mode} constraints of the {corner} corner differ from the "
                                 f"{present[0]} corner's in more than the reference pins")
        for corner in corners:
            name = f"view_{corner}.sdc"
            expected_files.add(name)
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                problems.add(f"{path}: missing")
                continue
            if ("func", corner) not in texts:
                continue
            expected = [line for line in texts["func", corner].splitlines() if not line.startswith("set_driving_cell")]
            if open(path).read().splitlines() != expected:
                problems.add(f"{path}: not the {corner} corner's functional constraints without the driving cell")
            print(f"scanned {path}")
        if os.path.isdir(folder):
            for name in sorted(set(os.listdir(folder)) - expected_files):
                if name.endswith(".sdc"):
                    problems.add(f"{os.path.join(folder, name)}: a constraint file of no mode and corner")


def read_figures(path, session, revision, mode, corner, problems):
    """{key: value} of one session's figures, with its reference pins and clock ports."""
    figures, references, clocks = {}, {}, set()
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return None
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["session", session, revision, mode, corner]:
        problems.add(f"{path}: does not start with the session line of {session} {revision} {mode} {corner}")
        return None
    if lines[-1] != "end":
        problems.add(f"{path}: no end line")
        return None
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split("\t")
        if words[0] == "reference" and len(words) == 4:
            references[words[1]] = (words[2], words[3])
            continue
        if words[0] == "clock" and len(words) == 2:
            clocks.add(words[1])
            continue
        if words[0] == "design" and len(words) == 4:
            key = ("design", "", "", words[1], words[2])
        elif words[0] == "port" and len(words) == 6 and words[2] in ("input", "output"):
            key = ("port", words[1], words[2], words[3], words[4])
        else:
            problems.add(f"{path}:{number}: unparsed line: {line}")
            continue
        value = words[-1]
        if key[4] not in ("setup", "hold") or not (value == "none" or NUMBER.match(value)):
            problems.add(f"{path}:{number}: unparsed line: {line}")
            continue
        if key in figures:
            problems.add(f"{path}:{number}: repeated figure: {line}")
        figures[key] = None if value == "none" else float(value)
    return figures, references, clocks


def check_log(path, allowed, expected, problems):
    """No warning, no file named outside the allowed folders, and every expected input read."""
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return
    inputs = set()
    for number, line in enumerate(open(path, errors="replace"), 1):
        if WARNING.search(line):
            problems.add(f"{path}:{number}: {line.strip()}")
        match = INPUT.match(line.strip())
        if match:
            inputs.add(match.group(1))
        for name in PATH.findall(line) if allowed else []:
            if not any(name.startswith(prefix) for prefix in allowed):
                problems.add(f"{path}:{number}: names a file outside the hand-off folder and the kit: {name}")
    for name in expected:
        if name not in inputs:
            problems.add(f"{path}: did not read {name}")


def netlist_ports(path, problems):
    """{port: direction} of the netlist, every bus bit on its own."""
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return {}
    ports = {}
    for direction, high, low, name in DECLARATION.findall(open(path).read()):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        problems.add(f"{path}: no ports found")
    return ports


def compare(arguments, problems):
    pdk_ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref") + "/"
    cell_libraries = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib") + "/"
    rows, summary = [], []
    for revision in arguments.revisions:
        handoff_dir = os.path.join(arguments.handoff, revision)
        ports = netlist_ports(os.path.join(handoff_dir, "acq_engine.v"), problems)
        for mode in arguments.modes:
            folder = os.path.join(arguments.runs, revision, mode)
            for corner in arguments.corners:
                check_log(os.path.join(folder, f"flow_{corner}.log"), None, [], problems)
                flow = read_figures(os.path.join(folder, f"flow_{corner}.figures"), "flow", revision, mode, corner,
                                    problems)
                expected = [os.path.join(handoff_dir, f) for f in
                            ("acq_engine.v", f"acq_engine.{mode}_{corner}.sdc", f"acq_engine_{corner}.spef")]
                expected.append(f"{cell_libraries}sg13g2_stdcell_{CORNER_SUFFIXES[corner]}.lib")
                expected += [f"{pdk_ref}sg13g2_sram/lib/{macro}_{SRAM_SUFFIXES[corner]}.lib" for macro in SRAM_CELLS]
                expected += [f"{pdk_ref}sg13g2_stdcell/lef/{name}.lef" for name in ("sg13g2_tech", "sg13g2_stdcell")]
                expected += [f"{pdk_ref}sg13g2_sram/lef/{macro}.lef" for macro in SRAM_CELLS]
                allowed = [handoff_dir + "/", pdk_ref, f"{cell_libraries}sg13g2_stdcell_"]
                check_log(os.path.join(folder, f"handoff_{corner}.log"), allowed, expected, problems)
                handoff = read_figures(os.path.join(folder, f"handoff_{corner}.figures"), "handoff", revision, mode,
                                       corner, problems)
                if flow is None or handoff is None:
                    summary.append((revision, mode, corner, None))
                    continue
                summary.append((revision, mode, corner, compare_corner(
                    revision, mode, corner, handoff, flow, ports, rows, problems)))
    return rows, summary


def compare_corner(revision, mode, corner, handoff, flow, netlist, rows, problems):
    label = f"{revision} {mode} {corner}"
    handoff_figures, handoff_references, handoff_clocks = handoff
    flow_figures, flow_references, flow_clocks = flow
    if handoff_references != flow_references or len(flow_references) != 3:
        problems.add(f"{label}: reference pins {sorted(handoff_references.items())} in the hand-off, "
                     f"{sorted(flow_references.items())} in the flow")
    if handoff_clocks != flow_clocks or not flow_clocks:
        problems.add(f"{label}: clock ports {sorted(handoff_clocks)} in the hand-off, {sorted(flow_clocks)} in the flow")
    flow_here = {key: value for key, value in flow_figures.items() if key[3] == corner}
    for side, figures in (("hand-off", handoff_figures), ("flow", flow_figures)):
        if any(key[3] != corner for key in figures):
            problems.add(f"{label}: the {side} session reports another corner")
    for key in sorted(set(flow_here) ^ set(handoff_figures)):
        side = "hand-off" if key in flow_here else "flow"
        problems.add(f"{label}: {key[0]} {key[1]} {key[2]} {key[4]} missing in the {side} session")
    ports = {key[1:3] for key in flow_here if key[0] == "port"}
    for port in sorted(ports):
        for check in ("setup", "hold"):
            if ("port", *port, corner, check) not in flow_here:
                problems.add(f"{label}: {port[0]} has no {check} figure")
    if not ports:
        problems.add(f"{label}: no port figures")
    covered = {name: direction for name, direction in ports} | {name: "input" for name in flow_clocks}
    if covered != netlist:
        missing = sorted(set(netlist.items()) ^ set(covered.items()))
        problems.add(f"{label}: ports and directions differ from the netlist's: {missing[:10]}")
    largest, worst = 0.0, {"setup": None, "hold": None}
    timed = 0
    for key in sorted(set(flow_here) & set(handoff_figures)):
        ours, theirs = handoff_figures[key], flow_here[key]
        difference = None
        if (ours is None) != (theirs is None):
            problems.add(f"{label}: {key[1] or 'design'} {key[2]} {key[4]}: hand-off {ours}, flow {theirs}")
        elif ours is not None:
            difference = abs(ours - theirs)
            largest = max(largest, difference)
            if difference > TOLERANCE_NS:
                problems.add(f"{label}: {key[1] or 'design'} {key[2]} {key[4]}: hand-off {ours:.6f} ns, "
                             f"flow {theirs:.6f} ns, {difference * 1000:.3f} ps apart")
            if key[0] == "port":
                timed += 1
                if worst[key[4]] is None or ours < worst[key[4]][0]:
                    worst[key[4]] = (ours, key[1])
        rows.append([revision, mode, corner, key[0], key[1], key[2], key[4],
                     "none" if ours is None else f"{ours:.6f}", "none" if theirs is None else f"{theirs:.6f}",
                     "" if difference is None else f"{difference * 1000:.3f}"])
    return {"ports": len(ports), "timed": timed, "largest_ps": largest * 1000, "worst": worst,
            "references": handoff_references,
            "design": (handoff_figures.get(("design", "", "", corner, "setup")),
                       handoff_figures.get(("design", "", "", corner, "hold")))}


def format_worst(entry):
    return "none" if entry is None else f"{entry[0]:.3f} ({entry[1]})"


def print_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


def write_summary(summary):
    figures = [["Revision", "Mode", "Corner", "Ports", "Port figures", "Largest difference (ps)",
                "Worst port setup (ns)", "Worst port hold (ns)"]]
    pins = [["Revision", "Mode", "Corner", "clk", "ring_clk", "fe_clk"]]
    for revision, mode, corner, result in summary:
        if result is None:
            figures.append([revision, mode, corner, "-", "-", "not compared", "-", "-"])
            continue
        figures.append([revision, mode, corner, str(result["ports"]), str(result["timed"]),
                        f"{result['largest_ps']:.3f}", format_worst(result["worst"]["setup"]),
                        format_worst(result["worst"]["hold"])])
        references = {clock: pin for clock, pin in result["references"].values()}
        pins.append([revision, mode, corner] + [references.get(clock, "-") for clock in pins[0][3:]])
    print_table(figures)
    print()
    print_table(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    scanning = commands.add_parser("scan", help="the hand-off constraint files of each revision")
    scanning.add_argument("folders", nargs="+")
    scanning.add_argument("--modes", nargs="+", default=["func", "shift"])
    scanning.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    comparing = commands.add_parser("compare", help="the slacks of both sessions")
    comparing.add_argument("--runs", required=True, help="folder of the session figures and logs")
    comparing.add_argument("--handoff", required=True, help="folder of the revisions' hand-off folders")
    comparing.add_argument("--revisions", nargs="+", required=True)
    comparing.add_argument("--modes", nargs="+", required=True)
    comparing.add_argument("--corners", nargs="+", required=True)
    comparing.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    problems = Problems()
    if arguments.command == "scan":
        scan(arguments.folders, arguments.modes, arguments.corners, problems)
        verdict = "HANDOFF SDC SCAN"
    else:
        rows, summary = compare(arguments, problems)
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["revision", "mode", "corner", "kind", "port", "direction", "check",
                             "handoff_ns", "flow_ns", "difference_ps"])
            writer.writerows(rows)
        write_summary(summary)
        verdict = "HANDOFF CONSTRAINTS"
    if problems.lines:
        print(f"{verdict} FAIL: {len(problems.lines)} problems")
        sys.exit(1)
    print(f"{verdict} PASS")


if __name__ == "__main__":
    main()
