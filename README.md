# Prefetch coordinator

`prefetch_coordinator` is the prefetch coordinator of one system-cache slice of a server processor. Each cycle it takes
one access record from the slice's tag pipeline, trains a stride, a stream, a spatial and a temporal engine on demand
records, ranks their candidates by measured usefulness and confidence, drops duplicates and recently issued lines, and
issues at most one prefetch request per cycle to the miss queue, throttled by demand-queue occupancy and memory
backpressure. It is one flat ASAP7 block at 900 MHz with 18 SRAM macros, taken from SystemVerilog through
OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

<img src="runs/release_3.png" width="300" alt="routed block: SRAM macros in grey, cells coloured by unit, north-east keep-out in red">

The picture is the routed block of run release-3 (release 1.2), whose macro placement is route-10's: history and index macros in the east band with
the temporal logic (red) in their channels, stride banks north-west, spatial banks south-west, shadow-tag macros
beside the arbiter (blue), and the north-east keep-out in red. Stacked macros stand 1 um apart.

## Status

Release 1.3 is the insertion hint ECO (doc/eco.rst): while the contention level is 3, every request picked from a set
registered at that level is issued with `pf_hint` = 3. It also bounds the crossings' handshake levels by 250 ps each
(specification, Register ring, Handshake timing; `constraints/handshake.sdc`), which sign-off reads in both modes for
both configurations, and carries the mend of the one level that release 1.2's layout had over the bound. It was made
as an ECO on rebuild-2, a build of release 1.2 on this machine whose views equal release-3's (runs/release5.rst,
runs/release6.rst).

Release 1.3 is **not signed off**. On eco-3 sign-off ended in SIGNOFF OPEN (signoff-23, 29 checks passed, `routing`
and `drc` among them) with one goal open: `nets_rerouted` reads 37 against the 29 nets of the patch and the mend. The
router of the held route does not judge corner spacing between its new wires and held ones, so the stage checks the
rules with every net regular after it and routes again with the nets that the markers name left free, until no marker
names a free net (three rounds in eco-3). The 8 held nets that the markers named were moved, which makes the 37.
Release 1.2's frozen layout misses the handshake bound by 97.9 ps (signoff-20), which `signoff/pending` lists for the
base configuration. Routes that release 1.3's layout no longer uses are kept outside the build and CI in `flow/retired`:
clean-2's step (`function_eco_clean_2.tcl`, which runs in the ECO stage at ab13b79) and eco-4's held corners
(`held_corners.patch`, which runs at 1e477f1).

| target (release 1.3) | limit | measured | run |
|---|---|---|---|
| ECO sign-off | SIGNOFF PASS under the release bars | SIGNOFF OPEN, 29 checks passed; `goals` open on `nets_rerouted` | eco-3 (signoff-23) |
| handshake levels | each at most 250 ps, clock-to-output and setup included | worst +91.0 ps of slack (configuration request); the counters' acknowledge +120.2 ps, from -97.9 ps on release 1.2's layout | eco-3 (own timing check), rebuild-2 (signoff-20) |
| base sign-off | SIGNOFF PASS but for the handshake bound | 28 checks passed; `slack` failed only on the counters' acknowledge level, -97.9 ps in both modes, pending | rebuild-2 (signoff-20) |
| frozen | ports, pins, pin order, outline, clock tree and placement kept | all six kept, with no exception | eco-3 (signoff-23) |
| cells added, removed, resized, moved | at most 9, 0, 0, 0 (from the patch) | 9, 0, 0, 0 | eco-3 (signoff-23) |
| nets rerouted | at most 29 (from the patch and the mend) | 37, **missed**: the 8 held nets that the rules check's markers named were moved | eco-3 (signoff-23) |
| routing and DRC | no marker; no class beyond a stock block's | no marker in `routing`; no judged marker in the deck's 125 windows | eco-3 (signoff-23) |
| new bench run | fails on the frozen RTL, passes on the patched RTL | fails with its hint check on the frozen RTL, passes on the patched RTL | `make eco-bench-frozen`, `make eco-bench-hint` |
| core clock, setup | 1.111 ns, met at SS, TT, FF | +16.2 ps at SS | eco-3 (signoff-23) |
| hold, both modes | met; at least +2.3 ps at FF | +4.4 ps at FF | eco-3 (signoff-23) |
| clock skew and insertion | at most 80 ps and 350 ps | skew 44.9 ps at SS and 34.0 ps at FF, insertion 317.9 ps at SS, as release-3 | eco-3 (own clock report) |
| power | at most 97.0 mW | 92.3 mW at TT | eco-3 (signoff-23) |
| static IR drop, LVS, equivalence, bench, gate-level, mutants, coverage | as release 1.2 | passed | eco-3 (signoff-23) |

Release 1.2, below, is unchanged in `release/v1.2` and rebuilt by `make final`.

Release 1.2 is run release-3: `make release` in a clean clone of 4174ccb with an empty build folder, then the
repair stage again with a hold margin of 4 ps (6f518fa) on the same build, and sign-off under the release bars (run
signoff-14) on 1d28cc5 (tag `v1.2`), which ended in **SIGNOFF PASS** with 30 checks passed and `signoff/pending`
empty. `runs/signoff.csv` is signoff-15's record of the final build, and signoff-16 under the release bars on a59a705
passed the same 30 checks on it. The views in `release/` were written again from the same build on 657fc64 (run
views-2), with the clock tree paths that the models had short by a macro's insertion, and signoff-17 under the release
bars passed 30 checks on them. The clock trees are sized net by net at their leaves and the
scan chains are stitched again in the tree's order, without a change to the RTL (frozen at 118dced) or the locked
testbench. Against release 1.1, hold buffers fell from 5,896 to 2,492, the clock network's workload power from 12.2
to 5.1 mW and the workload's from 99.5 to 92.3 mW (runs/release3.rst). The project's own checks pass on it:
floorplan and scan on the placed and on the final layout, the clock report (insertion 317.9 ps at SS against 350,
skew 44.9 ps against 80, hold buffers against 2,948), Vt mix, cells in the temporal channels, scan shift through
every chain, the four-state reset simulation, the repair stages' guards, the counters run's guard, and the view
check, whose scan inputs now hold by +38.92 ps at FF under the hand-off budget.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 1.111 ns, met at SS, TT, FF | +16.4 ps at SS, +159.9 ps at TT, +224.2 ps at FF, extracted | release-3 (signoff-14) |
| hold | met at SS, TT, FF; at least +2.3 ps at FF (release 1.2 goal) | +27.4 ps at SS, +15.2 ps at TT, +4.4 ps at FF; both modes | release-3 (signoff-14) |
| scan shift setup | met | +5,467.4 ps at SS, +5,598.9 ps at TT, +5,663.2 ps at FF | release-3 (signoff-14) |
| issue rate, sustained workload | 100 per 100 cycles | 100 | release-3 (`+test=workload`) |
| latency without contention | at most 9 cycles | 8 | release-3 (`+test=latency`) |
| clock skew | at most 80 ps | 44.9 ps at SS, 34.0 ps at FF, macro pins with their insertion | release-3 (own checks) |
| insertion delay | at most 350 ps | 317.9 ps at SS, 212.4 ps at FF | release-3 (own checks) |
| clock slew at sinks | at most 60 ps | 29.6 ps | release-3 (signoff-14) |
| hold buffers | under 10% of cell area; at most 2,948 cells (release 1.2) | 2.25% (2,492 cells) | release-3 (own checks) |
| starting utilization | 52% | 52.0% (core 217.57 x 261.09 um) | route-10 |
| cells | about 50,000 | 55,641 at synthesis, 55,855 placed in the final layout | release-3 |
| SLVT share | at most 25% of cells | 3.72% of 55,844 | release-3 (own checks) |
| static IR drop | 2% per rail | 0.79% (5.52 mV) on the worse rail | release-3 (signoff-14) |
| DRC | no class beyond a stock block's | 0 in the deck's 258 rules on the default draw of 125 windows and on the draws of seeds 4 and 5; 0 router markers | release-3 (signoff-15, drc-6, drc-7) |
| LVS | clean | clean | release-3 (signoff-14) |
| line and branch coverage | 90% | 100% and 100% (bench-7); 99.8% and 99.7% in release-2's sign-off | release-2, bench-7 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 on the default draw; seeds 2 to 5 give 26, 28, 27 and 27 of 30 and 19, 20, 20 and 20 of 20. Every survivor of the five draws is proved equivalent (`make proofs`, doc/verification.rst) | release-2, bench-7 |
| power, workload | at most 97.0 mW (release 1.2 goal) | 92.3 mW at TT | release-3 (signoff-14) |
| clock network power, workload | at most 9.2 mW (release 1.2 goal) | 5.1 mW at TT: tree cells 2.1 mW, the nets they drive 2.8 mW, clock gates 0.02 mW, dummy loads 0.20 mW | release-3 (signoff-14, `make clock-census`) |
| scan inputs' hold in the view check | at least 0 ps at FF | +38.92 ps | release-3 (own checks) |

Figures on the SRAMs rest on the kit's typical-only fakeram views, so they are estimates.

## Releases

| release | run | commit | layout | state |
|---|---|---|---|---|
| 1.0 | release-1 | 42ab19d | route-10 | SIGNOFF PASS; clock insertion 353.2 ps at SS against 350 in the own clock report, missed |
| 1.1 | release-2 | e84a845, tag `v1.1` | route-13 | SIGNOFF PASS, every own check passing, `signoff/pending` empty |
| 1.2 | release-3 | 1d28cc5, tag `v1.2` | release-3 | SIGNOFF PASS under the release bars (signoff-14; signoff-16 on a59a705 with signoff-15's record; signoff-17 on 657fc64 with views-2's views), every own check passing, `signoff/pending` empty |
| 1.3 | eco-3 | 0dc96f2 (stage), 7bc9b81 (GDS rule), records after them | eco-3 on rebuild-2 | not signed off: SIGNOFF OPEN (signoff-23) on `nets_rerouted` (37 against 29); eco-2 on c6f8b27 was SIGNOFF FAIL (signoff-21) on six corner-spacing markers, and eco-1 on a905084 SIGNOFF OPEN (signoff-19) on `nets_rerouted` (79 against 27) |

Release 1.2 sizes the leaf buffers of the clock trees and their drivers net by net (mostly ``BUFx4f`` in place of
``BUFx24``), stitches the scan chains again in the tree's order once it is built, leads each chain with one of the
earliest-clocked flops, repairs scan hops to a hold margin of 5 ps at global route, and swaps for hold to 4 ps in the
repair stage (specification, Clock gating and scan, and Clocking; runs/tree_trials.rst and runs/release3.rst). Its
sign-off adds goals for the workload's power, the clock network's power and hold, its clock report counts hold
buffers against 2,948, and its view check fails a hold under the hand-off budget.

The RTL is the same in all three. Release 1.1 routes the clock trees above their leaves on M6 and M7 (7a7c49a), which
took insertion at SS from 353.2 to 326.8 ps, skew from 71.2 to 52.6 ps and hold at FF from +0.3 to +2.3 ps. Its
repair-stage cases build a swap list of their own, its hold-buffer stage has cases for the unknown endpoint and the
moved cell, and its testbench has four more checks, written for survivors of the seed 2 and 3 mutant draws. The
commits after e84a845 add six more checks, a twelfth run among them, for survivors of the seed 4 and 5 draws
(bench-6 and bench-7), the equivalence proofs of the other survivors, and documents; they change neither the flow nor
the views. With the bench of bench-7, release-2's two netlists pass every gate-level run (`signoff run --only
gatesim`, 24 of 24).

## Open items

| item | state |
|---|---|
| ECO's rerouted nets | open: 37 nets against the goal of 29 (eco-3, signoff-23). The held route's router does not judge corner spacing between its new wires and held ones, so the stage checks the rules with every net regular and routes again with the nets that markers name left free; in eco-3 that moved 8 held nets (a short and eight corner-spacing markers in two rounds). Routing and DRC come first and pass. The attempts at the goal: eco-1's free route (79 against 27, clean, signoff-19), eco-2's held route with clean-2 (30, six corner-spacing markers, signoff-21), clean-3 (rounds in one session, stopped), eco-3, and eco-4, whose held route copied the held wires as obstructions so that the router judged corner spacing against them (38, goals-2; kept as `flow/retired/held_corners.patch`, which runs at 1e477f1). Every held route has left a short at `eco_net_0`'s pins that only a freed held neighbour clears |
| handshake bound on release 1.2 | the counters' acknowledge level reads 329.9 ps against 250 (-97.9 ps in signoff-20, both modes), since release 1.2's layout stages did not read the bound; listed in `signoff/pending` for the base configuration, and mended in release 1.3 (+120.2 ps in eco-2's own timing check). The guards of `flow/handshake_mend.tcl` were not run on a bad input |
| ECO's bench run in sign-off | the design file holds the locked testbench's twelve runs, the most that sign-off takes, so `contention_hint` is an extra bench of the ECO's configuration. Sign-off's bench check does not run it, and its coverage and mutants count it except under the release bars. `make eco-bench-hint` and `make eco-bench-frozen` (in `make ci`) run it alone through sign-off's bench |
| release 1.3 in a clean clone | not run. Rebuild-2 ran `make final` in this checkout from an empty build folder. On that build, eco-3's GDS was streamed again by hand after the stream rule was mended (7bc9b81) and signoff-23 ran on it; eco-5 then ran the same stage by make, with its stream and views, and repeated eco-3's rounds and its 37 rerouted nets (goals-3). The ECO's own checks passed on eco-3 (make exit 0 after signoff-23), not on eco-5 |
| hold margin at FF | +4.4 ps at FF (release-3). The repair stage swaps for hold to 4 ps since 6f518fa; release-3's first sign-off (signoff-13) read +2.0 ps at a macro write-data input under the old margin of 2 ps. The worst hold paths are macro inputs, whose 70 ps hold binds at FF (design review C1) |
| scan inputs' hold in the views | closed: +38.92 ps at FF in the view check of release-3's first views (release-2: -1.83 ps), because each chain is now led by an earliest-clocked flop. The view check fails any port group's hold under the hand-off budget (bad case `check-views-hold-bad`). The view check inside the release make also failed the scan group's setup at SS (-472.23 ps), which is negative by design; the rule was narrowed to hold in a7d70b1 |
| hold-buffer stage's check | its check step was seen to fail once by hand on route-11's unbuffered database. In `make own-checks`, `eco-buffer-bad` (an endpoint the database does not hold) and `eco-buffer-moved-bad` (a tap cell left SUGGESTED, which legalization moves) each stop the apply step with their own error on route-13. No spoiled input reaches the cell-count rule, so `eco-buffer-count-bad` runs a copy of the stage that buffers one endpoint twice, and on rebuild-1's database it stopped with "1 buffers asked for, 2 cells added, 0 removed" |
| counters run's guard | the counters run fails unless its reads of `ISSUED` include 0000_ffff and 0001_0000. `make counters-guard-bad` (in `make own-checks`) runs it on a testbench copy whose first read falls past the carry, and the guard stops it. No input is known in which a step of two requests skips 0000_ffff, the case that the guard's comment names. The run adds 67,433 cycles, so the twelve runs now take 210,707 cycles and every gate-level repeat about half as long again as in release-2's sign-off |
| DRC windows | the deck judges 125 of the die's 621 windows per draw; the default draw and seeds 4 and 5 ran on release-3's GDS (signoff-15, drc-6, drc-7) and on release-2's with 0 markers, and the windows that no draw took are not checked |
| hold repair time at global route | 9.2 minutes on one thread in release-3 (952 endpoints, 1,323 buffers), against 27.6 minutes in release-2 (3,411 endpoints, 3,547 buffers) |
| CI time | met: 20 min 30 s in ci-31 on 0460d30 (clean clone, empty home), beside eco-5's route; 20 min 34 s in ci-30 on 0dc96f2 (clean clone, empty home), beside eco-3's views; 17 min 23 s in ci-29 on ab13b79; 23 min 23 s in ci-28 on b24ae8c (clean clone, empty home), beside clean-3's route; 16 min 9 s in ci-27 on c6f8b27 (clean clone, empty home), beside the ECO's sign-off; 18 min 51 s in ci-26 on 1fa7146, nothing beside it, with the ECO's lock, design and bench and its two hint runs added; 21 min 38 s in ci-25 on a905084, beside own checks of both layouts; earlier: 10 min 51 s in ci-24 on d622269; 10 min 20 s in ci-23 on f126104; 9 min 58 s in ci-22 on efa36ef, beside release-3's global route; 7 min 38 s in ci-21 on 4838470, with the twelve runs and every proof; 7 min 38 s in ci-19 on 5cdfef1; 7 min 40 s in ci-18 on d93bc8d, beside signoff-12; 6 min 57 s in ci-17 on ae07c90; 15 min 41 s in ci-15 on the old machine |
| models' clock tree paths | closed in release-3's views after the tag (views-2, signoff-17): `write_timing_model` wrote the pin arrival of the sink that it chose by latency, so the FF model's latest rising `clk` path read 158.5 ps for a history macro whose latency is 198.5, and the SS model's earliest falling one 195.8 for 235.8. `flow/handoff.tcl` now writes each sink's latency (`flow/tree_paths.tcl`), the views in `release/` were written again from release-3's build (nothing else in them moved), and the view check compares the eight values of each model with the flat run (bad case `check-views-tree-bad`) |
| CI on c3c5baa | failed after 248 s: ORFS's rule for `1_2_yosys.v` and `1_2_yosys.sdc` names two outputs without grouping them, so under CI's `make -j 4` two Yosys runs shared one work folder and one read the other's half-written `mem.json`. ORFS now runs with `-j1` (f126104), and ci-23 passed on that commit. Earlier CI runs passed with the same race |
| duplicated code | the stride, spatial and temporal engines repeat their table logic, which stays while the RTL is frozen; the five behavioural SRAM models share their body. The proofs share their cell models, arbiter product, pipeline checks and shell steps in `tests/proofs/common`, but their miters still repeat each engine's port list for its two copies and the cut banks of each engine, which `duplicates` lists as 126 pairs against 836d211 with the three proofs of the last draws (137 before the common folder, for fewer proofs). The record_reset and clock_gates proofs both prove the same arbiter product, with other solvers. The retired clean-2 step (`flow/retired/function_eco_clean_2.tcl`) repeats a few lines of `flow/function_eco.tcl` and of the base's frozen hold-buffer stage, as it did in the build at ab13b79 (`duplicates --change`) |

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
| `tests/proofs/` | equivalence proofs of the mutants that no test can catch, with the cell models, arbiter product and shell steps they share in `common/` |
| `eco/` | the patch of the insertion hint ECO to the RTL, model, testbench, specification and interface |
| `signoff/` | sign-off configurations of the base and of the ECO, their shared settings, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification and sign-off |
| `runs/` | run table, run records, report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenSTA, Yosys with its slang frontend,
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog and KLayout's Python module.

## Test command

    make ci

It runs the model's own check, `signoff run --only lock,design,bench,coverage,mutants` and the equivalence proofs of
the mutant survivors, each with its check on a wrong design (`make proofs`), beside the flow from synthesis through global placement and
legalization (`make global`, which fails on an unconstrained endpoint), then the floorplan and scan check with its
bad-input case, and `signoff run --early` on that legal placement. For the ECO it applies the patch to a copy of the sources and runs
`signoff run --only lock,design,bench` on the ECO's configuration, with `make eco-bench-hint` and `make eco-bench-frozen`. The repair at placement and the later stages run
only in `make final`. `.ci/run` calls it on a clean checkout.

`make signoff` rebuilds the block from the sources to the GDS (`make final`: synthesis, floorplan, grid, scan,
placement, tree, global route, repair rounds on the global routes, detailed route, the repair stage on the extracted
routes, hold buffers on the routed layout for what the repair stage leaves, fill and the stream), builds the hand-off
views (`make handoff`), runs the whole `signoff run`, and then the project's own checks on the final layout
(doc/verification.rst): floorplan, clock report on extracted routes, sinks on leaf nets, Vt mix, cells in the temporal
channels, scan shift through every chain, the four-state reset simulation, the repair stages' guards and the view
check, each with its bad-input case. In release-2 the flow took 1 h 34 min from the sources to the GDS, 23 minutes
of it in detailed routing on 12 threads, 28.8 GB at its peak, and the hand-off and sign-off about 24 minutes on 8
threads (runs/release2.rst). `make release` is the same run under sign-off's release bars, and `make release-views` copies
the release run's abstract, timing models and clock report into `release/`, where sign-off's `rebuilt` check compares
them with what the run builds. The hand-off stops if the clock report fails, after it has written every view but
the GDS copy and SHA256SUMS. On route-13 it completed, and the view check ran inside `make signoff` and passed
(largest model-versus-flat difference 0.59 ps).

`make signoff` then builds the ECO on the final layout (`make eco-sources`, `eco-synth`, `eco-patch`, `eco-layout`,
`eco-final`, doc/eco.rst) beside the base's sign-off, with its own hand-off, sign-off and own checks
(`make eco-signoff`). `make release-views` copies the ECO's views into `release/` and the base's into `release/v1.2`.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `route`, `global-repair`, `detail`, `final`, `eco`, `eco-buffer`, `handoff`,
`picture`, `clock-report`, `model`, `bench`. A stage reruns when the content of its inputs changes. `NUM_CORES` (8)
pins the thread count, so runs repeat exactly.
