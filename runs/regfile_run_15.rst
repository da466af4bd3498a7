==========================================================
Top Run 15: One-Hot Select Without Held Registers
==========================================================

1. Cause
========

Top run 14 brought the one-hot uniform writeback select together with
43 writeback registers held between the uniform macro columns. Its
global route did not converge, and ten rounds of it left 396 of
overflow against run 13's 313, most of the extra on M6 over quadrant 2.
Two placements on run 14's netlist and quadrant run 18's views
separated the two changes. Each ran the flow's placement and tree
scripts, then ten rounds of the stage's global route with a congestion
report.

- Run 15a aimed the held registers at the top of the upper macros
  instead of their centre. Its registers landed on exactly the rows of
  run 14 (y 211.4 um, ``u_uniform.alu_data[0]`` at x 206.7 um), because
  the rows nearest either aim that span the whole gap between the macro
  columns are the same. Note that run 14's record gives y 193.4 um,
  which was the aim, not the place. Its figures equal run 14's.
- Run 15b did not hold the registers. The placer put them in the spine
  at x 225 to 227 um and y 145 to 166 um.

The three compare as follows.

================================  ==========  ==========  ==========
Figure                            Run 13      Run 14      Run 15b
================================  ==========  ==========  ==========
Select                            priority    one-hot     one-hot
Registers held                    no          yes         no
Setup after placement             -46.8 ps    +4.9 ps     +8.9 ps
Setup after the tree              -89.6 ps    -113.1 ps   -74.0 ps
Setup negative total, tree        -5.95 ns    -1.74 ns    -2.81 ns
Hold after the tree               +9.4 ps     +10.0 ps    +2.3 ps
Hold buffers                      2,914       2,169       3,489
Overflow after ten rounds         313         396         372
North strip                       126         145         115
Over quadrant 1                   94          82          96
Over quadrant 2                   77          160         144
================================  ==========  ==========  ==========

Without the held registers every figure but hold is better than run
14's, so the hold was taken out of ``top_place.tcl``. The worst
endpoints of run 15b after the tree are ``u_uniform.alu_data`` (-74.0
ps), no longer a path across the die.

Over quadrant 2 both one-hot runs keep about twice run 13's overflow,
so the extra comes with the select and not with the register places.
The report's synthesized nets over quadrant 2 are 92 in run 15b against
13 in run 13. Most of them join logic in the east channel (x 330 to 342
um) to the spine. The event counters' capture registers of quadrant 3
(``u_counters.conflict_capture``, ``merge_capture``) and AND-OR gates of
the select sit in the channel, and their outputs cross quadrant 2 at
every height between y 115 and 215 um, where the top owns one M6 track
in three.

2. Run 15 by make
=================

``make grt-regfile`` then built the top in the main checkout from
synthesis, on quadrant run 19's final views.

================================  ===============  ===============
Figure                            Run 15b          Run 15
================================  ===============  ===============
Quadrant views                    run 18           run 19
Setup after placement             +8.9 ps          +3.2 ps
Setup after the tree              -74.0 ps         -102.4 ps
Setup negative total, tree        -2.81 ns         -4.50 ns
Hold after the tree               +2.3 ps          +3.2 ps
Hold buffers                      3,489            2,669
================================  ===============  ===============

3. Nets across quadrant 2
=========================

The ten-round global routes of runs 13 and 15b were run again and their
guides written. A net counts as crossing a vertical line when one of its
guides spans the line below the quadrants' north edge (y 212.7 um), which
over a quadrant is only possible on the top's M6 tracks. A repair
buffer's net is counted under the net at the head of its buffer chain.

=================================  ==========  ==========
Nets crossing                      Run 13      Run 15b
=================================  ==========  ==========
x 150 um (quadrant 1, middle)      386         370
x 250 um (quadrant 2, west)        362         407
x 285 um (quadrant 2, middle)      336         380
x 320 um (quadrant 2, east)        417         421
=================================  ==========  ==========

At x 250 and 285 um run 15b carries 45 and 44 more nets. Of these,
``u_uniform.uniform_wb_data`` adds 16 and 15 (none in run 13), because
quadrant 3's copy now runs to the spine instead of meeting quadrant 2's
multiplexer. ``debug_wdata`` adds 8 and 11, and synthesized logic nets
19 and 12. The top owns about 1,080 M6 tracks over a quadrant's height,
so the crossing nets need less than half of them. The overflow comes
from their crowding under the north edge, where every quadrant pin
lies, and the router's extra rounds move them south only slowly.

4. Global route
===============

The stage's global route started at 18:10 and was stopped as not
converging in its 49th extra round of overflow removal, after 58
minutes. Each round was taking about four minutes by then, where runs
12b and 13 had finished after 24 and 27 rounds. The router does not
print its overflow between rounds, so the trend was not read.

5. Select as two pairs, tried
=============================

A select built as a west pair (quadrant 0 over quadrant 1), an east
pair (quadrant 2 over quadrant 3) and a final choice between them was
written in a second checkout, so that one 32-bit value would leave each
pair. A Yosys equivalence run (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``) proved all 863 points equal to the one-hot
module, and failed with 42 unproven points on a copy with the default
removed and on one with the pairs' order swapped. The bench passed
(``signoff run signoff/regfile.toml --only design,bench``).

Synthesis grew the top from 4,582.2 to 4,653.3 um2 of cells (27,924 to
28,752 cells). The select alone maps to 177.1 um2 of two-input
multiplexers against 164.3 um2 of AO222 cells, and ABC mapped the rest
of the flat design differently as well. The floorplan then stopped:

::

    the netlist needs 437.424 x 218.712 um, over the frozen outline

At 53% the spine already needed 44.360 um of its 44.496 um in run 15b,
which leaves about 15 um2 of cell area for any RTL change. The pairs
were therefore neither placed nor routed, and the change was not
adopted.

6. Open
=======

- The top has no global route without overflow on the one-hot select.
  The crossings of section 3 are the measured cause. Candidates for the
  next run are a look at why ``debug_wdata`` crosses in more places
  than in run 13, and at the synthesized logic that joins the east
  channel to the spine. A select built as two pairs does not fit the
  frozen outline (section 5).
- Nothing of run 15 was routed or signed off. The top's signed-off
  figures are still those of run 12b.
