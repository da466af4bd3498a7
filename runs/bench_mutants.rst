==========================
Mutants the Bench Misses
==========================

The quadrant is tested inside the top's bench, at instance
``dut.u_quadrant_0``, so every mutant drawn in the quadrant must show at
the top's ports. The sign-off run of the quadrant on run 7 drew 30
mutants from all logic and 20 from control logic, and the bench caught
25 and 17. The bench now adds the following checks, each first tried
against the mutated netlist of the mutant that called for it.

==========================  ===================================================
Mutant                      Check added to the bench
==========================  ===================================================
2, 26 (same-row merge)      Conflicts run: a read that slips behind another
                            row of its bank must be shared by the next
                            operation's read of the same row, one or two
                            collectors later, in every bank and source, with
                            exact latencies and exact conflict and merge counts
17 (load write collision)   Collision run: reads that land on the write edge
                            of an ALU result or a load, in every source slot,
                            bank and lane pair, expecting 6 cycles
94 (debug read collision)   Collision run: debug reads of all 16 macros
                            against ALU and load writes of the same row
90 (last load queue entry)  Loads run: a load through the last queue entry,
                            whose lane pairs must not refuse reads of other
                            lane pairs
==========================  ===================================================

The quadrant's draw then came to 28 of 30 and 19 of 20
(``signoff run signoff/quadrant.toml --only bench,mutants``). The bench
runs took 2.8 s of simulation together, and the conflicts run grew from
2,202 to 7,492 cycles.

1. Survivors
============

Three mutants survive, and no test at the top's ports can catch them.

* Mutant 3 takes the reset from ``uniform_load_active``. The top reads
  that output only in the cycle after the quadrant accepts a uniform
  load, which needs two edges out of reset, and by then both designs
  hold the new load's flag. Only the pin itself differs after a reset.
* Mutant 28 holds ``uniform_capture`` at 1, so the quadrant reloads
  ``uniform_load_active`` and ``uniform_load_data`` every cycle. At the
  one edge whose value the top uses, both designs capture the same load.
* Mutant 97 (control) stops collector 2's ``uniform_source`` from
  loading. Mutant simulations start from all ones, so the register reads
  3'b111, and the stale uniform value it selects is overwritten by the
  macro read one edge or more later. From an all-zeros start the uniform
  run catches it at once.

A bench of the quadrant alone, driving and observing its own ports, would
see mutants 3 and 28. None exists yet.

2. Weaknesses
=============

* Mutant simulations start from all ones, which hides a register that
  never loads (mutant 97, and mutant 90 before the loads check).
* The debug-read sweep aims its AXI requests at a write edge by fixed
  offsets of 7 to 9 cycles. If the crossing latency changed, the sweep
  would miss the edge without failing. The operand sweeps check their own
  alignment through the expected latencies and counts.
* The last-queue-entry check relies on a computed write edge, with twelve
  readers spanning it.

3. Top draw
===========

The top's draw in the sign-off of top run 12b (``signoff run
signoff/regfile.toml``, all 50 mutants) came to 28 of 30 and 20 of 20.
Two mutants of the 30 drawn over all modules survived:

* Mutant 15 holds the enable of the write clock gate of one quadrant
  macro (``u_quadrant_3``, bank 2, pair 2) at 1. The macro's own write
  enable still decides every write, so the port values do not change;
  only the macro is clocked in every cycle. The macro's simulation model
  now reports an error for any clock edge that arrives with that port's
  enable low (``tb/fakeregfile_128x64.sv``), which is the clock-gating
  rule of the plan: a gate is open only in cycles that use its port.
  Scan shift opens every gate, so the scan shift check turns the rule off
  with ``+shift_clocks``.
  This was tried on a bench built by hand with the write gates of every
  macro held open: the workload and uniform runs stopped at the first
  clock edge with the message. The design passed all eleven runs from
  three seeds each with the new model. A ``signoff run
  signoff/regfile.toml --only design,bench,coverage,mutants`` with the
  new model and the one-hot uniform writeback select (top run 14's
  RTL) then caught mutant 15 in its ``axi_reset`` run, and the draw came
  to 29 of 30 and 20 of 20, with mutant 20 the one survivor.
* Mutant 20 holds ``|eligible`` at 1 in the read enable of one quadrant
  macro (``u_quadrant_2``, bank 2, pair 3). That macro then reads a row in
  every cycle, with its read clock and its read enable both on. The
  crossbar takes a macro's data only in the cycle after a granted read,
  so no port value changes, and the clock-gating rule above does not see
  it either, since enable and clock agree. With no eligible request the
  read row is the OR of no rows, which is row 0. That row holds register r2
  of warp 0 for lanes 22 and 23.

The macro model now also reports an error for a read of the row that the
macro writes at the same edge. The plan gives such a read undefined data
(section 4.1), and the bank arbitration (section 5.5), the uniform reads
(section 5.3) and the interface's table of meeting requests refuse it for
operation, debug and uniform reads alike. The refusal works per lane
pair, so a split that reads a row while another split writes other lanes
of the same lane pair is refused as well. The collision run makes such
reads at the write edge (a write of lane 0 and a read of lane 1, for
example) and passes. The mutant's idle reads of row 0 meet every write of
that row. Scan shift turns the check off with ``+shift_clocks``, as it
does the clock-gating rule.

The runs are given in the following table. The hand-built benches use
the sign-off's Verilator command on a copy of the RTL. The sign-off runs
are ``signoff run signoff/NAME.toml`` with ``--only design,bench`` or
``--only mutants``, and the four-state check is ``make check-reset-x``.

======================================  ==============  ==============================================
Run                                     Start           Result
======================================  ==============  ==============================================
Mutant 20, by hand                      Zeros, ones     7 of 11 runs stop with the error (dependent,
                                                        conflicts, loads, uniform, debug, both random)
Each quadrant macro held open, by hand  Ones            All 64 caught, each by 5 to 9 of 11 runs
Unchanged RTL, by hand                  Zeros, ones,    All 11 runs pass
                                        random 2 to 4
Unchanged RTL, core_reset, by hand      Random 1 to     No collision reported
                                        300
Top bench, sign-off                     Zeros           14 of 14 items pass
Quadrant bench, sign-off                Zeros           14 of 14 items pass
Four-state reset check                  Unknown         RESET X PASS, no error from the model
Top mutants, sign-off                   Ones            30 of 30 and 20 of 20, mutant 20 caught in the
                                                        debug run
Quadrant mutants, sign-off              Ones            28 of 30 and 19 of 20, the three survivors of
                                                        section 1
======================================  ==============  ==============================================

The check sees a needless read only where it meets a write of the same
row, so it depends on the bench writing row 0 of each macro while the
macro is idle. The first four edges come before the reset reaches the
quadrants and run from the start state, where a read and a write of the
same row are not excluded (an all-ones start leaves the oldest-collector
register at 3, for example). In the 300 random starts, 176 reads met a
write of another row in those edges and none the same row.

Gate simulation of quadrant run 19's netlists (``signoff run
signoff/quadrant.toml --only gatesim``) then failed every run from the
third random start, at time zero, on a read and a write of row 127 of
one macro. That edge comes from the start state of the netlist's clock
gates, before any reset. The check now skips time zero, and the same
gate simulation passes 22 of 22. Later edges before the reset are still
judged, and no run has failed on one. The scan shift check was not run
with the new model.
