#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py : verdict and table of one reset-memory run
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

TRIAL = re.compile(r"^RESET-MEMORY TRIAL trial=(\d+) offset=(\S+) word=(\d+) fall=(\S+) edge=(\S+) "
                   r"writes=(\d+) changed=(\d+) words=(\S*) violations=(\d+) content=(\w+)$")
VIOLATION = re.compile(r"^RESET-MEMORY VIOLATION trial=(\d+) macro=(\d+) pin=(\S+) check=(\w+) "
                       r"margin=(\S+) edge=(\S+) change=(\S+)$")
ANNOTATION = re.compile(r"^RESET-MEMORY ANNOTATION macro=(\d+) ")
SDF = re.compile(r"^RESET-MEMORY SDF \S+ given to \$sdf_annotate")
RUN = re.compile(r"^RESET-MEMORY RUN trials=(\d+) violations=(\d+) content_faults=(\d+) ")


def pin_group(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--codes", nargs="+", required=True)
    parser.add_argument("--trials", type=int, required=True)
    parser.add_argument("--macros", type=int, default=4)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    problems = []
    trials = {}
    violations = collections.defaultdict(list)
    content = 0

    # Every process must have annotated, checked its clock arrivals and ended
    for log, code_file in zip(args.logs, args.codes):
        try:
            code = open(code_file).read().strip()
        except OSError:
            code = "none"
        if code != "0":
            problems.append(f"{log} ended with code {code}" + (" (time limit)" if code == "137" else ""))
        annotated = set()
        sdf = False
        ended = False
        for line in open(log, errors="replace"):
            line = line.rstrip("\n")
            if line.startswith(("SDF ERROR", "SDF WARNING", "VPI error")):
                problems.append(f"{log}: {line}")
            elif line.startswith("RESET-MEMORY FAIL"):
                problems.append(f"{log}: {line[len('RESET-MEMORY FAIL '):]}")
            elif match := TRIAL.match(line):
                trial = int(match.group(1))
                if trial in trials:
                    problems.append(f"trial {trial} reported twice")
                trials[trial] = match.groups()
            elif match := VIOLATION.match(line):
                violations[int(match.group(1))].append(match.groups())
            elif SDF.match(line):
                sdf = True
            elif match := ANNOTATION.match(line):
                annotated.add(int(match.group(1)))
            elif line.startswith("RESET-MEMORY CONTENT"):
                content += 1
            elif RUN.match(line):
                ended = True
            elif line.startswith("RESET-MEMORY NOTE"):
                pass
            elif line.startswith("RESET-MEMORY"):
                problems.append(f"{log}: unparsed line: {line}")
        if not sdf:
            problems.append(f"{log}: no SDF given to $sdf_annotate")
        if len(annotated) != args.macros:
            problems.append(f"{log}: clock arrival checked at {len(annotated)} of {args.macros} macros")
        if not ended:
            problems.append(f"{log}: no end of run")

    missing = sorted(set(range(1, args.trials + 1)) - set(trials))
    if missing:
        problems.append(f"{len(missing)} trials missing, first {missing[0]}")

    # One row a trial, in offset order. Violations at edges before the fall
    # are kept apart, since the reset cannot have caused them.
    rows = ["offset_ns  word  fall_ns      before  after  changed  content  "
            "from the fall on (pin group: check, count, worst margin ns)"]
    fired = []
    worst = None
    early = collections.defaultdict(lambda: [0, 0.0])
    for trial in sorted(trials, key=lambda key: float(trials[key][1])):
        _, offset, word, fall, _, _, changed, _, _, kept = trials[trial]
        groups = collections.OrderedDict()
        before = 0
        after = 0
        for entry in violations.get(trial, []):
            _, macro, pin, check, margin, edge, _ = entry
            margin = float(margin)
            if float(edge) < float(fall):
                before += 1
                record = early[(macro, pin, check)]
                record[0] += 1
                record[1] = min(record[1], margin)
                continue
            after += 1
            key = (pin_group(pin), check)
            number, least = groups.get(key, (0, 0.0))
            groups[key] = (number + 1, min(least, margin))
            if worst is None or margin < worst[0]:
                worst = (margin, pin, check, macro, offset)
        detail = "; ".join(f"{group}: {check}, {number}, {least:.3f}" for (group, check), (number, least) in groups.items())
        if before or after:
            fired.append(offset)
        rows.append(f"{float(offset):9.3f}  {int(word):4d}  {float(fall):11.3f}  {before:6d}  {after:5d}  "
                    f"{int(changed):7d}  {kept:7s}  {detail or '-'}")
    for (macro, pin, check), (number, least) in sorted(early.items()):
        rows.append(f"before the fall: {check} on {pin} of macro {macro}, {number} times, worst margin {least:.3f} ns")
    outside = sum(len(entries) for trial, entries in violations.items() if trial not in trials)
    if outside:
        problems.append(f"{outside} violations outside any reported trial")

    table = "\n".join(rows)
    open(args.table, "w").write(table + "\n")
    print(table)

    if problems:
        for problem in problems[:20]:
            print(f"problem: {problem}")
        print(f"RESET-MEMORY FAIL incomplete: {problems[0]}")
        return 1
    if fired or content:
        reasons = []
        if fired:
            text = f"monitor fired at {len(fired)} of {len(trials)} offsets ({', '.join(fired)} ns)"
            if worst:
                text += (f", from the fall on worst {worst[2]} on {worst[1]} of macro {worst[3]}, "
                         f"margin {worst[0]:.3f} ns at offset {worst[4]} ns")
            else:
                text += ", only at edges before the fall"
            if early:
                pins = sorted({f"{pin} of macro {macro}" for macro, pin, _ in early})
                text += f", before the fall on {', '.join(pins)}"
            reasons.append(text)
        if content:
            reasons.append(f"{content} content faults")
        print("RESET-MEMORY FAIL " + "; ".join(reasons))
        return 1
    print(f"RESET-MEMORY PASS {len(trials)} offsets, no setup, hold or width violation, window contents kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
