Release-2
=========

Release-2 is ``make release`` (``NUM_CORES=8``, detailed routing on its pinned 12 threads) in a clean clone of e84a845
with ``build/`` a link to an empty folder under ``/var/cache``. The commit holds route-13's flow (7a7c49a: the clock
trees above their leaves on M6 and M7), route-13's views in ``release/``, signoff-11's record, the empty pending list,
the hold-buffer stage's new cases and the bench of bench-5. It is release 1.1.

Every stage ran from the sources. The layout repeats route-13's: sign-off's ``rebuilt`` check found the abstract, the
four timing models and the clock report equal to the committed route-13 views, and every figure that sign-off and the
clock report give equals route-13's. The GDS cannot be compared byte for byte, because each write stamps its date in
the library header, and route-13's GDS was not kept.

Stage times
-----------

========================================  ==========  ========
stage                                     started     minutes
========================================  ==========  ========
synthesis and SRAM views                  07:19       1.5
floorplan, grid and scan                  07:20       1.6
global placement                          07:22       4.1
placement repair and legalization         07:26       6.2
clock tree                                07:32       7.6
global route with its repairs             07:40       37.4
repair rounds on the global routes        08:17       4.6
detailed routing (12 threads)             08:22       23.0
rerouting                                 08:45       0.1
repair stage on the extracted routes      08:45       2.8
hold-buffer stage                         08:48       4.8
fill, final database and GDS              08:53       0.4
hand-off views                            08:53       7.8
sign-off, release bars, 8 jobs            09:01       15.5
listed miss, own checks and view check    09:17       8.8
========================================  ==========  ========

The flow took 1 h 34 min from the sources to the GDS, and the whole ``make release`` 2 h 6 min. Hold repair at the global route took 27.6 minutes on one thread
for 3,411 endpoints and 3,547 buffers. The tree stage added 1,941 hold buffers and the repair rounds 393. Detailed
routing ended with 0 markers, and the repair stage and the hold-buffer stage found nothing to mend (0 endpoints under
0 ps with the fast-only port budgets), as on route-13.

Sign-off
--------

Sign-off under the release bars ended in **SIGNOFF PASS**: 30 checks passed, among them ``lock``, ``rebuilt`` (6 of 6
views) and ``record`` (18 of 18 figures within their tolerance of ``signoff.csv``), with ``frozen``, ``antenna``,
``levels`` and ``faults`` not applicable. ``release_2.txt`` holds its summary.

====================================  ===================================================================
figure                                release-2
====================================  ===================================================================
setup, function                       +20.9 ps SS, +176.3 ps TT, +232.3 ps FF
setup, scan shift                     +5,505.4 ps SS, +5,615.3 ps TT, +5,671.3 ps FF
hold, both modes                      +33.6 ps SS, +17.7 ps TT, +2.3 ps FF
clock slew at the sinks               27.4 ps
static IR drop                        VDD 1.00% (7.03 mV), VSS 0.91% (6.38 mV)
DRC                                   0 in the deck's 258 rules over 125 of 621 windows; 78,129 markers
                                      in the 17 rules that stock blocks break; 0 router markers
LVS                                   clean, 0 shorts, 0 of 60,524 nets open
cells                                 55,641 at synthesis, 59,238 placed, 48,140 logic cells
wire                                  521,965 um
power at TT, workload                 99.5 mW
bench, coverage                       11 runs pass; lines 99.8%, branches 99.7%
mutants, default draw                 29 of 30 and 19 of 20
====================================  ===================================================================

Own checks
----------

Every own check passed on release-2's layout, and every bad-input case failed with its own error, as it must:

* floorplan and scan check, with a history bank turned;
* clock report on the extracted routes, with a history macro left off the tree, and the tree's leaves, with a sink
  moved above its leaf;
* Vt mix (SLVT 3.34% of 59,227 cells), with every third cell swapped to SLVT;
* cells in the temporal channels (none of other units), with a spatial engine cell moved into a channel;
* scan shift through all nine chains on the final netlist (7,619 flops, 0 mismatches, 71 s), with chain 5 cut;
* four-state reset (no control output unknown, 13 s), with ``pf_valid`` no longer reset;
* the repair stage's three cases ("_287_ has moved", "would change its footprint or pin shapes", "net _133_ at
  _287_/Y has no wires"), the detailed-routing gate and the rerouting stage's unknown net;
* the hold-buffer stage's unknown endpoint and moved tap cell ("PHY_EDGE_ROW_795_2_Right_0 moved while the buffers
  were legalized");
* the view check, largest model-versus-flat difference 0.59 ps (``ring_scan_out`` setup at FF), with an abstract that
  has an M3 obstruction in the keep-out.

The listed miss ``eco-buffer-count-bad`` ran after sign-off and failed as listed, on RSZ-3017 before its rule. In the
view check the scan inputs keep -1.83 ps of hold at FF under the hand-off constraints' budget, flat and model alike,
as on route-13.

Clock report on the extracted routes:

========  ======  =====  ==============  ============  =========
clock     corner  sinks  earliest (ps)   latest (ps)   skew (ps)
========  ======  =====  ==============  ============  =========
clk       slow    7142   274.2           326.8         52.6
clk       fast    7142   183.8           227.5         43.7
ring_clk  slow    495    102.4           106.8         4.4
ring_clk  fast    495    67.2            72.0          4.8
========  ======  =====  ==============  ============  =========

Hold buffers take 5,896 cells, 429.8 um2 of 8,552.9 um2 of cell area (5.03%), and SLVT 3.34% of 59,227 cells.

DRC on other windows
--------------------

The deck judges a draw of 125 of the die's 621 windows of 10 um. Two more draws ran on release-2's GDS with
``signoff run --only drc`` in a clone whose ``build/flow`` is a link to release-2's, each with an ``--out`` of its own
and 3 jobs. Overlap between the draws was not counted.

=========  ==============  ========  ===============  ==================================  =============
run        draw            windows   judged markers   markers in stock blocks' rules      time
=========  ==============  ========  ===============  ==================================  =============
release-2  default         125       0                78,129                              15 min 9 s
drc-4      ``--seed 4``    125       0                78,000                              20 min 41 s
drc-5      ``--seed 5``    125       0                77,488                              20 min 2 s
=========  ==============  ========  ===============  ==================================  =============

Each draw also found every wire, via, pin and cell of the database in the GDS.

Mutant draws
------------

The mutant draws of seeds 2 to 5 are recorded in ``bench.rst`` (bench-5 on e84a845, bench-6 on 6fba8c1). They do not
depend on the layout.
