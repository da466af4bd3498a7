=================================================
Quadrant Run 17: Repair Before the Detailed Route
=================================================

1. Change
=========

Run 16's routed quadrant missed setup by 515.4 ps on its own SPEF,
against -13.4 ps after the tree, because the global route's detours
were never repaired (quadrant run 16 record, section 7). Run 17 repairs
design, setup and hold on the global router's estimate, legalizes with
an incremental route and then routes in detail, on run 16's clock tree
database and otherwise with run 16's settings (eight threads, twenty
passes).

The global route and its repair are now a stage of their own
(``7_1_global_route.odb``). The first attempt at run 17 died in its
fourth detailed pass when the session ended, and the detailed route was
started again from the saved global route. Its repair is a stage of
about half an hour, and with the split it no longer reruns.

2. Global route and repair
==========================

The repair took the global route from -399.6 ps to -94.8 ps of setup,
with +3.0 ps of hold and -21.3 ns in all, as read on the router's wires
after the incremental route (``7_1_global_route.log``).

3. Detailed route
=================

The route fell as run 16's did and ended with 331 violations after
twenty passes in 2 h 30 min (run 16: 198).

::

    pass   0      1      2      3     4     5     6     7     8     9
         43488  19638  18988  6500  4620  3468  2937  2763  2485  2111
    pass  10     11     12     13    14    15    16    17    18    19
          1079   805    625    457   452   416   401   434   351   331

Run 16's last violations all lay in one area, x 10 to 40 um and y 50
to 90 um, the west logic column beside the lower tier of macros, where
the read data of all four tiers of that column runs south. Of its 198,
168 were on M3 and 163 were between a signal and VDD or VSS, at the M3
pads of the stacked vias from M2 to M5 under each supply strap. These
pads are 28 nm wide on an M3 track of 18 nm, so the track beside each
stack is lost where it passes. The last passes took 6 to 10 minutes
each for some 200 violations. Run 17's 331 lie in the same area
(x 10 to 40 um, y 40 to 90 um), 241 of them on M3 and 196 between a
signal and a supply.

4. Routed timing
================

Read from the route's own SPEF for each corner (the ECO stage's first
report), the routed quadrant met hold within 7.9 ps and missed setup by
162.8 ps, against run 16's 515.4 ps:

=================================  ==============  ==============
Figure                             Run 16          Run 17
=================================  ==============  ==============
Setup, SS                          -515.4 ps       -162.8 ps
Setup, negative total              -940.8 ns       -64.1 ns
Hold, FF                           -31.4 ps        -7.9 ps
Router violations                  198             331
=================================  ==============  ==============

5. ECO
======

On that SPEF the ECO repaired 75 slew violations with 43 buffers,
resized 634 cells (424 of them to a faster Vt), swapped pins on 166 and
cloned 6, and reached -4.2 ps of setup on its own estimate. Hold repair
found 460 endpoints, inserted nothing and ended at -12.8 ps (RSZ-0064).
It ran on wire load models, since it found no estimated parasitics
(EST-0027).
773 cells were new or resized, and 2,040 nets lost their wires.

The incremental detailed route then stopped before its first pass:

::

    [ERROR DRT-1231] Pin g_collector\[1\].u_collector.slot\[336\]$_DFF_P_/SE does not have access point
    Incremental route failed: DRT-1231
    Nets rerouted: 41111

The stage's fallback took the wires off every net, routed them all
again through an incremental global route and then in detail. That
route stood at 7,006 violations after fourteen passes, against 457 at
the same pass in the route stage, and it was stopped.

The pin that stopped the route belongs to a register that the ECO had
not changed. The router works out pin access afresh beside the new and
resized cells, so the ECO then also took the wires off the nets of
every cell within five sites in the same row of a changed cell, and its
fallback kept the guides instead of routing every net again globally.
Run again with both changes, the ECO rerouted 3,872 nets and passed the
point where the first attempt had stopped. Its route ended with 413
violations after twenty passes (36,245 after the first, 294 after the
seventeenth).

The finish stage then read -474.4 ps of setup at SS and -1.7 ps of hold
on the extracted route, with -319.7 ns in all (``9_finish.log``),
against -162.8 ps before the ECO. The worst paths run from
``release_valid`` to the ``u_output.operand_data`` registers, and one
buffer on them took 477 ps for a net of 78.5 fF:

::

     9   78.5   25.3   34.3 1007.0 v place10606/Y (BUFx6f_ASAP7_75t_L)
     8    7.3   63.4  477.1 1484.0 v place10605/Y (BUFx6f_ASAP7_75t_SL)

The incremental global route of the 3,872 nets had ended with
congestion (GRT-0115), and the nets were longer on the ECO's database
than on the route's. Compared net by net, 45 grew by more than 20 um,
and the longest growth was 219 um (``net10573``, 176.8 um to 395.8 um,
and ``release_valid`` from 84.5 um to 201.6 um). The repair had sized
and buffered on wire load models for every net that it changed, and the
detours of the reroute came on top.

6. ECO by Vt swaps
==================

A Vt swap keeps the cell's footprint and pins, so it needs no new
wires. Read on the routed SPEF, setup repair by Vt swaps alone took the
quadrant from -162.8 ps to -89.5 ps and from -64.1 ns to -6.1 ns, with
1,592 cells swapped. Its last gasp would have reached -48.6 ps, but it
sized 15 cells up and swapped pins on 8, which needs new wires, and it
is left out. Hold repair by buffers inserted 228 of them on 451
endpoints, and so the ECO now repairs hold by slowing the cells of each
failing path to RVT where their setup slack is 40 ps or more, clock
tree cells and registers excepted. That took hold from -7.9 ps to
+0.7 ps with 985 cells, against a margin of 5 ps that it did not reach.

Three attempts on the way failed, and their causes shaped the stage:

- Resizing with hold buffers (241 changed cells, 490 nets without
  wires) stopped the route twice before its first pass on a pin without
  access (DRT-1231), on registers that the ECO had not changed. Started
  again in the same session, the route stood at 24,049 violations after
  thirteen passes and was stopped.
- The first route of every attempt met far more violations than the
  changed nets explain (52,350 after its first pass), because closing
  the incremental global route had taken the wires off every net of a
  swapped cell. A test swap of 200 cells left 7 nets without wires
  before ``global_route -end_incremental`` and 530 after it.
- Leaving the global route open was not enough: the finish stage read
  -15.7 ps of setup and -42.0 ps of hold, since the resizer's own
  updates had taken the wires off 4,439 nets.

The ECO session therefore writes a list of swaps and no database, and
``apply_swaps.py`` makes each swap on the routed database with no
router attached. Run so, it applied 2,577 swaps and left no signal net
without wires, and the finish stage read the same figures as the ECO:

=================================  ==============  ==============
Figure                             Routed          Final
=================================  ==============  ==============
Setup, SS                          -162.8 ps       -89.5 ps
Setup, negative total              -64.1 ns        -6.1 ns
Hold, FF                           -7.9 ps         +0.7 ps
Router violations                  331             331
=================================  ==============  ==============

The worst setup path is the release path from ``release_valid`` to
``u_output.operand_data``, whose net from ``place10606`` to
``place10605`` (42.2 fF) takes 175.5 ps. The views, one corner to a
session, read -32.6 ps of setup and +36.7 ps of hold at SS, +10.9 ps of
hold at FF. Their abstract differs from the routed one only in the RVT
implant layers that the swaps brought.

7. Sign-off
===========

``signoff run signoff/quadrant.toml --record`` on the final database
and GDS gave SIGNOFF FAIL with 21 checks passed, clocks failed, and
routing, DRC, LVS, slack and electrical open (their rows in
``signoff/pending``). The figures went to ``runs/signoff.csv``.

::

    FAIL  clocks       8 of 10 items passed, 954 s
            fail port_skew/func/SS/core_clk: 0.053853 ns (at most 0.04715), g_collector[0].u_collector.slot[204]$_DFF_P_/CLK at 0.4448, mean 0.3909; 190 of 4878 port registers over
    OPEN  slack        35 of 36 items passed, 131 s
            fail setup/func/SS: -0.08947 ns (at least 0), g_collector[0].u_collector.warp[2]$_DFFE_PP_/QN to g_collector[0].u_collector.ready$_SDFF_PN0_/D; 726 of 12756 endpoints miss, by 9.249 ns in all
    OPEN  lvs          6 of 7 items passed, 134 s
            fail shorts: 30 shorts: VSS to _20407_, net10812 to net9826, _01906_ to _24002_, ...
    OPEN  drc          3 of 6 items passed, 715 s
            note: the deck ran on 38 of the die's 189 windows; --seed draws others
    SIGNOFF FAIL quadrant (not signed off): 21 passed; failed: clocks; open: routing, drc, lvs, slack, electrical

Hold passed at every corner (+2.2 ps at its worst). Against run 10's
sign-off, setup went from -583 ps to -89.5 ps, the router's count from
60,968 to 331, the shorts from 508 to 30 and the slew misses at SS from
870 to 291 (worst 0.418 ns). The port skew (53.9 ps against 47.15 ps)
was 39.6 ps in run 10 and is a new miss. Every routing, DRC and LVS item
lies in the west logic column. The DRC deck sampled 38 of 189 windows.
The scan shift simulation passed on the final netlist (16 chains, 5,210
registers).

8. Open
=======

- The port skew at the collector slot registers.
- The release path's long net, which only new wires can mend.
- The remaining router violations at the stacked supply vias.
