# Prefetch coordinator

`prefetch_coordinator` is the prefetch coordinator of one system-cache slice of a server processor. Each cycle it takes
one access record from the slice's tag pipeline, trains a stride, a stream, a spatial and a temporal engine on demand
records, ranks their candidates by measured usefulness and confidence, drops duplicates and recently issued lines, and
issues at most one prefetch request per cycle to the miss queue, throttled by demand-queue occupancy and memory
backpressure. It is one flat ASAP7 block at 900 MHz with 18 SRAM macros, taken from SystemVerilog through
OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

<img src="runs/route_10.png" width="300" alt="routed block: SRAM macros in grey, cells coloured by unit, north-east keep-out in red">

The picture is the routed block of run route-10, the release's layout: history and index macros in the east band with
the temporal logic (red) in their channels, stride banks north-west, spatial banks south-west, shadow-tag macros
beside the arbiter (blue), and the north-east keep-out in red. Stacked macros stand 1 um apart.

## Status

The whole sign-off of route-10's layout (run signoff-9, flow of 913e812) ends in **SIGNOFF PASS**, in function and
scan shift at SS, TT and FF. The block is still not signed off at all its targets: the project's own clock report
fails its insertion limit at SS, 353.2 ps against 350, after three different attempts (runs/route10.rst), and this
stays in `signoff/pending`. Every other own check passes on that layout: floorplan and scan, skew, hold-buffer area,
Vt mix, cells in the temporal channels, scan shift through every chain and the four-state reset simulation.

Release 1.0 is run release-1: `make release` on a clean clone of 42ab19d with an empty build folder. It rebuilt
route-10's layout exactly and ended in **SIGNOFF PASS** under sign-off's release bars (30 checks passed, among them
lock, record and rebuilt, which found the committed views in `release/` equal to the ones it built). Its figures equal
signoff-9's in the table below. The project's own clock report fails the insertion limit on that layout, so release 1.0
is not signed off at all its targets.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 1.111 ns, met at SS, TT, FF | +13.0 ps at SS, +172.7 ps at TT, +230.0 ps at FF, extracted | signoff-9, release-1 |
| hold | met at SS, TT, FF | +31.2 ps at SS, +15.9 ps at TT, +0.3 ps at FF; both modes | signoff-9, release-1 |
| scan shift setup | met | +5,499.7 ps at SS, +5,611.7 ps at TT, +5,669.0 ps at FF | signoff-9, release-1 |
| issue rate, sustained workload | 100 per 100 cycles | 100 | signoff-9, release-1 (`+test=workload`) |
| latency without contention | at most 9 cycles | 8 | signoff-9, release-1 (`+test=latency`) |
| clock skew | at most 80 ps | 71.2 ps at SS, 66.0 ps at FF, macro pins with their insertion | route-10, release-1 (own checks) |
| insertion delay | at most 350 ps | 353.2 ps at SS, open; 260.1 ps at FF | route-10, release-1 (own checks) |
| clock slew at sinks | at most 60 ps | 27.9 ps | signoff-9, release-1 |
| hold buffers | under 10% of cell area | 5.09% (5,972 cells) | route-10, release-1 (own checks) |
| starting utilization | 52% | 52.0% (core 217.57 x 261.09 um) | route-10 |
| cells | about 50,000 | 55,641 at synthesis, 51,600 after placement repair, 59,252 placed in the final layout | signoff-9, route-10 |
| SLVT share | at most 25% of cells | 3.36% | route-10, release-1 (own checks) |
| static IR drop | 2% per rail | VDD 0.98% (6.88 mV), VSS 0.89% (6.25 mV) | signoff-9, release-1 |
| DRC | no class beyond a stock block's | 0 in the deck's 258 rules; 0 router markers | signoff-9, route-10 |
| LVS | clean | clean | signoff-9, release-1 |
| line and branch coverage | 90% | 99.8% and 99.7% | signoff-9, release-1 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivors are mutant 23, proved equal (bench-3), and mutant 106, proved equivalent at the temporal engine's outputs and through the arbiter (proof-106-2) | bench-4, signoff-9 |
| power, workload | | 99.6 mW at TT | signoff-9, release-1 |

Figures on the SRAMs rest on the kit's typical-only fakeram views, so they are estimates.

## Open items

| item | state |
|---|---|
| clock insertion | 353.2 ps at SS against 350 (route-10); skew 71.2 ps against 80. The builder pads the flops' tree to its deepest gated branch, and the stretch from the pin to the root lies ahead of every sink. Three attempts missed: route-8 364.0 ps, route-9 and route-10 353.2 ps, route-11 358.5 ps with a buffer at the pin, which placement estimates had put 24 ps earlier. The latest sink's last stage takes 74 ps, below a level-3 net that drives 14 BUFx24 leaf buffers; smaller leaf buffers and lighter upper nets were not tried (runs/route10.rst). Listed in `signoff/pending` |
| hold margin at FF | +0.3 ps at FF on a scan hop into `temporal/bank[0].controller` (signoff-9): met, with no margin. The new hold-buffer stage mends what stays under 0 ps after the threshold swaps, and did so on route-11 (eco-trial-2); it adds no margin where the swaps reach 0 |
| hold-buffer stage's check | its check step was seen to fail once by hand on route-11's unbuffered database; the crafted bad case in `make own-checks` covers only the apply step's unknown endpoint |
| hold repair time at global route | route-8's routing stage spent 57 minutes in hold repair on the old machine; a tree-stage hold margin of 15 ps cut it to 8 minutes but doubled the hold buffers (hold-trial-1) and was not taken |
| CI time | met: 6 min 57 s in ci-17 on ae07c90 and 7 min 28 s in ci-16 on 42ab19d, beside the release run, on the new machine; 15 min 41 s in ci-15 on the old one |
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
(runs/route10.rst). `make release` is the same run under sign-off's release bars, and `make release-views` copies
the release run's abstract, timing models and clock report into `release/`, where sign-off's `rebuilt` check compares
them with what the run builds. The hand-off stops on the clock report's insertion miss after it has written every
view but the GDS copy and SHA256SUMS, so `check-views` is not remade in `make signoff` while the miss stands; the view
check was run by hand on route-10's views (runs/route10.rst).

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `route`, `global-repair`, `detail`, `final`, `eco`, `eco-buffer`, `handoff`,
`picture`, `clock-report`, `model`, `bench`. A stage reruns when the content of its inputs changes. `NUM_CORES` (8)
pins the thread count, so runs repeat exactly.
