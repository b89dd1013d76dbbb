#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--checks", required=True)
parser.add_argument("--steps", type=int, required=True)
parser.add_argument("--allow", default="", help="instance of the first synchronizer flop of the swept reset")
parser.add_argument("--probes", required=True, help="held-in-reset probes of the bench")
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []
failed = []


def out(text):
    lines.append(text)


# BENCH LOG
step_re = re.compile(r"^STEP (\d+) offset (\d+) ps from (\d+) to (\d+) ps: (\d+) reads released, (\d+) beats in the reset, (\d+) failures, (\d+) unknown, (\d+) late changes, (\d+) other")
end_re = re.compile(r"^SWEEP END \w+: (\d+) steps run, (\d+) without a bench failure, (\d+) reads released, (\d+) failures, (\d+) late")
held_re = re.compile(r"^HELD_IN_RESET (\S+) (\d+)$")
probes_re = re.compile(r"^HELD_IN_RESET_PROBES (\d+)$")
steps = []
end = None
held = {}
probes_armed = None
try:
    log_lines = open(args.log, errors="replace").read().splitlines()
except OSError as error:
    print(f"FAIL reset sweep: {error}")
    sys.exit(1)
for line in log_lines:
    match = step_re.match(line)
    if match:
        steps.append([int(value) for value in match.groups()])
        continue
    match = end_re.match(line)
    if match:
        end = [int(value) for value in match.groups()]
        continue
    if line.startswith("HELD_IN_RESET"):
        match = held_re.match(line)
        if match:
            held.setdefault(match.group(1), []).append(int(match.group(2)))
            continue
        match = probes_re.match(line)
        if match and probes_armed is None:
            probes_armed = int(match.group(1))
            continue
        failed.append(f"unparsed probe line: {line}")

# HELD-IN-RESET PROBES
# A probe prints the clock edge at which its register's reset input was low and its D input moved
# within 1 ns of it, before or after. A setup or hold check at that edge cannot change the register.
probed = set()
try:
    probe_text = open(args.probes).read()
except OSError as error:
    probe_text = ""
    failed.append(f"probe file missing: {error}")
for match in re.finditer(r'\$display\("HELD_IN_RESET %s %0d", "((?:[^"\\]|\\.)*)", edge_pin\)', probe_text):
    probed.add(re.sub(r"\\(.)", r"\1", match.group(1)))
if not probed:
    failed.append(f"probe file {args.probes} names no register")
if probes_armed is None:
    failed.append("no probe output in the log")
elif probes_armed != len(probed):
    failed.append(f"{probes_armed} probes in the log, {len(probed)} in {args.probes}")
strangers = sorted(set(held) - probed)
if strangers:
    failed.append(f"probe lines for {len(strangers)} registers without a probe, first {strangers[0]}")


def held_in_reset(violation):
    if violation[2] not in ("$setup", "$hold"):
        return False
    return any(abs(violation[3] - edge) <= 1 for edge in held.get(violation[1], ()))


# TIMING-CHECK REPORT
violations = []
try:
    check_lines = open(args.checks).read().splitlines()
except OSError as error:
    check_lines = None
    failed.append(f"timing-check report missing: {error}")
if check_lines is not None:
    if not check_lines or check_lines[0].split("\t")[:2] != ["t", "instance"]:
        failed.append("timing-check report has no header")
    else:
        for line in check_lines[1:]:
            fields = line.split("\t")
            if len(fields) < 8:
                failed.append(f"unparsed timing-check row: {line}")
                continue
            try:
                violations.append((int(fields[0]), fields[1], fields[3], int(fields[4]), int(fields[7])))
            except ValueError:
                failed.append(f"unparsed timing-check row: {line}")

# PER STEP
out(f"held-in-reset probes on {len(probed)} registers of the top netlist, {sum(len(edges) for edges in held.values())} probe lines; "
    "the slices' registers have no probe, so every violation there counts")
out("")
out("| step | offset ps | reads | beats in reset | violations | first-stage | held in reset | X | late changes | other failures |")
out("| ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |")
totals = {"violations": 0, "allowed": 0, "held": 0, "x": 0, "late": 0, "other": 0}
examples = []
held_rows = []
clean = 0
for number, offset, start, stop, reads, stale, step_failures, unknown, late, other in steps:
    inside = [v for v in violations if start <= v[0] < stop]
    allowed = [v for v in inside if args.allow and args.allow in v[1]]
    excused = [v for v in inside if v not in allowed and held_in_reset(v)]
    counted = len(inside) - len(allowed) - len(excused)
    kind = {"x": unknown, "late": late, "other": other}
    totals["violations"] += counted
    totals["allowed"] += len(allowed)
    totals["held"] += len(excused)
    for name in ("x", "late", "other"):
        totals[name] += kind[name]
    for violation in inside:
        if violation not in allowed and violation not in excused and len(examples) < 20:
            examples.append(f"step {number}: {violation[2]} at {violation[0]} ps on {violation[1]}")
    for violation in excused:
        held_rows.append((number, violation))
    if counted == 0 and step_failures == 0:
        clean += 1
    out(f"| {number} | {offset} | {reads} | {stale} | {counted} | {len(allowed)} | {len(excused)} | {unknown} | {late} | {other} |")

first_start = steps[0][2] if steps else None
before = [v for v in violations if first_start is None or v[0] < first_start]
out("")
out(f"steps run {len(steps)} of {args.steps}, clean {clean}")
out(f"timing-check violations in steps {totals['violations']}, on the first synchronizer flop {totals['allowed']}, "
    f"held in reset {totals['held']}, before the first step {len(before)}")
out(f"bench failures in steps: unknown outputs {totals['x']}, late output changes {totals['late']}, other failures {totals['other']}")
for example in examples:
    out(f"  {example}")
by_instance = {}
for violation in violations:
    if first_start is not None and violation[0] >= first_start:
        by_instance[violation[1]] = by_instance.get(violation[1], 0) + 1
for instance, count in sorted(by_instance.items(), key=lambda item: -item[1]):
    out(f"violations on {instance}: {count}")
held_by_instance = {}
for number, violation in held_rows:
    held_by_instance[violation[1]] = held_by_instance.get(violation[1], 0) + 1
for instance, count in sorted(held_by_instance.items(), key=lambda item: -item[1]):
    out(f"held in reset on {instance}: {count}")
if held_rows:
    out("")
    out("| step | held in reset | check | t_ref ps | short by ps |")
    out("| ---: | --- | --- | ---: | ---: |")
    for number, violation in held_rows:
        out(f"| {number} | {violation[1]} | {violation[2]} | {violation[3]} | {violation[4]} |")

# VERDICT
if end is None:
    failed.append("the bench never reached SWEEP END (crash or time-out)")
if len(steps) != args.steps:
    failed.append(f"{len(steps)} steps run, {args.steps} asked")
if totals["violations"]:
    failed.append(f"{totals['violations']} timing-check violations")
if totals["x"]:
    failed.append(f"{totals['x']} unknown outputs")
if totals["late"]:
    failed.append(f"{totals['late']} late output changes")
if totals["other"]:
    failed.append(f"{totals['other']} traffic or reset-port failures, see the log")
if end is not None and end[3] > sum(step[6] for step in steps):
    failed.append(f"{end[3] - sum(step[6] for step in steps)} bench failures outside the steps")
for reason in failed:
    out(f"FAIL reset sweep: {reason}")
out(f"reset sweep: {'FAIL' if failed else 'PASS'}")
open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("|")))
sys.exit(1 if failed else 0)
