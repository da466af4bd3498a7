=========================================
Quadrant Clock Tree and Routing, Runs 5-7
=========================================

1. Clock tree of run 5
======================

``make cts-quadrant`` built the tree on the placed run 5 with eight
threads. The 32 macro clock gates were swapped to ICGx3 and kept off the
net while the register tree was built. An ICGx1 had taken 154 ps to drive
the macro's clock pin at the slow corner, and the tree builder had put the
gates on a tree of their own, 162 ps ahead of the flip-flops. Each gate
was then joined to the tree buffer whose arrival suited it:

::

    Leaf arrival 291.5 ps at the slow corner, mean of 5078 pins
    g_bank[0].g_pair[0].u_sram.u_macro/rclk            304.8 ps
    g_bank[0].g_pair[0].u_sram.u_macro/wclk            271.5 ps

The read clocks landed 6 to 57 ps after the mean leaf and the write
clocks 36 ps before it to 24 ps after it, because the taps are discrete
and nearness was weighed against arrival. Repair after the tree gave:

::

    [INFO RSZ-0051] Resized 412 instances: 50 up, 0 up match, 0 down, 362 VT
    [INFO RSZ-0032] Inserted 1343 hold buffers.
    worst slack max 0.1
    worst slack min 9.8

2. Global route of run 5
========================

The placed estimate of run 5 gave 50,750 overflow with a quarter of
every layer held back. With 5% held back on the vertical layers M3 and
M5 the same placement gave 9,626, and the tree database 9,712 after ten
rounds. Of the 9,626, 5,682 were horizontal overflow over the two middle
macro columns, where only M6 crosses:

::

    zone                 kind         overflow
    middle columns       horizontal      5,682
    east channel         vertical        1,450
    west channel         vertical          771

209 of the nets in that region were read data of lane pairs 0 and 1. The
quadrant's debug read gathered all 1,024 read-data bits into one register,
which the placer put in the east channel, so half the read data crossed
the middle columns. Wires detoured around the overflow took the timing at
the router's estimate to WNS -252.2 ps and hold -75.0 ps. The worst path
ran from ``uniform_valid`` to a collector slot through a 223 ps wire.

Detailed routing was stopped at 30% of its first pass, after 9 minutes:

::

    Completing 30% with 25604 violations.
    elapsed time = 00:09:23, memory = 13277.84 (MB).

3. Operand fences, run 6
========================

The run 5 database showed that the inclusive regions of the floorplan
do not hold their cells: 894 of 2,304 slot flip-flops, 283 of 768
operand flip-flops and all 144 crossbar select flip-flops lay above the
band. Run 6 made them exclusive fences with groups, sized for the
flip-flops alone, and the placer then kept them inside. The crossbar
logic, which an exclusive fence keeps out, went into the band above and
up the channels, and the placed estimate rose to 272,116 overflow, with
M3 at 127% of its capacity. The fences were left as they were, so the
placer is free to put the slots near the macros they read.

4. Debug read by lane pair, run 7
=================================

Each lane pair now registers its own debug word beside its macros, and
only the four 32-bit words cross the quadrant (``rtl/quadrant_debug.sv``).
A debug read answers one edge later. Run 7 rebuilt the quadrant from
synthesis. The placed estimate, with a quarter of every layer held back,
compares with run 5 as follows.

==================  ==========  ==========
Figure              Run 5       Run 7
==================  ==========  ==========
WNS placed          +1.6 ps     -7.6 ps
Standard cells      41,180      38,912
SLVT cells          27          110
M2 overflow         1,180       224
M3 overflow         17,915      15,704
M4 overflow         7,001       1,145
M5 overflow         16,716      14,981
M6 overflow         2,207       669
Total overflow      50,750      32,723
==================  ==========  ==========

The horizontal overflow is nearly gone. The vertical layers remain the
limit, as the read data, write data and the pins of both long edges all
run up and down the channels.

5. Clock tree and global route of run 7
=======================================

The tree of run 7 left one group of endpoints that repair could not
close. The ALU write destination register is compared with every
collector's read rows, so that a read of a row being written is refused,
and the result sets the collector's pending flags and the macro read
address. The launch flop sits on a leaf 309 ps from the root and the
capture flop on one at 249 ps:

::

    309.1 ^ u_write_port.alu_dst[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1192.5 ^ g_collector[1].u_collector.pending[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    -54.6   slack (VIOLATED)

Repair traded a few picoseconds back and forth on this endpoint for
over 500 rounds, so it is now capped at 200 rounds, which ended at:

::

    [INFO RSZ-0032] Inserted 1269 hold buffers.
    worst slack max -10.8
    worst slack min 9.8
    tns max -14.4

With 5% of M3 and M5 held back, ten rounds of global routing left 631
overflow, against 9,712 for run 5:

::

    M3              573615        451293           78.68%             0 /  2 / 254
    M5              451794        260943           57.76%             0 /  3 / 311
    Total          1956323       1068498           54.62%             3 /  6 / 631

On the router's wires the worst setup slack was -705.7 ps and hold
-57.1 ps, where three rounds had given -99.7 ps and -18.3 ps. The paths
are those of the write-row comparison above, lengthened by wires that go
round the remaining overflow. The first pass of detailed routing took 30
minutes and left 61,099 violations.

6. Detailed route of run 7
==========================

Detailed routing was stopped after its third pass, with twelve threads,
so that a routed database and a GDS exist for sign-off to judge. The
passes left 61,099, 35,356 and 35,651 violations, so the third gained
nothing. Nearly all lie on M2 to M4, most on M3, the vertical layer that
global routing had filled to 79%:

::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      501      0   7110      0    340      0    234
    Short             1553    227   5750     60    754     45    773
    eolKeepOut        4431      0   5042      0   2224      0   1053
    Total wire length = 627682 um.
    Total number of vias = 722406.

With 5% of M3 and M5 held back, global routing planned more vertical
wire than the detailed router can lay on M3 under the kit's end-of-line
and via spacing rules. The vertical demand has to fall, or the channels
beside the macro pins have to widen, before routing can converge. The
ECO stage was not run on this database, which has no clean wires to
time.

``flow/scripts/finish.tcl`` was run on the routed database by hand,
because ``make finish-quadrant`` goes through the ECO stage. It placed
62,412 filler and decap cells, of both LVT and
SLVT flavours, because a gap beside an SLVT cell must keep its implant
(``DPL-0050`` stopped the first attempt). It then wrote the final
database, netlist and SPEF, and the GDS was streamed with KLayout:

::

    Design area 10183 um^2 57% utilization.
    worst slack max 39.6
    worst slack min -23.4

These slacks come from wires that still short in places and are not a
result. ``quadrant_route.png`` shows the routed GDS.

7. Sign-off on the run 7 GDS
============================

``signoff run signoff/quadrant.toml`` ran in full on the run 7 database
and GDS (``build/signoff/quadrant``). It passed lock, design, bench,
coverage, size, equivalence, RTL, gate-level simulation (synthesized and
final netlists, eleven runs each), placement, macros, grid, antenna,
power, drop, corners, parasitics, constraints and exceptions. The
figures below are from its report.

=====================  ============================  =================
Figure                 Run 7                         Limit
=====================  ============================  =================
Setup, func SS         -657.2 ps, 3,848 endpoints     0
Hold, func FF          -61.3 ps, 966 endpoints        0
Slew, func SS          713 pins, worst 1.853 ns       0.32 ns
Port register skew     88.1 ps at SS                  47.2 ps
Router violations      35,592                         0
Deck violations        1,133                          0
LVS shorts             437                            0
Static drop            0.35% VDD, 0.37% VSS           1.0%
Power, workload TT     109.2 mW (87.0 mW macros)      reported
Mutants                25 of 30, control 17 of 20     85%, 70%
=====================  ============================  =================

::

    FAIL  setup/func/SS: -0.65724 ns, u_load_queue.head_pairs[3] to
          g_collector[0].u_collector.ready; 3848 of 12756 endpoints miss
    FAIL  hold/func/FF: -0.061274 ns; 966 of 12756 endpoints miss
    FAIL  port_skew/func/SS/core_clk: 0.088121 ns (at most 0.04715)
    FAIL  lvs shorts: 437 shorts: VDD to VSS ...
    PASS  drop/VSS: 0.36771 % (at most 1)

The shorts, slews and most of the setup misses come from the detailed
route that did not converge. The port register skew is the tree's own:
the slot registers of collector 0 arrive up to 88 ps after the mean. The
sign-off run draws its own quadrant mutants, of which five survived
(same-row merging in the arbiter, a load collision term, the uniform
load capture and its reset). The structure check listed six unread
inputs, which now stand under ``[[allow]]`` with their reason and have
not been judged by a later run. The run was not recorded
(``--record``), so the record check stays open.

8. Supply stacks and layer reserve, run 8
=========================================

Of the 35,592 violations that sign-off counted on run 7, 9,084 involved
VDD or VSS. The rails were joined to the M5 straps by stacks of three
V2 cuts and two V3 and V4 cuts, so every stack took about five M3
tracks, and the stacks repeat every 0.54 um along straps that stand
1.104 um apart. Run 8 joins them with one cut a level, centred on the M3
and M4 tracks (``add_pdn_connect -max_columns 1 -ongrid {M3 M4}``). Its
detailed route also held back 15% of M3 in global routing, where run 7
held back 5%, because run 7 had failed on M3 while M5 stood at 58%. The
synthesized netlist and the floorplan are those of run 7.

=============================  ==========  ==========
Figure                         Run 7       Run 8
=============================  ==========  ==========
M3 resource, placed estimate   447,495     486,652
Overflow, placed estimate      32,723      21,617
WNS placed                     -7.6 ps     -0.1 ps
WNS after the tree             -10.8 ps    -15.9 ps
Hold buffers                   1,269       1,587
Global route M3 reserve        5%          15%
Global route overflow          631         2,139
Router violations, pass 1      61,099      57,559
Router violations, pass 2      35,356      29,582
Router violations, pass 3      35,651      28,206
=============================  ==========  ==========

The drop estimate of the grid stage stayed at 0.35% VDD and 0.36% VSS,
so the single cuts cost nothing there. The route is better by a fifth
but still does not converge. The global route shows why:

::

    M3              530286        425188           80.18%             0 /  3 / 792
    M5              451957        275074           60.86%             0 /  3 / 924
    Total          1912674       1070343           55.96%             5 /  8 / 2139

Nearly all vertical overflow lies between y = 40 and 80 um, beside the
lowest bank of macros, and three quarters of it in the west half. The
global route's guides were counted where they cross y = 60 um on M3 and
M5. In the west half (x below 45 um, with the west macro column and half
of the middle one) 1,449 guides cross that line against about 1,500
vertical tracks there, since only M5 passes over a macro. Of those, 476
are macro read data on their way to the collector slots in the south
band, 118 carry ALU writeback data up to the write port registers, and
most of the rest are logic nets of the crossbar and write paths.

Every bank's read data must reach the slots, so that at the lowest
bank the read data of six macros, the load and ALU write data and the
macro addresses share one logic column about 27 um wide. The layer
reserve and the supply stacks cannot make room for that. A change of
floorplan is needed, for example a lower stack of macros that leaves
room for a second slot band, or vertical tracks on a layer above M6.

9. Sign-off on the run 8 GDS
============================

The run 8 database took the place of run 7 in ``build/quadrant``, and
``signoff run signoff/quadrant.toml --record`` ran on it in full. Its
figures are in ``runs/signoff.csv``. The following table compares the two
runs' sign-off figures.

=====================  ============================  ============================
Figure                 Run 7                         Run 8
=====================  ============================  ============================
Setup, func SS         -657.2 ps, 3,848 endpoints     -549.5 ps, 4,246 endpoints
Hold, func SS          -62.0 ps, 595 endpoints        -82.8 ps, 716 endpoints
Slew, func SS          713 pins, worst 1.853 ns       774 pins, worst 1.422 ns
Port register skew     88.1 ps at SS                  107.7 ps at SS
Router violations      35,592                         28,055
Deck violations        1,133                          668 (38 of 189 windows)
LVS shorts             437                            462
Static drop            0.37%                          0.42%
Mutants                25 of 30, 17 of 20             28 of 30, 19 of 20
=====================  ============================  ============================

::

    OPEN  slack  setup/func/SS: -0.54945 ns, u_write_port.alu_warp[1] to
                 g_collector[1].u_collector.ready; 4246 of 12756 endpoints miss
    OPEN  lvs    shorts: 462 shorts: ... VDD to VSS to _00097_ to _00101_ ...
    PASS  mutants  2 of 2 items passed
    SIGNOFF FAIL quadrant (not signed off): 21 passed; failed: record;
                 open: routing, drc, lvs, slack, clocks, electrical

The worst setup path is still the write-row comparison, now from the
ALU warp register, whose clock pin sits on a leaf with 328 ps of slew at
the typical corner. The record check failed only because its pending
row was still listed; the row is removed. Every open item comes from the
detailed route that does not converge, and none of them can be judged
apart from it. The ECO stage was not run on either database, because
its detailed route would start from tens of thousands of violations.

Run 8 was synthesized from the RTL as it stood before the debug unit's
read rows were rewritten as generate loops (commit ``c5c43d9``), which
Icarus needed for the four-state reset check. The rewrite changes no
function: ``signoff run signoff/quadrant.toml --only rtl`` proves run 8's
final netlist equal to the new RTL. Synthesis of the new text gives
35,429 cells against 35,673, so the next build from this commit is a new
run, not a copy of run 8.

10. Raised columns and fenced selection logic, run 9
===================================================

Run 9 tried the first floorplan change that section 8 calls for. The
macro columns stood on row 212 in place of row 164, which widened the
south band from 44 to 57 um and left 11 um above the columns. The fan-in
of every slot and operand register, up to the macros, flops and nets
with more than 16 loads, joined that register's operand fence, so that
the crossbar's selection cells would stay in the band. The fences then
held 20,137 cells, 53% to 56% of their area before scan. The netlist was
synthesized from the current RTL (35,429 cells).

The trial was judged at placement, on the report's five-round global
route estimate, and was not carried further:

::

    M3              486653        400836           82.37%             1 /  6 / 9744
    M5              360839        265415           73.55%             1 /  4 / 8595
    Total          1778081       1051176           59.12%            14 / 13 / 23463

=============================  ==========  ==========
Figure                         Run 8       Run 9
=============================  ==========  ==========
WNS placed                     -0.1 ps     +1.7 ps
Overflow, placed estimate      21,617      23,463
Static drop, placed            0.36%       0.63%
=============================  ==========  ==========

The vertical overflow moved up with the columns. Binned by height, 85%
of it lies between y = 60 and 120 um, beside the two lowest banks, and
it splits evenly between the west and east halves (7,781 and 8,305). The
selection logic did stay in the band, but the column that carries the
read data of the banks above still has to pass the macros of the banks
below, so the vertical cross-section beside the lower banks did not
shrink. The floorplan script was returned to run 8's settings.

The next change has to cut the number of wires that pass a bank, not
move them. Two are open: macros two banks high in four pairs of columns
with wider logic columns, which halves the read data that passes any
bank, or read data registers beside each bank, which adds a pipeline
stage inside the seven-cycle bound and needs an RTL change with this
record as its reason. Neither was run.


11. Sign-off on the run 10 GDS
==============================

Run 10 (``runs/quadrant_floorplan.rst``) is the first quadrant to go
through every stage of the flow, the ECO included, to GDS and views. The ECO repaired 264 cells, took away every wire but the
supplies' and routed again in three passes, which left 33,907 router
violations against the route stage's 34,020. ``signoff run
signoff/quadrant.toml --record`` then ran on it in full, with eight
jobs, in about 11 minutes.

::

    OPEN  slack  setup/func/SS: -0.58338 ns, u_write_port.alu_write[10] to
                 g_collector[2].u_collector.ready; 3961 of 12756 endpoints miss
    OPEN  lvs    shorts: 508 shorts: ... VDD to VSS to _00088_ to _00117_ ...
    OPEN  drc    rule/M3.S.6: 1613 of 'Min. corner-to-corner spacing between
                 two M3 : 20nm' ... stock blocks have none
    FAIL  clocks fail pending/*: nothing fails under the pending row
                 quadrant:clocks: remove the row
    SIGNOFF FAIL quadrant (not signed off): 21 passed; failed: clocks;
                 open: routing, drc, lvs, slack, electrical

The following table compares the sign-off figures of runs 8 and 10.

=====================  ============================  ============================
Figure                 Run 8                         Run 10
=====================  ============================  ============================
Setup, func SS         -549.5 ps, 4,246 endpoints    -583.4 ps, 3,961 endpoints
Hold, worst corner     -82.8 ps at SS                -23.4 ps at FF, 393 endpoints
Slew, func SS          774 pins, worst 1.422 ns      870 pins, worst 1.062 ns
Port register skew     107.7 ps at SS                39.6 ps
Router violations      28,055                        60,968
Deck violations        668 (38 of 189 windows)       11,073
LVS shorts             462                           508
Static drop            0.42%                         0.41%
Power                  109.2 mW                      109.1 mW
=====================  ============================  ============================

The port skew is now inside its limit of 47 ps, so the clocks check
passes and its pending row is removed. The hold misses after the ECO
are small and lie on the load queue's scan inputs and on the debug
write data. Every other open item still follows from the detailed route
that does not converge. The GDS also lacks three database wires on M2,
a fault of the same kind as the top's missing M1 shapes of its run 4,
whose cause is not yet found.
