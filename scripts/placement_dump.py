# ----------------------------------------------------------------------------
# placement_dump.py : instance boxes of a placed level, by group
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit scripts/placement_dump.py ODB TSV
# Each line gives the group, then the box in microns. In the tile the group is
# the register bank whose input cone holds the cell. placement_picture.py
# draws the file.

import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("placement_dump: give the database and the output file")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDefUnits()

LOOP = ("u_acs.", "u_select.")

# Tile banks, in the order in which they claim the cells of their input cones
BANKS = (
    ("survivor", "u_survivor.u_survivor."),
    ("origin", "u_survivor.u_origin."),
    ("tail", "u_tail."),
    ("candidate", "u_bm1d."),
    ("coefficient", "u_coeff."),
    ("sample", "u_sample."),
)
OUTPUTS = {"cand_metric": "candidate", "oldest_symbol": "survivor", "coef_rdata": "coefficient"}


def group_of(inst):
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    if master.isBlock():
        return "macro"
    if master.getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")):
        return None
    register = master.getName().startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_slgcp"))
    if register and name.startswith(LOOP):
        return "loop_register"
    if register:
        return "register"
    if master.getName().startswith(("sg13g2_buf", "sg13g2_inv")):
        return "buffer"
    return "logic"


def tile_groups():
    # Each bank claims its registers, then every unclaimed cell in the input
    # cones of those registers and of its output ports, up to other registers
    groups = {}
    for bank, prefix in BANKS:
        nets = []
        for inst in block.getInsts():
            if inst.getName().replace("\\", "").startswith(prefix):
                groups[inst.getName()] = bank
                if inst.getMaster().isSequential():
                    nets += [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        for bterm in block.getBTerms():
            if any(bterm.getName().startswith(port) and OUTPUTS[port] == bank for port in OUTPUTS) and bterm.getNet():
                nets.append(bterm.getNet())
        while nets:
            net = nets.pop()
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isOutputSignal() or inst.getName() in groups or inst.getMaster().isSequential():
                    continue
                groups[inst.getName()] = bank
                nets += [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
    return groups


tile = block.getName() == "tcd_tile"
if tile:
    banks = tile_groups()

count = 0
with open(sys.argv[2], "w") as output:
    die = block.getDieArea()
    output.write("die\t%g\t%g\t%g\t%g\n" % (die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units))
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        group = group_of(inst)
        if group is None:
            continue
        if tile:
            group = banks.get(inst.getName(), "other")
        box = inst.getBBox()
        output.write("%s\t%g\t%g\t%g\t%g\n" % (group, box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))
        count += 1
print("placement_dump: %d instances to %s" % (count, sys.argv[2]))
