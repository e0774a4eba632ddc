# ------------------------------------------------------------------------------
# placement_units.py
# Cells, SRAMs and signal connectivity of a database, for placement_picture.py
# ------------------------------------------------------------------------------

import os
import sys

import odb

for name in ("DPU_DB", "DPU_UNITS_DUMP"):
    if name not in os.environ:
        sys.exit(f"placement_units.py: {name} is not set")
path = os.environ["DPU_DB"]
if not os.path.isfile(path):
    sys.exit(f"placement_units.py: {path} does not exist")

db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"placement_units.py: {path} holds no block")
block = chip.getBlock()

PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
            "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
            "ENDCAP_BOTTOMRIGHT"}
SKIPPED_NETS = {"POWER", "GROUND"}


def box(rect):
    return f"{rect.xMin()}\t{rect.yMin()}\t{rect.xMax()}\t{rect.yMax()}"


lines = [f"U\t{block.getDbUnitsPerMicron()}",
         f"D\t{box(block.getDieArea())}",
         f"C\t{box(block.getCoreArea())}"]

net_index = {}
for net in block.getNets():
    if net.getSigType() in SKIPPED_NETS:
        continue
    net_index[net.getName()] = len(net_index)
    lines.append(f"N\t{net_index[net.getName()]}\t{net.getName()}\t{net.getSigType()}")

placed = 0
for index, inst in enumerate(block.getInsts()):
    master = inst.getMaster()
    mtype = master.getType()
    if master.isBlock():
        kind = "macro"
    elif mtype in PHYSICAL or master.isFiller():
        kind = "phys"
    else:
        kind = "cell"
    if inst.isPlaced():
        placed += 1
    lines.append(f"I\t{index}\t{inst.getName()}\t{master.getName()}\t{kind}\t{box(inst.getBBox())}")
    if kind == "phys":
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName() not in net_index:
            continue
        if iterm.getSigType() in SKIPPED_NETS:
            continue
        direction = "O" if iterm.isOutputSignal() else "I"
        lines.append(f"P\t{index}\t{iterm.getMTerm().getName()}\t{direction}\t{net_index[net.getName()]}")

for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getName() not in net_index:
        continue
    direction = "O" if bterm.getIoType() == "OUTPUT" else "I"
    pin = bterm.getBBox()
    lines.append(f"B\t{bterm.getName()}\t{direction}\t{net_index[net.getName()]}\t{box(pin)}")

if placed == 0:
    sys.exit(f"placement_units.py: no placed instance in {path}")

with open(os.environ["DPU_UNITS_DUMP"], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"placement_units.py: {len(lines)} lines to {os.environ['DPU_UNITS_DUMP']}")
