# ----------------------------------------------------------------------
# spacing_short_edge.py   Damaged layout for the spacing check
# ----------------------------------------------------------------------
# Usage: spacing_short_edge.py GDS
#
# Writes a small layout with one gap under 18 nm on M2 and one on M3,
# each at a short edge, and none on M1:
#   M2  the 18 nm end of a stub stands 16 nm from the long edge of a wire
#   M3  the 18 nm ends of two wires stand 10 nm apart, one wire in the
#       top cell and one in a placed child cell, as a quadrant's wire
#       stands against the top's
# The check must report one gap on each of M2 and M3.

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("spacing_case")


child = layout.create_cell("spacing_case_child")


def box(gds_layer, left, bottom, right, top_edge, cell=top):
    cell.shapes(layout.layer(gds_layer, 0)).insert(kdb.Box(left, bottom, right, top_edge))


# M1: two wires on adjacent tracks, 18 nm apart
box(19, 0, 0, 18, 1000)
box(19, 36, 0, 54, 1000)
# M2: a long wire, and a stub whose end faces it 16 nm away
box(20, 0, 0, 2000, 18)
box(20, 500, 34, 518, 400)
# M3: two wires on one track, end to end 10 nm apart
box(30, 0, 0, 18, 500)
box(30, 0, 0, 18, 490, cell=child)
top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(0, 510)))

layout.write(sys.argv[1])
