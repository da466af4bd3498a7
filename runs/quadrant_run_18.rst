===========================================
Quadrant Run 18: Run 17 Built Again by Make
===========================================

1. Setup
========

The build folder was empty at the start of this run, so ``make
gds-quadrant`` built the quadrant from synthesis to GDS with the
committed files of commit ``b2da7b4``, the flow of quadrant run 17, in
one invocation. The final views followed with ``make views-quadrant``
and the sign-off with ``signoff run signoff/quadrant.toml --record``.

2. Result
=========

Every figure that the stages print equals run 17's:

=============================  ===============  ===============
Step                           Run 17           Run 18
=============================  ===============  ===============
Global route, repaired         -94.8 ps         -94.8 ps
Hold after the repair          +3.0 ps          +3.0 ps
Detailed route, 20 passes      331              331
ECO swaps                      2,577            2,577
ECO, setup and hold            -89.5, +0.7 ps   -89.5, +0.7 ps
=============================  ===============  ===============

The stages took 3 h 15 min: synthesis to the tree 12 minutes, the
global route and its repair 15 minutes, the detailed route 2 h 42 min
with eight threads (peak 19.0 GB), and the ECO, finish and GDS about
five minutes. The placed picture ``runs/quadrant_place.png`` and the
routed picture ``runs/quadrant_route.png`` were drawn again by these
stages, and show run 17's layout.

The sign-off read ``SIGNOFF OPEN quadrant (not signed off): 21 passed;
open: routing, drc, lvs, slack, clocks, electrical``, with every miss
on a row of ``signoff/pending``, and wrote the same figures to
``runs/signoff.csv`` as run 17. The quadrant stays as run 17 left it:

::

    OPEN  slack        35 of 36 items passed, 104 s
            fail setup/func/SS: -0.08947 ns (at least 0), g_collector[0].u_collector.warp[2]$_DFFE_PP_/QN to g_collector[0].u_collector.ready$_SDFF_PN0_/D; 726 of 12756 endpoints miss, by 9.249 ns in all
    OPEN  clocks       8 of 10 items passed, 538 s
            fail port_skew/func/SS/core_clk: 0.053853 ns (at most 0.04715), g_collector[0].u_collector.slot[204]$_DFF_P_/CLK at 0.4448, mean 0.3909; 190 of 4878 port registers over
    OPEN  lvs          6 of 7 items passed, 128 s
            fail shorts: 30 shorts: VSS to _20407_, net10812 to net9826, _01906_ to _24002_, g_bank[1].g_pair[1].u_sram.read_data[5] to net9732, _18551_ to _31190_ and 25 more

3. Views
========

The final views' abstract equals the early abstract of the globally
routed database line for line, now that implant layers are left out.
Their clock tree paths differ (``quadrant_ss.lib`` and
``quadrant_ff.lib``, minimum to maximum):

=======================================  ==================  ==================
Views                                    SS                  FF
=======================================  ==================  ==================
Final, routed with SPEF                  307.1 to 401.8 ps   209.8 to 284.1 ps
Early, tree on placement estimates       219.3 to 271.0 ps   141.4 to 176.6 ps
Early, tree on global route estimates    265.1 to 375.8 ps   not written
=======================================  ==================  ==================

The last line is a trial of the view script in a scratch folder, with
the quadrant's own global route settings and
``estimate_parasitics -global_routing``, SS alone; it is not part of
the flow.
