===================================================
Top Run 10: Views of Quadrant Run 17's Routed Block
===================================================

1. Setup
========

Run 10 is a trial of the top's present flow against views written from
quadrant run 17's routed database (``7_route.odb``) and its SPEF, before
the quadrant's ECO, since the final database was not yet there. The
views were written one corner to a session by ``quadrant_views.tcl``
with ``VIEW_SPEF`` named by hand, and the slow corner's session read
-100.8 ps of setup inside the quadrant. The abstract equals
run 10's line for line, so the top's floorplan, grid and scan databases
of run 8b were kept, and placement, tree and global route ran again with
the flow's thread counts.

2. Result
=========

The figures against run 8c, which took quadrant run 10's final views,
are given in the following table.

============================  ===============  ===============
Step                          Run 8b or 8c     Run 10
============================  ===============  ===============
Placed, setup                 -136.8 ps        +2.7 ps
Tree, setup                   -272.6 ps        -69.5 ps
Tree, hold                    -23.6 ps         -13.0 ps
Global route, wire length     791,319 um       721,194 um
Global route, setup           -809.9 ps        -795.1 ps
Setup repaired, SLVT          -403.1 ps        -129.1 ps
Hold repaired                 -100.0 ps        -140.4 ps
Rerouted                      -471.1 ps        -176.0 ps
Second round, setup           -471.2 ps        -147.7 ps
Second round, negative total  -32.2 ns         -7.3 ns
Second round, hold            -100.0 ps        -140.5 ps
============================  ===============  ===============

The global route stage took 43 minutes from the tree's database
(run 8c: 1 h 30 min). The quadrant pins whose old views asked for some
400 ps of setup time (``uniform_collector``, ``alu_wb_dst``) and the
uniform writeback registers no longer appear among the misses. The
worst setup paths now end on the load writeback into the quadrants
(``load_warp`` -147.7 ps, ``load_valid``, ``load_dst``), on the
quadrant scan inputs and on ``u_load.capture_mask`` (-111.0 ps). Hold
misses lie on the event counters' capture registers
(``u_counters.merge_capture`` -140.5 ps) and on ``u_load.capture_mask``
(-49.3 ps). Hold repair inserted 67 buffers and stopped with RSZ-0064.

3. Detailed route
=================

The detailed route started from the global route stage's database with
six threads. It fell fast and ran out of memory in its twelfth pass:

::

    pass   0      1     2     3    4    5   6   7   8   9  10
         21717  5389  4334  461  141  90  64  64  19  12  12

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0267] cpu time = 01:36:59, elapsed time = 00:17:01, memory = 44788.64 (MB), peak = 46336.81 (MB)
    [INFO DRT-0195] Start 11th stubborn tiles iteration.
    Out of memory: Killed process 2100 (openroad.bin) total-vm:47917300kB, anon-rss:47180332kB

The passes before the ninth held about 20 GB. The router's first pass
over stubborn tiles took 46.3 GB of the machine's 47 GB and kept 44.8
GB afterwards, and the second one was killed while a CI run of some
2 GB shared the machine. The route was started again with the passes
capped at eight (``ROUTE_PASSES=7``), ending before the first pass over
stubborn tiles.

4. Open
=======

The run was placed and routed on views of a quadrant that had not had
its ECO. Quadrant run 17's final abstract differs from those views only
in the RVT implant layers that its Vt swaps brought, so the route holds,
and the finish stage and sign-off take the final views. The load path,
where setup and hold meet on the same registers, the channel
registers' clock (``runs/regfile_run_11.rst``) and the router's memory
on stubborn tiles are the top's next work.
