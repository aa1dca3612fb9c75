Second pass: RTL freeze, stacking gap, upper grid, margins and the repair stage
===============================================================================

Run route-2 is ``make final`` from synthesis with ``NUM_CORES=8`` on the RTL of the freeze (commit 118dced). Against
route-1 it changes:

* RTL: the arbiter's set members store accuracy and confidence without the engine order, and only the low bit of the
  hint; usefulness keeps one engine register for both banks. Synthesis had removed these constant or duplicate bits.
* Floorplan: a macro that stands on another keeps a gap of 1 um.
* Power grid: M6 straps (0.288 um) and M7 straps (0.544 um) at a 10.8 um pitch between M5 and M8, as in pdn-1.
* Repair margins: setup 20 ps and hold 10 ps after the tree; setup 40 ps, hold 15 ps, slew and capacitance 20% at
  global route.
* A repair stage on the extracted routes that swaps cells between thresholds only, so that no wire moves.

Run rtl-1 is ``signoff run --only rtl`` on the synthesized netlist of that RTL: every item passes. Run bench-3 is
described in ``bench.rst``.

Placement, tree and global route
--------------------------------

Placement came out worse than place-2 (-80.5 ps and -65.9 ns against -48.5 ps and -7.6 ns in function), with 1,360
failing endpoints in the usefulness unit. The worst path runs from ``access.record_addr[1]`` through a BUFx6f that
drives 71 fF into an OR4x1 (146 ps), then through BUFx2 and BUFx3 fanout trees in a bank controller. The tree stage
then reached -47.7 ps in its setup repair, and the hold repair, at its new 10 ps margin, added 5,293 buffers; after
legalization setup read -82.0 ps. Two of those hold buffers stand on the worst path into a temporal index macro. The
hold margin after the tree costs setup without need, since the global route stage repairs hold again on better
parasitics.

At global route the first setup repair went from -200.0 ps to +32.3 ps, mostly by 1,260 threshold swaps, and the
second round reached +40.1 ps with hold at +14.1 ps. The last incremental route and legalization then took two
endpoints to -22.0 ps: a BUFx2 drives 24 loads in 142 ps and an AO21x1 drives a 19 fF net in 129 ps, both in the
temporal banks. 28 pins ended over the slew limit, up to 416.6 ps, all in the temporal unit. Overflow was 0.

Detailed route
--------------

Detailed routing took 105 minutes on 8 threads, 27.5 GB at its peak, and ended with 0 markers at its 21st
iteration. The gap between stacked macros removed the 9 M4 spacing markers of route-1.

Repair stage
------------

``flow/eco.tcl`` extracts the routes with the platform's rules, which on route-1 gave the same worst slacks as
sign-off, and swaps thresholds: cells of a failing setup path to SLVT, from the endpoint back, where hold through the
cell keeps 2 ps; drivers of pins over the slew limit to SLVT; and cells of a failing hold path one threshold slower
where setup through the cell keeps 5 ps. ``flow/eco_apply.tcl`` makes the chosen swaps on the routed database as the
router left it, checks that each swap keeps the footprint and the pin shapes, and stops if any net's wires changed.

=====================================  ==================  ==================
extracted, before and after            before              after 28 swaps
=====================================  ==================  ==================
setup at SS, function                  -49.1 ps, 5         met
hold at FF                             -5.8 ps, 1          met
pins over the slew limit               33                  0
=====================================  ==================  ==================

The swaps were 17 for setup, 8 slew drivers and 3 for hold. Three earlier versions of the stage failed, each in a
way that a later check now catches:

* eco-1, on the routed database of route-1, used the resizer's threshold moves and ended the incremental global
  route. Its timing figures were good (156 swaps, setup from -61.0 ps to met, 126 slew pins to none, hold from
  -5.1 ps to -1.8 ps), but its database was not: see the next item.
* On route-2 the same version left 65 nets, those of the swapped cells, with no wires, since ending the incremental
  route rewrote every net's wires. Run signoff-3 found 65 open nets and was stopped.
* With the incremental route left open, the resizer's moves still rerouted the 22 nets they touched. The new wire
  check stopped that version.
* The version with its own swap loops kept every wire, but wrote the database it had extracted, and extraction drops
  the router's patches. Run signoff-4 found 20,649 M2 minimum-area markers and thousands of corner-spacing markers,
  and was stopped. The swaps are now made in a second session on the database as the router wrote it.

Whole sign-off
--------------

Run signoff-5 is the whole ``signoff run --record`` on the layout of route-2 (``runs/signoff_5.txt``). It ended in
SIGNOFF FAIL with 22 checks passed and 6 not applicable. Of the 6 that failed, slack, electrical, routing and drc
failed only because the pending list still held their route-1 rows, which nothing failed under any more. The misses
left are the clock slew at two flops and the IR drop, both now in ``signoff/pending``. The rtl check passes.
Run signoff-6 repeated slack, electrical, routing, clocks and ir with the new pending list (``--only``): slack,
electrical and routing pass, and clocks and ir are open on their rows. The drc check was not run again; in
signoff-5 its only failures were the two route-1 rows.

============================  ===================  ===================  ===================
slack (extracted)             SS                   TT                   FF
============================  ===================  ===================  ===================
setup, func                   +7.2 ps              +189.5 ps            +243.1 ps
hold, func                    +32.0 ps             +19.3 ps             +2.3 ps
setup, shift                  +5,521 ps            +5,628 ps            +5,682 ps
hold, shift                   +32.0 ps             +19.3 ps             +2.3 ps
============================  ===================  ===================  ===================

=========================  ====================================================================
figure                     signoff-5 (route-1 in signoff-1)
=========================  ====================================================================
clock skew                 70.1 ps (76.9)
mean clock latency         305.0 ps at SS (288.8)
port skew                  27.4 ps (22.2)
clock slew                 139.8 ps at two flops of the core reset synchronizer, at TT (54.6)
slew over 320 ps           none (126 pins)
power                      99.8 mW, of which macros 71.8 mW and the clock 12.2 mW (99.0)
static IR drop             VDD 2.44% (17.1 mV), VSS 2.26% (15.8 mV) (VSS 2.39%, VDD 1.83%)
DRC                        0 markers in the judged rules on 125 of 621 windows (320), besides 62,476
                           in the 18 rules that stock blocks break (48,046 in 16)
router markers             0 (9)
LVS                        clean
utilization                55.0% of the core, 61,419 placed cells (54.1%, 55,714)
cells                      55,641 at synthesis, 48,140 logic cells by sign-off's count
wire                       521 mm, 716,012 vias (493 mm, 678,000)
=========================  ====================================================================

The project's own checks on this layout (run own-checks-2, ``runs/own_checks_2.txt``) pass, each with its bad-input
case failing as required. The clock report on the extracted routes:

========  ======  ===============  =============  =========
clock     corner  earliest (ps)    latest (ps)    skew (ps)
========  ======  ===============  =============  =========
clk       SS      272.0            345.8          73.9
clk       FF      188.1            258.9          70.7
ring_clk  SS      101.8            116.2          14.4
ring_clk  FF      66.0             80.6           14.5
========  ======  ===============  =============  =========

Hold buffers take 6.94% of the cell area (8,267 cells), against 3.10% in route-1, mostly from the 10 ps hold margin
after the tree. SLVT is 3.46% of 61,408 logic cells. The scan shift passes through all nine chains (7,619 flops, every
bit compared), and the four-state simulation leaves no control output unknown after reset.

The M6 and M7 straps removed both power-grid rules of route-1 (M6.W.2 and V7.M7.EN.1). They add AUX.2 markers between
the new straps and their vias, which stock blocks break too, as the pdn-1 trial showed.

Open items and their causes
---------------------------

* Clock slew at TT, 139.8 ps against 60 ps, at the CLK pins of ``core_reset_sync.first_stage`` and ``sync_out``. The
  tree builder hung both flops on ``clknet_4_13__leaf_clk_regs``, whose BUFx24 also drives seven leaf buffers. Moving
  the two pins onto a leaf net takes new routes, which the repair stage does not make. The tree stage needs a step
  that moves any flop left on a net above the leaves.
* IR drop: VDD 2.44% at the north-west stride macro and VSS 2.26% beside it, against 2%. The VSS drop fell from 2.39%
  with the M6 and M7 straps, while the VDD drop rose from 1.83%; why VDD rose was not analysed. Both peaks lie at the
  north edge over the stride macros, which no M8 strap crosses near the edge. The next grid needs M8 straps close to
  the north edge there, judged by a grid-only run as in pdn-1.
* The tree stage's 10 ps hold margin doubled the hold buffers and cost setup; the global route stage repairs hold
  again anyway. The next run should go back to 5 ps there.
* Placement lost 32 ps against place-2 on the same floorplan apart from the gap; its worst path is a record address
  net of 71 fF into an OR4x1.
