#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_antenna.py : antenna values on the pins of a hand-off abstract
# ----------------------------------------------------------------------------

"""Adds ANTENNAGATEAREA and ANTENNADIFFAREA to each signal pin of an abstract.

Usage: handoff_antenna.py ABSTRACT.lef PORTS.tsv OUT.lef CELL.lef [CELL.lef ...]

OpenROAD's write_abstract_lef gives a block's pins no antenna values, so a
router or antenna check at the next level sees no gate behind them. PORTS.tsv
(written by handoff_netlist.tcl) lists, for each signal port, every cell pin
on the port's net inside the level. Each port then gets the sum of those
pins' gate areas (the gates that a wire at the next level charges) and of
their diffusion areas (the drivers and antenna diodes that protect it), as
the cell LEFs give them. Wire inside the level is not counted
(no ANTENNAPARTIALMETALAREA). A cell pin without a value in the cell LEFs,
a port without a PIN in the abstract, or a pin of the abstract without a
port row fails.
"""

import re
import sys


def fail(message):
    print(f"handoff_antenna: FAIL: {message}")
    sys.exit(1)


def cell_values(paths):
    """Gate and diffusion area of each MACRO/PIN in the cell LEFs."""
    values = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1(?=\s)", text, re.S | re.M):
            name = macro.group(1)
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", macro.group(2), re.S | re.M):
                body = pin.group(2)
                gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", body))
                diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", body))
                values[(name, pin.group(1))] = (gate, diff)
    return values


def main():
    if len(sys.argv) < 5:
        fail("usage: handoff_antenna.py ABSTRACT.lef PORTS.tsv OUT.lef CELL.lef [CELL.lef ...]")
    abstract, ports_tsv, out = sys.argv[1:4]
    values = cell_values(sys.argv[4:])

    ports = {}
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(ports_tsv) if line.strip()]
    except OSError as error:
        fail(f"cannot read {ports_tsv}: {error}")
    for row in rows:
        if len(row) < 2:
            fail(f"unparsed row in {ports_tsv}: {row!r}")
        port, loads = row[0], row[1:]
        gate = diff = 0.0
        for load in loads:
            if load == "-":
                continue
            master, _, pin = load.partition("/")
            if (master, pin) not in values:
                fail(f"no antenna value for {master}/{pin} on port {port}")
            pin_gate, pin_diff = values[(master, pin)]
            gate += pin_gate
            diff += pin_diff
        ports[port] = (gate, diff)
    if not ports:
        fail(f"{ports_tsv} lists no port")

    text = open(abstract).read()
    written = set()

    def add(match):
        name, body, end = match.group(1), match.group(2), match.group(3)
        if re.search(r"USE (POWER|GROUND)", body):
            return match.group(0)
        if name not in ports:
            fail(f"pin {name} of the abstract has no port row")
        if "ANTENNA" in body:
            fail(f"pin {name} has antenna values already")
        gate, diff = ports[name]
        lines = ""
        if gate > 0:
            lines += f"    ANTENNAGATEAREA {gate:.4f} LAYER Metal1 ;\n"
        if diff > 0:
            lines += f"    ANTENNADIFFAREA {diff:.4f} LAYER Metal1 ;\n"
        written.add(name)
        body = re.sub(r"(\n\s*USE \w+ ;\n)", lambda m: m.group(1) + lines, body, count=1)
        return f"  PIN {name}{body}{end}"

    text = re.sub(r"^  PIN (\S+)(.*?)(^  END \1(?=\s))", add, text, flags=re.S | re.M)
    missing = sorted(set(ports) - written)
    if missing:
        fail(f"ports without a pin in the abstract: {' '.join(missing[:5])}")
    open(out, "w").write(text)
    gated = sum(1 for name in written if ports[name][0] > 0)
    print(f"handoff_antenna: {len(written)} signal pins, {gated} with a gate area, "
          f"{len(written) - gated} with diffusion only or none")


if __name__ == "__main__":
    main()
