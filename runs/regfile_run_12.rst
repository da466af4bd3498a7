================================================================
Top Run 12: Early Views, Channel Clock Branches and Final Views
================================================================

1. Setup
========

Run 12 is the first top built by ``make`` from a clean build folder
(commit ``8819c63``), beside quadrant run 18
(``runs/quadrant_run_18.rst``), which rebuilt the quadrant from the same
files. Three changes to the flow came with it.

- **Early views.** The top is placed and routed on views of the
  quadrant's globally routed database (``7_1_global_route.odb``,
  targets ``view-early-*`` into ``build/quadrant/views_early``), with
  the quadrant's tree timed and its wires estimated from the placement,
  so that the top proceeds beside the quadrant's detailed route. The
  top's last stage and sign-off read the final views. The quadrant alone
  took 3 h 15 min to GDS (run 18), and top run 10's stages from
  placement to GDS some three hours more.
- **Abstract without implant layers.** ``quadrant_views.tcl`` leaves
  the obstructions on implant and well layers out of the abstract. Top
  run 10's ``macros`` check failed only on the RVT implant obstructions
  that the quadrant's ECO had added, and the top places no cell over a
  quadrant. The early abstract's log reads ``Obstructions left out:
  LVTN, LVTP, SLVTN, SLVTP``, with M1 to M6 obstructed.
- **A clock branch for each channel.** ``top_cts.tcl`` takes the
  registers that the placer left in the channels off the tree and feeds
  them from the clock port through repeaters every 40 um along the north
  strip and down the channel, a hub buffer in the channel, a leaf
  buffer for each group of at most 24 registers, and delay stages at the
  hub, tuned to the register mean like the quadrant pins. In run 10
  these registers' clock crossed quadrant 2 from the spine and detoured
  (``runs/regfile_run_11.rst``).

The global route's congestion rounds were raised from 50 to 100 after
the first attempt ended with one overflow (section 3).

2. Clock tree
=============

The tree stage's log (``6_cts.log``) reads:

::

    Register latency, mean at slow: 574.9 ps
    Quadrant internal latency at slow: 219.3 to 271.0 ps, aim 329.7 ps at the pin
    channel1: 81 registers in 4 groups at x 336.4 um, 4 repeaters, 18 delay stages, mean 580.4 ps from 232.7 ps
    channel2: 76 registers in 4 groups at x 100.2 um, 5 repeaters, 15 delay stages, mean 572.5 ps from 284.2 ps
    Tree built             setup slow   -140.7 ps  tns    -4506.6 ps  |  hold fast   -174.6 ps  tns   -31867.3 ps
    Hold repaired          setup slow   -133.3 ps  tns    -1851.4 ps  |  hold fast     10.0 ps  tns        0.0 ps

Read from the tree stage's database on placement wires at SS, the 3,707
core clock registers' arrivals have a mean of 601.5 ps and a standard
deviation of 13.9 ps (567.7 to 695.0 ps). The 157 channel registers lie
between 583.5 and 603.4 ps, each group within 7 ps. Hold repair inserted
2,806 buffers (run 10: 67 at the global route). Followed from the
first buffer of each chain through buffers, the chains end on 471
register scan inputs, 316 quadrant ``load_data`` and 205
``alu_wb_data`` pins, 195 register data inputs and some 600 logic
inputs. The early fast view asks 65 to 113 ps of hold at the quadrant
inputs. The worst setup path runs from quadrant 2's
``uniform_wb_mask`` on its east edge to ``u_uniform.alu_data`` in the
west channel, across the die.

3. Global route
===============

The first global route ended after its 50 congestion rounds with one
overflow on M4, in the south strip beside quadrant 2's west edge, at
948,570 um (run 10: 721,194 um), and the stage stopped as the flow
requires. It was run again with up to 100 rounds.

The second attempt cleared the overflow in its rounds, at 967,972 um,
and read -1,469.7 ps of setup and -362.7 ps of hold on the router's
wires before repair (run 10: -795.1 ps). Its electrical repair then
inserted 1,857 buffers in 871 nets, one of which (``wire19326``) the
detailed placer could not legalize, and the stage stopped with
DPL-0036. Run 12 ended there.

4. Cause
========

The quadrant's final views, written once quadrant run 18 was routed,
put its internal clock latency 88 to 109 ps later than the early views
did (``runs/quadrant_run_18.rst`` section 3): the early views timed the
quadrant's tree on wires estimated from the placement. The top's tree
balanced the quadrant pins against the early figures, and its hold
repair met the early fast view's input holds. A trial in a scratch
folder that timed the early views on the quadrant's own global route
came within 42 ps of the final minimum and 26 ps of the maximum.

5. Run 12b: the final views
===========================

Run 12b placed the top again from its floorplan, on the final views of
quadrant run 18, with the channel branches and otherwise run 12's flow.
The early views stay as an option (``TOP_PLACE_VIEWS=early``), and the
final views are the default again.

============================  ===============  ===============  ===============
Step                          Run 10           Run 12           Run 12b
============================  ===============  ===============  ===============
Views for placement           routed, pre-ECO  early            final
Placed, setup                 +2.7 ps          -48.0 ps         -46.8 ps
Tree, register mean at SS     not read         574.9 ps         772.2 ps
Tree, hold buffers            not read         2,806            4,135
Tree, setup after repair      -69.5 ps         -133.3 ps        -132.6 ps
Global route, wire length     721,194 um       967,972 um       730,640 um
Global route, setup           -795.1 ps        -1,469.7 ps      -387.4 ps
Global route, hold            -288.3 ps        -362.7 ps        -269.5 ps
Setup repair, first pass      not read         stopped          -235.7 ps
Setup repair, with SLVT       -129.1 ps        stopped          -226.7 ps
============================  ===============  ===============  ===============

With the final views the global route is back at run 10's length, and
its setup before repair is 408 ps better than run 10's. The tree builder
aims the register tree at the quadrants' latest register, so the
register mean rose with the final views to 772.2 ps, and both channel
branches then ran out of delay stages at 24: their registers' mean stands
at 699.7 ps and 739.5 ps, 48 to 88 ps ahead of the other registers.
The 4,135 hold buffers at the tree are the most of any top run. Run 12b
was still repairing hold in its global route stage, 35 minutes in,
when this record was written.

6. Open
=======

- The channel branches need more delay, or a source later in the
  tree, once the register mean follows the final views.
- The hold buffers at the tree: their endpoints are scan inputs,
  quadrant inputs and register data inputs, and their cause is not
  traced.
- Early views timed on the quadrant's global route, if the top is to
  start before the quadrant's detailed route ends.
- The top's routing, sign-off on the final views and the ``macros``
  check, which the abstract without implant layers is meant to pass.
