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
wires. Read on the routed SPEF, setup repair by Vt swaps alone (with
its last gasp, which sized 15 cells up and swapped pins on 8) took the
quadrant from -162.8 ps to -48.6 ps and from -64.1 ns to -3.5 ns, with
1,649 cells swapped and the SLVT share going from 2.2% to 6.2%. The
worst path left is the same ``release_valid`` path, whose long net
from ``place10606`` to ``place10605`` (42.2 fF) takes 175.5 ps.

The ECO stage now repairs setup so, then hold with a margin of 5 ps,
which inserted 228 buffers on 451 endpoints. Only new cells and cells
of another size count as changed, 241 in all, and 490 nets lost their
wires. The route stopped before its first pass on a pin without access
twice, each time on a register that the ECO had not changed
(``g_collector[1].u_collector.slot[336]``, then
``u_output.operand_data[636]``). The stage now reads the pin from the
router's message, takes the wires off the nets of that cell's row
neighbours and starts the route again, up to five times, and only then
routes every net again on the kept guides. The third start routed.

7. Open
=======

- The end of the ECO's reroute, then the finish stage, GDS, views and a
  full sign-off of run 17.
- Hold repair in the ECO needs parasitics on the nets that setup repair
  changed.
- The remaining router violations at the stacked supply vias.
