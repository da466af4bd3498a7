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

4. Second route, finish and sign-off
====================================

Capped at eight passes, the route ended with 64 violations and no
antenna violations (``7_route.log``):

::

    pass   0      1     2     3    4    5   6   7
         21717  5389  4334  461  141  90  64  64

The finish stage merged quadrant run 17's final GDS and took its final
views. ``signoff run signoff/regfile.toml --record`` then read:

::

    FAIL  macros       10 of 11 items passed, 415 s
            fail lef/quadrant: 2 differences from the LEF that the layout was made with: the obstructions on RVTN, the obstructions on RVTP
    OPEN  slack        26 of 36 items passed, 376 s
            fail setup/func/SS: -0.11513 ns (at least 0), u_quadrant_3/load_stall to g_uniform[0].u_sram.u_read_gate.u_icg/ENA; 453 of 11023 endpoints miss
            fail hold/func/FF: -0.10492 ns (at least 0), u_scoreboard.load_mask[21]$_DFF_P_/QN to u_counters.merge_capture[20]$_SDFF_PP0_/SI; 1810 of 11023 endpoints miss
    OPEN  electrical   7 of 13 items passed, 376 s
            fail slew/func/SS: 62 pins over; worst clkbuf_leaf_67_core_clk_regs/A 0.5167 ns (at most 0.32)
    OPEN  lvs          6 of 7 items passed, 691 s
            fail shorts: 6 shorts: VSS to _02974_ to _05698_ to _07621_, VDD to _01436_ to _14479_ to _22916_, ...
    OPEN  routing      4 of 10 items passed, 938 s
    OPEN  drc          3 of 7 items passed, 2556 s
            fail rule/M4.W.3: 1512 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (328.63, 173.66) in regfile ...
    OPEN  clocks       8 of 13 items passed, 2593 s
            fail port_skew/func/SS/core_clk: 0.11327 ns (at most 0.04715), u_scoreboard.alu_mask[7]$_DFF_P_/CLK at 0.8144, mean 0.7011; 11 of 427 port registers over
    SIGNOFF FAIL regfile (not signed off): 21 passed; failed: macros; open: routing, drc, lvs, slack, clocks, electrical, levels

The top was placed and routed with the abstract of quadrant run 17's
routed block, before its ECO, and the ``macros`` check finds the two
implant layers that the ECO's RVT cells added to the final abstract.
The top must be rebuilt on the final views. The worst slew is the input
of ``clkbuf_leaf_67``, the leaf of the channel registers whose clock
detours across quadrant 2, and the worst hold misses are on the same
registers (section 1 of ``runs/regfile_run_11.rst``). Against run 5's
sign-off, setup went from -514 ps to -115 ps, hold at FF from -117 ps
to -105 ps, the shorts from 182 to 6 and the slew misses at SS from 294
to 62.

Flat timing across both levels (``make flat-timing``) on the final
netlists of this run and quadrant run 17:

======================  ===============  ===============
Run                     Top run 5        Top run 10
======================  ===============  ===============
func, SS, setup         -834.5 ps        -238.3 ps
Release loop, ready     -578.7 ps        -36.6 ps
func, FF, hold          -58.1 ps         -104.9 ps
shift, SS, setup        met              met
shift, FF, hold         -58.1 ps         -104.9 ps
======================  ===============  ===============

The worst flat setup path is on the debug request boundary. The scan
shift simulation passed on the top's final netlist (76 chains, 24,547
registers), and the Vt check read 6.06% SLVT in the quadrant, 3.21% at the top and
5.50% flat. The flat bench passed on both final netlists with an operand
latency of 5 cycles. Static drop read 1.51% on VDD and 1.33% on VSS,
and the workload's power 469.4 mW at TT.

5. Open
=======

The top must be placed and routed again on quadrant run 17's final
views. The load path,
where setup and hold meet on the same registers, the channel
registers' clock (``runs/regfile_run_11.rst``) and the router's memory
on stubborn tiles are the top's next work.
