===============================================
Top Run 11: Registers Moved out of the Channels
===============================================

1. Cause
========

Top run 10 left -140.5 ps of hold after its repair rounds, on the
capture registers of the event counters (``u_counters.merge_capture``
and ``conflict_capture``). These 42 registers sit in the channel
between quadrants 2 and 3, at x = 336 um, and the tree feeds them from
a buffer in the spine, at x = 227 um. On the router's wires their clock
arrived 250 ps after that of the scan register before them at the fast
corner (722 ps against 470 ps), and the launch of their own leaf buffer
shows why:

::

    12  102.8   18.7   25.0  452.8 ^ clkbuf_4_14_0_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
               654.1  218.0  670.8 ^ clkbuf_leaf_67_core_clk_regs/A (BUFx24_ASAP7_75t_L)

The net ``clknet_4_14_0_core_clk_regs`` spans 110 um from the spine to
the channel, across quadrant 2, where the top has only one M6 track in
three for horizontal wires. Its guides reach down to y = 65 um from
sinks between y = 139 um and 182 um, with 243 um on M5 and 106 um on
M6, so the global router took it south through the spine, across the
quadrant at a free height and north again through the channel. Hold
repair then stopped on these endpoints with RSZ-0064 after inserting 67
buffers. Of the top's 3,716 registers, 131 were outside the spine after
placement, 76 of them in the west channel (``u_uniform``,
``u_scoreboard``, ``u_load``) and 47 in the east one.

2. Trial
========

Run 11 moved every register of the top into the spine after global
placement and let legalization follow, on run 10's netlist, floorplan,
grid, scan and quadrant views. An inclusive region for the registers
was tried first, and neither the global nor the detailed placer kept it
(the placer reported the top level as its only region and placed every
cell as in run 10). The move shifted 141 registers.

3. Result
=========

Run 11's figures against run 10's are given in the following table.

============================  ===============  ===============
Step                          Run 10           Run 11
============================  ===============  ===============
Placed, setup                 +2.7 ps          +1.8 ps
Tree, setup                   -69.5 ps         -75.7 ps
Tree, hold                    -13.0 ps         -26.6 ps
Global route, extra rounds    30               50
Global route, wire length     721,194 um       1,005,634 um
Global route, setup           -795.1 ps        -2,048.9 ps
Global route, hold            -288.3 ps        -324.7 ps
============================  ===============  ===============

The registers' data nets then crossed the quadrants in place of one
clock net each, and the global route grew by 284,000 um. The run was
stopped at the global route and the move was not adopted. The channel
registers' clock stays open. A tree branch of its own for each channel,
with its buffer in the channel, is the next attempt.
