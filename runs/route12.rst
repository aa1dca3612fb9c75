Route-12 and route-13: the clock's way from the pin to the root
===============================================================

Both runs restart from route-10's placement (a copy of release-1's build folder, whose stamps equal route-10's), on
8 threads and 12 for detailed routing, each in a clean clone of its commit.

Where route-10's insertion goes
-------------------------------

Read on release-1's final database (the same layout as route-10) with the parasitics that the clock report extracts,
slow corner, late arrivals:

=====================================================  =========  ====================================
point on the way to the latest sink                    late (ps)  note
=====================================================  =========  ====================================
``clk`` pin, (106.2, 0) um on the south edge            0.0       driven by the constraints' BUFx4
input of the root buffer ``clkbuf_0_clk``               75.4      167 um of M5, least width; 25.8 fF
output of the root buffer                               119.1     BUFx24 behind the slow edge: 43.7 ps
output of ``clkbuf_1_1_0_clk``                          152.5
output of the temporal clock gate                       182.0
output of ``clkbuf_0_temporal``, (187.7, 141.5) um      214.3
output of ``clkbuf_2_2_0_temporal``                     253.6
output of ``clkbuf_3_5__f_temporal``, (165.1, 186.0)    304.7     14 leaf buffers, x = 133 to 166 um
leaf clock pin of ``parked_data[25]``, bank 1           378.5     353.2 ps midway between early and late
=====================================================  =========  ====================================

The port's net is routed on M5 from the pin to the root buffer, under the builder's rule of twice the least spacing.
Of the latest sink's 353.2 ps, about 100 ps lie ahead of the root's output, common to every sink of ``clk``. The five
latest leaf nets all hang from ``clkbuf_3_5__f_temporal``, 25 to 32 um west of it; the latest usefulness leaves
follow at 343 ps.

Route-12: twice the least width (stopped)
-----------------------------------------

c4297b8 gave the 134 nets of both trees above the leaves (the ports' nets among them) a rule of twice the least width
and twice the least spacing, to halve their resistance. The tree stage was otherwise unchanged. Detailed routing
went badly: 18,609 markers after the first iteration against 14,245 on route-10, and 390 after the twelfth, 80
minutes in, nearly all of type "Rect Only" on the widened nets (M2, M4 and M5), where route-10 had none left after
five. The kit's width tables allow only the least width and widths of three tracks or more on each layer (0.024 and
then 0.12 um on M4 and M5, 0.032 and then 0.16 um on M6 and M7), so a doubled width is not a legal wire there, and
each join of such a wire to a pin or via is a non-rectangular shape on a rect-only layer. The run was stopped in
detailed routing and reverted (4ccbabf); its insertion was not measured.

A probe of the same rule on route-10's routed database (wires of the 134 nets taken off and routed again) was
stopped by mistake after 20 minutes, with 4,867 markers in its third iteration, and gave no figure either.

Route-13: the tree above its leaves on M6 and M7
------------------------------------------------

The global router keeps the clock layer range for the clock nets that reach no register clock pin, so the range
moves the tree above the leaves alone; route-10's leaf nets ran mostly on M2 and M3 as signals. 7a7c49a sets that
range to M6 and M7 in every routing stage (global route, repair rounds, detailed routing, the reroute and repair
stages and the clock report's global-route mode). The platform's figures give M6 and M7 11.9 and 12.5 ohm/um against
20.3 and 19.3 on M4 and M5, with about the same capacitance per um. The tree stage and its database are route-10's.

Route-13 went through the flow from the routing stage with no other change. Detailed routing ended with 0 markers
after its iterations (14,100 after the first, against 14,245 on route-10), in about 20 minutes on 12 threads. The
repair stage found nothing to do: setup and hold were met on its extracted parasitics, with no threshold swap, and
the hold-buffer stage listed no endpoint. The own clock report on the extracted routes, before the repair stage and
again in the hand-off, read:

============  ======  ==============  ============  =========  =========================
clock         corner  earliest (ps)   latest (ps)   skew (ps)  route-10 latest and skew
============  ======  ==============  ============  =========  =========================
``clk``       SS      274.2           326.8         52.6       353.2, 71.2
``clk``       FF      183.8           227.5         43.7       260.1, 66.0
``ring_clk``  SS      102.4           106.8         4.4        108.7, 8.0
``ring_clk``  FF      67.2            72.0          4.8        74.5, 8.0
============  ======  ==============  ============  =========  =========================

The insertion of ``clk`` at SS is met, with 23.2 ps to spare, and skew fell by 18.6 ps. Hold buffers are 5,896 cells,
5.03% of cell area. On global-route estimates the report cannot tell the two runs apart (396.5 ps latest on both),
because it estimates every clock net with M5's figures; only the extracted routes show the change.

Signoff-10 and signoff-11
-------------------------

Signoff-10 is the sign-off inside route-13's ``make signoff`` (7a7c49a). It failed only ``rebuilt``, because the
views committed in ``release/`` were still route-10's; 29 checks passed, ``record`` among them (18 of 18 figures
within their bounds). The hand-off completed for the first time, with the GDS copy and ``SHA256SUMS``, so the view
check ran inside the make and passed (largest model-versus-flat difference 0.59 ps, FF, ``ring_scan_out`` setup).

Signoff-11 is ``signoff run signoff/prefetch_coordinator.toml -j 6 --record`` on the same build, from a clone of
7a7c49a with route-13's hand-off views copied into ``release/``. It ended in **SIGNOFF PASS**, 29 checks passed,
``rebuilt`` 6 of 6, and wrote ``signoff.csv``. Both runs gave these figures:

=================  ======================  ======================  ======================
figure             SS                      TT                      FF
=================  ======================  ======================  ======================
setup, function    +20.9 ps                +176.3 ps               +232.3 ps
setup, shift       +5,505.4 ps             +5,615.3 ps             +5,671.3 ps
hold, both modes   +33.6 ps                +17.7 ps                +2.3 ps
=================  ======================  ======================  ======================

Static IR drop VDD 1.00% (7.03 mV), VSS 0.91% (6.38 mV); DRC 0 in the deck's 258 rules and 0 router markers; LVS
clean; 59,238 placed cells; power 99.5 mW at TT; clock slew at sinks 27.4 ps; wire length 521,965 um, of which
29,082 um on M6 and 7,288 um on M7.

Own checks of route-13
----------------------

In route-13's ``make signoff``: floorplan and scan pass, clock report pass, Vt mix SLVT 3.34% of 59,227 cells, 0 cells
of other units in the temporal channels, scan shift and four-state reset pass, and every bad case failed as required
except ``eco-bad``. That case moved, resized or cut the first cell of the repair stage's swap list, and route-13's
repair made no swap, so it stopped with "no cell" before its check ran. The cases now start from a list of their own
(``tests/cases/case_swaps.tcl``): the run's list, or, when it is empty, one LVT cell of the routed database and its
RVT twin. Run on route-13's build, each of the three cases then failed with its own error ("_287_ has moved", "would
change its footprint or pin shapes", "net _133_ at _287_/Y has no wires").

Signoff-12: one ``make signoff`` of f32f793
-------------------------------------------

Signoff-12 is ``make signoff NUM_CORES=8`` in a clean clone of f32f793, which holds route-13's flow, its views in
``release/``, signoff-11's record, the empty pending list and the repaired bad cases. Its build folder was route-13's,
so no stage of the flow ran again (each stage's stamp matched its inputs' content); the hand-off ran again, since its
rule follows dates, and wrote views equal byte for byte to the committed ones. The whole sign-off ended in
**SIGNOFF PASS**, 30 checks passed (``lock``, ``rebuilt`` 6 of 6, ``record`` among them; ``frozen``, ``antenna``,
``levels`` and ``faults`` not applicable), and every own check passed on the layout, each bad-input case failing as
required, ``eco-bad`` included, and the view check passing. The make ended without an error. The figures are
signoff-10's and signoff-11's above.

The flow itself was not rebuilt from the sources in this run; route-10 and release-1 showed that a clean build repeats
the layout exactly at the pinned thread count, and route-13 rebuilt from route-10's tree database.
