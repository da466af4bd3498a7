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

The picture shows the routed quadrant of run 20 (`runs/README.rst`),
drawn layers M2 to M6: the four macro columns in black and the wiring in
grey and green. Its placement is in `runs/quadrant_place.png`, the
placement of run 15, whose floorplan the flow now uses, in
`runs/quadrant_place_15.png`, the placed top of run 15 in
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
netlist needs more. Two RTL changes followed freeze. The debug unit's
read rows are gathered by generate loops, because Icarus could not
elaborate the earlier loop and the four-state reset check could not run.
Sign-off's `rtl` check proves the routed quadrant equal to the new text.
The top's uniform writeback select is one-hot with an AND-OR of the four
quadrant copies, in place of a priority chain, because the worst setup
path of top runs 12b and 13 (-314.3 and -325.1 ps, quadrant 1's
`uniform_wb_mask` to `u_uniform.alu_data`) ran through every quadrant's
multiplexer across the die. A Yosys equivalence run (`equiv_make`,
`equiv_induct`) proved the new module equal to the old one, and failed
on a copy with the no-writeback default removed.

Quadrant run 17 is the first quadrant built by the present flow from
synthesis to GDS and views with a full `signoff run`, recorded in
`runs/signoff.csv` (`runs/quadrant_run_17.rst`). Its global route is
repaired before the detailed route, which ends after twenty passes with
331 violations, all in the west logic column beside the stacked supply
vias. Its ECO swaps Vt flavours alone on the routed database, 2,577
cells, so that no wire changes: setup from -162.8 ps to -89.5 ps, hold
from -7.9 ps to +0.7 ps on the route's own SPEF. Earlier ECOs that
resized and buffered had their reroutes detour nets by up to 219 um and
lose 300 ps, and the incremental global route that they ran through
had taken the wires off every net of a swapped cell. Sign-off passes 21
checks, hold among them, fails the port skew (53.9 ps against
47.15 ps) and leaves routing, DRC, LVS (30 shorts), slack (-89.5 ps)
and electrical (291 slew misses at SS) open. The scan shift simulation
passes on its final netlist.

Quadrant run 18 (`runs/quadrant_run_18.rst`) built the same quadrant
again with `make gds-quadrant` from an empty build folder in 3 h
15 min, with every figure equal to run 17's, and its `signoff run`
read SIGNOFF OPEN, every miss on a pending row.

Top run 10 (`runs/regfile_run_10.rst`) is the first top built on
quadrant run 17 and carried to GDS, with a full `signoff run` recorded
in `runs/signoff.csv`. It was placed and routed with the abstract of
quadrant run 17's routed block, before the ECO, and the sign-off's
`macros` check fails on the two implant layers that the ECO's RVT cells
added, so the top must be rebuilt on the final views. Its detailed
route is capped at eight passes (64 violations), because the router's
first pass over stubborn tiles takes some 46 GB of the machine's 47 with
six threads. Sign-off reads -115.1 ps of setup at SS, -104.9 ps of hold
at FF, 6 shorts and a port skew of 113.3 ps. The flat bench passes on
both final netlists with an operand latency of 5 cycles. The worst hold misses and slews lie on registers in
the channels, whose clock crosses a quadrant where the top has one M6
track in three and detours there. Moving those registers into the spine
(run 11) grew the global route by 284,000 um and was not adopted. The
tree stage now gives each channel a clock branch of its own along the
north strip (top run 12), and the abstract leaves out the implant
layers, whose change made run 10's `macros` check fail.

Top run 12 (`runs/regfile_run_12.rst`) was placed on early views of
quadrant run 18's globally routed database, to run beside the
quadrant's detailed route. Those views put the quadrant's internal
clock latency 88 to 109 ps short of the final views, and its global
route stopped in legalization. Run 12b, on quadrant run 18's final
views, is the first top carried to GDS and signed off on the abstract
it was placed with, and its `macros` check passes. Its sign-off reads
-314.3 ps of setup at SS (quadrant 1's uniform writeback to the
`u_uniform` registers in the west channel), -117.1 ps of hold at FF
(the ports into quadrant 0, whose clock branch is mostly wire and comes
late at the fast corner), a port skew of 81.9 ps, 129 router violations
after eight passes and 13 shorts. The deck's 1,610 M4.W.3 markers lie
on the M4 landing of the quadrants' vias to the macros' supply rails.
Flat timing on the final netlists of top run 12b and quadrant run 18
reads -308.2 ps of setup at SS and -82.8 ps of hold at FF, and the
shift mode's setup is met. The scan shift simulation passes on both
levels' final netlists, with register outputs delayed in its cell
models, and the flat bench passes with an operand latency of 5 cycles.

The flow has moved on from run 12b. The top's clock
branches to the quadrants now have a repeater every 20 um and up to 40
delay stages. Top run 13 (`runs/regfile_run_13.rst`) took run 12b's
placement with this change, stage by stage outside `make`, and a
partial sign-off without the deck DRC read -325.1 ps of setup with
359 endpoints missed (run 12b: 565), -47.5 ps of hold at FF, a port
skew of 58.0 ps, 8 router
violations, 2 LVS shorts and a VDD drop of 2.00%, at the limit.
Top run 14 (`runs/regfile_run_14.rst`) has the one-hot uniform
writeback select and holds its 43 registers between the uniform macro
columns. It placed at +4.9 ps with no negative total (run 12b: -46.8
ps) and read -113.1 ps after the tree, with no `u_uniform` register
among the misses. Its global route was stopped as not
converging in its 49th round of overflow removal (runs 12b and 13
needed 24 and 27). After ten rounds it overflows by 396 against run
13's 313, the extra on M6 over quadrant 2, so the change is not yet
judged.

Quadrant run 19 (`runs/quadrant_run_19.rst`) cuts the M3 landings of
the supply stacks to track width in the global route, which then has
no overflow. Its detailed route ended with 12 violations after twenty
passes (run 18: 331), all in one spot of the west column. `make` then
carried it through the ECO of Vt swaps, GDS and views, and its
`signoff run`, recorded in `runs/signoff.csv`, failed only on a pending
row that no longer had a miss (the deck found no violation) and left
routing (12 violations), LVS (6 shorts), slack (-128.1 ps setup at SS,
-8.7 ps hold at FF), port skew (79.2 ps) and slew (167 pins) open. A
reroute of the 97 nets around the 12 markers ended with 69 and was left
out of the flow.
The flow's power stage now redraws the macro rails' VIA45 landing 72 nm
tall, which on run 19's GDS removes the deck's M4.W.3 markers that the
top's sign-off reports, so `make` rebuilds the quadrant from its power
stage.
Quadrant run 20 (`runs/quadrant_run_20.rst`), built so by `make`,
ended its detailed route with no violation after seventeen passes, and
its `signoff run` finds no routing, DRC or LVS error. Setup (-118.3 ps
at SS), hold (-10.7 ps at FF), port skew (79.6 ps) and slew (241 pins)
stay open.

Top run 15 (`runs/regfile_run_15.rst`) keeps the one-hot select and
drops the held writeback registers, which placements on quadrant run
18's views showed to cost 39 ps after the tree and 24 of overflow.
`make` built it on quadrant run 19's views: +3.2 ps after placement and
-102.4 ps after the tree. Against run 13, quadrant 3's writeback copy,
`debug_wdata` and some synthesized logic add about 45 nets across the
west half of quadrant 2, where the top owns one M6 track in three.
Its global route was stopped as not converging in its 49th round, like
run 14's, so the top's signed-off figures are still those of run 12b.

The targets and the figures measured so far are given below. Each figure
names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, quadrant | 1.06 GHz, WNS >= 0 | -118.3 ps signed off after the ECO of Vt swaps (879 of 12,756 endpoints, run 20); -89.5 ps in run 17 | `signoff run`, `runs/quadrant_run_20.rst`, runs 17 and 20 |
| Core clock at SS, top | 1.06 GHz, WNS >= 0 | -314.3 ps signed off (565 of 11,023 endpoints); flat -308.2 ps | `signoff run`, `make flat-timing`, `runs/regfile_run_12.rst`, top run 12b |
| Hold at FF | no violation | quadrant -10.7 ps signed off (run 20, 8 endpoints, most of them scan inputs), +2.2 ps in run 17; top -117.1 ps signed off (run 12b, the ports into quadrant 0); flat -82.8 ps in func and -81.6 ps in shift mode (top run 12b, quadrant run 18) | `signoff run`, `make flat-timing`, quadrant run 17, top run 12b |
| Routing | clean on M1 to M6, every third M6 track free | quadrant: no router violation, signed off (run 20; run 19: 12); top: global route without overflow, 129 violations after a route capped at eight passes, signed off (run 12b) | `signoff run`, `runs/quadrant_run_20.rst`, `runs/regfile_run_12.rst` |
| Clock skew at the quadrant ports | at most 47 ps | 79.6 ps at SS signed off (run 20, 24 of 4,878 port registers); 53.9 ps in run 17, 39.6 ps in run 10 | `signoff run`, quadrant runs 10, 17 and 20 |
| AXI clock | 530 MHz, divided | constrained as a generated clock on the gate | `constraints/` |
| Uncertainty | 28 ps setup, 8 ps hold | in every SDC | `constraints/` |
| SLVT share | at most 25% of cells | quadrant 6.06%, top 4.36%, flat 5.71% on final databases | `make check-vt`, quadrant run 18, top run 12b |
| Starting utilization | 53% | quadrant 52.8% at the floorplan | `doc/plan.rst` section 9.5 |
| Channels | at most 12 um | 12.000 um | `make check-floorplan-top` |
| Static drop, quadrant share | 1.0% per rail | 0.58% worst rail signed off | `signoff run`, run 19 |
| Static drop, top share | 2.0% per rail | 1.76% VDD, 1.33% VSS signed off | `signoff run`, top run 12b |
| Operand latency | at most 7 cycles | 5 cycles on RTL, and on the final netlists of both levels | bench `+test=workload`, `make flat-bench`, top run 12b and quadrant run 18 |
| Dispatch rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Dispatch rate, merged reads | reported | 75.19% (three collectors) | bench `+test=workload` |
| Quadrant power, workload at TT | reported | 108.9 mW | `signoff run`, run 19 |
| Block power, workload at TT | reported | 470.0 mW (each quadrant with its own run's figure) | `signoff run`, top run 12b |
| Quadrant cells | about 26,000 | 35,413 synthesized | `make synth-quadrant`, runs 10 and 17 |
| Top cells | about 16,000 | 27,196 synthesized | `make synth-regfile` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants, quadrant draw | 85% and 70% | 28 of 30, 19 of 20 | `signoff run`, runs 10 and 17 |
| Mutants, top draw | 85% and 70% | 30 of 30, 20 of 20 (top run 14's RTL with the macro model's read collision rule; 28 of 30 on run 12b's) | `signoff run signoff/regfile.toml --only mutants` |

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
| `make views-early` | Early views of the quadrant's globally routed database, for a top placed with `TOP_PLACE_VIEWS=early` |
| `make place-regfile`, `make cts-regfile`, `make route-regfile`, `make final-regfile` | The top through the same stages, with the quadrant's final views and GDS |
| `make check-floorplan` | Floorplan and scan rules on the placed quadrant |
| `make checks` | Scan shift simulation, four-state reset simulation, Vt mix and the top's floorplan figures |
| `make flat-timing`, `make flat-bench` | Timing across both levels with each quadrant's SPEF at its instance path, and the bench on the flat netlist |
| `make signoff` | Every level to GDS, then `signoff run` at both levels and all the checks above |

`make test-checks` shows each of the project's own checks failing on a
damaged input kept in `tests/cases/`.

`build/` may be a link to a cache folder. Every stage rebuilds when the
content of its inputs changes.
