==========
Flow Runs
==========

1. Quadrant
===========

Each run of the quadrant's flow that decided something is listed in the
following table. Slack is at the slow corner with the functional SDC,
its 5% derates and 28 ps of setup uncertainty, with ideal clocks up to
placement and with the tree after it. Hold counts the macro inputs below
50 ps of hold slack at the fast corner up to placement, and gives the
worst hold slack after the tree. Overflow is the global router's total
after five rounds with a quarter of every layer held back, unless the
row says otherwise. Area is the cell and macro area over the core. From
run 3 on, the flow cuts the setup paths from ``scan_enable``, which
sign-off holds low in the functional mode.

=====  ======================  ==========  ===========  ==========  =========  ======  ==========
Run    Stage reached           WNS (ps)    TNS (ns)     Hold        Overflow   DRC     Area
=====  ======================  ==========  ===========  ==========  =========  ======  ==========
1      timing repair, stopped  -896.1      -1,652.9     not run     not run    -       not run
2      global placement        -352.8      -1,379.2     not run     114,171    -       not run
3      detailed placement      -156.7      -156.8       627         56,414     -       56%
4      detailed placement      -0.6        -0.0006      791         45,019     -       56%
5      detailed placement      +1.6        0.0          1,098       50,750     -       55%
5      clock tree              +0.1        0.0          +9.8 ps     9,712 (a)  -       not read
5      detailed route, first   -252.2 (b)  not read     -75.0 (b)   9,712 (a)  25,604  not read
       pass stopped at 30%
6      detailed placement      +1.0        0.0          1,138       272,116    -       54%
7      detailed placement      -7.6        -0.031       992         32,723     -       55%
7      clock tree              -10.8       -0.014       +9.8 ps     631 (a)    -       not read
7      detailed route, three   +39.6 (c)   0.0 (c)      -23.4 (c)   631 (a)    35,651  57%
       passes, stopped
8      detailed placement      -0.1        -0.0001      not read    21,617     -       55%
8      clock tree              -15.9       -0.032       +9.8 ps     2,139 (d)  -       not read
8      detailed route, three   +41.3 (c)   0.0 (c)      -18.2 (c)   2,139 (d)  28,206  57%
       passes, stopped
9      detailed placement      +1.7        0.0          1,051       23,463     -       55%
10     detailed placement      +3.2        0.0          1,090       24,844     -       55%
10     clock tree              +0.5        0.0          +9.6 ps     4,852 (d)  -       not read
10     detailed route, three   +26.8 (c)   0.0 (c)      -17.4 (c)   4,852 (d)  34,020  not read
       passes, stopped
10     ECO, whole design       +26.8 (c)   0.0 (c)      +5.0 (c)    4,852 (d)  33,907  57%
       rerouted, three passes
11     detailed placement      +2.5        0.0          687         46,523     -       55%
12     detailed placement      +5.1        0.0          1,075       23,134     -       55%
13     detailed placement      +3.5        0.0          1,259       12,862     -       55%
14     clock tree              +0.8        0.0          +9.9 ps     1,435 (d)  -       not read
14     detailed route, three   not read    not read     not read    1,435 (d)  35,851  not read
       passes, stopped
15     detailed placement      +1.8        0.0          1,121       7,290      -       55%
15     clock tree              -13.4       -0.044       +10.0 ps    233 (d)    -       not read
15     detailed route, three   not read    not read     not read    233 (d)    18,151  not read
       passes, eight threads
15     ECO, whole design       not read    not read     not read    233 (d)    18,406  not read
       rerouted, three passes
15     detailed route carried  not read    not read     not read    233 (d)    2,516   not read
       on, eight passes
16     clock tree              -13.4       -0.044       +10.0 ps    233 (d)    -       not read
16     detailed route, 16      not read    not read     not read    233 (d)    227     not read
       passes, stopped
16     detailed route, 20      -515.4 (e)  -940.8 (e)   -31.4 (e)   233 (d)    198     not read
       passes
16     ECO on pin loads,       -           -            -           -          -       -
       reroute crashed
16     ECO on the SPEF,        -89.0 (f)   -7.4 (f)     +5.0 (f)    233 (d)    -       not read
       reroute stopped
17     global route,           -94.8 (g)   -21.3 (g)    +3.0 (g)    233 (d)    -       not read
       repaired
17     detailed route, 20      -162.8 (e)  -64.1 (e)    -7.9 (e)    233 (d)    331     not read
       passes
17     ECO on the SPEF,        -4.2 (f)    -0.006 (f)   -12.8 (f)   233 (d)    -       not read
       reroute stopped
17     ECO, neighbours         -474.4      -319.7       -1.7        233 (d)    413     not read
       rerouted, finished
17     ECO by Vt swaps,        -89.5       -6.1         +0.7        233 (d)    331     57%
       finished
18     ECO by Vt swaps,        -89.5       -6.1         +0.7        233 (d)    331     57%
       finished (h)
19     global route,           -134.4 (g)  -21.5 (g)    -9.2 (g)    0 (i)      -       not read
       repaired
19     detailed route, first   not read    not read     not read    0 (i)      36,742  not read
       pass, stopped
19     detailed route, 20      -167.6 (j)  -68.5 (j)    -17.3 (j)   0 (i)      12      57%
       passes, finished
19     ECO by Vt swaps,        -128.1      -28.3        -8.7        0 (i)      12      57%
       finished by make (k)
19     reroute of the 97       not read    not read     not read    0 (i)      69      not read
       nets near the markers
20     detailed route, 17      not read    not read     not read    0 (i)      0       not read
       passes (l)
20     ECO by Vt swaps,        -118.3      -27.2        -10.7       0 (i)      0       57%
       finished by make (k)
20     rebuilt by make, ECO    -118.3      -27.2        -10.7       0 (i)      0       57%
       by Vt swaps (m)
=====  ======================  ==========  ===========  ==========  =========  ======  ==========

(a) Ten rounds, with 5% of M3 and M5 held back. (b) On the global
router's wires, before repair. (c) On extracted wires of a route that
still holds its router violations, shorts among them, so only an estimate.
The extraction ran in the session that timed it, which left the slow
corner on pin loads (run 16), so these figures are far too good.
(d) Ten rounds, with 15% of M3 and 5% of M5 held back. (e) From the
route's own SPEF, read for each corner. The ECO's extraction in the same
session had left the slow corner on pin loads and read +41.7 ps and
-22.3 ps, as every earlier ECO had. (f) The ECO's own estimate after
repair and before its reroute, on which the new nets have no
parasitics; the reroute of 6,072 nets was stopped in its first pass to
free memory for run 17. Run 17's first reroute fell back to the whole
design (DRT-1231) and was stopped at 7,006 violations. The second,
with the neighbours' nets rerouted as well, had not ended when the
table was written. (g) On the global router's wires after design,
setup and hold repair and the incremental route.

(h) Run 17 built again by make from an empty build folder, with the
same figures at every stage.

(i) Thirty rounds, with 15% of M3, 5% of M5 and 10% of M6 held back,
and the M3 fills of the supply stacks cut to track width. (j) On the
finish stage's extraction of the route, without the ECO; the route ran
at eleven threads outside ``make``. (k) Sign-off figures; ``make``
took the route of the row above as its route stage, since its input and
command were the same. (l) Run 19's flow with the macro rails'
VIA45 landing redrawn 72 nm tall, built by ``make``. (m) Run 20 built
again by make on a new machine, its route the same pass for pass,
signed off with the shift SDC that holds the scan flip-flops' enables.

Runs 1 and 2 report global placement. Run 6 tried exclusive fences and
was not carried on. Runs 11 to 15 try other floorplans on run 10's
netlist, and run 14 places exactly as run 13. The records are listed
in the following table.

=============================  ===============================================
Record                         Subject
=============================  ===============================================
``quadrant_synthesis.rst``     Cell counts at three and four collectors
``quadrant_power_grid.rst``    Single-track M6 supply straps
``quadrant_place_first.rst``   Runs 1 and 2: height, fences and the scan enable
``quadrant_place.rst``         Runs 3 to 5: placed timing, drop and congestion
``quadrant_route.rst``         Runs 5 to 9: clock tree, routing, fences, the
                               debug read, sign-off of run 7, supply stacks,
                               raised columns
``quadrant_floorplan.rst``     Runs 10 to 15: the first pass rebuilt, macro
                               arrangements, supply stacks and density
``quadrant_run_16.rst``        Runs 15 and 16: the detailed route run past its
                               third pass, the routed timing on its SPEF, the
                               ECO's reroute
``quadrant_run_17.rst``        Run 17: repair on the global route, the routed
                               timing, the ECO's fallback
``quadrant_run_18.rst``        Run 18: run 17 built again by make, early and
                               final views compared
``quadrant_run_19.rst``        Run 19: the supply stacks' M3 fills at track
                               width, the global route without overflow, the
                               route to the end and the deck on its fills
``quadrant_run_20.rst``        Run 20: the macro rail landings redrawn, the
                               route without violation, sign-off
``bench_mutants.rst``          Mutants that the bench cannot see
``check_floorplan.rst``        The floorplan check on a damaged database
=============================  ===============================================

``quadrant_place.png`` shows the placed quadrant of run 18, which
places as run 17: macros in green, flip-flops in blue, other cells in
grey and the M6 supply straps in red. ``quadrant_route.png`` shows run
20's routed GDS, drawn layers M2 to M6 alone.

2. Top
======

Each run of the top's flow that decided something is listed in the
following table. Slack is at the slow corner with the functional SDC,
its 5% derates and 28 ps of setup uncertainty, with ideal clocks and the
quadrants timed by their Liberty views. Drop is the static analysis of
the placed top, worst rail, against the top's share of 2.0%. Area is the
top's cells and uniform macros over the core less the quadrants.

=====  ======================  ==========  ===========  ==========  =========  ======  ==========
Run    Stage reached           WNS (ps)    TNS (ns)     Drop        Overflow   DRC     Area
=====  ======================  ==========  ===========  ==========  =========  ======  ==========
1      timing repair, stopped  -443.0      -1,314.3     not run     not run    -       not run
2      detailed placement      -150.2      -51.4        9.17%       not run    -       30.8%
3      detailed placement      5.0         0            1.47%       not run    -       28.7%
4      clock tree              -565.2      -7.86        not run     -          -       not read
4      global route            -834.8 (a)  -283.1 (a)   not run     0          -       not read
4      detailed route, one     -874.2 (b)  -325.9 (b)   not run     0          20,402  not read
       pass, ten threads
5      detailed placement      -8.4 (c)    -0.011 (c)   1.31%       not run    -       not read
5      clock tree              -24.0       -0.174       not run     -          -       not read
5      global route, repaired  -536.8 (a)  -46.7 (a)    not run     0          -       not read
5      detailed route, two     -572.9 (b)  -59.4 (b)    not run     0          5,720   87%
       passes, six threads
6      detailed placement      +6.3        0            1.15%       not run    -       85%
6      clock tree              -19.0       -0.143       not run     -          -       86%
6      global route, setup     -166.7 (a)  -27.1 (a)    not run     0          -       not read
       repair, stopped
7      clock tree              -25.0       -0.433       not run     -          -       not read
7      global route, setup     -218.3 (a)  -23.2 (a)    not run     0          -       not read
       repair
8      detailed placement      -103.5      -0.612       1.20%       not run    -       not read
8      clock tree              -242.3      -4.479       not run     -          -       not read
8      global route, stopped   -1,450.6    -1,756.7     not run     0          -       not read
       (d)
8b     detailed placement      -136.8      -1.056       1.20%       not run    -       not read
8b     clock tree              -272.6      -4.817       not run     -          -       not read
8b     global route, stopped   -809.9 (d)  -120.0 (d)   not run     0          -       not read
8c     global route, two       -471.2 (a)  -32.2 (a)    not run     0          -       86%
       repair rounds
9      clock tree (e)          -158.6      -3.280       not run     -          -       not read
9b     clock tree (e)          -154.9      -3.310       not run     -          -       not read
9b     global route, stopped   -1,362.8    -1,500.3     not run     0          -       not read
       (d)
10     detailed placement (f)  +2.7        0            not run     not run    -       not read
10     clock tree              -69.5       -1.751       not run     -          -       not read
10     global route, two       -147.7 (a)  -7.3 (a)     not run     0          -       not read
       repair rounds
10     detailed route, eight   -128.1 (b)  -16.7 (b)    not run     0          64      not read
       passes, finished
10     sign-off (g)            -115.1      -15.2        not run     0          64      not read
11     detailed placement (f)  +1.8        0            not run     not run    -       not read
11     clock tree              -75.7       -1.716       not run     -          -       not read
11     global route, stopped   -2,048.9    -1,387.0     not run     0          -       not read
       (d)
12     detailed placement (i)  -48.0       -0.062       not run     not run    -       not read
12     clock tree              -133.3      -1.852       not run     -          -       not read
12     global route, stopped   -1,469.7    -1,109.1     not run     0          -       not read
       (d)
12b    detailed placement (j)  -46.8       -0.820       not run     not run    -       not read
12b    clock tree              -132.6      -5.747       not run     -          -       not read
12b    global route (d)        -387.4      -83.4        not run     0          -       not read
12b    global route, two       -303.3 (a)  -41.3 (a)    not run     0          -       not read
       repair rounds
12b    detailed route, eight   -314.3 (b)  -59.0 (b)    not run     0          146     not read
       passes, finished
12b    sign-off (k)            -314.3      -54.4        not run     0          129     not read
13     clock tree (l)          -89.6       -5.954       not run     -          -       not read
13     global route, two       -291.1 (a)  -11.6 (a)    not run     0          -       not read
       repair rounds
13     detailed route, eight   -325.1 (b)  -14.2 (b)    not run     0          8       not read
       passes, finished
14     detailed placement (m)  +4.9        0            1.19%       not run    -       not read
14     clock tree              -113.1      -1.744       not run     -          -       not read
14     global route, stopped   not read    not read     not run     not read   -       not read
       in round 49
15b    detailed placement (n)  +8.9        0            1.19%       not run    -       not read
15b    clock tree              -74.0       -2.81        not run     -          -       not read
15b    global route, ten       not read    not read     not run     372        -       not read
       rounds
15     detailed placement (o)  +3.2        0            1.19%       not run    -       not read
15     clock tree              -102.4      -4.50        not run     -          -       not read
15     global route, stopped   not read    not read     not run     not read   -       not read
       in round 49
16     detailed placement (p)  +0.9        0            1.19%       not run    -       not read
16     clock tree              -94.7       -5.53        not run     -          -       not read
16     global route, ten       not read    not read     not run     274        -       not read
       rounds
16     global route, two       -1,125.7    -86.3 (a)    not run     0          -       not read
       repair rounds           (a)
16     detailed route, eight   -864.3 (b)  -89.8 (b)    not run     0          75      not read
       passes, finished
16     sign-off                -864.3      -89.7        2.07%       0          75      not read
17     detailed placement (q)  -100.0      -0.254       not read    not run    -       not read
17     clock tree              -222.3      -22.74       not run     -          -       not read
17     global route, two       -291.5 (a)  -71.28 (a)   not run     0          -       not read
       repair rounds
17     detailed route, eight   -307.5 (b)  not read     not run     0          140     not read
       passes, finished
17     sign-off                -307.5      -46.71       2.19%       0          140     not read
18a    hold ECO, signed off    -308.3      -51.79       2.19%       0          86      not read
       (r)
18b    hold ECO, signed off    -309.1      -47.33       2.19%       0          67      not read
       (r)
18     hold ECO, signed off    -309.2      -54.22       2.19%       0          94      not read
       (r)
19     pin access, signed off  -308.6      -54.88       2.19%       0          0       not read
       (s)
=====  ======================  ==========  ===========  ==========  =========  ======  ==========

(a) On the router's wires, with both corners loaded, for run 4 before
repair, for run 5 after repair and the last incremental route, and
for runs 6 and 7 after setup repair, before hold repair, and for runs
8c and 10 after the two repair rounds that follow the last reroute. (b)
On extracted wires of a route that still holds its violations, so only
an estimate. Run 4's route also left 32 clock delay nets unrouted. (c) Run 5 with the
quadrants' clock-tree views, at the start of its clock tree stage. Run
5's area is the top's design area report, quadrants included. Runs 6
and 7 take quadrant run 16's clock-tree views, and their areas are
read the same way.

(d) On the router's wires before any repair, both corners loaded. Runs
8, 8b and 8c take quadrant run 10's final views, whose own internal misses
set the worst paths from placement on, and run 8 has the wider north
strip that was taken out again. (e) Placed without the routability
mode, three threads in every stage; run 9b with a changed uniform
writeback select that was not adopted. (f) Views of quadrant run 17's
routed database and its SPEF, before the quadrant's ECO. Run 11 has
the top's registers moved into the spine after global placement.
(g) With quadrant run 17's final views and GDS, on a layout made with
the abstract of its routed block before the ECO. (i) Early views of quadrant
run 18's globally routed database, with a clock branch for each
channel; the second global route stopped in legalization (DPL-0036).
(j) Quadrant run 18's final views, with the channel branches. (k) With
quadrant run 18's final views and GDS, the first top signed off on the
abstract it was placed with. (l) Run 12b's placement with the quadrant
branches repeated every 20 um and up to 40 delay stages, stages run by
hand at other thread counts. (m) The uniform writeback select one-hot,
and its 43 registers held between the uniform macro columns through
global placement, on quadrant run 18's final views. (n) Run 14 without
the held registers, on quadrant run 18's final views. (o) Run 15b built
by make from synthesis on quadrant run 19's final views. (p) Run 15's
netlist and floorplan built by make on quadrant run 20's final views; its
global route ended without overflow after 33 rounds. (q) Built by make
from synthesis on a new machine, on quadrant run 20 rebuilt there; its
global route ended without overflow after 25 rounds. (r) The hold ECO
on run 17's routed database, four passes of one mode and one corner
each, then a route of the changed nets; sign-off figures. Run 18a
leaves out of the FF passes every endpoint with less than 60 ps of
setup slack at SS, run 18b every endpoint whose repair would cost more
than its setup slack at SS, and run 18 none. Runs 18b and 18 also
repair slew and capacitance at SS. (s) Run 18's ECO database, then the route
repair's three rounds (3 violations left) and the pin access stage,
which moved four cells clear of a supply via stack; sign-off figures.

Run 4 takes its quadrant views from the routed quadrant, timed with its 
tree. Its hold after the tree was -92.0 ps at FF. The records are listed
in the following table.

=============================  ===============================================
Record                         Subject
=============================  ===============================================
``regfile_place_01.rst``       First pass: the scoreboard path and GPL area
``regfile_place_02.rst``       The SLVT pass, the boundary and the drop model
``regfile_place_03.rst``       Placed quadrant views: timing, loop and drop
``regfile_route.rst``          Run 4: views with the tree, clock tree, global
                               and detailed routing
``regfile_run_05.rst``         Run 5: rebuilt on quadrant run 10's clock-tree
                               views, global route and repair, sign-off run
``regfile_run_06.rst``         Runs 6 and 7: the loss on the global route, the
                               quadrant clock branches, clock repeaters
``regfile_run_08.rst``         Runs 8 and 8b: the quadrant's final views, the
                               north strip, branch repeaters
``regfile_run_09.rst``         Runs 9 and 9b: placement without the
                               routability mode
``regfile_run_10.rst``         Run 10: views of quadrant run 17's routed block
``regfile_run_11.rst``         Run 11: the channel registers' clock, registers
                               moved into the spine
``regfile_run_12.rst``         Runs 12 and 12b: early views, a clock branch
                               for each channel, the final views again
``regfile_run_13.rst``         Run 13: clock branches repeated every 20 um
``regfile_run_14.rst``         Run 14: the uniform writeback select one-hot,
                               its registers between the macro columns
``regfile_run_15.rst``         Runs 15a, 15b and 15: the held registers
                               taken out, nets across quadrant 2
``regfile_run_16.rst``         Run 16: the full pass on quadrant run 20,
                               the global route without overflow
``regfile_run_17.rst``         Run 17: rebuilt by make on a new machine,
                               the hold reported before the global route
                               stage's cut
``regfile_run_18.rst``         Runs 18a, 18b and 18: the hold ECO on run 17's
                               route, one mode and one corner a pass
``regfile_run_19.rst``         Run 19: gaps under the least spacing in run
                               18's GDS, the route repair and pin access
                               stages after the ECO
=============================  ===============================================

``regfile_5_place.png`` shows the placed top of run 17: quadrants in
pink, uniform macros in green and the top's cells in grey.
