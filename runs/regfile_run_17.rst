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

3. Detailed route and finish
============================

The detailed route ran its eight passes in 44 min at twelve threads and
peaked at 24.9 GB. Its passes read:

::

    pass      0     1     2    3    4    5    6    7
          22071  5558  4684  463  212  158  135  140

It ended at 140 violations (run 16: 75), 62 of them shorts, 35 of
those on M3 and 17 on M2. The routed wire is 712,574 um. On the finish
stage's extraction, setup at SS reads -307.5 ps (run 16: -864.3 ps).
Its hold at FF of -332.8 ps comes from the same session with both
corners loaded, so it holds the core-to-AXI scan hops of section 2.

4. Flat timing
==============

``make flat-timing`` on run 17's and quadrant run 20's final netlists
and SPEFs now checks setup and hold at both corners. Every driver is
annotated. It fails in all four runs:

==========  ==============  ==============  ====================================
Run         Setup           Hold            Worst hold endpoint
==========  ==============  ==============  ====================================
func SS     -403.6 ps       -48.1 ps        ``u_quadrant_3`` ALU writeback data
                                            register, from ``alu_wb_data``
func FF     -149.4 ps       -72.0 ps        ``u_scoreboard.alu_register[0]/SI``
shift SS    +2,879.7 ps     -48.9 ps        ALU writeback data in the quadrants
shift FF    +4,332.5 ps     -72.0 ps        ``u_scoreboard.alu_register[0]/SI``
==========  ==============  ==============  ====================================

Hold at SS, checked for the first time, misses on 1,059 endpoints. Its
first group is the scan hops from ``core_clk`` registers into the AXI
slave (-27.3 ps at ``u_axi.request_wdata[21]/SI``), which both layout
stages cut from hold repair because of the mixed-corner latency of
section 2, so nothing in the flow repairs them. The release loop
misses setup at SS by 75.1 ps (ready to top) and 162.9 ps (release to
quadrant).

5. Sign-off
===========

``signoff run signoff/regfile.toml --record`` ran on run 17 twice. The
first run had run 16's pending rows in place, which were then keyed to
the items that they name, so every miss of run 17 that they did not
name failed, and it was stopped in its DRC deck. The rows were then
rewritten to run 17's items and figures, and the second run gave the
verdict below. Its figures are those of ``runs/signoff.csv``.

::

    OPEN  slack        27 of 36 items passed
    OPEN  clocks       8 of 13 items passed
    OPEN  electrical   1 of 13 items passed
    OPEN  routing      4 of 25 items passed
    FAIL  drc          3 of 6 items passed
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (266.28, 4.19) ...
            fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (266.94, 5.30) ...
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (257.89, 3.66)
    SIGNOFF FAIL regfile (not signed off): 21 passed; failed: drc; open: routing, ir, lvs,
    slack, clocks, electrical, levels

The deck's seven markers lie at the router's violations in the south
strip, and no pending row named them. Equivalence, gate simulation,
crossings, macros, power, coverage, the bench, mutants, constraints,
exceptions, the SDC and the outline goals passed.

=================================  ===============  ===============
Figure, sign-off                   Run 16           Run 17
=================================  ===============  ===============
Router violations                  75               140
LVS shorts                         2                19
Setup func SS                      -864.3 ps        -307.5 ps
Endpoints missing setup, SS        819              537
Setup func TT                      not recorded     -85.6 ps
Hold func SS                       not recorded     -34.5 ps
Hold func FF                       -222.5 ps        -71.8 ps
Hold shift FF                      not recorded     -72.0 ps
Port skew SS                       339.0 ps         195.1 ps
Clock pin slew TT                  72.5 ps          179.0 ps
Pins over the slew limit, SS       166              761
Static drop, VDD                   2.07%            2.19%
=================================  ===============  ===============

Of the 130 router markers that sign-off lists, 112 lie in the south
strip below quadrant 2's west edge (x 250 to 270 um), where the
operand and ALU writeback ports of quadrant 2 meet the spine's. The
worst hold endpoints are the scan inputs of ``u_scoreboard.alu_register``
from ``scan_in`` ports. The worst clock pin slew is at
``u_load.capture_mask[13]``, and the worst port register for skew is
``u_scoreboard.alu_mask[6]`` at 946 ps against a mean of 751 ps at SS.
The VDD drop peaks at ``clkbuf_4_15_0_core_clk_regs`` in the spine.
