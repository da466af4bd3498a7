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
grey and green. Its placement is in `runs/quadrant_place.png`, the placed
top of run 17 in `runs/regfile_5_place.png`, and the top's routed GDS of
run 18, with the quadrant merged, in `runs/regfile_route.png`.

## Status

The design is **not signed off**. No level has passed `signoff run`, and
the open items stand in `signoff/pending`. The runs and their records are
listed in `runs/README.rst`.

RTL freeze was declared at commit `12b4892`. From then on an RTL change
needs a reason from a report, a review or a failing test, and CI runs
coverage. The outline is fixed with it: the die is 436.560 x 218.280 um,
twice as wide as tall with the lane edge on the south, and each quadrant
is 89.856 x 207.360 um. Both floorplans take these figures and stop if a
netlist needs more. Two RTL changes followed freeze. The debug unit's
read rows are gathered by generate loops, because Icarus could not
elaborate the earlier loop and the four-state reset check could not run.
The top's uniform writeback select is one-hot with an AND-OR of the four
quadrant copies, in place of a priority chain, because the worst setup
path of top runs 12b and 13 (-314.3 and -325.1 ps) ran through every
quadrant's multiplexer across the die. A Yosys equivalence run proved
the new module equal to the old one.

Quadrant run 20 (`runs/quadrant_run_20.rst`) is built by `make` from
synthesis to GDS and views, and a rebuild on a new machine repeated it
stage for stage. Its `signoff run` reads SIGNOFF OPEN. It finds no
routing, DRC or LVS error, and the outline meets its goals. Setup
(-118.3 ps at SS, -43.3 ps at FF), hold (-10.7 ps at FF on eight
endpoints, in both modes), port skew (79.6 ps) and slew (241 pins) stay
open. An ECO of Vt swaps alone is the flow's last stage, because ECOs
that add cells either detoured rerouted nets (run 17) or did not route
clean (run 20).

Top run 18 (`runs/regfile_run_18.rst`) is run 17, built by `make` from
synthesis on the rebuilt quadrant, with the hold ECO stage that now
follows the detailed route. The ECO repairs hold on the routed database
in four passes of one mode and one corner each, as sign-off times them,
and routes the changed nets. Sign-off reads hold met at SS and TT in
both modes and -6.8 ps at FF on 13 endpoints, where run 17 read -72.0
ps at FF and -43.8 ps at SS. Setup at SS reads -309.2 ps, on the uniform
load data of the farthest quadrant, and 604 endpoints miss, against 537
before the ECO. The route leaves 94 router violations with 9 LVS shorts,
most of them in the south strip below quadrant 2. Port skew (196.7 ps),
clock pin slew at 19 pins, slew at 67 pins and a VDD drop of 2.19%
against the top's share of 2.0% stay open. Flat timing on the two final
netlists reads -410.9 ps of setup and -7.1 ps of hold at SS, and -10.7
ps of hold at FF. The scan shift simulation and the flat bench pass on
run 18's and quadrant run 20's final netlists, the bench with an
operand latency of 5 cycles.

Top run 19 (`runs/regfile_run_19.rst`) is run 18 with two stages
after the hold ECO. The route repair (`make repair-regfile`) routes the
nets at the router's violations again, in rounds, and took run 18's 94
violations to 3. Those three were shorts to VDD from four cells under a
supply via stack in the south strip. The pin access stage (`make
access-regfile`) moved them clear of the stack and routed their nets
again, and the route ends with no violation. Its `signoff run` reads
SIGNOFF OPEN, with 25 checks passed and none failed. It finds no routing,
DRC or LVS error on the top, where run 18 had 94 router violations, 9
LVS shorts and 2 DRC markers. The spacing check `make check-spacing`,
which measures every gap under the kit's 18 nm on M1 to M3 over the
whole GDS, finds none in either level's GDS, where run 18's top GDS had
3 on M2 and 4 on M3. Timing, skew, slew and drop read as in run 18:
setup -308.6 ps at SS, hold -6.6 ps at FF on 11 endpoints, port skew
196.6 ps, slew at 67 pins and a VDD drop of 2.19%.

The targets and the figures measured so far are given below. Each figure
names the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, quadrant | 1.06 GHz, WNS >= 0 | -118.3 ps signed off after the ECO of Vt swaps (879 of 12,756 endpoints, run 20); -89.5 ps in run 17 | `signoff run`, `runs/quadrant_run_20.rst`, runs 17 and 20 |
| Core clock at SS, top | 1.06 GHz, WNS >= 0 | -308.6 ps signed off (run 19, 649 of 11,023 endpoints, quadrant 0's uniform load data into the load queue), -309.2 ps in run 18, -307.5 ps before the hold ECO (run 17); flat -410.8 ps (top run 19, quadrant run 20) | `signoff run`, `make flat-timing`, `runs/regfile_run_18.rst`, top runs 18 and 19 |
| Hold at FF, and at SS | no violation | quadrant -10.7 ps at FF signed off in both modes (run 20, 8 endpoints, most of them scan inputs), met at SS; top -6.6 ps at FF in both modes (run 19, 11 endpoints in the scoreboard; run 18: -6.8 ps), met at SS and TT, where run 17 read -72.0 ps at FF and -43.8 ps at SS; flat -10.7 ps at FF in both modes, and -7.4 ps (functional) and -6.5 ps (shift) at SS (top run 19, quadrant run 20) | `signoff run`, `make flat-timing`, quadrant run 20, top runs 18 and 19 |
| Routing | clean on M1 to M6, every third M6 track free | quadrant: no router violation, signed off (run 20; run 19: 12); top: global route without overflow after 25 rounds, no router violation after the route repair and pin access stages, signed off (run 19; run 18: 94 after the hold ECO's route) | `signoff run`, `runs/quadrant_run_20.rst`, `runs/regfile_run_19.rst` |
| Clock skew at the port registers | at most 47 ps | quadrant 79.6 ps at SS signed off (run 20, 24 of 4,878 port registers), 53.9 ps in run 17; top 196.6 ps (run 19, 119 of 426), 196.7 ps in run 18 | `signoff run`, quadrant runs 17 and 20, top runs 18 and 19 |
| AXI clock | 530 MHz, divided | constrained as a generated clock on the gate | `constraints/` |
| Uncertainty | 28 ps setup, 8 ps hold | in every SDC | `constraints/` |
| SLVT share | at most 25% of cells | quadrant 5.02%, top 5.27%, flat 5.07% on final databases | `make check-vt`, quadrant run 20, top run 18 |
| Starting utilization | 53% | quadrant 52.8% at the floorplan | `doc/plan.rst` section 9.5 |
| Channels | at most 12 um | 12.000 um | `make check-floorplan-top` |
| Static drop, quadrant share | 1.0% per rail | 0.58% worst rail signed off | `signoff run`, run 20 |
| Static drop, top share | 2.0% per rail | 2.19% VDD (over) signed off, VSS met | `signoff run`, top runs 18 and 19 |
| Operand latency | at most 7 cycles | 5 cycles on RTL, and on the final netlists of both levels | bench `+test=workload`, `make flat-bench`, top run 18 and quadrant run 20 |
| Dispatch rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Dispatch rate, merged reads | reported | 75.19% (three collectors) | bench `+test=workload` |
| Quadrant power, workload at TT | reported | 108.9 mW | `signoff run`, run 20 |
| Block power, workload at TT | reported | 470.9 mW (each quadrant with its own run's figure) | `signoff run`, top runs 18 and 19 |
| Quadrant cells | about 26,000 | 35,413 synthesized | `make synth-quadrant`, runs 10 and 17 |
| Top cells | about 16,000 | 27,916 synthesized | `make synth-regfile`, top runs 16 and 17 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants, quadrant draw | 85% and 70% | 28 of 30, 19 of 20 | `signoff run`, runs 10 and 17 |
| Mutants, top draw | 85% and 70% | 30 of 30, 20 of 20 (one control mutant equivalent) | `signoff run`, top run 16 |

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
| `doc/` | Specification (`plan.rst`), interface and register map (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) |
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
checks the floorplan and scan rules, and shows the metal spacing check
failing on its damaged layout. Other targets:

| Target | Result |
|---|---|
| `make synth-quadrant`, `make synth-regfile` | Synthesized netlists in `build/<level>/synth.v` |
| `make place-quadrant` | Quadrant through detailed placement, with reports and picture |
| `make cts-quadrant`, `make route-quadrant` | Quadrant clock tree, then global and detailed routing |
| `make eco-quadrant`, `make finish-quadrant`, `make gds-quadrant` | Timing ECO on the routed database, filler, final database, netlist, SPEF and GDS |
| `make views-quadrant` | The quadrant's abstract and its SS, TT and FF timing views, one corner a session |
| `make views-early` | Early views of the quadrant's globally routed database, for a top placed with `TOP_PLACE_VIEWS=early` |
| `make place-regfile`, `make cts-regfile`, `make route-regfile`, `make eco-regfile`, `make repair-regfile`, `make access-regfile`, `make final-regfile` | The top through the same stages, with the quadrant's final views and GDS; its ECO repairs hold on the routed database, one mode and one corner a pass, the route repair routes again, in rounds, the nets at the router's remaining violations, and the pin access stage moves cells whose nets stay shorted to a supply clear of its via stack |
| `make check-floorplan` | Floorplan and scan rules on the placed quadrant |
| `make checks` | Scan shift simulation, four-state reset simulation, Vt mix, the top's floorplan figures, and the metal spacing of both levels' GDS (`make check-spacing`) |
| `make flat-timing`, `make flat-bench` | Timing across both levels with each quadrant's SPEF at its instance path, and the bench on the flat netlist |
| `make signoff` | Every level to GDS, then `signoff run` at both levels and all the checks above |
| `make views-regfile`, `make handoff` | The top's abstract and timing views, then the views, netlists, parasitics, GDS, SDCs, pin order, port budgets and macro power of both levels in `build/handoff/<level>/`, as described in `doc/integration.rst` |

`make test-checks` shows each of the project's own checks failing on a
damaged input kept in `tests/cases/`.

`make check-spacing` stands in for the sign-off command where its DRC
deck cannot serve the design. That deck tests the least spacing of M1,
M2 and M3 (18 nm) only between edges longer than 36 nm, and its wider
spacings for shorter edges leave out a gap between a short edge and a
long one. On a die as large as the top it also runs on a fifth of the
10 um windows. The check measures every gap under 18 nm on M1 to M3,
at edges of any length, over the whole GDS of each level, and fails on
any. The item stays open in `signoff/pending` for as long as the deck
leaves these gaps out.

`build/` may be a link to a cache folder. Every stage rebuilds when the
content of its inputs changes.
