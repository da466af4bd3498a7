===============================
Warp-Split Register File Review
===============================

1. Scope
========

The architecture was reviewed before design work by working concrete
cases through it: ordinary operation, limits and mode changes, and
budgets. A second pass covered the debug write port, the divided clock
through a core reset, same-row read and write, and writebacks that cross
a core reset. Each finding gave a failing case, which the specification
now handles. The bench runs named below are the ``+test=`` runs of the
top-level testbench.

2. Findings
===========

The findings, their fixes and the tests that cover them are given in the
following table.

===  ===========================================================  ========  ==========================================================  ==============================
No.  Failing case                                                 Severity  Fix                                                         Covered by
===  ===========================================================  ========  ==========================================================  ==============================
1    ALU writebacks hold bank 0 for two cycles while three loads  Serious   Four-entry load queue per quadrant, credits at the top,     ``loads``
     to it arrive, one holding register overflows and the third             registered ready high only while a credit is free
     load is lost, so its scoreboard entry never clears
2    A debug read waits in the core domain when the core reset    Serious   An access waiting in the core domain at a core reset is     ``core_reset``
     falls, the slave is not reset and never answers                        answered with SLVERR
3    Quadrants 0 and 2 write different uniform registers of one   Serious   A uniform ALU writeback carries the same valid, warp and    ``uniform``, copy assertion
     uniform macro in one cycle, one write is lost                          destination on all four copies, a uniform load waits for
                                                                            the ALU
4    Every operation reads U0 while a debug read of U4 waits on   Serious   Uniform reads only in a cycle in which the operation can    ``debug``
     the same macro, the held head operation starves it                     dispatch, a debug request that has waited 16 cycles takes
                                                                            its port
5    The static drop shares do not follow where the drop          Serious   1.0% in the quadrant and 2.0% at the top, M8 and M9 mesh    Drop analysis of each level,
     arises, a sparse top grid alone exceeds the limit                      with sources at most 40 um apart                            ``ir`` check
6    A power strap on M6 between two reserved tracks can only be  Serious   M5 straps in the quadrant, single-track M6 straps on        Floorplan check, drop analysis
     one track wide and drops about 1.6% over a macro column                quadrant tracks, via stacks at most 10 um apart
7    After an AXI reset, an old vector read completes and its     Moderate  The slave accepts no access until the core busy flag        ``axi_reset``
     data answers the first new access, a counter read                      falls
8    With the reset registered before the ready registers, a      Moderate  ``issue_ready`` and ``load_wb_ready`` take the reset        ``core_reset``
     transfer is accepted at the reset edge and lost unseen                 straight from the port
9    Alternating splits that merge reads on one bank dispatch     Moderate  One operation per cycle is defined for operations whose     ``workload`` (merged rate)
     three operations in four cycles with three collectors                  own sources do not meet in one macro, the merged rate is
                                                                            reported
10   U0, U4 and U8 of one warp lie in three rows of uniform       Moderate  n rows in one macro hold the operation n-1 cycles, with     ``uniform``
     macro 0, but a one-cycle hold reads only two                           the values read kept
11   The quadrant starts above 53% and the macros' hold buffers   Moderate  Each level sized at 53% of its own area, macro clock pins   First placement of each level
     are not counted                                                        on the register tree with a hold offset
12   A debug write forced after 16 cycles takes the write port    Serious   A debug write never takes a port by force, after 16         ``debug``
     from an ALU writeback, which has no ready, and the result              cycles it blocks new issue and waits for a free port
     is lost
13   The divider phase register is core logic: held by the core   Serious   The phase register is never held by a reset, it is          ``core_reset``, four-state
     reset it stops ``axi_clk`` or runs it at the core rate,                cleared once at the start of a core reset, the AXI reset    reset simulation
     unreset it stays unknown in a four-state simulation                    spans at least two AXI edges
14   A split writes r5 of lane 0 while another split of the same  Serious   A read of a row that the same macro writes at that edge     ``collision``
     warp reads r5 of lane 1 from the same row at the same edge,            is refused and retried, the macro model returns the
     the macro's data is undefined                                          inverted row on a collision
15   A load issued before a core reset returns after it and       Moderate  The lanes and the load/store unit discard all work issued   ``core_reset``, bench assertion
     clears the entry of a new load to the same register                    before a core reset, and the reset is held until none
                                                                            can arrive
===  ===========================================================  ========  ==========================================================  ==============================

3. Floorplan change after the first routes
==========================================

The first routed quadrants failed on a case that the review had not
worked through, and the floorplan was changed after RTL freeze. The
change moves macros and supply straps only, so no interface, pipeline
stage or test changes with it. It was not put through a separate review
pass. The following table gives it in the form of the findings above.

===  ===========================================================  ========  ==========================================================  ==============================
No.  Failing case                                                 Severity  Fix                                                         Covered by
===  ===========================================================  ========  ==========================================================  ==============================
16   With a column of four banks for each lane pair, the read     Serious   Each lane pair's macros form a block of two columns and     Quadrant floorplan trials,
     data of three banks, the ALU writeback and the load data               two tiers around one logic column, M5 straps every 3.312    runs 14 and 15
     all pass the lowest bank, and detailed routing stalls                  um, placement density 0.50
     there with about 34,000 violations
===  ===========================================================  ========  ==========================================================  ==============================
