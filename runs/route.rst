Routing, GDS and the first whole sign-off
=========================================

Run route-1 is ``make final`` from a clean build folder with ``NUM_CORES=8``: synthesis, floorplan on the frozen outline,
power grid, scan, placement, clock tree, global route, detailed route, fill and the GDS. Placement and the clock tree
came out identical to place-2 and cts-4, since the scripts before global routing changed only in a net name. Run
signoff-1 is the whole ``signoff run`` on that layout, both modes at the slow, typical and fast corners. Run signoff-2
repeated it with ``--record`` to write ``runs/signoff.csv``.

Global route
------------

The global route stage now repairs slew, setup and hold a second time on its final routes. In cts-4 the hold buffers
and the detours of the incremental routes had left ``scan_en`` and select nets in the temporal banks at up to 400 ps of
slew, and legalization had cost one scan hop 15 ps of hold.

=====================================  ==============  ==============
figure (global routes)                 cts-4           route-1
=====================================  ==============  ==============
overflow                               0               0
setup WNS at SS                        -6.8 ps         -15.2 ps
setup endpoints failing                3               2
hold WNS at FF                         -10.2 ps        met
slew, capacitance, fanout violations   70              0
skew / insertion at SS                 76.4 / 370.6    76.4 / 370.6
hold buffers                           3.09%           3.10%
SLVT share                             1.5%            2.41%
=====================================  ==============  ==============

The SLVT share of cts-4 was counted before the last repair, and route-1 counts every logic cell of the routed database
(55,703). Setup of -15.2 ps was within the 5% of the period that the detailed routing stage requires.

Detailed route
--------------

Detailed routing took 113 minutes on 8 threads and 26.5 GB. It reached 9 markers at its 17th iteration and kept them
to the 64th. Each of the nine lies at the ``rd_out[0]`` pin of a macro that stands on another one: the floorplan stacks
the pairs with no gap, and that pin lies 48 nm above the edge, within M4 spacing of the lower macro's obstruction.

::

    violation type: Metal Spacing
        srcs: net:usefulness/bank\[1\].sram_read_data\[0\] inst:usefulness/bank\[0\].memory/macro
        bbox = (81.8140, 48.9600) - (81.8500, 49.0080) on Layer M4

The router cannot clear them, since the pin itself is too close. The floorplan needs a gap of a few tracks between
stacked macros, which moves every macro and needs a new run from the floorplan. Wire length is 493 mm, most of it on
M3 (198 mm) and M2 (104 mm), with 678,000 vias.

Whole sign-off
--------------

signoff-1 ended in SIGNOFF FAIL with 22 checks passed, 5 not applicable, and 7 failed: slack, electrical, routing, drc,
ir, rtl and record. Every miss but record stands in ``signoff/pending``. signoff-2 wrote the record.

============================  ===================  ===================  ===================
slack (extracted)             SS                   TT                   FF
============================  ===================  ===================  ===================
setup, func                   -61.0 ps             +204.1 ps            +271.0 ps
hold, func                    +21.3 ps             +9.4 ps              -5.1 ps
setup, shift                  +5,523 ps            +5,643 ps            +5,710 ps
hold, shift                   +21.3 ps             +9.4 ps              -5.1 ps
============================  ===================  ===================  ===================

=========================  ====================================================================
figure                     signoff-1
=========================  ====================================================================
setup endpoints failing    93 of 16,524 at SS, 1.70 ns in all
hold endpoints failing     37 of 16,518 at FF, 49.6 ps in all
clock skew                 76.9 ps
mean clock latency         288.8 ps at SS
port skew                  22.2 ps
clock slew                 54.6 ps
slew over 320 ps           126 pins at SS, worst 378 ps
power                      99.0 mW, of which macros 71.8 mW and the clock 12.1 mW
static IR drop             VSS 2.39% (16.8 mV), VDD 1.83% (12.8 mV), both at the north edge
DRC                        320 markers in two rules (M6.W.2 243, V7.M7.EN.1 77) on 125 of 621
                           windows, besides 48,046 in the 16 rules that stock blocks break
router markers             9
LVS                        clean (metal and vias traced to every pin; macros as black boxes)
utilization                54.1% of the core, 55,714 placed cells
=========================  ====================================================================

The clock report on the extracted routes (``make clock-report-final``) passes at both corners. Global-route
estimates had read the insertion 35 ps too long.

========  ======  ===============  =============  =========
clock     corner  earliest (ps)    latest (ps)    skew (ps)
========  ======  ===============  =============  =========
clk       SS      258.7            335.6          76.9
clk       FF      178.0            241.5          63.5
ring_clk  SS      102.0            108.6          6.6
ring_clk  FF      66.7             73.3           6.6
========  ======  ===============  =============  =========

Hold buffers take 3.10% of the cell area, and SLVT 2.41% of the logic cells. The scan shift passes through all nine
chains (7,619 flops, every bit compared), and the four-state simulation leaves no control output unknown after reset.

The setup and hold misses come from the extracted parasitics, which read 46 ps worse than the global routes. The worst
path runs from ``temporal/history/slot_valid[0]`` through an OR4 into two BUFx2 fanout trees of 24 loads each, so the
repair has room in sizing alone. The hold misses are macro inputs, led by the ``ce_in`` pin of a stride macro, where the
5 ps margin of the global route stage was spent. A repair stage on the extracted routes (``flow/eco.tcl``) repaired
both on its own estimates, with 70 resized cells, 23 buffers and 306 hold buffers, and unrouted the 3,322 nets that the
changes touched. Its incremental global route then took about 35 minutes on one thread. The first run of the stage
was stopped by mistake as its detailed routing began. In the second, the router counted 812,323 violations halfway
through its first iteration, against 19,151 for the whole first route, so it was not keeping the routes of the
untouched nets, and the run was stopped. The stage has no result and is not in the chain to the GDS.

The DRC markers lie in the power grid. pdngen joins the 0.12 um M5 straps to the 1.6 um M8 straps through via stacks
whose M6 pads are as wide as the M8 strap, and whose M7 pads do not enclose the V7 cuts. Run pdn-1 tried a grid with
M6 straps (0.288 um) and M7 straps (0.544 um), both at a 10.8 um pitch, between M5 and M8. The grid alone was streamed
from the floorplan and checked with the platform deck's rules for M5 to M9, run directly in KLayout, against the same
stream of the present grid:

===============  ===========  =====
rule             present      pdn-1
===============  ===========  =====
M6.W.2           1,066        0
V5.M6.AUX.2      20           2
V6.M7.AUX.2      0            28
V7.M8.AUX.2      21           147
V4.M5.AUX.2      3            3
===============  ===========  =====

The AUX.2 rules are among those that stock blocks break. V7.M7.EN.1 did not show in either stream, nor in the same
rules run on the whole GDS of route-1, so these runs cannot say whether pdn-1 removes it. The new straps also add a
layer of low resistance near the north edge, where the VSS drop peaks between the stride macros.

The rtl check compares the final netlist with the RTL from matching start states. Synthesis removed registers that
hold a constant or feed nothing (bit 1 of each set member's hint and the engine-order bits of its key in the arbiter,
and the engine register of usefulness bank 0). Their RTL copies then start free, and 735 registers downstream, the issued filter's addresses
among them, do not match. Equivalence with the synthesized netlist passes, as do the gate-level bench runs. The RTL
will drop those constant bits from its registers.

``make handoff`` wrote the views of route-1 (abstract LEF, netlist, SPEF, SDC, a timing model at SS and one at FF,
each corner in a session of its own, and the GDS). Their content was read only for the clock-to-output of ``pf_valid``,
529 ps at SS and 344 ps at FF with the clock's latency. Not run or not judged here: the repair stage on extracted
routes, and the antenna check, which has nothing to judge because the kit has no antenna rules.
