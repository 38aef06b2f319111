#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_names.py : netlist and SDF made readable to Icarus
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"

ESCAPED = re.compile(r"\\(\S+)(?=\s)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SDF_NAME = re.compile(r"(?:[A-Za-z0-9_$]|\\.)+")
TRIPLE = re.compile(r"(-?[0-9.]+)::(-?[0-9.]+)")
NUMBER = re.compile(r"-?[0-9]+\.[0-9]+")
BUS_ARC = re.compile(r"^\s*\(IOPATH (\S+) (\w+)\[\d+\] (.*)\)$")
WIRE = re.compile(r"^\s*\(INTERCONNECT \S+ \S+ (.*)\)$")
WIRE_END = re.compile(r"^\s*\(INTERCONNECT \S+ (\S+)/[^/\s]+ ")
DIODE = re.compile(r"^\s*sg13g2_antennanp\s+(\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"RESET-MEMORY FAIL names: {message}")
    sys.exit(1)


def plain_name(name, taken):
    base = re.sub(r"[^A-Za-z0-9_]", "_", name)
    if base[0].isdigit():
        base = "n" + base
    candidate = base
    index = 1
    while candidate in taken:
        candidate = f"{base}_{index}"
        index += 1
    taken.add(candidate)
    return candidate


def skip_block(lines, indent):
    for inner in lines:
        if inner == indent + ")":
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--sdf-out", required=True)
    parser.add_argument("--macros-out", required=True)
    parser.add_argument("--map-out", required=True)
    parser.add_argument("--arrival", required=True)
    parser.add_argument("--arrival-out", required=True)
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    sdf = open(args.sdf).read()

    # Icarus splits an SDF path at every dot, escaped or not, so no name
    # that reaches the SDF may keep one.
    taken = set(PLAIN.findall(ESCAPED.sub(" ", netlist)))
    renamed = {}
    for name in dict.fromkeys(ESCAPED.findall(netlist)):
        renamed[name] = plain_name(name, taken)
    netlist = ESCAPED.sub(lambda match: renamed[match.group(1)], netlist)

    # Instance names in SDF paths carry backslash escapes
    unknown = set()

    def sdf_name(match):
        text = match.group(0)
        if "\\" not in text:
            return text
        name = re.sub(r"\\(.)", r"\1", text)
        if name not in renamed:
            unknown.add(name)
            return text
        return renamed[name]

    sdf = SDF_NAME.sub(sdf_name, sdf)
    if unknown:
        fail(f"{len(unknown)} SDF names not in the netlist, first {sorted(unknown)[0]}")

    # Icarus evaluates no timing check, so the checks are left out. The
    # state-dependent delays are dropped too, since Icarus rejects the single
    # "&" in their conditions and times its paths from the plain IOPATH
    # anyway. The tiles run from their RTL without delays, so their arcs go.
    # Icarus rejects a bit index on an IOPATH port, so the macro's read arcs
    # are merged into one for the bus, with the largest value of each field.
    # A wire delay under half a picosecond would round to nothing. An
    # antenna diode has no arc, and Icarus cannot insert a wire from a top
    # port to one ("Could not insert intermodpath"), so wires to diodes go.
    diodes = set(DIODE.findall(netlist))
    kept = []
    counts = {"checks": 0, "conditions": 0, "tile cells": 0, "bus arcs": 0, "null wires": 0,
              "diode wires": 0}
    lines = iter(sdf.split("\n"))
    for line in lines:
        text = line.strip()
        indent = line[: len(line) - len(line.lstrip())]
        if text == "(TIMINGCHECK":
            counts["checks"] += 1
            if not skip_block(lines, indent):
                fail("a TIMINGCHECK block does not end")
            continue
        if text == "(CELL":
            header = next(lines, "")
            if header.strip() == '(CELLTYPE "tcd_tile")':
                counts["tile cells"] += 1
                if not skip_block(lines, indent):
                    fail("a tile CELL block does not end")
                continue
            kept.append(line)
            kept.append(header)
            continue
        if text.startswith("(COND "):
            following = next(lines, "")
            if not following.strip().startswith("(IOPATH ") or not following.rstrip().endswith(")))"):
                fail(f"unexpected conditional delay: {text} {following.strip()}")
            counts["conditions"] += 1
            continue
        bus = BUS_ARC.match(line)
        if bus:
            values = [float(v) for v in NUMBER.findall(bus.group(3))]
            if len(values) != 6:
                fail(f"unexpected bus arc: {text}")
            last = kept[-1] if kept else None
            if isinstance(last, dict) and last["ports"] == bus.group(1, 2):
                last["values"] = [max(pair) for pair in zip(last["values"], values)]
            else:
                kept.append({"ports": bus.group(1, 2), "values": values})
            counts["bus arcs"] += 1
            continue
        end = WIRE_END.match(line)
        if end and end.group(1) in diodes:
            counts["diode wires"] += 1
            continue
        wire = WIRE.match(line)
        if wire and all(abs(float(v)) < 0.0005 for v in NUMBER.findall(wire.group(1))):
            counts["null wires"] += 1
            continue
        kept.append(line)

    def arc_line(item):
        if isinstance(item, str):
            return item
        rise = ":".join(f"{v:.4f}" for v in item["values"][:3])
        fall = ":".join(f"{v:.4f}" for v in item["values"][3:])
        return f"    (IOPATH {item['ports'][0]} {item['ports'][1]} ({rise}) ({fall}))"

    sdf = TRIPLE.sub(r"\1:\2:\2", "\n".join(arc_line(item) for item in kept))

    # A cell left with no delay is a syntax error to Icarus
    sdf = re.sub(r"\n[ \t]*\(CELL\n[ \t]*\(CELLTYPE [^\n]*\n[ \t]*\(INSTANCE[^\n]*\n"
                 r"[ \t]*\(DELAY\n[ \t]*\(ABSOLUTE\n[ \t]*\)\n[ \t]*\)\n[ \t]*\)", "", sdf)
    if "COND" in sdf:
        fail("a condition is left in the SDF")

    # Window macros, by their place in the design
    macros = []
    for master, instance in re.findall(r"^\s*(\S+)\s+(\S+)\s*\(", netlist, re.M):
        if master == MACRO:
            macros.append(instance)
    if not macros:
        fail(f"no {MACRO} instance in {args.netlist}")
    original = {plain: name for name, plain in renamed.items()}
    macros.sort(key=lambda instance: original.get(instance, instance))

    open(args.netlist_out, "w").write(netlist)
    open(args.sdf_out, "w").write(sdf)
    with open(args.macros_out, "w") as out:
        for index, instance in enumerate(macros):
            out.write(f"`RESET_MEMORY_MACRO({index}, {instance})\n")
    with open(args.map_out, "w") as out:
        for name, plain in renamed.items():
            out.write(f"{plain}\t{name}\n")

    # Timer arrivals by plain name, with the annotated arcs of each clock gate
    rows = []
    for line in open(args.arrival):
        fields = line.split()
        if len(fields) != 4:
            fail(f"unparsed line in {args.arrival}: {line.strip()}")
        macro, arrival, points, gate = fields
        macro = renamed.get(macro, macro)
        gate = renamed.get(gate, gate)
        if macro not in macros:
            fail(f"{macro} of {args.arrival} is no macro of the netlist")
        cell = re.search(r"\(INSTANCE " + re.escape(gate) + r"\)\n\s*\(DELAY\n\s*\(ABSOLUTE\n([^)]*\)[^\n]*)", sdf)
        if not cell:
            fail(f"no annotated delay for the clock gate {gate}")
        print(f"annotated: {gate} {cell.group(1).strip()}")
        rows.append(f"{macros.index(macro)}\t{macro}\t{arrival}\t{(int(points) - 2) // 2}\t{gate}\n")
    if len(rows) != len(macros):
        fail(f"{len(rows)} timer arrivals for {len(macros)} macros")
    open(args.arrival_out, "w").write("".join(rows))

    dropped = ", ".join(f"{count} {what}" for what, count in counts.items())
    print(f"names: {len(renamed)} escaped names made plain, dropped {dropped}, "
          f"macros {' '.join(original.get(m, m) + '=' + m for m in macros)}")


if __name__ == "__main__":
    main()
