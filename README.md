# Prefetch coordinator

`prefetch_coordinator` is the prefetch coordinator of one system-cache slice of a server processor. Each cycle it takes
one access record from the slice's tag pipeline, trains a stride, a stream, a spatial and a temporal engine on demand
records, ranks their candidates by measured usefulness and confidence, drops duplicates and recently issued lines, and
issues at most one prefetch request per cycle to the miss queue, throttled by demand-queue occupancy and memory
backpressure. It is one flat ASAP7 block at 900 MHz with 18 SRAM macros, taken from SystemVerilog through
OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

<img src="runs/route_1.png" width="300" alt="routed block: SRAM macros in grey, cells coloured by unit, north-east keep-out in red">

The picture is the routed block of run route-1: history and index macros in the east band, stride banks north-west,
spatial banks south-west, shadow-tag macros beside the arbiter (blue), and the north-east keep-out in red.

## Status

The design is not signed off. Run route-1 took it from the RTL through routing to a GDS, and run signoff-1 is the
first whole `signoff run` on that layout, in both modes at the slow, typical and fast corners. It ended in SIGNOFF FAIL
with 22 checks passed and the misses below, each listed in `signoff/pending` (runs/route.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.111 ns | WNS -61.0 ps on 93 endpoints, extracted; -15.2 ps on global routes | signoff-1, route-1 |
| hold at FF | met | -5.1 ps on 37 endpoints, both modes, extracted | signoff-1 |
| issue rate, sustained workload | 100 per 100 cycles | 100 | signoff-1 (`+test=workload`) |
| latency without contention | at most 9 cycles | 8 | signoff-1 (`+test=latency`) |
| clock skew | at most 80 ps | 76.9 ps at SS on extracted routes, macro pins with their insertion, as in sign-off | route-1, signoff-1 |
| insertion delay | at most 350 ps | 335.6 ps at SS on extracted routes, macro pins with their insertion (370.6 ps on global-route estimates) | route-1 |
| hold buffers | under 10% of cell area | 3.10% | route-1 |
| starting utilization | 52% | 52.0% (core 217.57 x 261.09 um) | route-1 |
| cells | about 50,000 | 55,605 at synthesis, 55,714 placed | signoff-1 |
| SLVT share | at most 25% of cells | 2.41% | route-1 |
| static IR drop | 2% per rail | VSS 2.39%, VDD 1.83% | signoff-1 |
| DRC | no class beyond a stock block's | 320 markers in two power-grid via rules; 9 router markers at stacked macros | signoff-1 |
| LVS | clean | clean | signoff-1 |
| line and branch coverage | 90% | 99.8% and 99.7% | signoff-1 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-1 |
| power, workload | | 99.0 mW, 71.8 mW of it in the macros | signoff-1 |

Figures on the SRAMs rest on the kit's typical-only fakeram views, so they are estimates.

The next pass needs a new run from the floorplan: a gap between stacked macros for the router markers, M7 straps in
the power grid for the DRC markers and the VSS drop, the repair stage on extracted routes for setup, hold and slew, and
RTL registers without their constant bits for the rtl check.

## Outline and RTL freeze

The die is 221.886 x 265.41 um (58,891 um2), with a core of 217.566 x 261.09 um (56,804 um2) at the 52% starting
utilization of the synthesized netlist. The outline is frozen in `flow/outline.tcl`, which `flow/floorplan.tcl`
wrote, and the floorplan is built from it. RTL freeze is not declared yet, because the rtl check calls for one more RTL
change (runs/route.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | cycle-level reference model, its own directed check, and behavioural models of the five SRAM macros |
| `tb/` | self-checking testbench, compared with the model in every cycle, and the gate-level scan-shift and four-state benches |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the common part |
| `flow/` | ORFS synthesis settings, SRAM timing views, the frozen outline, and the floorplan, power grid, scan, placement, clock tree, routing, repair, fill and hand-off stages |
| `scripts/` | floorplan and scan check, clock report, Vt mix, gate-level scan-shift and four-state simulations, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification and sign-off |
| `runs/` | run table, run records, report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenSTA, Yosys with its slang frontend,
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog and KLayout's Python module.

## Test command

    make ci

It runs the model's own check, `signoff run --only lock,design,bench,coverage,mutants`, the flow from synthesis
through placement (which fails on an unconstrained endpoint), the floorplan and scan check with its bad-input case,
and `signoff run --early` on the placed database. `.ci/run` calls it on a clean checkout.

`make signoff` rebuilds the block from the sources to the GDS (`make final`), runs the whole `signoff run`, and then the
project's own checks on the final layout (doc/verification.rst): floorplan, clock report on extracted routes, Vt mix,
scan shift through every chain and the four-state reset simulation, each with its bad-input case. It takes about three
hours on 8 cores, most of it in detailed routing.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `route`, `detail`, `final`, `eco`, `handoff`,
`picture`, `clock-report`, `model`, `bench`. A stage reruns when the content of its inputs changes. `NUM_CORES` (8)
pins the thread count, so runs repeat exactly.
