==========================================================
Top Run 16: The Full Pass on Quadrant Run 20
==========================================================

1. Build
========

Run 16 is the top built by ``make`` from placement on quadrant run 20's
final views. The netlist, floorplan, grid and scan stages were unchanged
from run 15, so ``make`` kept them. The tree and global route ran with six
threads, as the stages pin them.

================================  ===============  ===============
Figure                            Run 15           Run 16
================================  ===============  ===============
Quadrant views                    run 19           run 20
Setup after placement             +3.2 ps          +0.9 ps
Setup after the tree              -102.4 ps        -94.7 ps
Setup negative total, tree        -4.50 ns         -5.53 ns
Hold after the tree               +3.2 ps          -0.8 ps
Hold endpoints before repair      1,088            2,670
Hold buffers                      2,669            5,027
================================  ===============  ===============

Quadrant run 20's views raise the register mean of the top's tree from
778.2 to 811.4 ps, and the quadrant branches were tuned to 433 to 436 ps
against 395 to 421 ps in run 15. Twice as many endpoints then missed hold
before repair.

2. Global route
===============

The stage's global route ended without overflow after 33 extra rounds
(24 min 31 s), where run 15 had not ended after 49. A copy of the same
tree database was routed beside it with four threads and a congestion
report every five rounds, which gives the trend that the stage's own
log does not print.

=======  =====================  ==================
Round    Overflow (report sum)  Cells over limit
=======  =====================  ==================
5        1,527                  1,424
10       557                    533
15       157                    153
20       70                     60
25       2                      2
30       40                     40
=======  =====================  ==================

The ten-round figure in the router's own final report was 274, against
372 for run 15b and 313 for run 13. The overflow rises again between
rounds 25 and 30, so the round at which the route ends is not a stable
figure.

The route without overflow is long. Its wire length is 777,565 um against
661,614 um after ten rounds in run 15b, and the M7 demand nearly doubles
(241,613 against 125,124 tracks), because the last crossing nets take
detours through M7 to rows over the quadrants further south. Setup on
its wires before repair was -734.9 ps and hold -309.0 ps.

3. Tried beside the run
=======================

Two changes were tried on copies and not adopted.

- The router's other engine (``global_route -use_cugr``) on run 15's
  tree database ended in ten seconds with 38,004 of wire overflow on
  8,383 nets and a slack of -2,346.8 ps. It does not take the copy of the
  abstract that keeps the reserved M6 tracks open as the top's engine
  does, so it was not pursued.
- Hold repair at the tree with the kit's HB delay cells freed, on run 16's
  placement and four threads, put in 890 cells (872 ``HB4xp67``) where
  the stage put in 5,027 ``BUFx2``. Its ten-round overflow was 530
  against 274, with 224,711 tracks of M6 demand against 216,295, and one
  hold miss of -93.2 ps stayed at ``u_load.capture_mask[4]``. The tree
  itself came out different at four threads (1,037 hold endpoints against
  2,670), so the two figures do not isolate the delay cells.

4. Nets across quadrant 2
=========================

Quadrant 3 has 417 north-edge pins that join the top's logic (about 230
inputs and 190 outputs, scan included), and every one of their nets must
cross quadrant 2. Run 15's placement had 464 nets whose pins span x 245
to 325 um, and run 15b's guides 407 nets across x 250 um, so the
crossings are close to the least that the pin count allows. Of the 464,
155 have no pin below y 200 um. Most of those are broadcasts to both
quadrants' north pins (58 of ``uniform_data``, 25 of dispatch), which
run along the north edge by nature. The east channel holds some 700 cells
of the top's logic (comparators of the scoreboard clears, the counters'
capture registers and adders), and 266 of the 464 nets have a pin there.

5. Hold at the load capture registers
=====================================

After the global route, hold repair stopped at -247.4 ps on
``u_load.capture_mask[4]``, where the tree stage had left +10.2 ps. At the
tree the register's clock came 583.7 ps after the edge at FF, against
446.9 ps for the mean from which the port budget counts, through a wire
buffer (``wire15912``) and a leaf of 64.6 ps (``clkbuf_leaf_5``) that
reach the north strip above quadrant 0, where the register sits by its
port. The tree stage covered the 137 ps with fifteen ``BUFx2`` in
series. On the router's wires the clock reaches the register still
later, and repair after the global route could not close the gap. The
load writeback's capture registers need a clock branch of their own that
is balanced to the mean, which is the next change for the tree stage.

6. Detailed route and finish
============================

``make final-regfile`` then ran the detailed route (twelve threads, eight
passes) and the finish stage. The route took 45 min with a peak of
24.9 GB and ended at 75 violations, against 8 for run 13 and 146 for
run 12b.

=======  ============
Pass     Violations
=======  ============
0        22,535
1        5,416
2        4,505
3        410
4        96
5        81
6        77
7        75
=======  ============

Of the 75, 59 are M3 shorts and 15 M3 spacing errors, most of them in
the north strip above quadrants 0 and 1 and in the spine. The routed wire
length is 727,628 um. On the finish stage's extraction, setup at SS was
-864.3 ps and hold at FF -301.0 ps.

7. Sign-off and the project's checks
====================================

``signoff run signoff/regfile.toml --record`` read SIGNOFF FAIL with 21
groups passed. The ``drc`` group failed only because its pending row had
no miss left: the deck found no violation in its 194 windows, so the
M4.W.3 markers of run 12b are gone with quadrant run 20's redrawn
landings, and the row was removed. The ``ir`` group failed on a target
that had no pending row, so one was added.

=================================  ===============  ===============
Figure, sign-off                   Run 12b          Run 16
=================================  ===============  ===============
Quadrant run                       18               20
Router violations                  129              75
LVS shorts                         13               2
Deck violations                    1,632            0
Setup func SS                      -314.3 ps        -864.3 ps
Endpoints missing setup, SS        565              819
Hold func FF                       -117.1 ps        -222.5 ps
Port skew SS                       81.9 ps          339.0 ps
Pins over the slew limit, SS       52               166
Static drop, VDD                   1.76%            2.07%
=================================  ===============  ===============

The worst setup path is ``u_issue.uniform_data[58]`` to quadrant 0, one
of the crossing nets that the global route sent round through M7
(section 2). The hold and port skew misses are the load capture
registers of section 5: ``u_load.capture_mask[0]`` is clocked at
1,108 ps at SS against a mean of 769 ps. The VDD drop peaks at
``clkbuf_4_9__f_core_clk_regs`` in the spine. Coverage, mutants (top
draw), the bench, gate simulation, equivalence, crossings, macros and
the power grid pass.

The full run's ``levels`` group read FAIL, because quadrant run 20's
stored result still said FAIL for two pending rows that had been removed
after it. The quadrant was signed off again on run 20 with the same
figures and read SIGNOFF OPEN, and ``--only levels`` then read OPEN.

The project's checks ran on the two final netlists:

- Flat timing (``make flat-timing``) fails. Func at SS reads -1,249.1 ps
  of setup on the uniform boundary, and the release loop -189.7 ps from
  the ready flags to the top and -437.7 ps from the release to the
  quadrants. Func at FF reads -221.2 ps of hold at the load capture
  registers. Shift at SS meets setup, and shift at FF reads -221.3 ps of
  hold.
- The scan shift simulation passes on both levels (top: 76 chains with
  24,547 registers, quadrant: 16 chains with 5,210).
- The flat bench passes with an operand latency of 5 cycles.
- The four-state reset simulation passes on the RTL (11 control outputs
  known from the ninth edge in reset).
- The top's floorplan check passes. Estimated from placement, it reads an
  insertion delay of 783.4 ps at SS and 630.7 ps at FF, and a skew
  across the levels of 413.2 ps and 315.1 ps.
- The Vt check passes: SLVT is 5.02% of the quadrant's cells, 4.71% of
  the top's and 4.96% flat.

8. Open
=======

- The global route converges only by detours that cost some 700 ps on
  the crossing nets. The quadrant pins all lie on the north edge, and
  the crossings are near the least that their count allows, so the
  next change is to the pin order or to where the top's logic for
  quadrants 0 and 3 sits, not to the router's settings.
- The load capture registers need a clock branch balanced to the mean
  (section 5).
- The VDD drop is 0.07 points over the top's share.
- The 75 router violations are M3 shorts at the supply rails in the
  north strip and the spine.
