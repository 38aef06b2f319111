#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py : tables and verdict of one ring-gate run
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

FIELD = re.compile(r"(\w+)=(\S+)")
FAILURE = re.compile(r"^FAIL (\S+) (trial \d+ \(\w+\) d \S+ ns, clk phase \S+ ns|all trials), ([^:]+): ")
TOOL_ERROR = ("SDF ERROR", "SDF WARNING", "VPI error", "VVP ERROR", "Error:", "Could not")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")
OUTCOMES = ("taken", "refused", "mixed")
TRIAL_FIELDS = {"corner", "trial", "d", "edge", "outcome", "held_edge", "held_after", "failures", "response", "later"}


def show(response):
    value = int(response, 16)
    return (f"ready {value & 1} busy {value >> 1 & 1} refused {value >> 2 & 1} done {value >> 3 & 1} "
            f"opcode {value >> 4 & 15} data {value >> 8:08x}")


def ranges(trials):
    """Runs of consecutive mixed outcomes, in order of d."""
    runs = []
    current = None
    for trial in sorted(trials, key=lambda trial: trial["d"]):
        if trial["outcome"] == "mixed":
            if current is None:
                current = [trial["d"], trial["d"], 0]
            current[1] = trial["d"]
            current[2] += 1
        elif current is not None:
            runs.append(current)
            current = None
    if current is not None:
        runs.append(current)
    return runs


def read_corner(out, corner, time_limit):
    problems = []
    failures = []
    trials = []
    plan = run = annotation = None
    sdf = False
    log = os.path.join(out, f"{corner}.log")
    try:
        code = open(os.path.join(out, f"{corner}.code")).read().strip()
    except OSError:
        code = "none"
    if code != "0":
        problems.append(f"simulation ended with code {code}"
                        + (f" (time limit of {time_limit} s)" if code in ("124", "137") else ""))
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return {"problems": problems + [f"no log {log}"], "failures": [], "trials": [], "seed": "?"}

    for line in lines:
        fields = dict(FIELD.findall(line))
        if line.startswith("FAIL "):
            failures.append(line)
            if not FAILURE.match(line):
                problems.append(f"unparsed failure: {line}")
        elif line.startswith(TOOL_ERROR):
            problems.append(line)
        elif line.startswith("RING-GATE FAIL"):
            problems.append(line[len("RING-GATE FAIL "):])
        elif line.startswith("RING-GATE SDF "):
            sdf = True
        elif line.startswith("RING-GATE PLAN "):
            plan = int(fields["trials"])
        elif line.startswith("RING-GATE TRIAL "):
            trial = dict(fields)
            if not TRIAL_FIELDS <= trial.keys():
                problems.append(f"truncated trial line: {line}")
                continue
            trial["d"] = float(trial["d"])
            trial["edge"] = int(trial["edge"])
            trial["failures"] = int(trial["failures"])
            trials.append(trial)
        elif line.startswith("RING-GATE ANNOTATION "):
            annotation = fields
        elif line.startswith("RING-GATE RUN "):
            run = fields
        elif line and not FINISH.match(line):
            problems.append(f"unparsed line: {line}")

    if not sdf:
        problems.append("no SDF given to $sdf_annotate")
    if plan is None or plan == 0:
        problems.append("no trials planned")
    elif len(trials) != plan:
        problems.append(f"{len(trials)} of {plan} trials reported")
    if run is None:
        problems.append("the run did not end")
    elif plan is not None and int(run["trials"]) != plan:
        problems.append(f"the run ended after {run['trials']} of {plan} trials")
    if annotation is None:
        problems.append("no annotation figures")
    for trial in trials:
        if trial.get("corner") != corner:
            problems.append(f"trial {trial.get('trial')} reported for corner {trial.get('corner')}")
    return {"problems": problems, "failures": failures, "trials": trials, "annotation": annotation,
            "seed": run["seed"] if run else "?"}


def report(corner, result):
    trials = result["trials"]
    print(f"ring-gate {corner}: {len(trials)} trials, seed {result['seed']}")

    # Outcomes by update edge
    counts = collections.Counter((trial["edge"], trial["outcome"]) for trial in trials)
    print("  update edge   taken  refused  mixed")
    for edge in sorted({trial["edge"] for trial in trials}):
        print(f"  {edge:<12}" + "".join(f"  {counts[(edge, outcome)]:>6}" for outcome in OUTCOMES))

    held = collections.Counter(trial["held_edge"] for trial in trials)
    print("  held reset at clk edge " + ", ".join(f"{edge}: {held[edge]}" for edge in sorted(held)))
    asserted = [float(trial["held_after"]) for trial in trials if int(trial["held_edge"]) > 0]
    if asserted:
        print(f"  held reset {min(asserted):.3f} to {max(asserted):.3f} ns after the fall")
    margins = [float(trial["held_after"]) - trial["d"] for trial in trials
               if trial["outcome"] == "taken" and int(trial["held_edge"]) > 0]
    if margins:
        print(f"  every taken update at least {min(margins):.3f} ns before the held reset's clk edge")

    third = [trial for trial in trials if trial["edge"] == 3]
    taken = [trial["d"] for trial in third if trial["outcome"] == "taken"]
    refused = [trial["d"] for trial in third if trial["outcome"] == "refused"]
    if taken and refused:
        print(f"  third edge taken for d up to {max(taken):.3f} ns, refused from {min(refused):.3f} ns")

    runs = ranges(trials)
    if runs:
        text = ", ".join(f"{low:.3f} to {high:.3f} ns ({count})" if low != high else f"{low:.3f} ns (1)"
                         for low, high, count in runs)
        print(f"  mixed outcomes at d {text}")
        responses = collections.Counter(trial["response"] for trial in trials if trial["outcome"] == "mixed")
        for response, count in responses.most_common():
            print(f"    {count:>4} x {show(response)}")
    else:
        print("  mixed outcomes: none")

    checks = collections.Counter(FAILURE.match(line).group(3) for line in result["failures"] if FAILURE.match(line))
    if checks:
        print("  failed checks: " + ", ".join(f"{check} {count}" for check, count in checks.most_common()))
    annotation = result.get("annotation")
    if annotation:
        print(f"  annotation: {annotation['ring_out_rises']} rising and {annotation['ring_out_falls']} falling ring_out "
              f"delays and {annotation['held_falls']} held reset delays against the timer, worst error "
              f"{annotation['worst_error']} ns")
    for problem in result["problems"]:
        print(f"  {problem}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--time-limit", default="?")
    args = parser.parse_args()

    results = {corner: read_corner(args.out, corner, args.time_limit) for corner in args.corners}
    for corner in args.corners:
        for line in results[corner]["failures"]:
            print(line)
    for corner in args.corners:
        report(corner, results[corner])

    # Read by the make target of the case with the previous ring segment
    mixed = " ".join(f"{corner}={sum(1 for trial in results[corner]['trials'] if trial['outcome'] == 'mixed')}"
                     for corner in args.corners)
    problems = sum(len(results[corner]["problems"]) for corner in args.corners)
    print(f"RING-GATE MIXED {mixed} problems={problems}")

    verdicts = []
    for corner in args.corners:
        result = results[corner]
        failed = sum(1 for trial in result["trials"] if trial["failures"] > 0)
        mixed = sum(1 for trial in result["trials"] if trial["outcome"] == "mixed")
        if result["problems"] or result["failures"] or failed:
            text = f"{corner}: {failed} of {len(result['trials'])} trials failed, {mixed} mixed"
            if result["problems"]:
                text += f", {result['problems'][0]}"
            verdicts.append(text)
    if verdicts:
        print("RING-GATE FAIL " + "; ".join(verdicts))
        sys.exit(1)
    counts = ", ".join(f"{corner} {len(results[corner]['trials'])}" for corner in args.corners)
    print(f"RING-GATE PASS (trials: {counts}, seed {results[args.corners[0]]['seed']})")


if __name__ == "__main__":
    main()
