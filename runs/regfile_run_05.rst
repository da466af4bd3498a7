=================================
Top Rebuilt on Quadrant Run 10
=================================

1. Build
========

Run 5 rebuilt the top from synthesis, because the build cache had been
lost. It takes the quadrant's views from the clock-tree database of
quadrant run 10 (``QUADRANT_SOURCE=build/quadrant/6_cts.odb``, folder
``build/quadrant/views_cts``), each corner written in a session of its
own, so that the top could start while the quadrant was routed. The
abstract of the routed quadrant came out identical to the one of its
clock-tree database, so the top's floorplan, pins and grid stand for
the final quadrant as well. Its timing views do not: they carry the
tree's latency on estimated wires.

The stages ran with ``make route-regfile TOP_ROUTE_PASSES=1`` and the two
variables above. The first attempt ran with the default of 64 passes and
was stopped in timing repair, once it was clear that the route would not
end within the session.

2. Placement and clock tree
===========================

The placed top met its clocks with ideal clocks within a few
picoseconds. The clock tree stage reported, at SS for setup and FF for
hold:

::

    Placed                 setup slow     -8.4 ps  |  hold fast     -4.7 ps
    Tree built             setup slow   -121.4 ps  |  hold fast   -207.0 ps
    Setup with SLVT        setup slow    -24.0 ps  |  hold fast   -207.0 ps
    Hold repaired          setup slow    -24.0 ps  |  hold fast      9.6 ps

The placed drop estimate was 1.31% for VDD and 1.17% for VSS against
the top's share of 2.0%.

3. Global route and repair
==========================

The global route had no overflow. On its wires the slack fell far below
the tree stage's estimate, and repair recovered part of it:

::

    Global route           setup slow   -602.3 ps  |  hold fast   -195.8 ps
    Setup repaired         setup slow   -228.9 ps  |  hold fast   -198.4 ps
    Setup with SLVT        setup slow   -198.3 ps  |  hold fast   -198.4 ps
    Hold repaired          setup slow   -198.3 ps  |  hold fast    -40.4 ps

Setup repair stopped on the path into ``u_uniform.alu_data``, the
uniform writeback that leaves quadrant 0 on its north edge and runs to
the uniform macros in the spine. Hold repair took more than an hour and
stalled at -40.4 ps on the quadrants' ``load_mask`` and ``load_data``
inputs. There the quadrant's view asks for hold time that the same
pins' setup budget leaves no room to add, as the run 4 record found
(-40 ps of setup and -41 ps of hold on the same pins), so only a new
budget or a change inside the quadrant can close them. The drop of
600 ps from the tree stage to the global route is not yet explained.

After the hold buffers were placed, the incremental global route gave

::

    Rerouted               setup slow   -536.8 ps  |  hold fast    -24.1 ps

so the setup that repair had won back was lost again on the new
global wires.

4. Detailed route and finish
============================

``TOP_ROUTE_PASSES=1`` sets the router's last pass to 1, which runs two
passes. They left 22,475 and then 5,720 violations, at six threads and
about 24 GB. The finish stage merged quadrant run 10's GDS without orphan
cells and extracted the top:

::

    Extracted              setup slow   -572.9 ps  |  hold fast   -189.7 ps

No ``signoff run`` of the top was started, for lack of time.

5. Checks on the final netlists
===============================

The project's own checks ran on the final databases and netlists of top
run 5 and quadrant run 10:

::

    SCAN SHIFT PASS: 76 chains hold all 24547 registers
    pass  vt: quadrant has 0.23% SLVT cells
    pass  vt: regfile has 1.68% SLVT cells
    pass  vt: flat has 0.54% SLVT cells
    pass  channels: both channels within 12.000 um, no quadrants overlap
    note  clock: slow corner: insertion delay 618.7 ps, skew across levels 360.4 ps
    FLAT TIMING FAIL func slow: setup slack -834.5 ps, 2035 unannotated drivers,
          release loop ready to top -278.6 ps, release loop release to quadrant -578.7 ps
    FLAT TIMING FAIL func fast: hold slack -58.1 ps, 2035 unannotated drivers

The worst flat setup path is the debug request boundary (-834.5 ps), and
the release loop misses by 578.7 ps from the top's release register to
quadrant 0's operand register. The shift-mode flat runs had not ended
when this record was written. The 2,035 unannotated drivers were not
examined.

6. Flat bench
=============

``make flat-bench`` ran on the top's clock-tree netlist
(``build/checks/regfile_6_cts.v``) with quadrant run 10's final netlist,
since the top had no final netlist yet:

::

    Run workload      PASS, 31 s
    Operand latency   5 cycles (bound 7)
    FLAT BENCH PASS

7. Sign-off run
===============

``signoff run signoff/regfile.toml --record`` ran on the run 5 GDS with
quadrant run 10's views and GDS, at six cores, in 50 minutes. It ended:

::

    SIGNOFF FAIL regfile (not signed off): 13 passed; failed: gatesim,
    equiv, rtl, crossings, grid, power, parasitics, record; open: structure,
    routing, ir, drc, lvs, slack, clocks, electrical, levels

The eight failed checks passed their items and failed only on pending
rows left from run 4, which are removed. The open checks gave:

=============  ==============================================================
Check          Result
=============  ==============================================================
structure      s_axi_araddr[1:0] and s_axi_awaddr[1:0] unread (now allowed)
routing        5,600 router violations, most along the north edge
ir             26 drop sources below the ends of their M9 straps, no VDD figure
drc            54,671 deck violations (5,168 M3 and 1,129 M2 corner spacing,
               2,211 M4 width)
lvs            182 shorts, 60,332 database shapes missing from the GDS
slack          setup -514 ps at SS (u_debug.debug_wdata to quadrant 2),
               hold -117 ps at FF (load_wb_mask into quadrant 0 load_mask)
clocks         port skew 133 ps at SS (u_load.capture_mask), clock slew
               187 ps at TT
electrical     294 slew and 16 capacitance misses at SS
levels         quadrant run 10 says FAIL
=============  ==============================================================

The missing shapes are the router's patches. The finish stage wrote the
DEF for the GDS after extracting parasitics, and extraction drops the
patches, so the GDS lacks them while the database holds them. The
quadrant's finish stage writes its DEF first and lost none. The DEF is
now written before extraction at the top too, and the ECO stage saves
its database before its closing extraction.

Each of the 26 sources lay 4 um below a bump's centre on a strap that
ends 0.5 um above that point. The grid stage now moves such a point to
1 um inside the strap's end, and the source list in the configuration
was regenerated from the run 5 mesh. ``signoff run --only structure,ir``
on the same GDS then gave:

::

    VDD  Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.77 %
    VSS  Worstcase IR drop: 9.28e-03 V   Percentage drop  : 1.33 %

Both checks passed all their items, failing only on their pending rows,
which are removed. The top's drop of 1.77% lies inside its 2.0% share, and
with the quadrant's own 0.41% to 0.58% the rail stays under the 3% limit.

The power check counted 470.8 mW for the whole block, 452.2 mW of it in
macros (each quadrant with the 109.1 mW of its own run).
