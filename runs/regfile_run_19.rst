===============================================================
Top Run 19: Route Repair after the Hold ECO
===============================================================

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
empty, after three at most. The finish stage reads the repaired
database.

3. Results
==========

The first round took the 75 signal nets of run 18's 94 violations and
ended 42 min after the stage started, at twelve threads, with a peak
of 28.9 GB. Its passes read as follows; the router's log has no
pass 14:

::

    pass      0    1    2   3   4   5   6   7   8   9  10
            960  170  126  54  46  46  19  16  16   7   7
    pass     11   12   13  15  16  17  18  19
              6    6    6   6   4   4   3   3

The second round took the three signal nets of the three violations
left, and was stopped in its first pass when the session that ran it
ended, so run 19 has no repaired database, GDS or sign-off yet.

4. Open
=======

- The second round of the route repair, then the finish stage, the
  spacing check and ``signoff run`` on run 19. ``make final-regfile``
  resumes from the ECO's database.
- Whether the repair keeps hold at FF and setup at SS where run 18 had
  them, since it changes the wires of the repaired nets, is not yet
  read.
- The sign-off deck's gaps at short edges stay open in
  ``signoff/pending`` with a ``tool:`` reason, and ``make
  check-spacing`` stands in for as long as the deck leaves them out.
