===============================================================
Top Run 18: Hold ECO on the Routed Database
===============================================================

1. Cause
========

Top run 17 misses hold at sign-off in both modes and at every corner,
worst -72.0 ps at FF on ``scan_in[1]`` into
``u_scoreboard.alu_register[0]/SI``. The layout stages repair hold on
that path, yet their reports read it about 60 ps better than sign-off.
Both read the functional SDC with the slow and the fast corner loaded
in one session. The SDC sets every port delay from the register whose
clock arrival lies nearest the mean, and with two corners loaded that
register is chosen for both at once. Its arrival at FF is 510.1 ps in
the layout stages, against 449.1 ps for the register that sign-off
chooses with FF alone:

::

    two corners, fast     510.1   clock network delay (propagated)
                          -10.8   slack (VIOLATED)
    sign-off, FF alone    449.1   u_scoreboard.entry_mask[873]$_DFF_P_/CLK
                          -71.8   slack (VIOLATED)

The same session also takes the AXI clock's latency up to its gate from
the slow corner for every late path (run 17 record, section 2), so the
layout stages cut hold from ``core_clk`` into ``axi_clk`` and never
repair it. The shift mode, which times the AXI registers and ports on
``core_clk``, is not read by any layout stage, so its hold misses on
``s_axi_wdata`` into the AXI registers (-43.8 ps at SS) are not seen
either. A further 500 misses lie on the ports into quadrant 3, whose
clock pin arrives 30 ps after quadrant 0's and 70 ps after quadrant 1's.

2. Change
=========

The top's flow gains an ECO stage between the detailed route and the
finish (``make eco-regfile``, ``flow/scripts/top_eco.tcl``). It extracts
the routed database in a session of its own, then repairs hold in four
passes of one mode and one corner each, as sign-off times them:
functional at SS, functional at FF, shift at SS and shift at FF. The SDC
is read after the SPEF, so that the ports' reference register is chosen
on the extracted wires, as sign-off chooses it. The shift passes repair
the AXI registers alone. Every cell placed before the ECO is locked, so
only new and resized cells move, and the incremental global route gives
the changed nets new guides. ``flow/scripts/top_eco_route.tcl`` then
routes them with every other wire kept, at twelve threads and eight
passes. The channel clock nets, which carry their buffers' names, are
renamed before the extraction, because the SPEF reader otherwise takes
their nodes for the buffers' pins (STA-1652 up to its limit of 1,000
warnings, on the hub and leaf nets of both channels).

A first attempt read the SDC before the SPEF, as the layout stages do.
Its reference register at FF lay 28 ps early
(``u_issue.sideband_payload[24]``, 421.4 ps), so its FF pass found 2,650
hold misses and had inserted 7,713 buffers when it was stopped.

A pass at FF cannot see setup at SS. Three rules for that were tried on
run 17's route:

=====  =====================================================  ============
Run    Rule in the FF and shift passes                        Design repair
=====  =====================================================  ============
18a    endpoints with less than 60 ps of setup slack at SS    no
       left out
18b    endpoints left out where 2.2 times the hold buffers'   at SS
       delay at FF exceeds their setup slack at SS
18     every hold miss repaired                               at SS
=====  =====================================================  ============

Run 18 repairs every hold miss, because a hold miss fails at any clock
rate and a setup miss only lowers the rate. The design repair of runs
18b and 18, ``repair_design`` in the functional SS pass, buffers the
nets over the slew and capacitance limits.

3. Results
==========

The figures of the three runs' sign-off runs are given in the following
table, beside run 17's.

==============================  ==========  ==========  ==========  ==========
Figure, sign-off                Run 17      Run 18a     Run 18b     Run 18
==============================  ==========  ==========  ==========  ==========
Cells added by the ECO          -           3,410       2,173       3,596
Router violations               140         86          67          94
LVS shorts                      19          8           9           9
DRC markers outside stock       7           1           2           2
rules
Setup func SS                   -307.5 ps   -308.3 ps   -309.1 ps   -309.2 ps
Endpoints missing setup, SS     537         616         546         604
Setup TNS func SS               -46.7 ns    -51.8 ns    -47.3 ns    -54.2 ns
Setup func FF                   met         met         met         -0.5 ps
Hold func SS                    -34.5 ps    met         met         met
Hold func TT                    -41.1 ps    -13.2 ps    -29.4 ps    met
Hold func FF                    -71.8 ps    -34.4 ps    -62.4 ps    -6.8 ps
Endpoints missing hold, FF      749         17          375         13
Hold shift SS                   -43.8 ps    met         met         met
Hold shift FF                   -72.0 ps    -34.6 ps    -62.7 ps    -6.8 ps
Pins over the slew limit, SS    761         785         57          67
Pins over the capacitance       2           4           0           0
limit
Port skew SS                    195.1 ps    196.7 ps    195.0 ps    196.7 ps
Static drop, VDD                2.19%       2.19%       2.19%       2.19%
==============================  ==========  ==========  ==========  ==========

The ECO's passes of run 18 read as follows, each on its own corner:

::

    func SS, routed          setup   -307.5 ps  |  hold    -34.5 ps
    func SS, design repaired setup   -307.5 ps  |  hold    -34.5 ps   (74 buffers in 106 nets, 24 resized)
    func SS, repaired        setup   -307.5 ps  |  hold      2.0 ps   (792 hold buffers)
    func FF, routed          setup      6.3 ps  |  hold    -62.6 ps
    func FF, repaired        setup      6.3 ps  |  hold     10.0 ps   (2,401 hold buffers)
    shift SS, routed         setup   6396.4 ps  |  hold    -42.5 ps
    shift SS, repaired       setup   6396.4 ps  |  hold     10.1 ps   (191 hold buffers)
    shift FF, routed         setup   6551.9 ps  |  hold    -11.8 ps
    shift FF, repaired       setup   6551.9 ps  |  hold     10.0 ps   (138 hold buffers)

The route of the changed nets took 35 min at twelve threads and peaked
at 25.1 GB. ``make`` rebuilt the stage once more after a comment in its
script changed, and its database came out byte for byte the same, so
the finish stage was not rerun. Its passes read:

::

    pass      0     1     2    3    4    5    6   7
          11464  2283  2084  667  309  185  105  94

The functional SS pass of run 18 matches sign-off exactly before its
repair (-307.5 ps of setup and -34.5 ps of hold), so the SDC read after
the SPEF chooses sign-off's reference register. Run 18a shows that the
rule of a fixed 60 ps reserve both left hold misses and cost setup,
because the FF passes' buffers take about twice their FF delay at SS.
Run 18b kept setup as it was and left 375 hold misses at FF. Run 18
repairs every hold miss at the cost of 67 more endpoints missing setup
at SS and 7.5 ns of TNS, with the worst setup path unchanged. The 13
hold misses left at FF (-6.8 ps) lie inside the scoreboard. The FF pass
left them with 10 ps of margin, timed without wire on the nets that the
SS pass had made. Whether the routed wires alone took that margin was
not examined.


4. Flat timing
==============

``make flat-timing`` ran on run 18's and quadrant run 20's final
netlists and SPEFs. Every driver is annotated.

==========  ==============  ==============  ==============  ==============
Run         Setup, run 17   Setup, run 18   Hold, run 17    Hold, run 18
==========  ==============  ==============  ==============  ==============
func SS     -403.6 ps       -410.9 ps       -48.1 ps        -7.1 ps
func FF     -149.4 ps       -159.0 ps       -72.0 ps        -10.7 ps
shift SS    met             met             -48.9 ps        -7.1 ps
shift FF    met             met             -72.0 ps        -10.7 ps
==========  ==============  ==============  ==============  ==============

The hold left at SS is the ALU writeback data into quadrant 0
(``u_write_port.alu_data``), and at FF the quadrant's own load queue
scan input, the quadrant's 10.7 ps miss. The release loop misses setup
at SS by 182.1 ps from the quadrants' ready to the issue stage (run
17: 75.1 ps) and by 195.0 ps from the release to the quadrants (run 17:
162.9 ps). The hold buffers on ``u_issue.head_select``, which repair
hold from ``issue_warp`` at FF, lie on the ready path as well.

The scan shift simulation passes on run 18's netlist (76 chains, 24,547
registers), the four-state reset check passes, and the flat bench
passes with an operand latency of 5 cycles. The top's SLVT share is
5.27% of 45,939 cells.


5. Open
=======

The first sign-off of run 18 failed on the items that run 17's rows did
not name: setup at FF (-0.5 ps on one endpoint), two M4 spacing markers
of the deck, and the capacitance row, under which nothing failed any
more. With the rows rewritten to run 18's items it reads:

::

    SIGNOFF OPEN regfile (not signed off): 21 passed; open: routing, ir, drc, lvs,
    slack, clocks, electrical, levels

The slack, clock, electrical,
routing, LVS and drop items that stay open are listed in
``signoff/pending``. The worst setup path, quadrant 0's uniform load
data to the load queue, is wire across half the die and no ECO mends
it. The port skew and the clock pin slew come from the tree of the
register stage's far leaves (``u_scoreboard.alu_mask[6]`` at 948 ps
against a mean of 752 ps at SS), and the router's violations and LVS
shorts from the south strip below quadrant 2. The slew misses left are
long nets from the channels to the spine, one of them ending at an
ECO hold buffer (``hold23783/A``, 0.656 ns at SS, driven from x 103 um
to x 197 um), and the clock net ``clknet_4_15_0_core_clk_regs``, which
spans 116 um from the spine to the channel between quadrants 2 and 3.

