===============================================================
Top Run 17: Rebuilt by Make on the Rebuilt Quadrant
===============================================================

1. Build
========

Run 17 is the top built by ``make`` from synthesis on a new machine, on
quadrant run 20 as rebuilt there (``quadrant_run_20.rst`` section 6),
with the committed files of the run's commit. Its flow differs from run
16's in the placement stage's constraint checks alone, which found
nothing, but every stage from synthesis on was run again, and the
placement already differs from run 16's. The top's netlist was not
kept from run 16, so the cause of the difference was not found.

=================================  ===============  ===============
Figure                             Run 16           Run 17
=================================  ===============  ===============
Setup after placement              +0.9 ps          -100.0 ps
Setup after the tree               -94.7 ps         -222.3 ps
Hold after the tree                -0.8 ps          +1.6 ps
Hold buffers at the tree           5,027            3,174
Global route rounds to no          33               25
overflow
Global route wire                  777,565 um       801,469 um
Setup after the stage's repair     -1,125.7 ps      -291.5 ps
Hold after the stage's repair      not read         -27.2 ps
=================================  ===============  ===============

The worst placed path is ``load_wb_warp[0]`` from its north port in the
spine to ``load_warp[0]`` of quadrant 3, whose view gives it 746.2 ps
against an input delay of 515 ps. The tree puts the register mean at
787.8 ps and tunes the four quadrant branches to 415.7 to 416.7 ps.

2. Global route
===============

The stage's global route ended without overflow after 25 extra rounds.
M7 carries 10.55% of its capacity, against about twice its ten-round
demand in run 16, so this route does not detour the crossing nets
through M7. The stage's figures read:

::

    Global route           setup slow   -458.5 ps  |  hold fast  -339.6 ps
    Setup with SLVT        setup slow   -306.9 ps  |  hold fast  -339.6 ps
    Hold repaired          setup slow   -306.9 ps  |  hold fast   -30.1 ps
    Rerouted               setup slow   -340.4 ps  |  hold fast   -27.5 ps
    Repaired again, 1      setup slow   -412.4 ps  |  hold fast   -27.2 ps
    Repaired again, 2      setup slow   -291.5 ps  |  hold fast   -27.2 ps

The worst setup endpoints are ``load_warp[0]`` of every quadrant
(-253.6 to -291.5 ps) and ``u_uniform.alu_data`` (-247.6 ps).

The hold of about -340 ps that the global route stage reports before
its repair, in this run as in runs 12b and 16, is not a change in the
routed clock. An OpenSTA session on the tree stage's database, with the
functional SDC read as the global route stage reads it, gives the same
-344.3 ps on scan hops from ``core_clk`` registers into the AXI slave
(``u_issue.spare_dst[6]`` to ``u_axi.request_wstrb[0]/SI``), with the
AXI clock's latency taken from the slow corner up to its gate. Both
stages cut these hold paths just before their hold repair, so the tree
stage's reports after the cut read +1.6 ps, while the global route
stage prints its first three lines before the cut. Its hold repair
began at -71.6 ps on ``u_issue`` registers. Sign-off, one corner a
session, does not see these paths.
