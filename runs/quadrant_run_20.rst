===================================================
Quadrant Run 20: Macro Rail Landings Redrawn
===================================================

1. Change
=========

Run 20 is run 19's flow with the macro rails' VIA45 landing redrawn
72 nm tall in the power stage (``quadrant_run_19.rst`` section 8). It was
built by ``make gds-quadrant views-quadrant`` from the power stage on,
at the make file's thread counts. The power stage redrew one via
definition at 3,344 places.

2. Global and detailed route
============================

The global route repeats run 19's figures (-134.4 ps setup, -9.2 ps
hold after repair). The detailed route took 1 h 11 min at eleven
threads and peaked at 20.3 GB. Its passes read:

::

    pass      0      1      2     3     4     5     6     7    8    9
          36707  14677  14630  3672  2010  1410  1125  1000  645  526
    pass     10     11     12    13    14    15    16
            159     67     47    35    14    14     0

Run 19 ended at 12 after twenty passes, all in one spot of the west
column (x 18.5 to 21.7 um, y 72.2 to 76.2 um). Run 20 has none after
seventeen passes, and its first passes are within 1% of run 19's. Why
the spot cleared, whether through the landings or through the router's
own variation, was not examined.

3. ECO and sign-off
===================

The ECO of Vt swaps made 2,624 swaps, 1,274 of them for hold, and left
-113.5 ps of setup and -10.7 ps of hold on the finish stage's
extraction. ``signoff run signoff/quadrant.toml --record`` then gave
SIGNOFF FAIL, with 22 groups passed. Routing, LVS and DRC found nothing,
and routing and LVS failed only because their pending rows had no miss
left, so both rows were removed.

=================================  ===============  ===============
Figure, sign-off                   Run 19           Run 20
=================================  ===============  ===============
Router violations                  12               0
LVS shorts                         6                0
Setup func SS                      -128.1 ps        -118.3 ps
Setup func TT                      -68.2 ps         -57.6 ps
Hold func FF                       -8.7 ps          -10.7 ps
Port skew SS                       79.2 ps          79.6 ps
Pins over the slew limit, SS       167              241
=================================  ===============  ===============

4. Open
=======

- Setup, hold, port skew and slew stay open, as in run 19. The worst
  setup paths are the same: ``uniform_collector`` and macro read data to
  the collector slots. The eight hold misses are three load queue scan
  inputs (-10.7 ps at ``u_load_queue.head_data[127]``), two collector
  scan inputs and three ALU writeback data inputs
  (``u_write_port.alu_data[211]``, ``[52]`` and ``[0]``, -3.9 to -1.1 ps).
- Top run 16 is built on run 20's views (``regfile_run_16.rst``).

5. Routed ECO, tried
====================

An ECO with new cells was tried on a copy of run 20's ECO database, with
sign-off's SPEF read for each corner. It placed 13 HB delay cells at the
hold endpoints whose setup slack was at least 100 ps, stepping each up
from HB1 to HB4 until its hold reached +3 ps, and one ``BUFx4f`` halfway
along each of the 64 nets still over the slew limit at SS. Unchanged
cells were locked through legalization, and the wires of the 154 touched
nets were removed. In that session ten of the thirteen endpoints reached
+5.5 to +10 ps of hold.

The detailed route did not finish, so the ECO was not adopted:

- A plain ``detailed_route`` on the routed block passed 16 GB within a
  fifth of its first pass and was stopped.
- With every other net held as special wiring, half of the touched nets
  (77) ended at 95 violations after ten passes, 73 of them shorts between
  a new net and a held one in the congested west column. The session then
  stopped with signal 11 after writing its report. Thirteen hold cells
  alone (26 nets) stayed at 10 violations.

Setup, slew, routing, DRC and LVS after the change were therefore not
measured.

6. Rebuilt by make, and signed off with the new shift constraints
==================================================================

Run 20 was rebuilt from the committed files by ``make views-quadrant``
on a new machine, after the placement stage's constraint checks were
widened (one unconstrained endpoint, and every timer warning that an
object is not found). Placement met +1.8 ps, and the detailed route
repeated run 20's seventeen passes violation for violation, ending at 0.
The GDS, views and sign-off figures below are those of this rebuild.

The shift SDC now holds the scan flip-flops' SE pins high in place of
the ``scan_enable`` port. The effect was measured by a short OpenSTA
script on the final database and SPEF at the fast corner, once with the
earlier SDC and once with the new one, and the same script ran on the
top's placed database (top run 17) for the AXI slave and the uniform
macros.

==========================================  ==============  ==============
Endpoints timed for hold in shift mode      Earlier SDC     New SDC
==========================================  ==============  ==============
Quadrant bank macro inputs                  0 of 2,336      2,304 of 2,336
Top AXI slave scan inputs                   0 of 95         95 of 95
Top uniform macro inputs                    0 of 584        576 of 584
==========================================  ==============  ==============

The macro inputs left are the clock pins themselves. Sign-off's shift
mode now checks 12,788 hold endpoints in the quadrant against 12,756 in
the functional mode.

``signoff run signoff/quadrant.toml --record`` read SIGNOFF OPEN with 25
groups passed, the outline goals among them. The shift mode added no
miss of its own: its hold at FF fails on the same eight endpoints as the
functional mode.

::

    fail setup/func/SS: -0.11826 ns, uniform_collector[0] to
         g_collector[1].u_collector.slot[620]; 879 of 12756 endpoints miss
    fail setup/func/FF: -0.043348 ns, g_bank[3].g_pair[1].u_sram.u_macro/rdata_out[24]
         to g_collector[1].u_collector.slot[88]; 9 of 12756 endpoints miss
    fail hold/shift/FF: -0.010654 ns, u_load_queue.entry_data[917] to
         u_load_queue.head_data[127]/SI; 8 of 12788 endpoints miss
    pass setup/shift/SS: 4.2189 ns, scan_enable to
         g_bank[0].g_pair[2].u_sram.u_write_gate.u_icg/SE
    fail port_skew/func/FF/core_clk: 0.066995 ns (at most 0.04715)

The pending rows are now keyed to these items. Setup at FF (-43.3 ps)
and port skew at FF (67.0 ps) were misses before too, covered by rows
that named whole checks.
