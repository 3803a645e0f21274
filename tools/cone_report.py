"""Judge the cut and open register-by-register jobs of the cone check from their reports and logs."""
import json
import re
import sys

point, cut_folder, open_folder = sys.argv[1:4]
failures = []
lines = []


class Missing(Exception):
    pass


def fail(job, text):
    failures.append(f"FAIL {job}: {text}")


def field(node, *keys):
    for key in keys:
        if not isinstance(node, dict) or key not in node:
            raise Missing(".".join(keys))
        node = node[key]
    return node


# every line of the checker's output must be one of these
LOG_LINE = re.compile(r"\[[0-9: .-]+\] \[info\] \[eqcheck\] (generated-by: |size of diff[01] outputs: \d+$|"
                      r"No difference was found\.$|Difference was found\. |Found difference for PO: |"
                      r"diagnosis: |Verdict: )")


def read_log(job, folder):
    verdicts = []
    try:
        text = open(f"{folder}/eqcheck.log").read().splitlines()
    except OSError as error:
        fail(job, f"no log ({error.strerror})")
        return verdicts
    for line in text:
        if not LOG_LINE.match(line):
            fail(job, f"unparsed log line: {line}")
        elif "] Verdict: " in line:
            verdicts.append(line.split("] Verdict: ", 1)[1])
    if len(verdicts) != 1:
        fail(job, f"{len(verdicts)} verdict lines in the log")
    return verdicts


def read_job(job, folder):
    try:
        status = int(open(f"{folder}/exit_code").read())
    except (OSError, ValueError):
        fail(job, "no exit code")
        return None, None
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        fail(job, f"no readable report.json ({error})")
        return status, None
    if field(report, "exit_code") != status:
        fail(job, f"exit {status}, but the report says {report['exit_code']}")
    return status, report


def check_points(job, report):
    designs = field(report, "designs")
    if [field(d, "role") for d in designs] != ["golden", "candidate"]:
        fail(job, "the report does not hold the golden and the candidate")
        return None
    counts = []
    for design in designs:
        role = design["role"]
        points = field(design, "compare_points")
        for key in ("one_sided", "agreed_open", "open", "broken", "pass_through", "cell_mismatch"):
            if field(points, key) != 0:
                fail(job, f"{role} has {points[key]} compare points {key.replace('_', ' ')}")
        for key, value in field(points, "skipped").items():
            if value != 0:
                fail(job, f"{role} skips {value} compare points as {key.replace('_', ' ')}")
        if field(points, "collected") != field(points, "common"):
            fail(job, f"{role} has {points['collected']} compare points, {points['common']} of them common")
        if field(design, "free_variables", "one_sided") != 0:
            fail(job, f"{role} has {design['free_variables']['one_sided']} one-sided inputs or register outputs")
        counts.append((points["collected"], field(points, "top_outputs"), field(points, "sequential_inputs"),
                       field(points, "other")))
    if counts[0] != counts[1]:
        fail(job, f"compare points differ between golden and candidate: {counts[0]} against {counts[1]}")
    comparison = field(report, "comparison")
    if field(comparison, "compare_points_compared") != counts[0][0] or \
            field(comparison, "compare_points_comparable") != counts[0][0]:
        fail(job, f"{comparison['compare_points_compared']} of {counts[0][0]} compare points compared")
    stores = field(report, "counted", "stores")
    if stores[0] != stores[1]:
        fail(job, f"{stores[0]} registers in the golden, {stores[1]} in the candidate")
    return counts[0], stores[0]


def differing(job, report):
    comparison = field(report, "comparison")
    if field(comparison, "differences_truncated"):
        fail(job, "the list of differences is cut short")
    found = {field(d, "golden") for d in field(comparison, "differences")}
    if len(found) != field(comparison, "differences_found"):
        fail(job, f"{comparison['differences_found']} differences found, {len(found)} listed")
    for difference in field(comparison, "differences"):
        if difference["golden"] != difference["candidate"]:
            fail(job, f"{difference['golden']} is paired with {difference['candidate']}")
    if "diagnosis" in report:
        diagnosis = report["diagnosis"]
        if field(diagnosis, "undecided") != 0 or field(diagnosis, "open"):
            fail(job, f"{diagnosis['undecided']} compare points undecided")
        if field(diagnosis, "unmatched"):
            fail(job, f"unmatched: {', '.join(map(str, diagnosis['unmatched']))}")
        found |= {field(d, "golden") for d in field(diagnosis, "failing")}
    return found


# cut job: every compare point proved, with the certificate checked
def check_cut():
    job = "cut"
    verdicts = read_log(job, cut_folder)
    status, report = read_job(job, cut_folder)
    if report is None:
        return
    sizes = check_points(job, report)
    if status == 1:
        for name in sorted(differing(job, report)):
            fail(job, f"differs outside the cone at {name}")
        return
    if status != 0:
        fail(job, f"exit {status}, {field(report, 'verdict')}: {field(report, 'why')}")
        return
    claim = field(report, "claim")
    if field(report, "verdict") != "EQUIVALENT" or field(report, "end") != "pass" or \
            not claim.startswith("the Lean checker accepted the certificate of mode strict, register by register"):
        fail(job, f"exit 0 without a checked certificate of mode strict: {claim}")
    if verdicts and not verdicts[0].startswith("EQUIVALENT (exit 0)"):
        fail(job, f"log verdict {verdicts[0]}")
    for assumption in field(report, "assumes"):
        if not (assumption.startswith("control_rule: off") or
                re.fullmatch(r"boxes, compared at their pins alone: 16", assumption)):
            fail(job, f"assumes {assumption}")
    registers = field(report, "registers")
    if field(registers, "unpaired") != [0, 0] or field(registers, "clones") or \
            field(registers, "renamed_count") or field(registers, "turned_count"):
        fail(job, f"registers not paired one to one by name: {json.dumps(registers)[:300]}")
    if sizes and field(registers, "paired") != sizes[1]:
        fail(job, f"{registers['paired']} of {sizes[1]} registers paired")
    if sizes:
        total, outputs, register_pins, box_pins = sizes[0]
        lines.append(f"cut: EQUIVALENT (exit 0), certificate checked, mode strict, {registers['paired']} registers "
                     f"paired by name")
        lines.append(f"cut: {total} of {total} compare points proved: {outputs} outputs, {register_pins} register "
                     f"pins (data, clock, reset), {box_pins} macro pins")


# open job: exactly POINT differs
def check_open():
    job = "open"
    verdicts = read_log(job, open_folder)
    status, report = read_job(job, open_folder)
    if report is None:
        return
    sizes = check_points(job, report)
    if status == 0:
        fail(job, f"{point} does not differ")
        return
    if status != 1:
        fail(job, f"exit {status}, {field(report, 'verdict')}: {field(report, 'why')}")
        return
    if field(report, "verdict") != "NOT-EQUIVALENT" or (verdicts and not verdicts[0].startswith("NOT-EQUIVALENT")):
        fail(job, f"exit 1 with verdict {report['verdict']}")
    if "diagnosis" not in report:
        fail(job, "the report has no diagnosis")
    found = differing(job, report)
    if point not in found:
        fail(job, f"{point} does not differ")
    for name in sorted(found - {point}):
        fail(job, f"differs outside the cone at {name}")
    if sizes and found == {point}:
        frames = [d.get("frames") for d in report["comparison"]["differences"]]
        lines.append(f"open: NOT-EQUIVALENT (exit 1), 1 of {sizes[0][0]} compare points differs: {point} "
                     f"(frame {frames[0] if frames else '?'}), 0 undecided")


for check, job in ((check_cut, "cut"), (check_open, "open")):
    try:
        check()
    except Missing as missing:
        fail(job, f"the report lacks {missing}")
    except (TypeError, AttributeError, IndexError) as error:
        fail(job, f"the report cannot be read ({error})")

print("\n".join(lines + failures))
print("cone check: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
