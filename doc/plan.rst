======================================
Warp-Split Register File Specification
======================================

1. Design
=========

The register file holds the vector and uniform registers of one shader
sub-partition and delivers up to three 32-bit source operands to each of
32 lanes. The warp scheduler sends one decoded operation per cycle. A warp
can be split into lane subsets that issue concurrently, so every
operation carries a 32-bit lane mask, and the hazard check, the bank
arbitration and the writeback all work per lane.

The design has two levels. The top level ``regfile`` holds the issue
stage, the scoreboard, the uniform registers, collector allocation and
release, the load credits, the AXI4-Lite debug port and the event
counters. It instantiates the hardened partition ``quadrant`` four times
(``u_quadrant_0`` to ``u_quadrant_3``). Quadrant q serves lanes 8q to
8q+7 and holds their vector registers, its collector units, its operand
crossbar, its load queue and its write port. All four instances share
one netlist, one GDS and one abstract, and none is given a parameter.

The planned sizes are given in the following table.

=====================  =========  ================  ============  ==========
Level                  Instances  Cells (estimate)  SRAM macros   Collectors
=====================  =========  ================  ============  ==========
``regfile`` own logic  1          16,000            4             none
``quadrant``           4          26,000 each       16 each       3
Total                                120,000           68
=====================  =========  ================  ============  ==========

The number of collector units is the package constant
``NUM_COLLECTORS``. It is 3 or 4, whichever brings the first synthesis of
the quadrant nearer 26,000 cells. Section 5.4 gives the rates of both.

2. Operation Format
===================

2.1 Register specifiers
-----------------------

A source or destination specifier is eight bits wide, as given in the
following table.

====  ========================================================
Bits  Meaning
====  ========================================================
7     Used. A source or destination with bit 7 low is ignored.
6     Uniform file when high, vector file when low.
5:0   Register. Vector registers use bits 4:0, and bit 5 is ignored.
====  ========================================================

Each warp has 32 vector registers of 32 lanes and 64 uniform registers
of one 32-bit value. A writeback destination always writes, so bit 7 of
``load_wb_dst`` and ``alu_wb_dst`` is ignored.

2.2 Operation
-------------

An operation is accepted on ``issue_valid`` and ``issue_ready`` with its
warp, lane mask, three sources, destination and 64-bit pass-through. An
operation with an all-zero lane mask is legal. It dispatches, takes no
scoreboard entry and produces an operand transfer with an all-zero mask.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

``core_clk`` runs at 1.06 GHz (0.943 ns). The AXI clock ``axi_clk`` is
``core_clk`` passed through an integrated clock gate whose enable is the
divider phase register. The phase register toggles on every core edge,
so ``axi_clk`` rises on every second core edge, every 1.887 ns, in phase
with ``core_clk``. The constraint files declare ``axi_clk`` as a
generated clock on the gate's output with edges 1, 2 and 5 of the core
clock, so every path between the two domains is synchronous and timed
without exceptions.

``s_axi_phase`` is a core-clock register output. It is high in the core
cycle that ends on an ``axi_clk`` rising edge, which gives the AXI master
the phase of the divided clock.

3.2 Divider phase through a core reset
--------------------------------------

The phase register is never held by the reset, so ``axi_clk`` keeps
running while the core domain is in reset. At the first core edge at
which ``core_rst_n`` is sampled low after being sampled high, the phase
register is cleared instead of toggled. That one clear can lengthen an
AXI period by one core cycle and never shortens one. After it the
phase is known, and ``s_axi_phase`` is known from the next edge.

At power-up the phase register starts at an unknown value and toggles
from it, so ``axi_clk`` runs from the first core edge. A system that
needs a known phase at power-up must sample ``core_rst_n`` high at one
core edge before asserting it. The four-state reset simulation does
this.

3.3 Core reset
--------------

Both resets are synchronous and active low. The core reset is registered
at the top (the top reset register) and sent to each quadrant by a
register of its own, so the following edges apply, counting from the
edge k at which ``core_rst_n`` is first sampled low.

=========  ===============================================================
Edge       Effect
=========  ===============================================================
k          ``issue_ready`` and ``load_wb_ready`` go low. An operation
           accepted at edge k is discarded, and a vector load may still be
           written.
k+1        The top's logic is held in reset from this edge: skid buffer,
           scoreboard, collector pointers, load credits, debug controller,
           counters and all valid flags.
k+2        Each quadrant is held in reset from this edge: collectors, load
           queue, write port, debug state and all valid flags. Vector ALU
           writebacks presented at this edge or later are dropped, and
           uniform ones from edge k-1.
=========  ===============================================================

Counting from the edge m at which ``core_rst_n`` is first sampled high
again, the top leaves reset at edge m+1 and the quadrants at edge m+2.
``issue_ready`` rises at edge m, so an operation can be accepted at edge
m+1. ``load_wb_ready`` rises at edge m+1, so a load can be accepted at
edge m+2, because the quadrants capture a load at its acceptance edge.
The lanes and the load/store unit must discard all work that was issued
before the reset, and ``core_rst_n`` must stay low until no writeback of
that work can still arrive. A writeback of such work would clear the
scoreboard entry of a new operation with the same warp and destination.

The AXI slave answers every mapped access that it takes at edges k+1 to
m with SLVERR and read data zero, and performs none. An access already
waiting in the core domain at edge k+1 is answered the same way, and a
write among them may have been performed before the reset, never after.
SRAM contents are kept through both resets.

3.4 AXI reset
-------------

``s_axi_aresetn`` resets only the AXI slave, and is sampled on
``axi_clk``. It must be held low for at least two ``axi_clk`` rising
edges. An access that is in flight in the core domain completes there
(a write is performed), and its response is discarded. After the AXI
reset the slave accepts no access until the core domain's busy flag has
fallen, so a late completion never answers a new access.

The slave takes an access at the first AXI edge at which its valid
signals are high, and asserts the ready signals one AXI cycle later. A
write that is offered but not yet acknowledged when the AXI reset begins
may therefore be performed.

3.5 Modes and scan
------------------

The modes are ``func`` and ``shift``. Shift runs ``core_clk`` at 100 MHz
with ``scan_enable`` high. Every clock gate, including the AXI divider
gate and the SRAM gates, takes ``scan_enable`` on its test enable, so
every register shifts at the core rate. The kit's scan flip-flop
(``SDFH``) has an inverting output, so every chain inverts at each
stage. The resets are synchronous and need no scan bypass.

The quadrant has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) and
the top's own logic 12. The top's ports ``scan_in[75:0]`` and
``scan_out[75:0]`` carry chains 0 to 11 of the top and then, for quadrant
q, chains 12+16q to 27+16q. Every chain holds at most 500 flip-flops and
starts and ends on ports of its own level. In the RTL the scan outputs
are tied low, and scan is inserted after synthesis.

4. Memories
===========

4.1 Macro and wrapper
---------------------

Every SRAM is a ``fakeregfile_128x64`` (1R1W, 128 rows of 64 bits,
8.36 x 33.6 um, pins on its west edge on M4), instantiated through the
wrapper ``sram_128x64_1r1w``. The wrapper gates the read clock with the
read enable and the write clock with the write enable through the
clock-gate wrapper ``clock_gate``. Write data is masked bit by bit.

A read of the row that is being written at the same edge returns
undefined data. The design never does this (section 5.3). The project's
model of the macro returns the inverted row in that case, so that a
collision shows in two-state simulation.

4.2 Vector register mapping
---------------------------

A quadrant holds 16 warps x 32 registers x 8 lanes in 16 macros. Register
r of warp w lies in bank b = (r + w) mod 4 at row {w, r[4:2]}. Lane pair
p (lanes 2p and 2p+1 of the quadrant) of bank b is macro (b, p). Lane 2p
is bits 31:0 of the row and lane 2p+1 bits 63:32. A lane pair with no
active lane is not read or written.

4.3 Uniform register mapping
----------------------------

The uniform file at the top holds 16 warps x 64 registers in four
macros. Uniform register u of warp w is in macro u[1:0] at row
{w, u[4:2]}, bits 31:0 when u[5] is low and 63:32 when it is high.

5. Operation Pipeline
=====================

5.1 Edges
---------

The pipeline of an operation without bank conflicts is given in the
following table. Each row lists what is registered at a core clock
edge, counting the acceptance edge as e0.

====  =====================================  ===================================
Edge  Top level                              Each quadrant
====  =====================================  ===================================
e0    Skid buffer (issue register)
e1    Dispatch registers, scoreboard
      bypass entry, sideband, uniform
      addresses captured
e2    Uniform operand registers, scoreboard  Collector loaded
      entry
e3                                           Reads granted and addresses
                                             captured, uniform operands loaded,
                                             collector ready flag
e4    Release register                       Read data in the collector slots
e5    Sideband output register               Operand output register
====  =====================================  ===================================

Operands and ``operand_valid`` are at the lane pins of every quadrant
from edge e5, five cycles after acceptance. The latency of a
conflict-free operation is exactly five cycles. The bound of the
specification is seven.

5.2 Issue stage and hazard check
--------------------------------

The issue register is a two-entry skid buffer. ``issue_ready`` is
registered and high while the buffer will have a free entry after the
edge. The operation at the head of the buffer dispatches at an edge when
all of the following hold in the cycle before it:

* No scoreboard entry of its warp names one of its used sources or its
  used destination with a lane mask that overlaps the operation's. An
  entry with a uniform destination overlaps every operation of its warp
  that names that register. A vector and a uniform register never match.
* If its destination is used and its lane mask is not zero, its warp has
  a free scoreboard entry.
* A collector is free, or is being released at the same edge.
* No load has waited at the head of a queue for 8 cycles or more, and no
  debug request has waited for 16 cycles or more (section 7.2).
* Every uniform row that its sources need has been read, or is read at
  this edge.

The check reads only the skid buffer and the scoreboard as they stand
after the previous edge, so a split whose lanes do not overlap a pending
write dispatches at the next edge, back to back with the split before
it.

5.3 Uniform reads
-----------------

A uniform source needs one row of one uniform macro. The issue stage
reads the uniform file only in a cycle in which the head operation
passes the hazard check and nothing blocks issue (the first, second and
fourth conditions above). In such a cycle each macro reads the row of
the lowest-numbered source that still needs it, and every source with
the same row is served by that read. Values read before the dispatching
edge are kept in the issue stage until the operation dispatches. An
operation with uniform sources in n different rows of one macro is held
n-1 cycles.

A uniform read is refused in a cycle in which the same macro writes the
same row, and is retried in the next cycle. A debug read of a uniform
register that has waited 16 cycles takes its macro, and the issue
stage's reads of that macro wait until it is served.

5.4 Collectors and release
--------------------------

Collectors are allocated round-robin and released in dispatch order. An
operation dispatched at edge t into collector c is loaded into collector
c of every quadrant at t+1. A collector is busy from its load until the
edge after its release. The top allocates the collector that is being
released at the same edge, so three collectors sustain one operation per
cycle. This makes the release a single-cycle loop from the ready flags
of every quadrant, through the AND and the allocation at the top, to the
dispatch registers.

A quadrant's ready flag for collector c, registered at edge t, is high
when collector c holds an operation that was loaded before edge t, all
its vector reads have been granted at or before t, its uniform operands
have been loaded at or before t, and it is not being released at t. A
quadrant with no active lane in the operation sets the flag at e3
without reading. The top releases the oldest collector when all four
quadrants' flags for it are high, by its release register. At the next
edge every quadrant moves that collector into its operand output
register, and the top moves the operation's warp, destination and
pass-through into the sideband output register.

The rate of one operation per cycle holds while no operation's own
sources meet in one macro with different rows, no debug access takes a
port and no read meets a write of its own row (rule 1 of section 5.5).
An operation whose read slips one cycle holds its collector one cycle
longer. With three collectors this costs one cycle of rate, even where
its late read merges with the next operation's, because release is in
order. Four collectors absorb one slipped read for each operation.

5.5 Bank arbitration
--------------------

Each macro reads one row per cycle. Its requests are the pending reads
of every valid collector whose lane pair is active, for each used vector
source whose bank is the macro's bank. A request is granted as follows,
in this order.

1. A request for a row that the same macro writes at this edge is
   refused. This also holds for a debug read.
2. A debug read refused at 16 edges takes its macro's read port at the
   next edge, and every operation request for that macro is refused.
3. Otherwise the oldest collector among the requests that remain, its
   lowest source first, chooses the row. Every remaining request for the
   same row is granted with it, from any collector. Requests for other
   rows are refused.
4. A debug read takes the macro in a cycle in which no operation
   requests it, even where rule 1 would refuse every such request.

Two requests merge when they are served by the same read, or when
different operations read different macros of one bank at the same
edge. A source that needs several rows of one macro is not possible,
because one source has one row.

5.6 Operand outputs
-------------------

``operand_valid[q]`` is high for exactly one cycle for each operation,
and all four bits rise at the same edge. ``operand_mask`` carries the
operation's lane mask. ``operand_data`` carries, for lane l and source s,
bits 96l+32s+31 to 96l+32s. An unused source, and every lane outside the
mask, carries zero. A uniform source carries the same value on every
active lane. ``operand_warp``, ``operand_dst`` and ``operand_payload``
come from the top in the same cycle. All operand outputs hold their
values while ``operand_valid`` is low.

6. Scoreboard and Writeback
===========================

6.1 Scoreboard
--------------

The scoreboard holds three entries per warp in flip-flops. An entry has
a destination (uniform flag and register) and a 32-bit mask of pending
lanes, and is free while the mask is zero. A dispatching operation with
a used destination and a non-zero lane mask takes the lowest free entry
of its warp with its destination and lane mask.

The entry is written one edge after dispatch. For that cycle the
operation is held in a bypass entry, which the hazard check and the
free entry check of the next head treat as the chosen entry of its warp.
No clear can meet the new lanes in that cycle, because the operation's
own results follow its operands and an older pending write to the same
lanes would have held it back.

A writeback clears the lanes that it writes from every entry of the same
warp and destination. The clear is sent when the SRAM write is
performed, never when the writeback is accepted.

6.2 ALU writeback
-----------------

Each quadrant has its own ``alu_wb_valid`` bit and its own copies of warp
and destination, and uses the lane-mask and data bits of its lanes. A
quadrant registers its ALU writeback at edge a and writes its macros at
a+1. The top registers the clear at a+2 and the scoreboard drops the
lanes at a+3. ``alu_wb_`` has no ready and is never refused while the
quadrant is out of reset.

A writeback to a uniform destination writes the value of its lowest
active lane. A uniform writeback with no active lane writes and clears
nothing. On the ALU port it must carry the same valid, warp and
destination bits 6:0 on all four quadrant copies. Each quadrant sends
the value of its lowest active lane to the top at a+1, the top takes the
lowest quadrant with an active lane at a+2, and writes the uniform macro
and clears the scoreboard at a+3.

6.3 Load writeback and credits
------------------------------

A load is accepted on ``load_wb_valid`` and ``load_wb_ready``. The top
holds four credits, takes one for each accepted load and returns it when
the load has been written. ``load_wb_ready`` is registered and high only
while a credit will be free after the edge, and from the edge after the
top leaves reset.

A load to a vector register enters the four-entry load queue of every
quadrant at its acceptance edge, with the lane mask and data bits of the
quadrant's lanes. Each queue drains in order. The credit returns when
every quadrant has written the load. It is free from the second edge
after the last quadrant's write, and ``load_wb_ready`` can rise at that
edge. A quadrant with no active lane in a load completes it at the head
of its queue without a write.

A load to a uniform register writes the value of its lowest active lane.
Each quadrant registers the value of its own lowest active lane at the
acceptance edge, and the top places the load in its own four-entry
uniform load queue at the next edge. The top writes the head of that
queue at the first edge from acceptance + 2 at which no ALU uniform
write uses its macro, and drops its scoreboard lanes and frees its
credit at that edge. A load with no active lane writes nothing and
returns its credit at the next edge after acceptance.

6.4 Write port priority
-----------------------

Each macro has one write port. In each cycle the ALU writes first, then
the load at the head of the queue, then a debug write. A load is written
in the first cycle in which none of the macros that it needs in the
quadrant is written by the ALU, and is written in one cycle. A debug
write is performed in the first cycle in which neither an ALU write nor
a load write uses its macro. A debug write never takes a port by force.

A load that has waited 8 cycles at the head of a queue blocks the
dispatch of new operations until it is written. This bounds its wait,
because every ALU writeback comes from an operation issued here.

7. Debug Port and Counters
==========================

7.1 Access
----------

The AXI4-Lite slave handles one access at a time. A write is taken when
both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high. When a read and a
write are both waiting at an AXI edge, the read is taken first. Write
strobes select the bytes written, and a clear takes effect only with
``s_axi_wstrb[0]`` high. Every mapped access passes through the core
domain, and only an access outside the map is answered in the AXI
domain. The register map is given in the interface description.

A debug read or write of a vector register uses one macro port in a
cycle that operations leave free (sections 5.5 and 6.4). A debug access
to a uniform register uses the uniform macro's port in the same way.

7.2 Waiting bounds
------------------

A debug request that has waited 16 cycles blocks the dispatch of new
operations until it is served. A debug read refused at 16 edges takes
its macro's read port at the next edge. A debug write waits for a free
write port, which the blocked issue guarantees, because every ALU and
load writeback comes from an operation issued here.

7.3 Counters
------------

Each quadrant reports in every cycle its conflicts and its merges. A
conflict is a read request (collector, source, lane pair) that is
refused a macro. A merge is a read request that is served in a cycle in
which the same bank also serves a request of another operation. The top
adds the reports of all four quadrants into two 32-bit counters, which
wrap. A write to the clear register clears the selected counters at the
edge at which it is performed, and the reports added at that edge are
not counted.

A counter adds an event four edges after the edge at which the read was
granted or refused. The quadrant's report leaves two edges after the
event, and the top registers it before adding it. Events of the three
cycles before a clear are therefore counted after the clear, as are the
events of every operation still in flight. A counter read after a clear
returns zero only when no operation has requested a vector read since
the third cycle before the clear.

8. Quadrant Boundary
====================

8.1 Signals
-----------

The quadrant's clock port is ``core_clk`` and its reset ``core_rst_n``.
Every signal between the top and a quadrant runs from a register on one
side to a register on the other within one cycle, with three
exceptions. ``release_valid`` and ``release_collector`` leave a top
register and select the output collector inside the quadrant. The load
data, lane mask, warp and destination pass from the top's ports to the
quadrant's queue, with ``load_valid`` from the top's acceptance logic.
The ALU writeback and operand ports pass between the quadrant and the
top's ports without logic.

The quadrant's ports are listed in the interface description.

8.2 Boundary timing
-------------------

The timing of the signals between the top and a quadrant is given in
the following table. An edge is the edge at which the receiving
register captures the signal.

============================  =============  ========================================
Signal group                  Direction      Captured
============================  =============  ========================================
``dispatch_*``                to quadrant    e2, into the collector
``uniform_*``                 to quadrant    e3, into the collector named
``release_*``                 to quadrant    e5, operand output register
``collector_ready``           to top         e4, release register (through the loop)
``load_valid``, ``load_*``    to quadrant    acceptance edge, queue and uniform value
``uniform_load_*``            to top         acceptance edge + 1
``load_done``                 to top         write edge + 1
``alu_clear_*``               to top         write edge + 1, scoreboard at + 2
``load_clear_*``              to top         write edge + 1, scoreboard at + 2
``uniform_wb_*``              to top         a+2
``load_stall``                to top         one edge after the 8th waiting cycle
``debug_*`` (request)         to quadrant    one edge after the top's request register
``debug_done``, ``_rdata``    to top         write edge, or two edges after the read
``debug_stall``               to top         one edge after the 16th waiting cycle
``*_count``                   to top         three edges after the event, added at + 4
============================  =============  ========================================

8.3 Port budgets
----------------

A path between a top register and a quadrant register must fit in one
period less the setup uncertainty, which is 915 ps. It is split at the
quadrant pin. The quadrant's input and output delays count from the mean
clock arrival at its own registers, like the top's port delays, and the
top is timed against the quadrant's Liberty views, which carry the
quadrant's share.

The top's share is estimated at the slow corner. All four quadrants have
one pin order, so a quadrant pin can lie up to 200 um from the spine. A
register's clock-to-output is about 70 ps, and 200 um of M6 with a
repeater every 100 um costs about 120 ps. A port buffer and a short wire
cost about 40 ps. The load, ALU writeback and operand ports of a quadrant
connect to the top's ports through buffers alone, so their budgets are
the top's port budgets plus that crossing. This assumes that the top
places the ``load_wb_mask`` and ``load_wb_data`` pins of each quadrant's
lanes above it, as the ``alu_wb_`` and ``operand_`` pins lie below it.
These figures are estimates until the top is placed.

The quadrant's budgets in the functional mode are given in the following
table, in ps. Delays are maximum values, every minimum delay is 0, and
the inside share is what remains for the quadrant. Where a path continues to a top port, the outside share holds that
port's budget (515 for loads, 470 for operands, 425 for ALU writeback
and scan).

==============================================  ====  =====  ======  ======================================
Quadrant ports                                  Dir   Delay  Inside  Outside the quadrant
==============================================  ====  =====  ======  ======================================
``core_rst_n``, ``dispatch_*``, ``release_*``   in    300    615     Top register and up to 200 um
``uniform_*``, ``debug_*``                      in    300    615     Top register and up to 200 um
``load_valid``, ``load_warp``, ``load_dst``     in    680    235     Port, acceptance gate and up to 200 um
``load_mask``, ``load_data``                    in    560    355     Port and a pin above the quadrant
``alu_wb_*``                                    in    470    445     Port and a pin below the quadrant
``collector_ready``                             out   750    165     Up to 200 um and the release loop
Every other output to a top register            out   650    265     Up to 200 um and the top's logic
``operand_*``                                   out   510    405     Port and a pin below the quadrant
``scan_enable``, ``scan_in``                    in    680    235     Port and up to 310 um
``scan_out``                                    out   680    235     Port and up to 310 um
==============================================  ====  =====  ======  ======================================

The release loop gets the largest outside share, because the top must
AND the ready flags of all four quadrants and allocate a collector in
the same cycle. Sign-off holds ``scan_enable`` low in the functional
mode, so the scan budgets bind only the flow, which leaves the enable
free to repair hold on the shift paths. In the shift mode every quadrant
port has 3.5 ns each way, which is the top's 3 ns and up to 0.5 ns for
the crossing.

9. Floorplan
============

9.1 Outline
-----------

The die is twice as wide as it is tall, with the lane edge on the south.
From west to east it holds quadrant 0, a 12 um channel, quadrant 1, the
top-level spine, quadrant 2, a 12 um channel and quadrant 3, all four
quadrants in R0 so that lanes run in order along the south edge. Each
quadrant's core and the top's own area start at 53% utilization of their
synthesized cell area with scan flip-flops plus their macros. The
outline is fixed at RTL freeze from the synthesized areas.

9.2 Quadrant
------------

A control strip along the quadrant's north edge holds the dispatch
input, the arbiter and the collector request state. Below it, the
sixteen bank macros stand in four columns and four tiers. The four
macros of a lane pair form a block of two columns and two tiers around
one logic column, which also holds that lane pair's crossbar and
collector slots: lane pairs 0 and 1 on the west side, 2 and 3 on the
east, the even pair of each side in the lower tiers. A lane pair's 256
read-data bits then stay in its logic column and pass at most one
macro. A band along the south edge holds the operand output register
and the ALU writeback registers, above the south pins.

A quadrant routes signals on M1 to M6 and uses only two of every three
M6 tracks. The third is left to the top, and the quadrant's abstract
shows it free.

9.3 Top
-------

The spine holds the issue stage, the scoreboard and the four uniform
macros near the north edge, and the operand sideband register near the
south edge. Buses to quadrants 0 and 3 cross quadrants 1 and 2 on the
top's M6 tracks and on M7, with repeaters in the channels.

9.4 Power
---------

The quadrant's grid has M1 and M2 rails, wide M5 straps and
single-track M6 straps on quadrant tracks that carry its supply pins.
The top joins them from an M8 and M9 mesh through M7 via stacks at most
10 um apart along each M6 strap, fed at bump-sized source regions on M9
at most 40 um apart for each rail. The static drop limit of 3% per rail
is shared as 1.0% in the quadrant and 2.0% at the top. Each macro counts
3.5 mW, an estimate.

9.5 Sizes
---------

The quadrant's outline follows from its synthesized area and from the
top's outline. Flip-flops are counted with the area of their scan
equivalent (``SDFH`` in place of ``DFFHQN``), and each macro with its
outline of 8.36 x 33.6 um. The top's die is twice as wide as it is tall,
and the quadrants fill its height but for 3.072 um above and below, so
for a quadrant core of height h and area A

    4 (A / h + 2.16) + 24 + 45 = 2 (h + 2.16 + 6.144)

where 2.16 um is the quadrant's two core margins, 24 um the two
channels and 45 um the spine (the top's own area at 53% over the same
height). The die height is then rounded down to a multiple of 0.192 um,
three M6 tracks, and the core to whole rows.

The sizes are derived in the following table, for ``NUM_COLLECTORS`` = 3.

======================  =====================  ===============================================
Quantity                Value                  Derivation
======================  =====================  ===============================================
Cells                   35,657                 Synthesized, macros excluded
Cell area               4,626.8 um2            Synthesized
Scan increase           379.8 um2              5,210 flip-flops counted as ``SDFH``
Bank macros             4,494.3 um2            16 ``fakeregfile_128x64``
Core area               17,926.3 um2           Sum of the above at 53%
Core height             205.200 um             760 rows, from h
Core width              87.696 um              Area over height, up to a multiple of 0.432 um
Die                     89.856 x 207.360 um    1.08 um margins, height 1,080 x 0.192 um
Macro columns           1.080, 36.558,         West edge of each column, orientations
                        44.928, 80.406 um      MY, R0, MY, R0
Tier pitch              34.560 um              16 x 2.16 um, on the row grid with pins on
                                               M4 tracks
Lowest tier             45.360 um              Row 164, above the operand band
Bank b, lane pair p     column 2 (p / 2) +     Lane pairs 0 and 1 west, 2 and 3 east
                        b mod 2, tier 2 (p
                        mod 2) + b / 2
Macro halo              1.08 x 0.54 um         Pin access at the sides, rows above and below
======================  =====================  ===============================================

Columns 0 and 3 stand on the core's west and east edges and columns 1
and 2 back to back in the middle, so that every macro's pins face a
logic column and every row beside a macro is about 27 um long, which
keeps a tap in reach. No cell is fenced, and global placement aims at a
density of 0.50, so that the cells spread over the logic columns.

The quadrant's M6 tracks lie 0.016 um and 0.080 um above every multiple
of 0.192 um from its die origin, and the track 0.144 um above it is the
top's. The top must place every quadrant with its origin at a multiple of
0.192 um in y, so that these tracks lie on its own M6 pattern. The
supply grid is given in the following table.

======================  ================================================================
Layer                   Shapes
======================  ================================================================
M1, M2                  Rails on every row boundary
M5                      VDD and VSS straps 0.12 um wide, 1.656 um apart, every 3.312 um
M6                      VDD on a first and VSS on a second quadrant track, single
                        track (0.032 um), every 3.072 um, all supply pins
======================  ================================================================

9.6 Top sizes
-------------

The top's outline follows from the quadrant's outline and from the
top's own synthesized area. The spine takes the top's own cells,
counted with scan flip-flops, and the four uniform macros at 53% beside
the quadrants. The row of strips, quadrants, channels and spine then sets
the width. The height must be at least the quadrant's height plus a pin
strip of 5 um on the north and south edges. Twice that least height is
434.720 um, less than the row, so the die is made half as tall as the
row is wide, and the strips take the difference. Quadrant origins are multiples of 0.192 um in y, so that
every quadrant's reserved M6 tracks lie on the top's M6 tracks, and of
0.048 um in x, so that quadrant pins lie on the top's M5 tracks.

The outline was fixed at RTL freeze from this derivation. Both
floorplans take the frozen figures and stop if a netlist needs more.

The sizes are derived in the following table.

=======================  ====================  ==============================================
Quantity                 Value                 Derivation
=======================  ====================  ==============================================
Own cells                3,452.2 um2           Synthesized top, quadrants and macros excluded
Scan increase            270.2 um2             3,707 flip-flops counted as ``SDFH``
Uniform macros           1,123.6 um2           Four ``fakeregfile_128x64``
Own area needed          9,143.4 um2           Sum of the above at 53%
Quadrant outline         89.856 x 207.360 um   Quadrant floorplan
Spine                    44.496 um             Own area over 207.360 um, up to a multiple of 0.432 um
Channels                 2 x 12.000 um         Between quadrants 0 and 1, and 2 and 3
West and east strips     2 x 4.320 um          Scan pins and their port buffers
Die width                436.560 um            Strips, four quadrants, channels and spine
Least height             217.360 um            Quadrant and two 5 um strips
Die height               218.280 um            Half the width
South strip              5.376 um              Half the spare height, down to a multiple of 0.192 um
North strip              5.544 um              The rest of the height
Top's own area           20,762.2 um2          Die less the four quadrants, 23.3% used
=======================  ====================  ==============================================

9.7 Clock tree
--------------

The quadrant's tree is built by the tree builder over its flip-flops
alone, from a BUFx12 root with BUFx4 to BUFx12 buffers, on M5 wires. Each
bank macro has a read and a write clock gate. They are kept off the net
while the tree is built, or the builder would give them a tree of their
own, and each is then joined to the tree buffer nearest to it whose
arrival suits it. The read clock reaches the macro with the flip-flops,
and the write clock 40 ps before them, because the write data and mask
inputs need the macro's 50 ps of hold at the fast corner and have more
than 90 ps of setup to spare. The gates are ICGx3, since an ICGx1 takes
about 150 ps at the slow corner to drive the macro's clock pin, and its
enable would lose as much.

The quadrant's own insertion delay is given by its timing view, and the
top's tree is balanced so that the quadrants' flip-flops and the top's
own are clocked together.
