# ----------------------------------------------------------------------
# apply_swaps.py          Vt swaps of the ECO on the routed database
# ----------------------------------------------------------------------

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_SOURCE"])
block = database.getChip().getBlock()

masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master

# A plain database has no router callbacks, so each swap keeps its wires
swapped = 0
with open(os.environ["ECO_SWAPS"]) as swaps:
    for line in swaps:
        name, master_name = line.split()
        inst = block.findInst(name)
        if inst is None or master_name not in masters:
            sys.exit(f"apply_swaps: no cell {name} or master {master_name}")
        if not inst.swapMaster(masters[master_name]):
            sys.exit(f"apply_swaps: {name} cannot take {master_name}")
        swapped += 1

unwired = 0
for net in block.getNets():
    if net.getSigType() == "SIGNAL" and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
        unwired += 1
print(f"Swaps applied: {swapped}, signal nets without wires: {unwired}")

odb.write_db(database, os.environ["ECO_DB"])
