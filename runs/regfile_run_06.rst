====================================================
Top Runs 6 and 7, Global Route Timing and the Clock
====================================================

1. Run 5's loss on the global route
===================================

Run 5 met setup within 24 ps after its clock tree and missed it by
602 ps on the global route's wires. Its databases were read again, one
corner a session, with both estimates on the same netlist:

::

    slack route  slack placed  path
      -536.8       356.5       u_debug.debug_wdata[10] -> u_quadrant_2/debug_wdata[10]
      -414.6       128.3       u_issue.uniform_data[5] -> u_quadrant_0/uniform_data[5]
      -315.7        44.3       u_collectors.release_collector[1] -> u_quadrant_0/release_collector[1]

    net       route (um)  pin box (um)  guides (um)
    net13123    1219.2       364.8      M2 49  M3 42  M4 176  M5 396  M6 249  M7 308
    net13084    1018.2       338.1      M2 39  M3 28  M4 259  M5 89   M6 51   M7 553

The nets that lose most lie mainly on M5 to M7, whose resistance per
micron is below the placement estimate's, so layer assignment is not the
cause. Their routes are 2.6 to 4.5 times their pin boxes. Each quadrant
has 644 pins on its north edge, and their nets reach the spine through a
strip 5.544 um tall, which the global route fills. Nets that do not fit
leave it over a quadrant on M6 or through the south strip and climb back
on M7. net13123, one BUFx5 driving four quadrants, carries 206 fF on the
route against 63 fF placed and reaches quadrant 2 with a slew of 3.07 ns.

Repair won back 400 ps on the first route and lost it again on the
last one: setup repair removed buffers, hold repair added 776, and the
legalization and incremental route that followed gave the long nets new
detours. Nothing was repaired on the wires as rerouted.

The quadrants' clock branches detour too. The tree drives quadrants 0
and 1 from one net whose pin box is 124 um and whose route is 348 um,
so the clock pins' latency is mostly wire. From FF to SS the top's
registers slow by 1.64 times and that wire hardly at all. On
``u_quadrant_0/load_mask[2]`` the launch reference runs 272 ps behind
the quadrant pin at SS and 103 ps at FF, and setup at SS plus hold at FF
sum to 25.7 ps. That is the setup and hold conflict on the load lanes
seen in runs 4 and 5. The final quadrant's views also place its
registers some 75 ps later than the clock-tree views that the top is
balanced against (285 to 364 ps at SS against 216 to 281 ps).

Two trials on run 5's clock-tree database bounded the obvious fixes. A
derate of 0.10 in place of 0.25 on M2 to M5 cut the detour ratio of the
boundary nets from 1.45 to 1.32 and left -509.4 ps, since single nets set
the worst slack. ``repair_design -max_wire_length 100`` before the route
added 1,730 buffers, 943 of them in the north strip, after which the
route overflowed (GRT-0116) and slack fell to -1,570 ps.

2. Run 6
========

Run 6 is the flow as committed at the start of this pass, built in a
checkout of its own against the clock-tree views of quadrant run 16
(``QUADRANT_SOURCE=build/quadrant/6_cts.odb``). It is the control for
run 7.

=============================  ===============  ===============
Figure                         Run 6            Run 7
=============================  ===============  ===============
WNS placed                     +6.3 ps          as run 6
Drop, placed estimate          0.93% / 1.15%    as run 6
Register latency, mean, SS     569.5 ps         662.0 ps
Tree built, setup / hold       -105.9 / -206.1  -124.7 / -280.2
After the tree, setup / hold   -19.0 / -2.3     -25.0 / -152.2
Global route, setup            -715.8 ps        -600.3 ps
Global route, setup TNS        -73.7 ns         -327.8 ns
Setup repaired                 -221.4 ps        -239.6 ps
Setup with SLVT                -166.7 ps        -218.3 ps
=============================  ===============  ===============

Run 6 was stopped in hold repair to free the cores for the quadrant and
for run 7.

3. Run 7
========

Run 7 took four changes, each aimed at one of the causes above:

- clock repeaters every 40 um after the tree (``repair_clock_nets
  -max_wire_length 40``), so that each quadrant branch is made of cells,
- each quadrant's delay chain tuned again after repair and legalization,
- setup repair that keeps its buffers,
- two more rounds of design and setup repair after the last reroute.

The repeaters went onto every long clock net, the register tree's
trunks too. The register mean rose by 93 ps, ``u_load.capture_mask``
ended with 555 ps of required hold time at FF, and hold after the tree
was -132 ps where repair found no room. On the global route the
negative setup total grew fourfold. The repeaters were therefore taken
out of the flow again; the other three changes stay. The chain retuning
moved quadrants 2 and 3 by 19 ps toward the aim. Run 7 was in hold
repair at the time of this record, so the repair rounds after the
reroute have not been judged.

4. Open
=======

- The north strip is full. Within the frozen outline the quadrants can
  move about 2.3 um south, which widens the strip by 42%, but the plan's
  strip rule of 5 um would have to change for the south side.
- The quadrant clock branches need repeaters of their own, on those
  nets alone, and the top must be balanced against the final quadrant
  views, whose registers lie 75 ps later.
- The load lanes pass from the ports to the quadrants without a register.
  A quadrant budget of 600 ps late and 40 ps early on ``load_lanes``
  would give hold room if the quadrant's internal setup allows it.
