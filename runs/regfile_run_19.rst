=========================================================================
Top Run 19: Route Repair and Pin Access after the Hold ECO
=========================================================================

1. Cause
========

The top's detailed route and the hold ECO's route of the changed nets
each stop after eight passes, because later passes of the whole route
took up to 47.7 GB (run 13). Run 18 ends with 94 violations in the
router's report, 57 of them shorts:

::

    south strip, x 240 to 280 um     54
    north strip                      30   (16 at x 180 to 200 um)
    spine, x 200 to 240 um            9
    south strip, x 180 to 200 um      1

    Short M3 43, Short M2 14, EOL keep-out M2 12, spacing M3 4, ...

Run 18 was built again by ``make`` on a new machine, with quadrant run
20 built again before it. Every stage repeated: the route's passes read
22,071 to 140 violations, the ECO's four passes the same slacks to the
tenth of a picosecond, and its route 94 violations. Its GDS was then
streamed once more from the ECO's database by the finish script, in a
folder of its own, and ``scripts/check_spacing.py`` measured it:

::

    PASS  M1: gaps under 18 nm: 0
    FAIL  M2: gaps under 18 nm: 3
          M2 gap 8 nm at (193.275, 213.651)
          M2 gap 8 nm at (258.327, 4.167)
          M2 gap 8 nm at (266.751, 5.085)
    FAIL  M3: gaps under 18 nm: 4
          M3 gap 14 nm at (219.285, 16.764)
          M3 gap 14 nm at (236.313, 76.116)
          M3 gap 14 nm at (236.421, 12.984)
          M3 gap 4 nm at (375.010, 216.000)

The seven gaps are the seven spacing violations on M2 and M3 in the
router's report, each inside its marker's box. The
sign-off command's deck tests the least spacing of M1 to M3 only
between edges longer than 36 nm, and its wider spacings for shorter
edges leave out a gap between a short edge and a long one, so it
reports none of these gaps. On the top it also runs on a fifth of the
10 um windows. The router's shorts do not show as gaps, because the
two nets' metal overlaps; they are the LVS shorts of run 18's sign-off.
Quadrant run 20's GDS, built again by ``make``, has no gap on any of the
three layers, and its route ends clean.

2. Change
=========

``make check-spacing`` measures every gap under 18 nm on M1, M2 and M3
over each level's whole GDS, whatever the lengths of the edges, and
joins ``make checks``. Its damaged layout fails in ``make test-checks``
and in ``make ci`` (``tests/cases/README.rst``). It takes 51 s on the
quadrant's GDS and 2 min 20 s on the top's at three threads.

A route repair stage follows the hold ECO (``make repair-regfile``,
``flow/scripts/top_route_repair.tcl``). Each round removes the wires of
every signal net that the router's last report names and routes them
again within their guides, with every other wire kept, for up to twenty
passes at twelve threads. The router reaches the other nets near its
markers from its fourth pass on. The rounds stop when the report is
empty, after three at most.

A pin access stage follows the repair (``make access-regfile``,
``flow/scripts/top_pin_access.tcl``). It reads the markers that the
repaired database holds. For each short between a signal net and a
supply net, the cells of that signal net within one row of the marker
are moved clear of the supply via stack beside it, by 0.2 um at least,
with every other cell fixed. Their nets lose their wires and are routed
again for up to twenty passes, in up to two rounds. Shorts of clock
nets are left in place, so that the clock tree keeps its cells. The
finish stage reads this database.

3. Results
==========

The repair's first round took the 75 signal nets of run 18's 94
violations and ended 42 min after the stage started, at twelve
threads, with a peak of 28.9 GB. Its passes read as follows; the
router's log has no pass 14:

::

    pass      0    1    2   3   4   5   6   7   8   9  10
            960  170  126  54  46  46  19  16  16   7   7
    pass     11   12   13  15  16  17  18  19
              6    6    6   6   4   4   3   3

The three violations left are shorts on M3 between VDD and three
signal nets, in the south strip below quadrant 2:

::

    violation type: Short
        srcs: net:VDD net:operand_payload[45]
        bbox = (266.5440, 1.8730) - (266.5620, 1.9070) on Layer M3
    violation type: Short
        srcs: net:VDD net:net17093
        bbox = (266.8320, 2.9530) - (266.8500, 2.9870) on Layer M3
    violation type: Short
        srcs: net:VDD net:net15987
        bbox = (266.6520, 4.5730) - (266.6700, 4.6070) on Layer M3

Each lies on the M3 landing of a VDD via stack, 0.52 um wide, that
joins the M1 and M2 rails at y 1.89, 2.97 and 4.59 um to the top's M7
strap at x 266.49 to 267.03 um. Four cells sit under that stack, with
pins that the router can reach only across its landings:
``output5614`` (the output buffer of ``operand_payload[45]``), the
hold buffers ``hold17108`` and ``hold20375`` and the repeater
``wire16001``. The second and third rounds took the same three nets
and ended at the same three shorts after twelve passes each. The
database keeps each route's markers and the router lists them again
in the next route of the same session, so the repair's log counts
them as 6 and 9.

The pin access stage moved the four cells out of the stack's columns,
by at most 9.1 um within the strip, and routed their nets again. Its
route read 256 violations in its first pass and none in its twelfth.
The stage took 48 min at twelve threads, with a peak of 26.2 GB, and
its second round found nothing to move:

::

    Moved output5614 (BUFx2_ASAP7_75t_L) to (274.536, 1.080) um
    Moved hold20375 (BUFx2_ASAP7_75t_L) to (273.672, 1.080) um
    Moved hold17108 (BUFx2_ASAP7_75t_L) to (274.482, 2.160) um
    Moved wire16001 (BUFx16f_ASAP7_75t_L) to (272.484, 1.080) um

    pass      0    1    2    3    4    5    6    7    8    9   10   11
            256  113   99   66   65   65    5    5    4    4    4    0

    Round 2: 0 violations, 0 cells under supply via stacks
    Detailed route violations after the pin access repair: 0

``make check-spacing`` on run 19's GDS:

::

    PASS  M1: gaps under 18 nm: 0
    PASS  M2: gaps under 18 nm: 0
    PASS  M3: gaps under 18 nm: 0

The first ``signoff run signoff/regfile.toml`` on run 19 reads:

::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row regfile:routing: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row regfile:lvs: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M4.S.2: nothing fails under the pending row regfile:drc:rule/M4.S.2: remove the row

The three rows were taken out of the pending list. That run also
failed ``levels`` and ``record``, because the quadrant's own sign-off
had not yet been run in the rebuilt build folder. With quadrant run
20's sign-off run again (SIGNOFF OPEN, 26 passed, as before), the top's
second run reads:

::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN regfile (not signed off): 25 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The deck ran on a fifth of the windows, as before, and
``--only drc --seed 1``, which draws others, passed as well. ``make
checks`` passed on run 19 (scan shift through the top's 76 chains,
four-state reset, Vt mix, floorplan figures and spacing), and ``make
flat-timing`` ran on run 19 and quadrant run 20. The two runs compare
as follows:

==================================  ===========================  ===========================
Item                                Run 18                       Run 19
==================================  ===========================  ===========================
Router violations                   94                           0
LVS shorts                          9                            0
DRC markers (M4.S.2)                2                            0
Gaps under 18 nm, M1 to M3          7                            0
Setup, functional, SS               -309.2 ps, 604 endpoints     -308.6 ps, 649 endpoints
Setup, functional, TT               -87.0 ps, 28 endpoints       -86.4 ps, 29 endpoints
Setup, functional, FF               -0.5 ps, 1 endpoint          -0.4 ps, 1 endpoint
Hold, both modes, FF                -6.8 ps, 13 endpoints        -6.6 ps, 11 endpoints
Port skew, SS                       196.7 ps                     196.6 ps
Pins over the slew limit, SS/TT/FF  67 / 17 / 20                 67 / 17 / 21
VDD drop                            2.19%                        2.19%
Flat setup, functional, SS          -410.9 ps                    -410.8 ps
Flat hold, FF                       -10.7 ps                     -10.7 ps
==================================  ===========================  ===========================

4. Open
=======

- Run 19's setup, hold, port skew, slew, clock slew and drop misses
  differ from run 18's by less than a picosecond, though 45 more
  endpoints miss setup at SS, and stay in ``signoff/pending``.
- The placement still puts cells under the supply via stacks in the
  south strip, and the pin access stage mends it after routing. A
  placement blockage under those stacks would avoid it from the
  start, at the cost of a new run from placement; it has not been
  tried.
- The route repair's log counts each marker that stays once for every
  earlier route of its session (6 and 9 for 3 in rounds 2 and 3),
  because the database keeps the markers. The rounds' decisions are
  not affected, but the counts in that log overstate the violations.
- The sign-off deck's gaps at short edges stay open in
  ``signoff/pending`` with a ``tool:`` reason, and ``make
  check-spacing`` stands in for as long as the deck leaves them out.
  Tried again with signoff 1.6d on run 18's GDS and ``--seed 1``, the
  deck reported M4.S.2 alone and none of the seven gaps.
