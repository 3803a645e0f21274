"""Verdict of one clock-gate equivalence job, from eqcheck's exit code, report and log."""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("mode", choices=["strict", "replace"])
parser.add_argument("--differs", metavar="PATTERN", help="the job must fail, at registers that the pattern finds alone")
args = parser.parse_args()
folder = pathlib.Path(args.folder)
name = f"{folder.parent.name}/{folder.name}"


def fail(message):
    print(f"GATES FAIL {name}: {message}")
    sys.exit(1)


try:
    exit_code = int((folder / "exit_code").read_text())
    report = json.loads((folder / "report.json").read_text())
    log = (folder / "eqcheck.log").read_text()
except (OSError, ValueError) as error:
    fail(f"cannot read the job's results: {error}")

verdicts = [line.split("Verdict: ", 1)[1] for line in log.splitlines() if "] Verdict: " in line]
if len(verdicts) != 1:
    fail(f"{len(verdicts)} verdict lines in eqcheck.log, not 1")
verdict = verdicts[0]
if report.get("exit_code") != exit_code:
    fail(f"the report says exit {report.get('exit_code')}, the checker exited {exit_code}")

# every assumption of a pass must be one of these, and the first two must be there
needed = ["inputs held at constants: scan_en=0", "clock_gates: as_enables"]
allowed = needed + ["control_rule: off", "boxes, compared at their pins alone: 16"]
if args.mode == "replace":
    allowed += ["the golden powers up in whatever state serves", "golden_x: dont_care"]
assumes = report.get("assumes", [])
for assumption in needed:
    if not any(line.startswith(assumption) for line in assumes):
        fail(f"the job does not assume {assumption}")
for line in assumes:
    if not any(line.startswith(known) for known in allowed):
        fail(f"the job assumes more: {line}")

designs = {design["role"]: design for design in report["designs"]}
points = {role: design["compare_points"] for role, design in designs.items()}
registers = {role: design["free_variables"]["sequential_outputs"] for role, design in designs.items()}
comparison = report["comparison"]
wall = report["resources"]["wall_s"]
figures = (f"{comparison['compare_points_compared']} compare points compared, "
           f"{points['golden']['collected']} and {points['candidate']['collected']} collected, "
           f"{registers['golden']} and {registers['candidate']} registers, latches included, "
           f"{report['counted']['outputs_compared']} outputs, {report['counted']['box_pins_compared']} memory pins, "
           f"{wall:.1f} s")

if args.differs:
    if exit_code != 1:
        fail(f"exit {exit_code}, not 1 (not equivalent): {verdict}")
    differing = [difference["golden"] for difference in comparison["differences"]]
    named = [point for point in differing if re.search(args.differs, point)]
    if not named:
        fail(f"no difference at {args.differs}: {', '.join(differing) or 'none listed'}")
    if len(named) != len(differing):
        fail(f"differences outside {args.differs}: {', '.join(p for p in differing if p not in named)}")
    count = report.get("diagnosis", {}).get("failing_found", len(differing))
    print(f"GATES DIFFERS {name}: exit 1, mode {args.mode}, {count} points differ, first at {named[0]}; {figures}")
    print(f"  {verdict}")
    print(f"  {report['why']}")
    sys.exit(0)

if exit_code != 0:
    fail(f"exit {exit_code}: {verdict}")
if f"the Lean checker accepted the certificate of mode {args.mode}" not in verdict:
    fail(f"no checked certificate of mode {args.mode}: {verdict}")
# register by register, each clock gate's latch stands alone, since it is read as an enable
for role, counts in points.items():
    netlist = folder / designs[role]["inputs"][0]
    gates = len(re.findall(r"^\s*sg13g2_slgcp_1\s", netlist.read_text(), re.M)) if args.mode == "strict" else 0
    if counts["one_sided"] != gates:
        fail(f"{counts['one_sided']} one-sided compare points in the {role}, not {gates}")
    for key in ("agreed_open", "open", "broken", "cell_mismatch"):
        if counts[key]:
            fail(f"{counts[key]} {key} compare points in the {role}")
    if any(counts["skipped"].values()):
        fail(f"compare points skipped in the {role}: {counts['skipped']}")
if comparison["compare_points_compared"] != points["golden"]["collected"]:
    fail(f"{comparison['compare_points_compared']} compare points compared of {points['golden']['collected']}")
print(f"GATES PASS {name}: mode {args.mode}; {figures}")
