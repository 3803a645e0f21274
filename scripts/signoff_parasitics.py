#!/usr/bin/env python3
"""Check that a sign-off run's parasitics belong to a layout and name its nets and pins."""
import argparse
import hashlib
import json
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def canonical(name):
    """The name with its escapes taken out, except that of a slash, which stays apart from the divider."""
    text, index = [], 0
    while index < len(name):
        if name[index] == "\\" and index + 1 < len(name):
            text.append("\\/" if name[index + 1] == "/" else name[index + 1])
            index += 2
        else:
            text.append(name[index])
            index += 1
    return "".join(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_run(run, layout, layout_name, revision, problems):
    """The run finished, it is the revision's own, and it read the layout as it is now, under its
    own name or the name of the folder that the layout was copied from."""
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        problems.append(f"{report_path}: missing, the sign-off run has not finished")
        return
    report = json.load(open(report_path))
    name = os.path.normpath(layout_name or layout) if layout else None
    recorded = report.get("inputs", {}).get(name) if layout else None
    if layout and recorded is None:
        problems.append(f"{report_path}: the run did not read {name}")
    elif layout and recorded != sha256(layout):
        problems.append(f"{report_path}: the run read another {name} than {layout}")
    # a run also reads the layout that its frozen check starts from, so only its name tells
    # the late change's run from the base's; sign-off's export of a spliced layout is not a
    # byte copy of it and cannot stand in for the layout
    if revision and report.get("name") != revision:
        problems.append(f"{report_path}: the run signed off {report.get('name')}, not {revision}")
    print(f"sign-off run {run}: verdict {report.get('verdict')}, parasitics {report.get('checks', {}).get('parasitics', {}).get('status')}")


def read_names(path):
    """Nets of the database, {net: (wired, {connection})}, a connection being ('I', inst, pin) or ('P', port)."""
    nets = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "net" and len(words) == 3:
            nets[canonical(words[1])] = (words[2] == "1", set())
        elif words[0] == "pin" and len(words) == 4:
            nets[canonical(words[1])][1].add(("I", canonical(words[2]), canonical(words[3])))
        elif words[0] == "port" and len(words) == 3:
            nets[canonical(words[1])][1].add(("P", canonical(words[2])))
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def read_spef(path):
    """{net: {connection}} of a SPEF file, with the name map applied."""
    names, nets = {}, {}
    section, net = None, None
    divider, delimiter = "/", ":"

    def mapped(word):
        return names.get(word, word) if word.startswith("*") else word

    with open(path) as stream:
        for line in stream:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*DIVIDER":
                    divider = words[1]
                elif keyword == "*DELIMITER":
                    delimiter = words[1]
                elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                elif keyword == "*D_NET":
                    net = canonical(mapped(words[1]))
                    nets[net] = set()
                    section = keyword
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[keyword] = words[1]
                elif section == "*CONN" and keyword == "*P":
                    nets[net].add(("P", canonical(mapped(words[1]))))
                elif section == "*CONN" and keyword == "*I":
                    instance, _, pin = words[1].rpartition(delimiter)
                    nets[net].add(("I", canonical(mapped(instance)), canonical(pin)))
    if divider != "/":
        sys.exit(f"{path}: divider {divider}, not /")
    return nets


def check_names(spef, database, problems):
    nets = read_spef(spef)
    before = len(problems)
    for net, connections in sorted(nets.items()):
        if net not in database:
            problems.append(f"{spef}: net {net} is not in the database")
            continue
        if connections != database[net][1]:
            missing = sorted(database[net][1] - connections)[:3]
            extra = sorted(connections - database[net][1])[:3]
            problems.append(f"{spef}: net {net} connects {extra} beyond the database and lacks {missing}")
    unannotated = [net for net, (wired, connections) in database.items()
                   if wired and len(connections) > 1 and net not in nets]
    for net in sorted(unannotated):
        problems.append(f"{spef}: routed net {net} has no parasitics")
    pins = sum(len(connections) for connections in nets.values())
    print(f"{spef}: {len(nets)} nets, {pins} connections, {len(problems) - before} problems")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's output folder for one revision")
    parser.add_argument("--layout", help="the layout's DEF, which the run must have read")
    parser.add_argument("--layout-name", help="the name under which the run read the layout, where --layout is a copy")
    parser.add_argument("--revision", help="the revision that the run must have signed off")
    parser.add_argument("--names", required=True, help="nets and connections of the routed database")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--spef", help="check this file instead of the run's own")
    arguments = parser.parse_args()

    problems = []
    check_run(arguments.run, arguments.layout, arguments.layout_name, arguments.revision, problems)
    database = read_names(arguments.names)
    files = [arguments.spef] if arguments.spef else \
        [os.path.join(arguments.run, "parasitics", f"{CORNERS[corner]}.spef") for corner in arguments.corners]
    for path in files:
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
            continue
        check_names(path, database, problems)
    for problem in problems[:40]:
        print(f"problem: {problem}")
    if problems:
        print(f"SIGNOFF PARASITICS FAIL: {len(problems)} problems")
        sys.exit(1)
    print("SIGNOFF PARASITICS PASS")


if __name__ == "__main__":
    main()
