Release-3
=========

Release-3 is ``make release`` (``NUM_CORES=8``, detailed routing on its pinned 12 threads) in a clean clone of 4174ccb
with ``build/`` a link to an empty folder under ``/var/cache``. The commit holds the flow of release 1.2: the tree
sized by height from the sinks (flow/clock_sinks.tcl), the chains stitched again in the tree's order once it is built
(flow/restitch.tcl), and hold at global route repaired to 15 ps with the scan-in pins set aside and then to 5 ps
(flow/routing.tcl). The RTL is the freeze's (118dced) and the testbench the locked one. Its records are this file,
``release_3.txt`` and the trials before it in ``tree_trials.rst``.

Stage times
-----------

========================================  ==========  ========
stage                                     started     minutes
========================================  ==========  ========
synthesis and SRAM views                  15:14       1.3
floorplan, grid and scan                  15:15       1.3
global placement                          15:16       2.9
placement repair and legalization         15:19       5.6
clock tree, sizing and the chains again   15:25       9.1
global route with its repairs             15:34       21.6
repair rounds on the global routes        15:55       2.2
detailed routing (12 threads)             15:58       27.3
rerouting                                 16:25       0.1
repair stage on the extracted routes      16:25       2.7
hold-buffer stage                         16:28       4.9
fill, final database and GDS              16:33       0.3
hand-off views                            16:33       7.5
========================================  ==========  ========

The flow took 1 h 20 min from the sources to the GDS (release-2: 1 h 34 min). Hold repair at global route took 9.2
minutes on one thread for 952 endpoints and 1,323 buffers, and its scan-in pass one buffer. The tree stage added
1,143 hold buffers and the second round at global route 25, and the repair rounds, the repair stage and the hold-buffer
stage none. Detailed routing ended with 0 markers, and the repair stage made 6 threshold swaps.

Sign-off and the second repair
------------------------------

The release's own sign-off was stopped once the hand-off views were written, because ``release/`` and
``runs/signoff.csv`` still held release-2's views and figures. Signoff-13 (``--record``, release-3's views in
``release/``) then passed 28 checks and failed one, ``goals``: hold at FF was +2.048 ps against the goal of +2.3 ps.
The worst path ran into ``usefulness/bank[1].memory/macro/wd_in[92]``, a macro write-data input, whose 70 ps hold
the repair stage had left above its margin of 2 ps. The repair stage's hold margin went to 4 ps (6f518fa), and the
flow ran again from the repair stage on the same build.

The repair stage swapped 11 cells for hold (11 endpoints under 4 ps) and one more, and the hold-buffer stage added
nothing. With release-3's views committed in ``release/`` and signoff-13's record in ``runs/signoff.csv`` (1d28cc5,
tag ``v1.2``), signoff-14 under the release bars on the same build ended in **SIGNOFF PASS**: 30 checks passed, among
them ``lock``, ``rebuilt`` (6 of 6), ``record`` (18 of 18) and ``goals``, with ``frozen``, ``antenna``, ``levels`` and
``faults`` not applicable. ``signoff/pending`` is empty. The own checks, the view check and its bad cases ran on the
same build beside it and passed (make exit 0). The view check inside the release make had failed the scan group's
setup at SS (-472.23 ps), which is negative by design, under a rule that a7d70b1 narrowed to hold. The listed miss
``eco-buffer-count-bad`` failed as listed.

Signoff-13's record was written before the 11 swaps, so ``runs/signoff.csv`` was written again from the final build:
signoff-15 (``--record``, 1d28cc5, release-3's build) ended in SIGNOFF PASS with 29 checks, ``record`` not applicable
as the run that writes it. Of the 16 figures only ``hold_slack_ns`` moved, from 0.002048 to 0.004383. Signoff-16 under
the release bars, in a clone of a59a705 (the new record, the ORFS fix of f126104 and documents) on the same build,
ended in **SIGNOFF PASS**: 30 checks, ``record`` 18 of 18 and ``goals`` 7 of 7 among them, with the same figures. Its
console output is ``signoff_16.txt``.

DRC on other windows
--------------------

The deck judges a draw of 125 of the die's 621 windows of 10 um. Two more draws ran on release-3's GDS with
``signoff run --only drc`` in the release clone, each with an ``--out`` of its own and 3 jobs, beside signoff-15 and
signoff-16. Overlap between the draws was not counted. Their console output is ``drc_6.txt`` and ``drc_7.txt``.

==========  ==============  ========  ===============  ==================================  =============
run         draw            windows   judged markers   markers in stock blocks' rules      time
==========  ==============  ========  ===============  ==================================  =============
signoff-15  default         125       0                77,853                              16 min 36 s
drc-6       ``--seed 4``    125       0                77,846                              22 min 55 s
drc-7       ``--seed 5``    125       0                77,344                              22 min 40 s
==========  ==============  ========  ===============  ==================================  =============

Views after the tag
-------------------

The models' clock tree paths (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``ring_clk``) are
meant to give each clock's earliest and latest sink latency. ``write_timing_model`` picks those sinks by latency, which
for a macro adds its view's internal insertion, but writes only the arrival at the sink's pin. Two of the eight values
of each model were short by a macro's insertion:

=====  ========================  ======================================  ===========  ===========
model  value                     sink                                    written      latency
=====  ========================  ======================================  ===========  ===========
FF     ``clk`` rise, max         ``temporal/history/bank[2]`` macro      158.51 ps    198.51 ps
SS     ``clk`` fall, min         ``temporal/history/bank[1]`` macro      195.80 ps    235.80 ps
=====  ========================  ======================================  ===========  ===========

Since 657fc64 the hand-off measures each clock's sinks at nominal delay (``flow/tree_paths.tcl``), checks that every
value the tool wrote is the pin arrival of the sink chosen there, and writes the sink's latency. Run views-2 wrote the
views again on release-3's build with that commit. Of all the hand-off files only those four values (two models and
their min-analysis copies) changed, and they are in ``release/``. Its own checks passed with make exit 0: the view
check now compares every tree path of the four models with the flat run (all within 0.01 ps), and its new bad case
``check-views-tree-bad``, a FF model with the macro's 40 ps taken off, fails on that value (``views_2.txt``).
Signoff-17 under the release bars on 657fc64 with these views ended in **SIGNOFF PASS**, 30 checks, ``rebuilt`` and
``record`` among them, with the figures of signoff-16 (``signoff_17.txt``). 0b0e336 only moves a repeated block of
``flow/handoff.tcl`` into a procedure; the SS and FF models written with it from release-3's build equal those in
``release/`` but for the source path in their comment. The tag ``v1.2`` stays on 1d28cc5, with the views as first
written.

Before and after
----------------

=====================================  =================================  =================================
figure                                 release-2 (release 1.1)            release-3 (release 1.2)
=====================================  =================================  =================================
hold buffers                           5,896 cells, 429.8 um2, 5.03%      2,492 cells, 182.1 um2, 2.25%
... serving scan-in pins only          3,603                              2
... serving other pins only            1,773                              2,490
... serving both                       520                                0
scan hops with a delay cell            3,442 of 7,619                     30 of 7,619
hold repair at global route            27.6 min, 3,411 endpoints          9.2 min, 952 endpoints
clock network power, workload at TT    12.2 mW                            5.1 mW
... tree cells (internal, leakage)     8.9 mW                             2.1 mW
... nets they drive                    3.1 mW                             2.8 mW
... clock gates                        0.02 mW                            0.02 mW
... dummy loads                        0.19 mW                            0.20 mW
workload power at TT                   99.5 mW                            92.3 mW
clock insertion at SS                  326.8 ps                           317.9 ps
clock skew at SS and FF                52.6 ps, 43.7 ps                   44.9 ps, 34.0 ps
clock slew at the sinks                27.4 ps                            29.6 ps
scan inputs' hold at FF, view check    -1.83 ps                           +38.92 ps
setup, function, SS TT FF              +20.9, +176.3, +232.3 ps           +16.4, +159.9, +224.2 ps
hold, both modes, SS TT FF             +33.6, +17.7, +2.3 ps              +27.4, +15.2, +4.4 ps
SLVT share                             3.34% of 59,227                    3.72% of 55,844
placed cells                           59,238                             55,855
static IR drop                         VDD 1.00%, VSS 0.91%               0.79% on the worse rail
=====================================  =================================  =================================

Tree cells by master
--------------------

The census of the final database (``make clock-census``) counts the cells of both trees by their depth from the clock
pin. The leaf buffers and their drivers were sized net by net to a slew of 30 ps at SS on placement estimates, and the
buffers above them keep the builder's ``BUFx24`` (55, besides 11 dummy loads).

=====  =================================================================
depth  ``clk`` tree buffers
=====  =================================================================
1-4    ``BUFx24`` (14), 6 ``ICGx4`` gates at depths 3 to 5
5      ``BUFx24`` (14), ``BUFx12f`` (2)
6      ``BUFx24`` (25), ``BUFx12f`` (8), ``BUFx6f`` (6), ``BUFx10`` (5), ``BUFx4f`` (3), ``BUFx8`` (2)
7      ``BUFx4f`` (157), ``BUFx6f`` (35), ``BUFx12f`` (10), ``BUFx8`` (7), ``BUFx10`` (4), ``BUFx24`` (1)
8      ``BUFx4f`` (396), ``BUFx6f`` (46), ``BUFx8`` (4), ``BUFx10`` (3)
=====  =================================================================

The ``ring_clk`` tree is one ``BUFx24`` at its pin, three ``BUFx6f`` and one ``BUFx8`` below it, and 36 ``BUFx4f`` and
6 ``BUFx6f`` leaves. The 110 dummy loads of the builder are unchanged. In release-2 the same tree was 781 ``BUFx24``,
19 ``BUFx12f`` and one ``BUFx16f``.

Not checked
-----------

The DRC deck judged three draws of 125 of the die's 621 windows (the default, seeds 4 and 5); the windows that no
draw took are not checked. The listed miss ``eco-buffer-count-bad`` failed
as listed, on RSZ-3017 before the count rule.
