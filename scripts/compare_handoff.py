#!/usr/bin/env python3
"""Hold the hand-off constraints to the flow's and to sign-off's: portable files, and the same port slacks."""
import argparse
import csv
import filecmp
import os
import re
import sys

TOLERANCE_NS = 0.001
# sign-off's own timer and the flow's agree within this on every path that starts or ends inside
PRINTED_TOLERANCE_NS = 0.002
# an output budget that counts from a reference pin differs between the two timers by design
OUTPUT_NOTE = (
    "Every output budget counts from a reference pin. Sign-off's timer takes that pin's clock arrival "
    "on the data's side, late for setup and early for hold, and gives no clock reconvergence pessimism "
    "credit. The sessions run in that timer. The flow's own timer takes the arrival on the capture "
    "side, with the credit for the clock path that the pin shares with the launch, and so reads an "
    "output's slack lower. An output's slack may therefore lie below the one sign-off printed, and "
    f"may not lie above it by more than {PRINTED_TOLERANCE_NS * 1000:.0f} ps.")
SIDES = {"max": "setup", "min": "hold"}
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


def check_handoff_log(folder, handoff_dir, mode, corner, problems):
    """The hand-off session read its own files and the kit's, and nothing else."""
    pdk_ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref") + "/"
    cell_libraries = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib") + "/"
    expected = [os.path.join(handoff_dir, f) for f in
                ("acq_engine.v", f"acq_engine.{mode}_{corner}.sdc", f"acq_engine_{corner}.spef")]
    expected.append(f"{cell_libraries}sg13g2_stdcell_{CORNER_SUFFIXES[corner]}.lib")
    expected += [f"{pdk_ref}sg13g2_sram/lib/{macro}_{SRAM_SUFFIXES[corner]}.lib" for macro in SRAM_CELLS]
    expected += [f"{pdk_ref}sg13g2_stdcell/lef/{name}.lef" for name in ("sg13g2_tech", "sg13g2_stdcell")]
    expected += [f"{pdk_ref}sg13g2_sram/lef/{macro}.lef" for macro in SRAM_CELLS]
    allowed = [handoff_dir + "/", pdk_ref, f"{cell_libraries}sg13g2_stdcell_"]
    check_log(os.path.join(folder, f"handoff_{corner}.log"), allowed, expected, problems)


def compare(arguments, problems):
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
                check_handoff_log(folder, handoff_dir, mode, corner, problems)
                handoff = read_figures(os.path.join(folder, f"handoff_{corner}.figures"), "handoff", revision, mode,
                                       corner, problems)
                if flow is None or handoff is None:
                    summary.append((revision, mode, corner, None))
                    continue
                summary.append((revision, mode, corner, compare_corner(
                    revision, mode, corner, handoff, flow, ports, rows, problems)))
    return rows, summary


def read_printed(path, problems):
    """What sign-off printed for one mode and corner: its worst slacks, the slack of each port that
    ends paths, the least slack of the endpoints whose worst path starts at each input, and the
    reference pin of each clock."""
    if not os.path.isfile(path):
        problems.add(f"{path}: missing")
        return None
    worst, ends, starts, references, ended = {}, {}, {}, {}, False
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "worst" and len(words) == 3 and words[1] in SIDES:
            worst[SIDES[words[1]]] = float(words[2])
        elif words[0] == "slack" and len(words) == 7 and words[1] in SIDES:
            side, top_level, slack, pin, start = words[1], words[3], float(words[4]), words[5], words[6]
            if top_level == "1":
                ends[pin, SIDES[side]] = min(slack, ends.get((pin, SIDES[side]), slack))
            starts[start, SIDES[side]] = min(slack, starts.get((start, SIDES[side]), slack))
        elif words[0] == "reference" and len(words) == 4:
            references[words[1]] = words[2]
        elif words[0] == "end" and len(words) == 1:
            ended = True
        elif words[0] in ("worst", "slack", "reference", "end"):
            problems.add(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended or set(worst) != {"setup", "hold"} or not ends:
        problems.add(f"{path}: no end line, worst slacks or port slacks")
        return None
    return worst, ends, starts, references


def check_printed(label, retimed, printed, problems):
    """The sign-off run timed again against what it printed: the design's worst slacks and the inputs'
    bounds within the tolerance; the outputs, which the two timers count apart, are held to what
    sign-off printed in the hand-off's comparison. Returns {key: (printed figure, how it was printed)}."""
    figures, references, _ = retimed
    worst, ends, starts, printed_references = printed
    found = {}
    pins = {clock: pin for clock, pin in references.values()}
    if pins != printed_references:
        problems.add(f"{label}: reference pins {sorted(pins.items())} timed again, "
                     f"{sorted(printed_references.items())} printed")
    for key, value in sorted(figures.items()):
        kind, port, direction, _, check = key
        if kind == "design":
            found[key] = (worst[check], "worst")
        elif direction == "output" and (port, check) in ends:
            found[key] = (ends[port, check], "endpoint")
        elif direction == "input" and (port, check) in starts:
            found[key] = (starts[port, check], "bound")
        elif value is not None and direction == "output":
            problems.add(f"{label}: {port} output {check}: no slack printed")
            continue
        else:
            continue
        if value is None:
            problems.add(f"{label}: {port or 'design'} {direction} {check}: no path timed again, {found[key][0]:.6f} ns printed")
            continue
        difference = value - found[key][0]
        # an endpoint's printed path from the input is one of the input's paths
        if direction == "input" and difference > PRINTED_TOLERANCE_NS:
            problems.add(f"{label}: {port} input {check}: {value:.6f} ns timed again, above the "
                         f"{found[key][0]:.6f} ns printed for a path from it")
        if kind == "design" and abs(difference) > PRINTED_TOLERANCE_NS:
            problems.add(f"{label}: design {check}: {value:.6f} ns timed again, {found[key][0]:.6f} ns printed")
    return found


def compare_signoff(arguments, problems):
    rows, summary = [], []
    for revision in arguments.revisions:
        handoff_dir = os.path.join(arguments.handoff, revision)
        ports = netlist_ports(os.path.join(handoff_dir, "acq_engine.v"), problems)
        for mode in arguments.modes:
            folder = os.path.join(arguments.runs, revision, mode)
            for corner in arguments.corners:
                label = f"{revision} {mode} {corner}"
                signoff_dir = os.path.join(arguments.signoff, revision)
                suffix = CORNER_SUFFIXES[corner]
                expected = [os.path.join(signoff_dir, "layout", "final.def"),
                            os.path.join(signoff_dir, "parasitics", f"{suffix}.spef"),
                            os.path.join(signoff_dir, "timing", mode, suffix, "effective.sdc")]
                check_log(os.path.join(folder, f"signoff_{corner}.log"), None, expected, problems)
                spef = os.path.join(handoff_dir, f"acq_engine_{corner}.spef")
                if not (os.path.isfile(spef) and os.path.isfile(expected[1]) and filecmp.cmp(spef, expected[1], shallow=False)):
                    problems.add(f"{spef}: not a copy of {expected[1]}")
                retimed = read_figures(os.path.join(folder, f"signoff_{corner}.figures"), "signoff", revision, mode,
                                       corner, problems)
                printed = read_printed(os.path.join(signoff_dir, "timing", mode, suffix, "sta.tsv"), problems)
                check_handoff_log(folder, handoff_dir, mode, corner, problems)
                handoff = read_figures(os.path.join(folder, f"handoff_{corner}.figures"), "handoff", revision, mode,
                                       corner, problems)
                if retimed is None or printed is None or handoff is None:
                    summary.append((revision, mode, corner, None))
                    continue
                found = check_printed(label, retimed, printed, problems)
                start = len(rows)
                result = compare_corner(revision, mode, corner, handoff, retimed, ports, rows, problems, "sign-off")
                result["printed"] = {}
                result["printed_ps"] = 0.0
                for row in rows[start:]:
                    key = (row[3], row[4], row[5], corner, row[6])
                    figure, kind = found.get(key, (None, ""))
                    apart = ""
                    if figure is not None and row[7] != "none":
                        apart = (float(row[7]) - figure) * 1000
                        group = f"design {row[6]}" if kind == "worst" else f"{row[5]} {row[6]}"
                        result["printed"].setdefault(group, []).append(apart)
                        if kind == "endpoint" and abs(apart) > abs(result["printed_ps"]):
                            result["printed_ps"], result["printed_at"] = apart, key
                        if kind == "endpoint" and apart > PRINTED_TOLERANCE_NS * 1000:
                            problems.add(f"{label}: {row[4]} output {row[6]}: hand-off {row[7]} ns, "
                                         f"{apart:.3f} ps above the {figure:.6f} ns that sign-off printed")
                        apart = f"{apart:.3f}"
                    row += ["" if figure is None else f"{figure:.6f}", kind, apart]
                summary.append((revision, mode, corner, result))
    return rows, summary


def compare_corner(revision, mode, corner, handoff, flow, netlist, rows, problems, other="flow"):
    label = f"{revision} {mode} {corner}"
    handoff_figures, handoff_references, handoff_clocks = handoff
    flow_figures, flow_references, flow_clocks = flow
    if handoff_references != flow_references or len(flow_references) != 3:
        problems.add(f"{label}: reference pins {sorted(handoff_references.items())} in the hand-off, "
                     f"{sorted(flow_references.items())} in the {other}")
    if handoff_clocks != flow_clocks or not flow_clocks:
        problems.add(f"{label}: clock ports {sorted(handoff_clocks)} in the hand-off, {sorted(flow_clocks)} in the {other}")
    flow_here = {key: value for key, value in flow_figures.items() if key[3] == corner}
    for side, figures in (("hand-off", handoff_figures), (other, flow_figures)):
        if any(key[3] != corner for key in figures):
            problems.add(f"{label}: the {side} session reports another corner")
    for key in sorted(set(flow_here) ^ set(handoff_figures)):
        side = "hand-off" if key in flow_here else other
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
    largest, largest_at, worst = 0.0, None, {"setup": None, "hold": None}
    timed = 0
    for key in sorted(set(flow_here) & set(handoff_figures)):
        ours, theirs = handoff_figures[key], flow_here[key]
        difference = None
        if (ours is None) != (theirs is None):
            problems.add(f"{label}: {key[1] or 'design'} {key[2]} {key[4]}: hand-off {ours}, {other} {theirs}")
        elif ours is not None:
            difference = abs(ours - theirs)
            if largest_at is None or difference > largest:
                largest, largest_at = difference, key
            if difference > TOLERANCE_NS:
                problems.add(f"{label}: {key[1] or 'design'} {key[2]} {key[4]}: hand-off {ours:.6f} ns, "
                             f"{other} {theirs:.6f} ns, {difference * 1000:.3f} ps apart")
            if key[0] == "port":
                timed += 1
                if worst[key[4]] is None or ours < worst[key[4]][0]:
                    worst[key[4]] = (ours, key[1])
        rows.append([revision, mode, corner, key[0], key[1], key[2], key[4],
                     "none" if ours is None else f"{ours:.6f}", "none" if theirs is None else f"{theirs:.6f}",
                     "" if difference is None else f"{difference * 1000:.3f}"])
    return {"ports": len(ports), "timed": timed, "largest_ps": largest * 1000, "largest_at": largest_at,
            "worst": worst, "references": handoff_references, "other_references": flow_references,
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


def where(key):
    kind, port, direction, corner, check = key
    return f"design {check}" if kind == "design" else f"{port} {direction} {check}"


def span(values):
    if not values:
        return "-"
    return f"{min(values):.3f}" if len(values) == 1 else f"{min(values):.3f} to {max(values):.3f}"


def write_signoff_summary(summary):
    figures = [["Revision", "Mode", "Corner", "Port figures", "Largest difference (ps)",
                "Worst port setup (ns)", "Worst port hold (ns)"]]
    printed_table = [["Revision", "Mode", "Corner", "Output setup (ps)", "Output hold (ps)",
                      "Input setup over bound (ps)", "Input hold over bound (ps)", "Design setup (ps)",
                      "Design hold (ps)"]]
    pins = [["Revision", "Mode", "Corner", "Clock", "Hand-off", "Sign-off"]]
    largest, printed = None, None
    for revision, mode, corner, result in summary:
        if result is None:
            figures.append([revision, mode, corner, "-", "not compared", "-", "-"])
            printed_table.append([revision, mode, corner, "not compared", "-", "-", "-", "-", "-"])
            continue
        figures.append([revision, mode, corner, str(result["timed"]), f"{result['largest_ps']:.3f}",
                        format_worst(result["worst"]["setup"]), format_worst(result["worst"]["hold"])])
        groups = result["printed"]
        printed_table.append([revision, mode, corner, span(groups.get("output setup", [])),
                              span(groups.get("output hold", []))]
                             + [f"{max(groups[group]):.3f}" if groups.get(group) else "-"
                                for group in ("input setup", "input hold")]
                             + [span(groups.get(group, [])) for group in ("design setup", "design hold")])
        ours = {clock: pin for clock, pin in result["references"].values()}
        theirs = {clock: pin for clock, pin in result["other_references"].values()}
        for clock in sorted(set(ours) | set(theirs)):
            if ours.get(clock) != theirs.get(clock):
                pins.append([revision, mode, corner, clock, ours.get(clock, "-"), theirs.get(clock, "-")])
        label = f"{revision} {mode} {corner}"
        if result["largest_at"] and (largest is None or result["largest_ps"] > largest[0]):
            largest = (result["largest_ps"], label, result["largest_at"])
        if result.get("printed_at") and (printed is None or abs(result["printed_ps"]) > abs(printed[0])):
            printed = (result["printed_ps"], label, result["printed_at"])
    print("Hand-off against sign-off's files timed again, within 1 ps:")
    print_table(figures)
    print()
    if len(pins) > 1:
        print("Reference pins that differ:")
        print_table(pins)
    else:
        print("The reference pins are sign-off's in every mode and corner.")
    print()
    print("Hand-off less the slacks that sign-off printed; an input's printed figure is the least slack of the")
    print("endpoints whose worst path starts there, a bound that the hand-off may pass by the tolerance only:")
    print_table(printed_table)
    print()
    print(OUTPUT_NOTE)
    print()
    if largest:
        print(f"largest difference, hand-off against sign-off's files timed again: {largest[0]:.3f} ps, "
              f"{largest[1]} {where(largest[2])}")
    if printed:
        print(f"largest difference, hand-off against the output slacks that sign-off printed: {printed[0]:+.3f} ps, "
              f"{printed[1]} {where(printed[2])}")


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
    signing = commands.add_parser("signoff", help="the hand-off's port slacks against a sign-off run's")
    signing.add_argument("--runs", required=True, help="folder of the session figures and logs")
    signing.add_argument("--handoff", required=True, help="folder of the revisions' hand-off folders")
    signing.add_argument("--signoff", required=True, help="folder of the revisions' sign-off runs")
    signing.add_argument("--revisions", nargs="+", required=True)
    signing.add_argument("--modes", nargs="+", required=True)
    signing.add_argument("--corners", nargs="+", required=True)
    signing.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    problems = Problems()
    if arguments.command == "scan":
        scan(arguments.folders, arguments.modes, arguments.corners, problems)
        verdict = "HANDOFF SDC SCAN"
    elif arguments.command == "signoff":
        rows, summary = compare_signoff(arguments, problems)
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["revision", "mode", "corner", "kind", "port", "direction", "check",
                             "handoff_ns", "signoff_ns", "difference_ps", "printed_ns", "printed_as",
                             "printed_difference_ps"])
            writer.writerows(rows)
        write_signoff_summary(summary)
        verdict = "HANDOFF SIGNOFF"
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
