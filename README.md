# Prefetch coordinator

`prefetch_coordinator` is the prefetch coordinator of one system-cache slice of a server processor. Each cycle it takes
one access record from the slice's tag pipeline, trains a stride, a stream, a spatial and a temporal engine on demand
records, ranks their candidates by measured usefulness and confidence, drops duplicates and recently issued lines, and
issues at most one prefetch request per cycle to the miss queue, throttled by demand-queue occupancy and memory
backpressure. It is one flat ASAP7 block at 900 MHz with 18 SRAM macros, taken from SystemVerilog through
OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

<img src="runs/route_13.png" width="300" alt="routed block: SRAM macros in grey, cells coloured by unit, north-east keep-out in red">

The picture is the routed block of run route-13, whose placement is route-10's: history and index macros in the east band with
the temporal logic (red) in their channels, stride banks north-west, spatial banks south-west, shadow-tag macros
beside the arbiter (blue), and the north-east keep-out in red. Stacked macros stand 1 um apart.

## Status

Route-13 (flow of 7a7c49a) routes the clock trees above their leaves on M6 and M7, and meets every target of the
block. Its sign-off, signoff-11 (`signoff run --record` with route-13's views in `release/`), ended in **SIGNOFF
PASS** in function and scan shift at SS, TT and FF, with `signoff/pending` empty, and the project's own checks pass
on that layout: floorplan and scan, the clock report (insertion 326.8 ps at SS against 350, skew 52.6 ps against
80), hold-buffer area, Vt mix, cells in the temporal channels, scan shift through every chain, the four-state reset
simulation, the view check, and every bad-input case (runs/route12.rst). Signoff-10, inside route-13's own
`make signoff`, failed only `rebuilt`, because the committed views were still route-10's then. Signoff-12, one
`make signoff` of f32f793 on route-13's build (no flow stage ran again), ended in **SIGNOFF PASS** with 30 checks
passed, `rebuilt` and `record` among them, and every own check passing.

Release 1.0 is run release-1 (`make release` on a clean clone of 42ab19d), route-10's layout, which missed the
insertion limit at 353.2 ps. The views in `release/` are now route-13's; no `make release` of route-13's flow has been
run yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 1.111 ns, met at SS, TT, FF | +20.9 ps at SS, +176.3 ps at TT, +232.3 ps at FF, extracted | signoff-10, signoff-11 |
| hold | met at SS, TT, FF | +33.6 ps at SS, +17.7 ps at TT, +2.3 ps at FF; both modes | signoff-10, signoff-11 |
| scan shift setup | met | +5,505.4 ps at SS, +5,615.3 ps at TT, +5,671.3 ps at FF | signoff-10, signoff-11 |
| issue rate, sustained workload | 100 per 100 cycles | 100 | signoff-10, signoff-11 (`+test=workload`) |
| latency without contention | at most 9 cycles | 8 | signoff-10, signoff-11 (`+test=latency`) |
| clock skew | at most 80 ps | 52.6 ps at SS, 43.7 ps at FF, macro pins with their insertion | route-13 (own checks) |
| insertion delay | at most 350 ps | 326.8 ps at SS, 227.5 ps at FF | route-13 (own checks) |
| clock slew at sinks | at most 60 ps | 27.4 ps | signoff-10, signoff-11 |
| hold buffers | under 10% of cell area | 5.03% (5,896 cells) | route-13 (own checks) |
| starting utilization | 52% | 52.0% (core 217.57 x 261.09 um) | route-10 |
| cells | about 50,000 | 55,641 at synthesis, 51,600 after placement repair, 59,238 placed in the final layout | signoff-10, route-10 |
| SLVT share | at most 25% of cells | 3.34% | route-13 (own checks) |
| static IR drop | 2% per rail | VDD 1.00% (7.03 mV), VSS 0.91% (6.38 mV) | signoff-10, signoff-11 |
| DRC | no class beyond a stock block's | 0 in the deck's 258 rules; 0 router markers | signoff-10, route-13 |
| LVS | clean | clean | signoff-10, signoff-11 |
| line and branch coverage | 90% | 99.8% and 99.7% | signoff-10, signoff-11 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivors are mutant 23, proved equal (bench-3), and mutant 106, proved equivalent at the temporal engine's outputs and through the arbiter (proof-106-2) | bench-4, signoff-10 |
| power, workload | | 99.5 mW at TT | signoff-10, signoff-11 |

Figures on the SRAMs rest on the kit's typical-only fakeram views, so they are estimates.

## Open items

| item | state |
|---|---|
| clock insertion | met on route-13: 326.8 ps at SS (runs/route12.rst). Four attempts before it missed: route-8 364.0 ps, route-9 and route-10 353.2 ps, route-11 358.5 ps with a buffer at the pin, route-12 stopped (a doubled width on the tree above the leaves, which the width tables refuse: 390 rect-only router markers). The cause was the port's 167 um net on M5 to the root and the slow edge it gave the root buffer |
| hold margin at FF | +2.3 ps at FF (signoff-10, signoff-11): met, with little margin. The hold-buffer stage mends what stays under 0 ps after the threshold swaps, and did so on route-11 (eco-trial-2); it adds no margin where the swaps reach 0 |
| scan inputs' hold in the views | in the view check of route-13's hand-off views, `scan_en` and `scan_in` have -1.83 ps of hold at FF under the hand-off constraints' budget, flat and model alike (route-10's views: +13.40 ps). Sign-off's hold is met (+2.3 ps). The integration notes state the arrival that the level above must keep; the budget itself was not changed |
| hold-buffer stage's check | its check step was seen to fail once by hand on route-11's unbuffered database. In `make own-checks`, `eco-buffer-bad` (an endpoint the database does not hold) and `eco-buffer-moved-bad` (a tap cell left SUGGESTED, which legalization moves) each stop the apply step with their own error on route-13. The cell-count rule has never been seen to fail. Its case, `eco-buffer-count-bad`, stops on RSZ-3017 before the rule, because no input is known that makes insert_buffer add other than one cell. It is a listed miss, which every `make signoff` runs and reports without letting it decide the run |
| hold repair time at global route | route-8's routing stage spent 57 minutes in hold repair on the old machine; a tree-stage hold margin of 15 ps cut it to 8 minutes but doubled the hold buffers (hold-trial-1) and was not taken |
| CI time | met: 7 min 40 s in ci-18 on d93bc8d, beside signoff-12; 6 min 57 s in ci-17 on ae07c90; 15 min 41 s in ci-15 on the old machine |
| duplicated code | the stride, spatial and temporal engines repeat their table logic, which stays while the RTL is frozen; the five behavioural SRAM models share their body, and the proof's arbiter product repeats the arbiter's ports, which a two-copy product needs |

Mutant 106 is not caught by any test. It is proved equivalent at the temporal engine's outputs, and a second product
proves that the arbiter, the only reader of the engine's address, gives the same outputs and state whatever that
address is while the slot is invalid (run proof-106-2). That no other block reads the address, and that the
arbiter's other inputs are equal in both blocks, was read in the RTL and not proved (runs/bench.rst).

## Outline and RTL freeze

RTL freeze is declared at commit 118dced. Its RTL stores no constant register bits, and the rtl check passes on its
synthesized netlist (run rtl-1) and on the routed layout of route-2. From here on every RTL change needs a reason
from a report, a review or a failing test.

The die is 221.886 x 265.41 um (58,891 um2), with a core of 217.566 x 261.09 um (56,804 um2) at the 52% starting
utilization of the synthesized netlist. The outline is frozen in `flow/outline.tcl`, which `flow/floorplan.tcl`
wrote, and the floorplan is built from it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | cycle-level reference model, its own directed check, and behavioural models of the five SRAM macros |
| `tb/` | self-checking testbench, compared with the model in every cycle, and the gate-level scan-shift and four-state benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the common part |
| `flow/` | ORFS synthesis settings, SRAM timing views, the frozen outline, and the floorplan, power grid, scan, placement, clock tree, routing, repair, fill and hand-off stages |
| `scripts/` | floorplan and scan check, clock report, Vt mix, channel check, gate-level scan-shift and four-state simulations, view check, abstract and pin table, layout picture |
| `tests/cases/` | crafted bad inputs that each of the project's own checks must reject |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification and sign-off |
| `runs/` | run table, run records, report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenSTA, Yosys with its slang frontend,
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog and KLayout's Python module.

## Test command

    make ci

It runs the model's own check, `signoff run --only lock,design,bench,coverage,mutants` and the equivalence proof of
mutant 106 with its bad-input case (`make proofs`) beside the flow from synthesis through global placement and
legalization (`make global`, which fails on an unconstrained endpoint), then the floorplan and scan check with its
bad-input case, and `signoff run --early` on that legal placement. The repair at placement and the later stages run
only in `make final`. `.ci/run` calls it on a clean checkout.

`make signoff` rebuilds the block from the sources to the GDS (`make final`: synthesis, floorplan, grid, scan,
placement, tree, global route, repair rounds on the global routes, detailed route, the repair stage on the extracted
routes, hold buffers on the routed layout for what the repair stage leaves, fill and the stream), builds the hand-off
views (`make handoff`), runs the whole `signoff run`, and then the project's own checks on the final layout
(doc/verification.rst): floorplan, clock report on extracted routes, sinks on leaf nets, Vt mix, cells in the temporal
channels, scan shift through every chain, the four-state reset simulation, the repair stages' guards and the view
check, each with its bad-input case. On route-10 the flow took 1 h 25 min from synthesis to the GDS, 20 minutes of it
in detailed routing on 12 threads, about 28 GB at its peak, and signoff-9 took 22 minutes on 6 threads
(runs/route10.rst); route-13 took about 20 minutes in detailed routing as well. `make release` is the same run under sign-off's release bars, and `make release-views` copies
the release run's abstract, timing models and clock report into `release/`, where sign-off's `rebuilt` check compares
them with what the run builds. The hand-off stops if the clock report fails, after it has written every view but
the GDS copy and SHA256SUMS. On route-13 it completed, and the view check ran inside `make signoff` and passed
(largest model-versus-flat difference 0.59 ps).

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `route`, `global-repair`, `detail`, `final`, `eco`, `eco-buffer`, `handoff`,
`picture`, `clock-report`, `model`, `bench`. A stage reruns when the content of its inputs changes. `NUM_CORES` (8)
pins the thread count, so runs repeat exactly.
