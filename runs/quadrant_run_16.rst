========================================
Quadrant Runs 15 and 16, Detailed Route
========================================

1. Cause
========

Every quadrant route up to run 15 stopped after the router's third pass
(``-droute_end_iter 2``), on the reading that the route had stalled:
the second and third passes of runs 8, 10, 14 and 15 differed by less
than 5%. That reading was wrong. The router's second and third passes
share one ripup mode and one set of costs, so they are expected to end
close together. Its fourth pass is the first with raised costs on the
violations that remain.

2. Run 15 carried on
====================

Run 15's global route (``7_1_global_route.odb``) was routed again with
the router's whole schedule, eight threads, in a scratch session. It
repeated run 15's first three passes to the violation, then fell steeply:

=====  ==========  ============
Pass   Violations  Time (min)
=====  ==========  ============
0      42,398      13.3
1      18,786      14.1
2      18,151      14.1
3      5,808       11.0
4      4,033       5.7
5      3,184       4.7
6      2,718       4.0
7      2,516       4.7
=====  ==========  ============

The session was stopped there, since run 16 repeats it in the flow.

3. Run 16
=========

The route stage now runs the router's whole schedule at eight threads
(``ROUTE_THREADS``), and the ECO stage takes the wires of changed nets
alone. Run 16 is the committed flow from synthesis, in a checkout of its
own. Its floorplan, placement and tree equal run 15's: the same cell
count, placed timing, tree slack (-13.4 ps setup, +10.0 ps hold) and
global route overflow (233). The inclusive regions that run 15 still
held had no effect on any of them.

Its detailed route repeats run 15's counts pass by pass, as a fixed
thread count should:

=====  ==========  ============
Pass   Violations  Time (min)
=====  ==========  ============
0      42,398      12.0
1      18,786      13.7
2      18,151      14.5
3      5,808       11.5
4      4,033       6.7
5      3,184       5.2
6      2,718       4.0
7      2,516       4.3
8      1,940       5.5
9      1,636       6.7
10     788         6.5
11     580         7.2
12     353         7.5
13     262         7.9
14     242         8.4
15     227         8.4
=====  ==========  ============

From the thirteenth pass on the count fell by a few percent a pass while
each pass took eight minutes with two of the eight threads busy, so the
rest of the schedule (to pass 63) would have taken some six hours. The
run was stopped during pass 16 and left no database. The route stage
now ends after twenty passes (``-droute_end_iter 19``), and the ECO's
reroute likewise.

4. State
========

Run 16 was started again with the capped route and carries on through
the ECO, finish, views and a sign-off run in its own checkout. None of
its results after the route's first pass were in when this record was
written, so the quadrant's sign-off figures are still run 10's.

The figures are the router's own count, which the sign-off command's
``routing`` check counts afresh (run 10: 33,907 by the router, 60,968 by
sign-off). Nothing here is signed off.
