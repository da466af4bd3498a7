# Warp-Split Register File

The register file of one GPU shader sub-partition, in ASAP7 at 1.06 GHz.
It accepts one decoded operation per cycle for a warp of 32 lanes that may
be split into lane subsets, checks each split against a per-lane
scoreboard, reads up to three source operands from banked SRAM through
collector units and an operand crossbar, and delivers them to the lanes.
ALU and load results are written back per lane, and an AXI4-Lite port
gives debug access to every register and to the bank-conflict and merge
counters.

The block has two levels: the top `regfile` (issue stage, scoreboard,
uniform registers, collector allocation and release, load credits, AXI
slave) and four instances of the hardened partition `quadrant` (eight
lanes each, with 16 bank macros, three collector units and the
crossbar). It holds 68 `fakeregfile_128x64` macros in all.

![Routed quadrant](runs/quadrant_route.png)

The picture shows the routed quadrant of run 10 (`runs/README.rst`),
drawn layers M2 to M6: the four macro columns in black and the wiring in
grey and green. Its placement is in `runs/quadrant_place.png`, the
placement of run 15, whose floorplan the flow now uses, in
`runs/quadrant_place_15.png`, the placed top in
`runs/regfile_5_place.png` and the top's first routed GDS, with the
quadrant merged, in `runs/regfile_route.png`.

## Status

The design is **not signed off**. No level has passed `signoff run`, and
the open items stand in `signoff/pending`.

RTL freeze was declared at commit `12b4892`. From then on an RTL change
needs a reason from a report, a review or a failing test, and CI runs
coverage. The outline is fixed with it: the die is 436.560 x 218.280 um,
twice as wide as tall with the lane edge on the south, and each quadrant
is 89.856 x 207.360 um. Both floorplans take these figures and stop if a
netlist needs more. One RTL change followed freeze: the debug unit's
read rows are gathered by generate loops, because Icarus could not
elaborate the earlier loop and the four-state reset check could not run.
Sign-off's `rtl` check proves the routed quadrant equal to the new text.

The quadrant of run 10 went through every stage, its ECO included, to
GDS and views, and a full `signoff run` of it is recorded in
`runs/signoff.csv`. Sign-off passes 21 checks, the port skew among them,
and leaves routing, DRC, LVS, slack and electrical open, all tied to its
detailed route, which was stopped after three passes. Floorplan trials on
the same netlist (`runs/quadrant_floorplan.rst`) led to the floorplan
that the flow now uses: each lane pair's macros in a block of two columns
and two tiers, sparser supply stacks and a lower placement density. The
three-pass limit turned out to be the main cause of the unconverged
routes: the router's second and third passes share one ripup mode, and
the count drops from the fourth pass on. Run 16, the present flow, fell
from 42,398 violations after its first pass to 227 after its sixteenth
(`runs/quadrant_run_16.rst`). The route now ends after twenty passes,
and run 16's ended with 198. Timed on its own SPEF, run 16's routed
quadrant misses setup by 515.4 ps and hold by 30.1 ps, after -13.4 ps
after the tree and -399.6 ps on the global route: routing detours cost
the quadrant some 400 ps, as they cost the top. Every ECO up to run 16
had extracted in the session that repaired, which left the slow corner
on pin loads and read the routed quadrant as meeting setup (+41.7 ps
for run 16, +26.8 ps for run 10, which sign-off put at -583 ps). The ECO
and finish stages now read the SPEF for each corner. Repaired on the
router's estimate, run 16's global route reached -20.0 ps of setup, so
the route stage now repairs before the detailed route, in a global route
stage of its own. Run 17, the first route with that repair, read
-162.8 ps of setup and -7.9 ps of hold on its SPEF, with 331 router
violations after twenty passes, nearly all beside the stacked supply
vias in the west logic column (`runs/quadrant_run_17.rst`). Its ECO
reached -4.2 ps on its own estimate, and its incremental reroute
stopped on a pin without access point (DRT-1231). The ECO now also
reroutes the nets of the changed cells' neighbours, and run 17's second
reroute passed that point and fell to 294 violations after seventeen
passes. Its end, the finish stage and the views had not come when this
status was written.

The top of run 5 (views of quadrant run 10's clock tree) has a full
`signoff run`, recorded in `runs/signoff.csv`
(`runs/regfile_run_05.rst` section 7). Thirteen checks pass outright,
and equivalence, gate-level simulation, crossings, grid, power,
structure, static drop (1.77% VDD, 1.33% VSS against the top's 2.0%)
and parasitics pass their items. Routing (5,600 violations after two
capped passes), DRC, LVS, slack (-514 ps setup at SS, -117 ps hold at
FF), clocks, electrical and levels stay open. The GDS lacked the
router's patches, because the finish stage wrote its DEF after
extraction; it now writes it first. Runs 6 and 7 (`runs/regfile_run_06.rst`)
traced the top's loss of some 600 ps from the clock tree to the global
route to long boundary nets that detour around a full north strip, and
to quadrant clock branches made mostly of wire. Runs 8 and 8b
(`runs/regfile_run_08.rst`), the first against a routed quadrant's
final views (run 10's), showed that a wider north strip made the global
route worse (-1,450.6 ps against -809.9 ps) and that a repeater every
40 um on each quadrant branch keeps the quadrant clock pins within 35 ps
of their aim on the route. The repeaters stay in the flow, and the strip
split is even again. Runs 9 and 9b (`runs/regfile_run_09.rst`) placed
the top without the routability mode: its own registers then met setup
at placement and after the tree, but the global route took 74,600 um
more wire and lost 550 ps, so the mode stays. Run 10
(`runs/regfile_run_10.rst`), on views of quadrant run 17's routed
block, ended its global route stage at -147.7 ps of setup and -140.5 ps
of hold, with the load writeback and the event counters as its worst
paths. Flat timing across both
levels ran in both modes on the final netlists of top run 5 and quadrant
run 10: -834.5 ps of setup at SS in the functional mode, hold -58.1 ps
at FF in both modes, and the shift mode's setup met. The flat bench
passed on the same final netlists with an operand latency of 5 cycles.
The scan shift simulation passes on both levels' final netlists.

The targets and the figures measured so far are given below. Each figure
names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, quadrant | 1.06 GHz, WNS >= 0 | +0.5 ps after the clock tree, estimated wires; -583.4 ps signed off on the unconverged route (run 10); -515.4 ps on run 16's route and -162.8 ps on run 17's, read from their SPEF, not signed off | `runs/quadrant_route.rst`, `runs/quadrant_run_16.rst`, `runs/quadrant_run_17.rst`, runs 10, 16 and 17 |
| Core clock at SS, top | 1.06 GHz, WNS >= 0 | -24.0 ps after the clock tree, estimated wires; -514 ps signed off after two routing passes; flat -834.5 ps | `signoff run`, `runs/regfile_run_05.rst`, run 5 |
| Hold at FF | no violation | quadrant +9.6 ps after the tree, -23.4 ps signed off, -7.9 ps on run 17's route (SPEF); top +9.6 ps after its tree, -117 ps signed off; flat -58.1 ps in both modes | quadrant runs 10 and 17, top run 5 |
| Routing | clean on M1 to M6, every third M6 track free | quadrant: 60,968 violations signed off after a three-pass route (run 10); the present flow 233 global overflow and 198 router violations after twenty passes (run 16), 331 (run 17), not signed off; top: global route without overflow, 5,600 violations signed off after two passes | `runs/quadrant_run_16.rst`, `signoff run`, top run 5 |
| Clock skew at the quadrant ports | at most 47 ps | 39.6 ps on the routed quadrant | `signoff run`, run 10 |
| AXI clock | 530 MHz, divided | constrained as a generated clock on the gate | `constraints/` |
| Uncertainty | 28 ps setup, 8 ps hold | in every SDC | `constraints/` |
| SLVT share | at most 25% of cells | quadrant 0.23%, top 1.68%, flat 0.54% on final databases | `make check-vt`, quadrant run 10, top run 5 |
| Starting utilization | 53% | quadrant 52.8% at the floorplan | `doc/plan.rst` section 9.5 |
| Channels | at most 12 um | 12.000 um | `make check-floorplan-top` |
| Static drop, quadrant share | 1.0% per rail | 0.41% signed off (run 10); 0.58% with the new grid (run 15, `--only power,ir`) | `signoff run`, `runs/quadrant_floorplan.rst` |
| Static drop, top share | 2.0% per rail | 1.77% VDD, 1.33% VSS signed off | `signoff run --only structure,ir`, top run 5 |
| Operand latency | at most 7 cycles | 5 cycles on RTL, and on the final netlists of both levels | bench `+test=workload`, `make flat-bench`, top run 5 and quadrant run 10 |
| Dispatch rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Dispatch rate, merged reads | reported | 75.19% (three collectors) | bench `+test=workload` |
| Quadrant power, workload at TT | reported | 109.1 mW, of which 87.0 mW macros | `signoff run`, run 10 |
| Block power, workload at TT | reported | 470.8 mW, of which 452.2 mW macros (each quadrant with its own run's figure) | `signoff run`, top run 5 |
| Quadrant cells | about 26,000 | 35,413 synthesized | `make synth-quadrant`, run 10 |
| Top cells | about 16,000 | 27,196 synthesized | `make synth-regfile` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants, quadrant draw | 85% and 70% | 28 of 30, 19 of 20 | `signoff run`, run 10 |
| Mutants, top draw | 85% and 70% | 28 of 30, 20 of 20 | `signoff run signoff/regfile.toml --only mutants` |

Random seeds 1 to 300 of the bench's random run pass. The macro power of
3.5 mW each and every figure that rests on the macros' typical-only
Liberty view are estimates. Three quadrant mutants cannot be seen from
the top's ports (`runs/bench_mutants.rst`). `make lint` passes with its
unused-signal waivers in `scripts/lint_waivers.vlt` (the unread scan
inputs, the byte-address bits and the unread bits of the destination
specifiers), each with its reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface and register map (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind wrappers |
| `model/` | Reference model used by the testbench |
| `tb/` | Self-checking top-level testbench, the SRAM macro model, and the scan shift and four-state reset benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages, and the make files of the checks |
| `designs/`, `signoff/` | Sign-off configuration of each level, with the locked limits |
| `scripts/` | Floorplan, scan, Vt and flat timing checks, GDS streaming, layout picture |
| `tests/cases/` | Damaged inputs on which each of the project's checks is seen to fail |
| `runs/` | Run table and records |

## Tools

The project needs the tools installed on the ASAP7 machine image:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`,
which is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through `signoff` at both levels,
places the quadrant through global placement (stopping on an
unconstrained endpoint, a constraint that matches nothing or an
unconnected supply pin), runs `signoff run --early` on both levels and
checks the floorplan and scan rules. Other targets:

| Target | Result |
|---|---|
| `make synth-quadrant`, `make synth-regfile` | Synthesized netlists in `build/<level>/synth.v` |
| `make place-quadrant` | Quadrant through detailed placement, with reports and picture |
| `make cts-quadrant`, `make route-quadrant` | Quadrant clock tree, then global and detailed routing |
| `make eco-quadrant`, `make finish-quadrant`, `make gds-quadrant` | Timing ECO on the routed database, filler, final database, netlist, SPEF and GDS |
| `make views-quadrant` | The quadrant's abstract and its SS, TT and FF timing views, one corner a session |
| `make place-regfile`, `make cts-regfile`, `make route-regfile`, `make final-regfile` | The top through the same stages, with the quadrant's views and GDS |
| `make check-floorplan` | Floorplan and scan rules on the placed quadrant |
| `make checks` | Scan shift simulation, four-state reset simulation, Vt mix and the top's floorplan figures |
| `make flat-timing`, `make flat-bench` | Timing across both levels with each quadrant's SPEF at its instance path, and the bench on the flat netlist |
| `make signoff` | Every level to GDS, then `signoff run` at both levels and all the checks above |

`make test-checks` shows each of the project's own checks failing on a
damaged input kept in `tests/cases/`.

`build/` may be a link to a cache folder. Every stage rebuilds when the
content of its inputs changes.
