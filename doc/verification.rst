Verification and sign-off
=========================

The block is signed off by the machine's ``signoff`` command, configured in ``signoff/prefetch_coordinator.toml`` with
the locked limits of the specification. It runs the testbench on the RTL and on both netlists, coverage, mutants,
equivalence, clock crossings, timing in both modes at the slow and fast corners, the layout, the power grid, static IR
drop, DRC and LVS. ``make signoff`` rebuilds the block from the sources to GDS, runs the whole command, and then runs
the project's own checks below, which cover what the command does not measure. Items that are not met yet stand in
``signoff/pending``, and the run records in ``runs/`` give each figure with its run.

Testbench
---------

The self-checking testbench (``tb/``) compares the design with the cycle-level reference model (``model/``) in every
cycle. Its twelve runs are listed in ``design.json`` and take under two seconds together on the RTL. ``make bench`` runs
them with coverage and mutants, and is part of continuous integration.

Sign-off holds the testbench to its mutant bars on one draw. The draws of ``--seed`` 2 to 5 are run as well
(``signoff run --only mutants --seed N``), and each meets both bars: 29, 26, 28, 27 and 27 of 30 over all modules
and 19, 19, 20, 20 and 20 of 20 in control logic, for the default draw and seeds 2 to 5 (bench-7, on 61455d8). A
survivor that a short test can reach is answered by a check in one of the twelve runs. One that no input can expose
is answered by an equivalence proof in ``tests/proofs``, which ``make proofs`` runs with its check on a wrong design.
Every proof builds a product of the original and the mutated module with sby, starts from zeros, and proves by
k-induction that every output stays equal. The macros are cut, with free read data that is shared only where both
copies read the same row on the same edge, and the clock gates and the SRAM read ports are hand-written models,
shared by every proof in ``tests/proofs/common``. That
nothing but the arbiter reads an engine's candidates is read from the RTL and not proved, as is the equality of the
arbiter's other inputs in both blocks.

===================  ======================================================  ======================================
proof                mutants                                                 check on a wrong design
===================  ======================================================  ======================================
``mutant106``        default draw 106, the history gate's ``busy`` term      a flipped stored line; an arbiter that
                                                                             reads an invalid slot
``shadow_rows``      seed 2 mutants 2 and 24 and seed 5 mutant 5, shadow     the engine field of a prefetched line
                     row fields that nothing reads                           cleared; RRPV bit 22 freed or set
``stride_banks``     seed 2 mutants 20 and 105, stride bank write and chip   a write while idle; a read with write
                     enables stuck at 1                                      enable
``record_reset``     seed 3 mutant 14, bit 3 of ``record_addr``'s reset      the bit inverted in every cycle; an
                     value                                                   arbiter that reads an invalid slot
``filter_pointer``   seed 5 mutant 15, the filter's write pointer reset to   entry 4 left valid after reset
                     4
``clock_gates``      seed 2 mutant 12, seed 3 mutant 21, seed 4 mutant 14,   a gate enable without one of its
                     seed 5 mutant 21, an engine's clock gate held open      terms; a duplicate compare without
                                                                             the valid
``contention``       seed 4 mutant 2, bit 0 of the occupancy level stuck     the bit stuck at 1
                     at 0 in the contention compare
``spatial_banks``    seed 4 mutant 30, spatial bank 2 chip enable stuck at   a write at every read of bank 2
                     1
===================  ======================================================  ======================================

The cut macros of ``stride_banks`` and ``spatial_banks``, with their watched row, are one module in
``tests/proofs/common``.

Every other survivor of the five draws is caught by a check of bench-7. ``runs/bench.rst`` lists every survivor of the five draws with its answer.

Own checks
----------

===================================  =========================================  ====================================
target                               what is checked                            bad input that must fail
===================================  =========================================  ====================================
``check-floorplan``                  macro places and orientations, keep-out,   ``check-floorplan-bad``: a history
                                     pins, starting utilization of 52%, scan    bank turned
                                     chain lengths
``clock-report``,                    skew at most 80 ps and insertion at most   ``clock-report-bad``: a history
``clock-report-route``,              350 ps at each corner, macro pins with     macro left off the tree
``clock-report-final``               their internal insertion; hold buffers
                                     under 10% of cell area
``cts`` (``flow/cts.tcl``)           every register and macro clock pin hangs   ``clock-leaves-bad``: a register
                                     on a leaf net of the tree                  moved onto the net above its leaf
``channel-cells``                    no cell of another unit in the temporal    ``channel-cells-bad``: a spatial
                                     channels between the history macros        engine cell moved into a channel
``vt-mix``                           SLVT at most 25% of logic cells            ``vt-mix-bad``: every third cell
                                                                                swapped to SLVT
``scan-shift``                       a shift through every chain on the final   ``scan-shift-bad``: one core chain
                                     netlist, every bit compared                cut in its middle
``four-state``                       no control output unknown after reset      ``four-state-bad``: the ``pf_valid``
                                                                                flop no longer reset
``eco`` (``flow/eco_apply.tcl``)     each swap keeps footprint and pin shapes,  ``eco-bad``: a swapped cell moved,
                                     no net's wires change, every pin of a      a swap to another size, and a
                                     swapped cell meets a wire of its net       swapped cell's net without wires
``eco-buffer``                       setup and hold met after the hold          ``eco-buffer-bad``: an endpoint that
                                     buffers; no other cell moves while they    the database does not hold,
                                     are legalized; one cell added for each     ``eco-buffer-moved-bad``: a tap cell
                                     endpoint; no marker or unrouted net        left SUGGESTED on the listed flop,
                                                                                and ``eco-buffer-count-bad``: a copy
                                                                                of the stage that buffers twice
``check-views``                      ports of LEF, Liberty and netlist equal    ``check-views-bad``: an abstract
                                     the RTL top's; LEF size equals the frozen  with an M3 obstruction in the
                                     die; keep-out open on M1 to M4; Liberty    keep-out; ``check-views-hold-bad``:
                                     port slacks within the tolerance of the    scan inputs 200 ps early against
                                     integration notes of the flat run's; no    the budget;
                                     hold under the hand-off budget; the        ``check-views-tree-bad``: a FF
                                     models' clock tree paths within 0.01 ps    model whose latest rising ``clk``
                                     of the flat run's earliest and latest      path lacks its macro's 40 ps
                                     sinks
===================================  =========================================  ====================================

The detailed routing stage (``flow/detail.tcl``) starts only from a global route with no overflow, no pin over the
slew or capacitance limit and setup within 5% of the period, as ``flow/global_repair.tcl`` reports it. On route-4 the
setup part of that gate stopped the run at -63.6 ps (``runs/route4.rst``). The electrical part was added after it;
``make detail-gate-bad`` gives the stage a report with three pins over the limits and requires it to stop and say so.

The rerouting stage (``flow/reroute.tcl``) takes the wires off the signal nets of the router's last markers and
routes them again. It stops when its marker report is missing, when a net of the report is not in the database, and
when any net is left without wires. ``make reroute-bad`` gives it a report that names a net the routed database does
not hold and requires it to stop and say so. The other two stops have not been seen on a crafted input.

The floorplan check also holds each index macro 0.5 to 2 um above its history macro. On the routed database of
route-1, whose stacked macros stand 8 nm apart, that rule fails, as it should.

The counters run stops unless its reads of the spatial engine's ``ISSUED`` include 0000_ffff and 0001_0000.
``make counters-guard-bad`` runs it on a copy of the testbench whose bulk phase lasts until 65,536 requests are taken
in place of 65,520, and requires that guard's message. The requests still in flight take the counter to 0001_000a
before its only read. The case builds the bench with Verilator itself, at -O0 and with a latch model of the clock-gate
cell, in about 30 s. The unaltered copy, built the same way, passes with twelve reads from 0000_fffa to 0001_0002.
Bulk limits of 65,520 to 65,525 move the first read from 0000_fffa to 0000_ffff, and in each of them the lone records
then step by one across the carry and the run passes, so no input is known in which a step of two skips 0000_ffff.

Repair stage guards
~~~~~~~~~~~~~~~~~~~

The repair stage on the extracted routes (``flow/eco.tcl`` and ``flow/eco_apply.tcl``) swaps thresholds only.
``flow/eco.tcl`` stops when its swaps added, moved or removed a cell. The apply step stops when a swap would change a
cell's footprint or pin shapes, when any net's wires differ after the swaps from those it read, or when a pin of a
swapped cell meets no wire of its net. The last rule is needed because the apply step reads the rerouted database
afresh and has nothing else to compare with. A swapped cell that meets none of its wires is reported as moved. The wire
comparison stopped a version of the stage whose resizer moves rerouted 22 nets (run route-2), and the earlier versions
that it would have caught are described in ``runs/route2.rst``.

``make eco-bad`` runs the apply step on three altered copies of the rerouted database and swap list (``ROUTED_ODB`` and
``ECO_SWAPS``, by default those of the build folder), and each copy must stop it with its own error. When the run made
no swap, as on route-13, ``tests/cases/case_swaps.tcl`` gives the cases a list of one swap that the apply step would
accept, from an LVT cell of the database to its RVT twin; before that the cases stopped with "no cell" on an empty
list and never reached their check (route-13's make). In the first, the
first swapped cell is moved right by its own width. In the second, the first swap is sent to the next drive strength
of the same cell whose width differs (BUFx2 to BUFx3 on route-2), which the footprint rule must refuse. In the third,
the wire of the net driven by the first swapped cell is removed. The first and third cases passed the apply step until
the pin rule was added, because the wire comparison only sees changes made by the swaps themselves. No input was found
for which the swaps change a wire, so that comparison has not failed on a crafted input, and a wire lost on a net
away from the swapped cells still passes the apply step.

Hold buffers on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold-buffer stage (``flow/eco_buffer.tcl`` and ``flow/eco_buffer_apply.tcl``) runs after the threshold swaps.
Its first step lists the endpoints still under 0 ps at FF with the fast-only port budgets, and stops if one keeps
less than 60 ps of setup. The apply step puts a BUFx2 in RVT beside each listed pin with every other cell locked,
stops if any other cell moved, if the count of cells is not the old count plus the buffers, or if a listed endpoint
is not a pin of the database, and stops again when the routes leave a marker or a net without wires. A last step
times the buffered layout and stops unless setup and hold are met. ``make eco-buffer-bad`` lists an endpoint that
the database does not hold and requires the apply step to stop and say so. The last step stopped once on route-11's
unbuffered database, which had one endpoint at -0.6 ps (``runs/route10.rst``); that case is not part of
``make own-checks``.

Both of the apply step's other rules have a case, made by ``tests/cases/hold_buffer_cases.tcl``, that lists the SI
pin of the first placed scan flop. ``make eco-buffer-moved-bad`` also marks the first tap cell SUGGESTED and sets it
on that flop. Only PLACED cells are locked, so legalization moves the tap cell, and on route-13's database the apply
step stopped with "PHY_EDGE_ROW_795_2_Right_0 moved while the buffers were legalized". A logic cell cannot be used,
because global routing stops first on any cell with signal pins that is not placed (GRT-0010).
The count rule has no spoiled input that reaches it: in every trial insert_buffer added one cell or raised an error.
``make eco-buffer-count-bad`` therefore runs a copy of the stage, written by ``tests/cases/second_buffer.py``, that
buffers its first endpoint twice. On the eco.odb of run rebuild-1 the copy stopped with "1 buffers
asked for, 2 cells added, 0 removed", so the rule has been seen to fail. The case is one of ``make own-checks``.

The tree builder leaves a few registers far from every cluster on a net that also drives leaf buffers. On route-2
these included both flops of the core reset synchronizer, whose clock pins then saw 140 ps of slew. The tree stage
hangs such a register on the nearest leaf net within 30 um, or on a buffer of its own beside it, and stops if any
register or macro clock pin still shares a net with a buffer or clock gate that drives the tree.

The channel check counts the cells whose centre lies between the history macros of a mirrored pair. Clock and repair
buffers at the top of the hierarchy belong to no unit and are counted apart.

The clock report times the database at placement estimates, on global routes (``GLOBAL_ROUTE=1``), or on the detailed
routes extracted with the platform's rules (``EXTRACTED=1``). A sink's latency is taken midway between its early and
late arrival, as sign-off takes it for port budgets.

Gate-level simulations
----------------------

Two Icarus Verilog simulations run on the written netlist (``build/flow/final.v``, or ``NETLIST=``). They use the
kit's standard-cell models and the project's SRAM models in ``model/macros``. The cell models are copied under
``build/flow/checks`` at run time with three changes that leave their function alone: LVT and SLVT copies are made from
the RVT file, the timing checks are removed, and flop outputs get 10 ps of delay so that a zero-delay clock tree cannot
race data across a scan hop.

Scan shift
~~~~~~~~~~

Each of the nine chains is traced in the netlist from its scan output back to its scan input, through buffers and
inverters, from QN to SI of each ``SDFH`` flop. The trace fails when:

* a net has no driver or more than one,
* a driver is not a scan flop, buffer or inverter,
* the SE pin of a flop or clock gate does not come from ``scan_en``,
* a flop is clocked from the other domain or on an inverted clock,
* a chain ends on the first stage of a synchronizer,
* a flip-flop is on no chain.

Each traced chain is then shifted with ``scan_en`` high for twice its length with a pseudo-random pattern. Every bit
that reaches the scan output after the first fill is compared with the bit that went in. The expected bit is inverted
when the chain inverts an odd number of times, because every ``SDFH`` hop inverts. An unknown output bit counts as a
failure. The chains are split over three simulations that run in parallel (``SCAN_SHIFT_JOBS``).

The trace takes each chain's length and inversion from the netlist itself, so a stitch that is wrong but consistent,
such as two chains that swap their tails, passes this check. Chain lengths are held to the plan by
``check-floorplan``. Capture and the switching of ``scan_en`` are not simulated, and scan-hop hold is left to static
timing.

Four-state reset
~~~~~~~~~~~~~~~~

All flops and SRAM rows start unknown. Both clocks run (``clk`` at 1.112 ns, and ``ring_clk`` at 4 ns, started off
phase), ``scan_en`` is low and every input is idle. Both resets are held for 16 ring cycles and released, and the
netlist then runs 400 core cycles. Outputs are sampled at every falling edge of their own clock in two windows. The
first runs from the third edge of reset, and the second from the third edge after release. ``pf_valid``,
``ring_out_valid`` and ``ring_out_first`` fail the check when unknown in either window. The other outputs are counted
only. Because the inputs stay idle, ``pf_valid`` never rises, so the check shows its reset value and not its later
behaviour.

Each simulation prints one line per chain or output and a final PASS or FAIL line. It exits non-zero on a failure, a
missing file or tool, a simulator error, or a time-out (300 s per step).

Insertion hint ECO
------------------

The ECO of release 1.3 has its own configuration, ``signoff/prefetch_coordinator_eco.toml``, which includes the same
locked limits and the settings file that it shares with the base. Its bench, gate-level runs, coverage, mutants,
equivalence and rtl checks run on the patched copy of the sources (``make eco-sources``) and on the patched synthesis.
The design file keeps the twelve runs of the locked testbench, which pass on the patched RTL with the patched model.

The new run, ``+test=contention_hint``, is written from the patched specification. It logs the contention level at
every edge and the edge that registers each directed candidate into the set, and checks every shown hint against the
rule. Its cases are steady level 3 from occupancy and from backpressure, level changes and one-cycle pulses at every
offset from the record, the same sweep with a mask that bars low levels, sets held by ``pf_ready`` and by the window
credit across a change in both directions, the skid buffer across a change, a core reset at level 3, and shadow
insertions and the selector under contention. A design file lists at most twelve runs, so the run is an extra bench
of the ECO's configuration. Sign-off's bench check does not run an extra bench, and its coverage and mutants count it
except under the release bars. ``make eco-bench-hint`` therefore runs it alone through sign-off's bench on the patched
RTL, where it passes, and ``make eco-bench-frozen`` on the frozen RTL with the patched bench and model, where it
stops with "BENCH FAIL contention_hint: hint 2 for 006107b60 from engine 0 registered at edge 902, expected 3 (level
3 at edge 900) at edge 903". Both are part of ``make ci`` and of the ECO's own checks. No mutant of the default and
seed 2 draws fell in the changed lines, and 17 mutants made by hand in the decode, the hint value and the held and
skid hints were each caught by the run.

The ECO's own checks run on its layout as on the base's: floorplan and scan on the final layout, the clock report,
Vt mix, channel cells, scan shift through every chain, the four-state reset simulation and the view check, each with
its bad-input case. The ECO's stages have cases of their own:

==========================  ==========================================  ==========================================
target                      rule                                        bad input
==========================  ==========================================  ==========================================
``eco-patch-bad``           the patch, applied to the base netlist,     a patch with one pin moved to another
                            equals the patched synthesis at every       net
                            endpoint in a new simulation
``eco-moved-bad``           no base cell moves or changes size while    a tap cell left SUGGESTED one unit off
                            the new cells are legalized                 its site
``eco-remove-bad``          a removed cell drives no pin                a patch that removes the first rewired
                                                                        register
``eco-handshake-bad``       the timing check stops on a handshake       release 1.2's final database, whose
                            level over its bound                        counters' acknowledge level misses it
``eco-held-bad``            a held net's wire is the same after the     a wire made on a held net while it is
                            held route                                  held
==========================  ==========================================  ==========================================

The clean step's rules check (``flow/function_eco_clean.tcl``) counts the markers that name a changed net with every
net regular; on the held route's database of eco-2 and of eco-3 it found the short and the six corner-spacing markers
that sign-off's routing check had found on eco-2. Its stop after a fourth check that still finds a marker was not run
on a bad input.

The guards of ``flow/handshake_mend.tcl`` (a level that still misses with its inverter on the flip-flop's net, a
first stage driven by a cell that is no inverter) were not run on a bad input.

The patch derivation's random patterns do not reach endpoints that rarely change: 44 endpoints toggled in fewer than
16 of 4,096 patterns, and a change to a wide compare against a constant could be missed there. The equivalence check
of the ECO's sign-off, which compares the layout's netlist with the patched synthesis, closes that gap.
