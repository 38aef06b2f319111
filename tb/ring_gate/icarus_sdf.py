#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# icarus_sdf.py : SDF reduced to what Icarus annotates
# ----------------------------------------------------------------------------

import argparse
import re
import sys

NUMBER = re.compile(r"-?[0-9]+\.[0-9]+")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+|\(\S+ \S+\)) (\S+) (.*)\)$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT \S+ \S+ (.*)\)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "(\S+)"\)$')
CLOCK_GATE = ("sg13g2_slgcp_1", "CLK", "GCLK")


def fail(message):
    print(f"RING-GATE FAIL sdf: {message}")
    sys.exit(1)


def skip_block(lines, indent):
    for inner in lines:
        if inner == indent + ")":
            return
    fail("a TIMINGCHECK block does not end")


def values_of(text):
    values = [float(value) for value in NUMBER.findall(text)]
    if len(values) != 6:
        fail(f"an arc without three rise and three fall values: {text}")
    return values


def arc_line(indent, ports, values):
    rise = ":".join(f"{value:.4f}" for value in values[:3])
    fall = ":".join(f"{value:.4f}" for value in values[3:])
    return f"{indent}(IOPATH {ports[0]} {ports[1]} ({rise}) ({fall}))"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Icarus evaluates no timing check, so the checks go. It rejects the
    # single "&" in some conditions, so every conditional arc goes too. An
    # arc that the timer wrote only with conditions becomes one plain arc
    # with the largest value of each field. The design has no wires, so every
    # wire delay must be zero, and the zero wires go, since Icarus cannot
    # insert one from a top port ("Could not insert intermodpath").
    #
    # The clocks are ideal, as a balanced clock tree would make them, so the
    # clock gates' CLK to GCLK arcs are zero. Their own delay would otherwise
    # skew the gated registers behind the segment, and the held command
    # would take the new response at the update edge, a hold failure that
    # the flow's clock tree does not have.
    counts = {"checks": 0, "conditional arcs": 0, "merged arcs": 0, "wires": 0, "arcs": 0,
              "ideal clock gate arcs": 0}
    kept = []
    plain = set()
    conditional = {}
    cell = ""
    celltype = ""
    clock_gates = 0
    lines = iter(open(args.sdf).read().split("\n"))
    for line in lines:
        text = line.strip()
        indent = line[: len(line) - len(line.lstrip())]
        instance = INSTANCE.match(line)
        if instance:
            cell = instance.group(1)
        kind = CELLTYPE.match(line)
        if kind:
            celltype = kind.group(1)
            if celltype == CLOCK_GATE[0]:
                clock_gates += 1
        if text == "(TIMINGCHECK":
            counts["checks"] += 1
            skip_block(lines, indent)
            continue
        if text.startswith("(COND "):
            arc = text[text.find("(IOPATH"):] if "(IOPATH" in text else next(lines, "").strip()
            match = IOPATH.match(arc)
            if not match:
                fail(f"unexpected conditional delay in {cell}: {text}")
            key = (cell, match.group(1), match.group(2))
            values = values_of(match.group(3))
            if key in conditional:
                conditional[key]["values"] = [max(pair) for pair in zip(conditional[key]["values"], values)]
            else:
                conditional[key] = {"indent": indent, "values": values}
                kept.append(key)
            counts["conditional arcs"] += 1
            continue
        wire = INTERCONNECT.match(line)
        if wire:
            if any(abs(float(value)) >= 0.00005 for value in NUMBER.findall(wire.group(1))):
                fail(f"a wire with a delay: {text}")
            counts["wires"] += 1
            continue
        arc = IOPATH.match(line)
        if arc:
            if not NUMBER.search(arc.group(3)):
                fail(f"an arc without a value: {text}")
            plain.add((cell, arc.group(1), arc.group(2)))
            counts["arcs"] += 1
            if (celltype, arc.group(1), arc.group(2)) == CLOCK_GATE:
                line = arc_line(indent, arc.group(1, 2), [0.0] * 6)
                counts["ideal clock gate arcs"] += 1
        kept.append(line)

    output = []
    for item in kept:
        if isinstance(item, str):
            output.append(item)
        elif item not in plain:
            output.append(arc_line(conditional[item]["indent"], item[1:], conditional[item]["values"]))
            counts["merged arcs"] += 1
    sdf = "\n".join(output)

    # A cell left with no delay is a syntax error to Icarus
    sdf = re.sub(r"\n[ \t]*\(CELL\n[ \t]*\(CELLTYPE [^\n]*\n[ \t]*\(INSTANCE[^\n]*\n"
                 r"[ \t]*\(DELAY\n[ \t]*\(ABSOLUTE\n[ \t]*\)\n[ \t]*\)\n[ \t]*\)", "", sdf)
    if "COND" in sdf or "TIMINGCHECK" in sdf or "INTERCONNECT" in sdf:
        fail("a condition, check or wire is left in the SDF")
    if counts["ideal clock gate arcs"] != clock_gates:
        fail(f"{counts['ideal clock gate arcs']} CLK to GCLK arcs for {clock_gates} clock gates")
    if counts["arcs"] == 0:
        fail(f"no arcs in {args.sdf}")
    open(args.out, "w").write(sdf + "\n")
    print("sdf: " + ", ".join(f"{count} {what}" for what, count in counts.items()))


if __name__ == "__main__":
    main()
