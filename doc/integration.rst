==========================================
Warp-Split Register File Integration Notes
==========================================

1. Design
=========

The register file ``regfile`` is handed over as a hard block of 436.560
x 218.280 um for one shader sub-partition. It contains four instances of
the hardened partition ``quadrant`` (``u_quadrant_0`` to
``u_quadrant_3``), each with 16 ``fakeregfile_128x64`` bank macros, and
four macros of its own for the uniform registers. The partition is
handed over beside the top for checks of its own. The ports, transfers
and register map are given in the interface description, and the clocks,
floorplan and supply grid in the specification.

The design is not signed off (section 9).

2. Hand-off
===========

``make handoff`` gathers the files of each level into
``build/handoff/<level>/``, where the level is ``quadrant`` or
``regfile``. Any stage or view that is out of date is built first, and
the views of each level can be built alone by ``make views-quadrant``
and ``make views-regfile``. The folder of a level is emptied before it
is filled, and the target fails if any file is missing or empty.

The files of a level are given in the following table.

==============================  ==========================================  ==================================
File                            Contents                                    Made from
==============================  ==========================================  ==================================
``<level>.gds``                 Layout                                      Final DEF, streamed by KLayout
``<level>.lef``                 Abstract with outline, pins and             Final database
                                obstructions
``<level>_ss.lib``,             Timing views at the SS, TT and FF corners   Final database and SPEF
``<level>_tt.lib``,
``<level>_ff.lib``
``<level>.v``                   Netlist                                     Final database
``<level>.spef``                Parasitics, for every corner                Extraction of the final database
``<level>_func.sdc``,           Constraints of the functional and scan      Constraints of the level
``<level>_shift.sdc``           shift modes
``<level>_pins.csv``            Signal pins with direction, edge, layer     Final database
                                and centre in um
``<level>_port_budgets.csv``    Port budgets in ns                          Sign-off configuration
``<level>_macro_power.csv``     Bank macros with their count and power,     Sign-off configuration and netlist
                                marked as estimates
==============================  ==========================================  ==================================

3. Views
========

3.1 Abstracts
-------------

Each abstract is written by OpenROAD from the final database, with every
routing layer that the level occupies obstructed whole. Implant and well
layers are left out, because no cell may be placed over the block. The
quadrant's M6 obstruction is the one exception. It is drawn over the
quadrant's own two of every three tracks, which leaves the track 0.144
um above every multiple of 0.192 um from the quadrant's origin free for
the level above. The top places every quadrant in R0 with its origin on
a multiple of 0.192 um in y, so that these tracks lie on its own M6
tracks, and of 0.048 um in x, so that the quadrant's pins lie on its M5
tracks. The top's abstract obstructs M6 whole.

The top's abstract holds no supply pins, because the top's grid is fed
at points on its M9 straps (section 6) and not through pins. The
quadrant's supply pins are its M6 straps.

3.2 Timing views
----------------

The timing views are Liberty models written by OpenSTA from the final
database and its SPEF in the functional mode. Each corner is written in
a session of its own, with the kit's cell libraries of that corner
alone, so that no view takes another corner's delays. The top's session
times each quadrant by the quadrant's view of the same corner. The
clocks are propagated through the level's own tree, the derates are
unset, and the ports are left undriven and unloaded.

The content of the views is given in the following table.

=======================================  ==========================================================
Item                                     In the views
=======================================  ==========================================================
Setup and hold of every data input       Scalar margins against ``core_clk``
Clock to output                          Table over the output load
Clock insertion delay                    Minimum and maximum clock tree path
Input capacitance                        The level's own load on each input
Setup of ``scan_enable``                 Left out, hold alone is given, because the flow cuts the
                                         setup paths from ``scan_enable`` in the functional mode
Inputs that the level does not read      No arcs, the inputs are listed with their reasons in the
                                         sign-off configuration
Paths inside the level                   Left out
Derates, port drivers and output loads   Left out, for the level above to apply
Scan shift mode                          Left out, timed with the netlist, SPEF and shift SDC
Power                                    Left out
=======================================  ==========================================================

A timing model holds arcs against clock ports alone, and the top's AXI
clock is generated inside it, so the ``s_axi_`` ports other than
``s_axi_phase`` have no arcs in the top's views. Their paths are timed
from the netlist, SPEF and SDC of the top.

The bank macro has a typical Liberty view alone, which serves every
corner. The SS and FF views therefore carry typical macro delays on
every path through a macro, without the 10% derate that the SDCs give
the macros, and the top's views rest on the quadrant's. Every timing
figure that passes a macro is an estimate.

3.3 Netlists, parasitics and layout
-----------------------------------

The top's netlist holds each quadrant as a black box, and a flat netlist
links the quadrant's netlist to it. The top's netlist leaves out taps,
fillers and decaps. The quadrant's names them, and as they have supply
pins alone, each needs an empty module in simulation.

One SPEF serves every corner, because the kit has one set of extraction
rules. The top's SPEF covers its own nets. Each quadrant's parasitics
come from the quadrant's SPEF, read at the instance path of that
quadrant.

The top's GDS holds the quadrant's layout, merged whole. Every bank
macro is an empty cell named ``fakeregfile_128x64`` in both GDS files,
because the kit has no layout for it. The integrator must merge the
macro's layout.

4. Clocks and Modes
===================

Each level has a functional mode (``<level>_func.sdc``) and a scan shift
mode (``<level>_shift.sdc``). The clocks are given in the following
table.

=====  ============  ===============================================  ===========
Mode   Clock         Source                                           Period (ns)
=====  ============  ===============================================  ===========
func   ``core_clk``  Port ``core_clk``                                0.943
func   ``axi_clk``   Top only, the AXI clock gate's output, with      1.887
                     edges 1, 2 and 5 of ``core_clk``
shift  ``core_clk``  Port ``core_clk``                                10.0
=====  ============  ===============================================  ===========

The AXI clock is generated at ``u_axi_clock_gate.u_icg/GCLK`` and rises
with every second rising edge of ``core_clk``. Every path between the
two clocks is synchronous and timed without exceptions (specification,
section 3.1).

Every SDC sets 28 ps of setup and 8 ps of hold uncertainty, derates of
0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the bank macros.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF.
Port delays count from the mean clock arrival at the level's own
registers, through the SDC procedures of the sign-off command, which
must be present where the SDCs are read.

In the functional mode ``scan_enable`` is left free in the flow, so that
hold is repaired on the shift paths as well, and sign-off holds it low.
The top's ECO stage repairs hold on the routed database once for each
mode and corner, one corner a session, as sign-off times it.
In the shift mode the enable is held high at the scan flip-flops' enable
pins rather than at the port, so that every clock gate still passes the
clock, and the top's AXI registers and ports are timed on ``core_clk``.

5. Outline and Pins
===================

The outlines and pin layers are given in the following table. Every pin
is 0.024 x 0.240 um and stands on a track 0.012 um past a multiple of
0.048 um.

============  ==================  ====================  ==================
Level         Outline (um)        North and south pins  West and east pins
============  ==================  ====================  ==================
``regfile``   436.560 x 218.280   M5                    M4
``quadrant``  89.856 x 207.360    M5                    M4
============  ==================  ====================  ==================

The edges of the top's ports are given in the following table. The
quadrant's are given in the interface description, section 5, and the
position of every pin in ``<level>_pins.csv``.

=====  ==============================================================================
Edge   Top ports
=====  ==============================================================================
North  ``core_clk``, ``core_rst_n``, ``scan_enable``, ``issue_*``, ``s_axi_*``,
       ``load_wb_valid``, ``load_wb_ready``, ``load_wb_warp`` and ``load_wb_dst``
       at the spine, and the ``load_wb_mask`` and ``load_wb_data`` bits of each
       quadrant's lanes above that quadrant
South  The ``alu_wb_*``, ``operand_valid``, ``operand_mask`` and ``operand_data``
       bits of each quadrant's lanes below that quadrant, and ``operand_warp``,
       ``operand_dst`` and ``operand_payload`` at the spine
West   ``scan_in``
East   ``scan_out``
=====  ==============================================================================

6. Power Grid
=============

The supply grid of both levels is given in the following table.

============  ======  ==============================================================
Level         Layer   Shapes
============  ======  ==============================================================
``quadrant``  M1, M2  Rails on every row boundary
``quadrant``  M5      VDD and VSS straps 0.12 um wide, every 3.312 um
``quadrant``  M6      VDD and VSS straps one track wide (0.032 um), every 3.072 um,
                      which are the quadrant's supply pins
``regfile``   M1, M2  Rails on every row boundary, joined to M7 by via stacks
``regfile``   M7      Straps 0.544 um wide at a pitch of 8.64 um, and pairs of VDD
                      and VSS straps over every quadrant and uniform macro
``regfile``   M8      Straps 1.600 um wide at a pitch of 5.40 um
``regfile``   M9      Straps 3.200 um wide at a pitch of 8.64 um
============  ======  ==============================================================

The top joins each quadrant's grid from M7. Pairs of VDD and VSS straps
cross the quadrant at equal steps of at most 10 um along its M6 straps,
with a via stack at every crossing, and join the M8 and M9 mesh above.
Each uniform macro is fed by one pair of M7 straps across the middle of
its M4 rails.

The chip feeds each rail on the top's M9 straps at 16 um bumps, which
stand at most 40 um apart for each rail. The feed points used by
sign-off are listed in the top's sign-off configuration. The static drop
limit of 3% per rail is shared as 1.0% in the quadrant and 2.0% at the
top.

7. Port Budgets
===============

The port budgets are the delays allowed outside the level, counted from
the mean clock arrival at its registers. Every minimum delay is 0. The
top's budgets are taken from the limits of its sign-off configuration
(``signoff/regfile.limits.toml``) and the quadrant's from its sign-off
configuration (``signoff/quadrant.toml``). Each budget file keeps every
row of its source, and a row named ``*`` holds for every port of its
mode that no other row names.

The top's budgets are given in the following table. The quadrant's are
derived in the specification, section 8.3.

=================================  =========  ==============  ================================
Top ports                          Direction  Max delay (ps)  Clock
=================================  =========  ==============  ================================
``issue_*``                        in, out    425             ``core_clk``
``load_wb_*``                      in, out    515             ``core_clk``
``s_axi_*``                        in, out    750             ``axi_clk``, and ``core_clk``
                                                              for ``s_axi_phase``
``alu_wb_*``                       in         425             ``core_clk``
``operand_*``                      out        470             ``core_clk``
Every other port, functional mode  in, out    425             ``core_clk``
Every port, shift mode             in, out    3,000           ``core_clk``
=================================  =========  ==============  ================================

8. Macro Power
==============

Each bank macro counts 3.5 mW, an estimate of the specification
(section 9.4) and not a measured figure. The static drop analyses of
both levels count the same figure. The macro power of each level is
given in the following table.

==============================  ======  =============  ===============
Level                           Macros  Each (mW)      In all (mW)
==============================  ======  =============  ===============
``quadrant``                    16      3.5, estimate  56.0, estimate
``regfile``, own macros         4       3.5, estimate  14.0, estimate
``regfile`` with its quadrants  68      3.5, estimate  238.0, estimate
==============================  ======  =============  ===============

The power of each level at the bench's workload, measured by sign-off,
is recorded in the README with the run that produced it.

9. Status
=========

The design is not signed off. No level has passed sign-off, and the
open items of each level, with the runs that measured them, are listed
in the Status section of the README and in sign-off's list of pending
items. The sign-off command's DRC deck does not test gaps under 18 nm on
M1 to M3 at short edges, and on the top it reads a fifth of the die's
windows, so the project's spacing check (``make check-spacing``)
measures every such gap over each level's whole GDS. It finds none in
quadrant run 20 or top run 19. The hand-off files are made from the
current final databases and carry their open items.
