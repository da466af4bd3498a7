==============================================
Quadrant Floorplan Trials, Runs 10-15
==============================================

1. Starting point, run 10
=========================

Run 10 rebuilt the quadrant from the committed floorplan (macro columns
by lane pair, the slot band along the south edge) on the netlist of the
current RTL, 35,429 cells. The build cache had been lost, so every stage
ran again. Its placement, clock tree and route gave:

=============================  ===============
Figure                         Run 10
=============================  ===============
WNS placed                     +3.2 ps
Overflow, placed estimate      24,844
Macro inputs under 50 ps hold  1,090
Static drop, placed            0.62% / 0.65%
WNS after the tree             +0.5 ps
Hold after the tree            +9.6 ps
Global route overflow          4,852
Router violations, passes 1-3  62,186, 34,433, 34,020
=============================  ===============

Like run 8, the detailed route stalls after its second pass. The
router's report of run 10 was binned by place. Of its 31,536 entries, 60%
lie between y = 40 and 80 um, beside the lowest bank, in all four
quarters of the width. Sorted by layer and by whether a supply net is
involved, the largest groups were:

::

    9864  M3, signal nets only
    7773  M3, against VDD or VSS
    6328  M2, signal nets only
    2694  M4, signal nets only

A count of the nets that cross y = 60 um on the placed database, taken
from each net's pin bounding box and named by the driver that lies
behind any buffers, gave 1,152 in the west half and 1,114 in the east.
The largest groups were the macros' read data (397 and 369), the ALU
writeback data from the south pins (114 and 88), the crossbar selects
(100 and 102) and operand register outputs placed above the band (69 and
106). Inclusive regions hold none of these cells in the band.

2. Macro arrangements, runs 11 to 14
====================================

Four arrangements were judged at placement on the report's five-round
global route estimate. The netlist, pins and grid were those of run 10.

=====  ============================================  ========  ===========  ==========
Run    Macros                                        WNS (ps)  Overflow     Hold short
=====  ============================================  ========  ===========  ==========
10     A column for each lane pair, banks stacked    +3.2      24,844       1,090
11     Banks 0 and 1 below the slots, 2 and 3 above  +2.5      46,523       687
12     A column for each bank, lane pairs as tiers   +5.1      23,134       1,075
13     Each lane pair a block of two columns and     +3.5      12,862       1,259
       two tiers
14     As run 13, debug words joined to the slots    +3.5      12,862       1,259
=====  ============================================  ========  ===========  ==========

Run 11 put the slots between two tiers of macros. The operand outputs
and the ALU writeback data, 1,024 bits, then had to pass the lower tier
on the way to the south pins, and the vertical overflow below the band
grew to three quarters of the total.

Run 12 turned the read data of a lane pair into horizontal wires along
its tier. The vertical overflow fell to a third of run 10's, but every
tier's slots needed data from both sides of the middle pair of columns,
which only M6 crosses, and M4 overflowed there (11,775).

Run 13 gives each lane pair a block of two columns and two tiers around
one logic column: lane pairs 0 and 1 on the west side, 2 and 3 on the
east, the even pair of each side in the lower tiers. A lane pair's read
data stay in its logic column and pass at most one macro. The overflow
estimate halved, with M3 at 3,796 against 10,410 and M5 at 3,691 against
10,628.

Run 14 added each lane pair's debug read register to its region and
gave the same placement to the last cell. The placers ignore inclusive
regions, so the operand regions of every run so far had no effect.

Run 14 was carried to detailed routing:

=============================  ===============  ===============
Figure                         Run 10           Run 14
=============================  ===============  ===============
WNS after the tree             +0.5 ps          +0.8 ps
Global route overflow          4,852            1,435
WNS on the global route        -443.4 ps        -284.5 ps
Router violations, passes 1-3  62,186, 34,433,  63,413, 37,353,
                               34,020           35,851
=============================  ===============  ===============

The global route improved threefold and the detailed route not at all.
Its violations again lie mostly between y = 40 and 80 um, beside the
lower macros of lane pairs 0 and 2, and again a quarter of them are on
M3 against a supply net. The limit at detailed routing is therefore
local: the density of pins and of supply stacks where the through
traffic passes, more than the capacity of the cross-section.

3. Supply stacks and cell density, run 15
=========================================

Each M5 strap of the grid is joined to the rails below it by a stack of
single cuts every 0.54 um, on an M3 and an M4 track. With straps every
1.104 um, one stack stands on every 0.6 um2 of the core, and each one
blocks its M3 track and the end-of-line space beside it. Global
placement packed cells to its target density of 0.60, about 23 pins per
square micron, across the whole logic area.

Run 15 takes run 14's macros and changes two settings, each aimed at one
of these causes:

- M5 straps every 3.312 um for each net in place of 2.208 um, which
  removes a third of the stacks. The pitch stays a multiple of the M5
  track pitch.
- Global placement at a target density of 0.50 in place of 0.60.

=============================  ===============  ===============  ===============
Figure                         Run 10           Run 14           Run 15
=============================  ===============  ===============  ===============
WNS placed                     +3.2 ps          +3.5 ps          +1.8 ps
Overflow, placed estimate      24,844           12,862           7,290
Static drop, grid stage        0.35% / 0.36%    0.35% / 0.36%    0.54% / 0.61%
Static drop, placed            0.62% / 0.65%    0.61% / 0.65%    0.97% / 1.09%
WNS after the tree             +0.5 ps          +0.8 ps          -13.4 ps
Global route overflow          4,852            1,435            233
Router violations, pass 1      62,186           63,413           42,398
Router violations, pass 2      34,433           37,353           18,786
Router violations, pass 3      34,020           35,851           18,151
=============================  ===============  ===============  ===============

Drop is VDD then VSS. Run 15's route ran with eight router threads in
place of twelve, so its passes are not exactly comparable.
``quadrant_place_15.png`` shows run 15 placed, in the colours of
``quadrant_place.png``. At the lower density the placer leaves the west
and east corners of the south band and of the north strip empty.

The global route of run 15 is nearly free of overflow, and the detailed
route halves run 10's violations, but it still stalls after the second
pass. Its placed drop estimate for VSS is over the quadrant's share of
1.0%. On run 8 sign-off's drop came to two thirds of the placed
estimate (0.42% against 0.65%), which would put run 15 near 0.7%, but
that is not measured until run 15's settings are routed and signed off.
Run 15's clock tree closed at -13.4 ps against +0.8 ps for run 14,
because the cells spread further.

Run 15 was then taken through the ECO stage, which rerouted the whole
design in three passes (42,658, 19,256 and 18,406 violations), and
streamed to GDS, with six threads for each stage and eight for the
router. ``signoff run signoff/quadrant.toml --only power,ir`` on it
measured 108.6 mW and a static drop of 0.58%, inside the 1.0% share, so
the placed estimate of 1.09% was pessimistic here as before.

The floorplan, grid and placement scripts now take run 15's settings,
without the operand regions, which no placer enforced. The rest of the
flow, the sign-off runs of this pass and the top were built from run
10, since run 15 came too late to be carried through views and sign-off in
the same pass. Open: which of the two settings gave most
of run 15's gain, and what holds the last 18,000 violations, which again
lie mostly beside the lower macros of lane pair 0, in the west half.
