=========================================
Top Run 9: Placement Without Routability
=========================================

1. Cause
========

After the repair on the global route of run 8c, the uniform writeback
registers ``u_uniform.alu_data`` missed setup by up to 313.3 ps. The
worst of them, bit 19, was timed again on run 8c's global route
database with estimated wires (-379.8 ps). Its path leaves
``u_quadrant_1/uniform_wb_mask[0]`` and then runs through cells in both
channels and in the spine before it reaches its register:

::

    cell                       x (um)   y (um)
    _26940_ OR4x1              103.7    207.6   channel, quadrants 0 and 1
    place13239 BUFx16f         201.4    127.4   spine
    _27014_ OA211x2            339.1    138.8   channel, quadrants 2 and 3
    _27015_ AO21x2              98.9     40.2   channel, quadrants 0 and 1
    alu_data[19] register      205.5    124.7   spine

Of the 32 ``alu_data`` registers, 29 stand in the channel between
quadrants 0 and 1, two in the north strip and one in the spine. Global
placement in the routability mode had inflated the top's cells by 96.9%
(GPL-1012) over 32 rounds, while it counted 78% of the routing tiles as
overflowed throughout.

2. Trial
========

Runs 9 and 9b were placed from run 8b's scan database without
``-routability_driven`` and carried through the tree and the global
route, on quadrant run 10's final views and with three threads in every
stage. Run 9 keeps the RTL. Run 9b also gathered the uniform writeback
by a one-hot AND-OR select in place of the priority loop. The testbench
passed on that RTL (14 of 14 items), and with the routability mode its
global placement diverged after 27 rounds (GPL-0305).

The three runs compare as follows.

==========================  ===============  ===============  ===============
Figure                      Run 8b           Run 9            Run 9b
==========================  ===============  ===============  ===============
Setup, placed               -136.8 ps        -72.5 ps         -72.5 ps
Setup, tree                 -272.6 ps        -158.6 ps        -154.9 ps
Hold, tree                  -23.6 ps         -8.1 ps          +7.0 ps
Global route, extra rounds  29               stopped at 47    50
Global route, wire length   791,319 um       not reached      865,904 um
Setup, global route         -809.9 ps        not reached      -1,362.8 ps
Hold, global route          -251.2 ps        not reached      -561.4 ps
==========================  ===============  ===============  ===============

Without the routability mode, no top register misses at placement or
after the tree, and the worst paths end on quadrant pins whose view
asks for the setup time (``alu_wb_dst``, ``uniform_collector``). The
denser spine then costs the global route 74,600 um of detours and
550 ps. Placement figures alone would have chosen wrongly here.

3. Result
=========

The routability mode stays, and so does the RTL: the AND-OR select
made no difference where the priority loop no longer missed. The
spread of the top's cells into the channels stays the main suspect for
the uniform writeback path and for the skew of the top's register tree,
which at FF clocks ``u_load.capture_mask[0]`` 174 ps after the tree's
mean arrival, to which the port budgets refer. Both are open.
