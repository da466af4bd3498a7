===============================================
Quadrant Run 19: Stack Fills at M3 Track Width
===============================================

1. Cause
========

Run 18's detailed route ended with 331 violations, all but one between
x 11.9 and 33.4 um and y 45.1 and 82.1 um, and 275 of them between y 60
and 75 um. Of the 331, 241 lie on M3, and 188 are M3 spacing between a
signal and VDD or VSS with a gap of 13 nm:

::

    violation type: Metal Spacing
        srcs: net:g_bank\[1\].g_pair\[1\].u_sram.read_data\[19\] net:VSS
        bbox = (21.8030, 73.4260) - (21.8160, 73.4690) on Layer M3

Every M2 to M5 stack of the core grid carries an M3 fill (``DRCFILL``)
that pdngen draws 28 nm wide and 37 to 55 nm tall, 12,407 of them in
the quadrant. On the M3 track pitch of 36 nm its edge stands 13 nm from
a wire on the next track, against a spacing of 18 nm, so each stack
takes both neighbouring tracks as well as its own. The fill is only
needed for the M3 minimum area (0.000666 um2), which a fill of track
width and 37 nm already meets.

The supply side is the same in every logic column. The demand is not.
The following table compares the lower west logic column beside the
lowest macro tier (x 9.44 to 36.56 um, y 45.36 to 78.96 um) with the
same window in the east logic column and beside the west column's third
tier, on run 18's routed database.

==============================  ==========  ==========  ============
Figure                          West, low   East, low   West, tier 3
==============================  ==========  ==========  ============
M2 to M5 stacks                 938         938         938
Cell density                    0.46        0.46        0.41
Signal pins per um2             12.5        12.7        12.8
Routed M3, share of tracks      0.81        0.73        0.71
Routed M5, share of tracks      0.79        0.75        0.71
Routed M6, share of tracks      0.28        0.11        0.13
==============================  ==========  ==========  ============

Between y 60 and 80 um the west column's M3 holds 83 to 85% of all its
tracks. With 15 strap tracks and their 30 neighbours lost at every
stack, that is 88 to 90% of the tracks that are left. The vertical wire
there (21,426 um on M3 and M5) belongs mostly to nets that pass
through. Nets whose pins span more than 30 um carry 73% of it, the read
data 21% and nets within 10 um only 8%. Cell density matches the east
column, so a lower placement density would not relieve it. M5 over the
two macro columns beside it is only 28% and 24% used, since M1 to M4
are blocked there.

Run 18's global route kept 233 overflowed edges after ten rounds
(M6 104, M4 59, M5 48, M3 16, M2 6), all within x 0 to 30 um and y 20 to
100 um, and its incremental route after repair ended with congestion
(GRT-0115).

2. Change
=========

``global_route.tcl`` now cuts every M3 stack fill to 18 nm, centred on
its track, with its length kept, before the global route. At 18 nm the
fill's ends become line ends, which need 31 nm to the end of a wire on
the same track. On run 18's routed database no signal wire on a fill's
own track comes that close, so the cut adds no conflict there. It runs on
the tree database, so placement and the tree are run 18's. The same
script holds back 10% of M6 instead of 25% and runs thirty rounds of
overflow removal instead of ten. The stage was run by hand at three
threads, because every stage's stamp holds its thread count and
``make route-quadrant THREADS=3`` would have rebuilt the quadrant from
synthesis.

3. Global route
===============

Each setting was first tried as a global route alone on run 18's tree
database, without repair. The following table gives the overflow, the
wirelength, the worst setup slack and the use of M3, M5 and M6 in the
west column between y 60 and 90 um, as route guides per track (guides
cover whole cells of the routing grid, so the figures read high).

==========================  ========  =========  ========  ================
Setting                     Overflow  Wire (um)  WNS (ps)  M3, M5, M6
==========================  ========  =========  ========  ================
Run 18                      233       705,741    -399.6    1.04, 0.87, 0.18
Fills cut                   280       703,644    -311.1    1.03, 0.87, 0.19
M3 25%, M6 15% held back    319       697,876    -173.7    0.98, 0.89, 0.23
M3 30%, M4 20%, M6 15%      1,104     708,983    -198.3    0.95, 0.92, 0.22
Fills cut, M6 10%, 30       0         714,826    -523.7    1.03, 0.88, 0.25
rounds
Same, 20 rounds             13        718,504    -526.2    1.03, 0.86, 0.25
Same, M6 25%                17        743,009    -472.8    1.04, 0.86, 0.20
Same, M3 25%                29        731,334    -373.6    0.99, 0.89, 0.27
Same, M3 obstructed on      167       768,033    -443.2    0.91, 0.93, 0.31
every fourth track
==========================  ========  =========  ========  ================

The fifth row was adopted. Twenty rounds or the old M6 reserve left
overflow with a longer route, so both changes are needed. A region
adjustment of M3 in the west column
(``set_global_routing_region_adjustment``, 0.35) raised the router's M3
resource from 537,588 to 8,242,403 and its overflow to 4,862, so it
cannot be used with this build of the router. Pushing the through nets
off M3 in the column, by layer reserves or by obstructions that the
detailed route would not see, moved them to M2, M4 and M6 and left
overflow.

The stage itself, with repair, compares with run 18 as follows:

==================================  ===============  ===============
Figure                              Run 18           Run 19
==================================  ===============  ===============
Overflow, first route               233              0
Incremental route after repair      congested        no overflow
Setup after repair                  -94.8 ps         -134.4 ps
Setup, negative total               -21.3 ns         -21.5 ns
Hold after repair                   +3.0 ps          -9.2 ps
West column M3, M6 (guides)         1.05, 0.18       1.06, 0.26
==================================  ===============  ===============

The column's use at the global route is not lower. Cutting the fills
raised the global router's M3 resource by only 90 (537,588 to 537,678),
since it counts a stack as one blocked track at either width, so the
tracks won back show only in the detailed route. Setup repair started
from -317.9 ps instead of -228.3 ps and ended 40 ps worse, and hold
repair stopped at -10.0 ps (RSZ-0064) with five buffers.

4. Detailed route
=================

The detailed route ran at three threads. Its first pass ended with
fewer violations than run 18's:

======  ========  ========
Pass    Run 18    Run 19
======  ========  ========
0       43,488    36,742
1       19,638    stopped
======  ========  ========

The first pass took 29.5 minutes and peaked at 15.8 GB. The second
reached 16.4 GB within a minute, beside a top route of 22.6 GB with
6.5 GB of the machine left, and was stopped. The router's memory hardly
depends on its thread count here (17.1 GB at eight threads in run 18),
so the quadrant's detailed route needs a machine that can give it about
20 GB. The partial log is kept as
``build/quadrant/7_route_run19_stopped.log``, and ``7_route.odb`` and
``7_route.log`` are still run 18's.

5. Detailed route to the end
============================

The detailed route was run again from the same global route, by hand
in a second checkout, at eleven threads (the make file uses eight), on
a machine with no other route beside it. It took 1 h 09 min and peaked
at 20.4 GB, and its passes read:

::

    pass      0      1      2     3     4     5    6    7    8    9
          36742  14797  14517  3554  1873  1132  882  808  608  450
    pass     10     11     12    13    14    15   16   17   18   19
            270     82     52    28    15    14   14   14   12   12

Run 18 ended with 331 after the same twenty passes. The first pass
equals the one at three threads above. The 12 left lie in one spot of
the west column, x 18.5 to 21.7 um and y 72.2 to 76.2 um: 6 shorts (5
on M3, one of them a signal to VSS, and one on M5), 4 end-of-line
items on M5 and 2 cut spacings on V3 and V5.

The finish stage was run on this route without the ECO, to stream a
GDS for the deck. On its extracted wires it read:

================================  ===============  ===============
Figure, routed before the ECO     Run 17           Run 19
================================  ===============  ===============
Router violations                 331              12
Setup, SS                         -162.8 ps        -167.6 ps
Setup negative total, SS          -64.1 ns         -68.5 ns
Hold, FF                          -7.9 ps          -17.3 ps
================================  ===============  ===============

Run 17's figures are from its route's SPEF; run 19's from the finish
stage's own extraction. The ECO of Vt swaps took run 17 from -162.8 to
-89.5 ps, and was not run here.

The trimmed fills were checked with the flow's KLayout deck, its rules
from M1 to M9 alone, on the same window of both runs' GDS: x 0 to 50 um
and y 30 to 110 um, the west logic column and its neighbours, clipped
from the whole GDS. The front-end rules were left out, since the fills
do not touch them and they took over 15 minutes on this window. The
window's edge clips shapes, so both runs carry the same edge markers.
The rules whose counts differ:

=====================  ========  ========
Rule                   Run 18    Run 19
=====================  ========  ========
V2.M3.AUX.2            2,280     0
M4.S.5                 3,874     3,634
M4.S.2                 8         0
V4.S.1-2-3             2         0
V5.S.1-2-3             0         1
V1.S.4                 210       215
V1.M1.EN.1             3         5
M5.S.5                 350       356
M5.W.5                 12        10
M3.S.2, M3.S.6         2, 2      1, 1
M3.W.1, M3.A.1         11, 11    10, 10
=====================  ========  ========

No M3 rule gains a marker. The 28 nm fills had broken V2.M3.AUX.2 (a
V2 as wide as the M3 across it) at every stack, and the fills of track
width do not. Which of these rules sign-off counts as stock was not
read here. The trim is back in the flow's global route from the commit
that added this section.

6. ECO, finish and sign-off by make
===================================

``make gds-quadrant`` and ``make views-quadrant`` then finished the run
in the main checkout. The global route that make had rebuilt was the
same file as the one above (equal sha256), and so were the route's
script and command, so the routed database of section 5 was taken as
the route stage's result with its stamp, instead of a second route of
the same input at the same thread count. Everything after it ran in
make.

The ECO of Vt swaps made 2,733 swaps, 1,439 of them slowing cells for
hold. ``signoff run signoff/quadrant.toml --record`` on the result
took 17 minutes and ended with SIGNOFF FAIL: 21 groups passed, DRC
failed only on its pending row, and routing, LVS, slack, clocks and
electrical were open.

=================================  ===============  ===============
Figure                             Run 17           Run 19
=================================  ===============  ===============
Router violations                  331              12
LVS shorts                         30               6
Deck violations, 38 windows        10               0
Setup func SS (ECO stage)          not read         -122.2 ps
Setup func SS (sign-off)           -89.5 ps         -128.1 ps
Setup func TT (sign-off)           not read         -68.2 ps
Hold func FF (sign-off)            +2.2 ps          -8.7 ps
Port skew SS                       53.9 ps          79.2 ps
Pins over the slew limit, SS       291              167
=================================  ===============  ===============

The worst setup path runs from the ``uniform_collector`` port to the
collector slots, and the fast and typical misses from macro read data to
the slots. The hold misses are 14 scan inputs of the load queue
registers. The port skew comes from the load queue's entry registers
(24 of 4,878 port registers). Because the DRC group found nothing under
its pending row, that row was removed. The macro grid's VIA45 landings
of section 5 remain in the GDS and are still not reported at this
level.

7. Reroute around the violations, tried
=======================================

A stage was tried that takes the routed database, removes the wires of
every signal net whose guides reach within 1 um of a marker and whose
pins all lie within 5 um of one (97 nets), and routes again. It ran in
a scratch folder at eight threads.

The router stopped in its first pass with DRT-1231 on a scan enable
pin (``g_collector[2].u_collector.slot[289]``, SE) 50 um from the
markers, whose net had kept its wires. With that net's wires removed as
well, the route ran its twenty passes:

::

    pass      0    1    2    3    4    5    6    7    8    9
            334  160  134  130  114  113  112  104  104  104
    pass     10   11   12   13   14   15   16   17   18   19
             83   83   73   69   69   69   69   69   69   69

The 69 left are more than the 12 it started from, so the stage was not
added to the flow. Its report was not written, because the report path
was not substituted inside the command that caught the router's output,
so where the 69 lie was not read.

8. Macro rail landings
======================

The top's deck reports M4.W.3 (an M4 height that is an even multiple of
24 nm) on the M4 landing of the macro grid's VIA45, 120 by 96 nm. The
landing is the only shape on a bank macro's rail in the GDS, because
the macro has no layout. ``power_grid.tcl`` now redraws that via with a
landing of 72 nm, flush with the rail's lower edge, so that both of its
horizontal edges stay on the 24 nm grid and the cuts keep 12 nm of M4
above them.

The redraw was tried on a copy of run 19's final database (one via
definition, 3,344 placements), streamed with ``scripts/stream_gds.sh``,
and the deck's M4 and V4 rules (M4.W.1 to M4.AUX.3, V4.W.1 to
V4.M5.AUX.2 and M4.AUX.1) were run on the whole GDS of both:

=================  ==============  ==============
Rule               Run 19          Redrawn
=================  ==============  ==============
M4.W.3             2               0
M4.W.5             2               2
M4.S.5             11,132          11,132
M4.AUX.1           398,706         398,706
V4.M5.AUX.2        14,446          14,446
V4.M4.EN.1         0               0
=================  ==============  ==============

The deck runs hierarchically, so each marker inside the via's cell
stands for all of its placements. The power stage with the redraw
passes ``check_power_grid`` and reads the same drop as before (0.54%
VDD, 0.61% VSS, macros alone). The quadrant has not been built with it,
and ``make`` rebuilds the quadrant from its power stage.

9. Open
=======

- The route ran at eleven threads outside ``make``, and ``make`` took
  its database (section 6). A route by ``make`` itself has not been run.
- Setup is 39 ps and hold 11 ps worse than run 17 at sign-off, after
  the same ECO.
- The 12 router violations and 6 shorts stay. A reroute of their
  neighbourhood made them 69 (section 7).
- Fewer stacks in the logic columns were not tried. The static drop
  after placement is 0.97% on VDD and 1.09% on VSS against a limit of
  1.0%. An attempt to halve the stacks in the west column on the placed
  database left their fills unconnected and was not carried on, so its
  drop was not measured.
