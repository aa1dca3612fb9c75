Eighth pass: the crowded strip's cause, blockages over the temporal macros, placement in two stages
===================================================================================================

Cause of the strip
------------------

The strip of route-5 and route-6 (25 to 28 signal pins per um2 beside ``temporal/history/bank[1]``) is made by the
legalizer, not by the global placer. The placer places the temporal group within the bounding box of its region,
which spans both channels and the macros between them (14,584 um2), and it sees no macro outside the group. On
route-5's ``global.odb`` 3,189 of the 6,719 temporal cells (420 of 941 um2) stood on history bank[1] and on index
banks 1 and 2, while the strip itself carried about 7 pins per um2. Once the fence was lifted, the legalizer moved
those cells to the nearest free rows, the west channel at x = 134 to 140 um. This is why a lower density, the
routability mode and partial blockages over the channels left the strip as it was (``route6.rst``).

The floorplan now puts a hard placement blockage over each macro and its 2 um halo, clipped to the region's box.
With blockages over every macro the region placer computed a negative utilization and stopped (GPL-0305) in the
trial that first tried it.

Trials at placement
-------------------

The trials ran the flow from the floorplan through placement at a target density of 0.50, on 4 threads, beside the
routing of route-7 and later of route-8. Windows are 5.4 um squares stepped by 2.7 um, counted in signal pins per
um2 of free row area. The median window of the design carries about 9 and the 90th percentile about 11.

=======================  ==========================  =============  ===========  ===================  ===========
trial                    change                      worst window   windows      setup at placement   floorplan
                                                                    over 20/22   (ps / ns)            check
=======================  ==========================  =============  ===========  ===================  ===========
route-5                  density 0.60                28.0           20 / 10      -80.5 / -65.9        not run
place-trial-3            density 0.50                28.4           13 / 9       -21.6 / -3.1         pass
strip-stagger            second bank of each pair    29.2           28 / 13      -30.5 / -10.0        fail
                         and its index bank 21.6 um
                         higher
strip-wide               channels 18 um              26.1           25 / 17      -56.8 / -34.4        fail
strip-blockage           blockages over the macros   13.5           0 / 0        -39.8 / -20.9        pass
                         in the region's box
strip-blockage-stagger   both                        13.7           0 / 0        -36.3 / -14.2        fail
strip-blockage-nohalo    blockages without the halo  19.4           0 / 0        -39.4 / -8.7         pass
strip-blockage-16        blockages, channels 16 um   14.0           0 / 0        -51.7 / -26.7        pass
=======================  ==========================  =============  ===========  ===================  ===========

The floorplan check rejects the staggered banks, since it holds every history bank on the south edge, and an
18 um channel, since it accepts 12 to 16 um. Both were worse on the strip before the check. Setup at placement
varies by tens of ps from one floorplan to the next in units far from every change (the stride unit's worst
slack ranged from -7.2 to -49.2 ps across these trials), so the setup column ranks the trials only roughly.
Route-8 was started from strip-blockage before strip-blockage-nohalo had ended. The latter's smaller total
(-8.7 ns) with a worst window of 19.4 by an index macro is left for a later run. No trial was taken to global
routing.

Placement in two stages
-----------------------

The placement is now two stages. ``flow/global_place.tcl`` places globally, stitches the chains, buffers the ports,
lifts the channel fence and legalizes (``global.odb``). ``flow/place.tcl`` repairs from there. Continuous
integration stops after the first and runs the floorplan check, its bad case and the early sign-off on that legal
placement. The target density is 0.50.

Run ci-split ran the new stages from synthesis on 4 threads beside route-7, on the old floorplan: the early sign-off
ended 19 minutes after the start of synthesis, and setup at placement was -28.2 ps (12.9 ns total).

Route-8
-------

Route-8 is ``make final`` on the flow of e0af69a (floorplan blockages, two-stage placement, density 0.50), from the
synthesized netlist of route-5, on 8 threads. Route-7, the restart of route-6's detailed routing on route-5's
database, was stopped in its iteration 4 (1,225 markers, as in route-6), since its placement is no longer the flow's.

=========================  ============  ===============================================
stage                      minutes       result
=========================  ============  ===============================================
grid and scan              2.5
global placement and       6.1           worst window 13.5 pins per um2, none over 20
legalization
repair at placement        9.0           setup -32.9 ps, 12.9 ns total; 51,600 cells
tree                       15.5          setup -31.3 ps (7 endpoints), hold -1.3 ps (5);
                                         4,925 hold buffers; SLVT 1.4% of 57,574 cells
global route and repair    75.8          57 of the 76 minutes in the first hold repair
                                         (4,139 endpoints under 15 ps, 191 buffers); then
                                         setup and hold met, 0 overflow, no pin over the
                                         electrical limits
repair rounds              3.6           clean in the first round
detailed routing           71            15,072 markers after the first iteration, 1,750,
                                         911, 3, and 0 in the fifth; 12 threads, 28 GB
rerouting                  0.5           nothing to reroute
repair stage               3.8           hold -4.2 ps on 4 endpoints before, met after 8
                                         threshold swaps; setup met
fill and GDS               0.6
=========================  ============  ===============================================

The flow took 3 h 10 min from the synthesized netlist to the GDS, against about nine hours that route-5 and route-6
spent without finishing.

Hold-trial-1 built the tree on route-8's placement with a hold margin of 15 ps in place of 5 and routed it, to move
hold repair out of the routing stage, where it costs an incremental global route per buffer. The tree stage took 34
minutes (9,205 hold buffers against 4,925, and setup -31.5 ps on 260 endpoints against 7), and the routing stage
40 minutes, its hold repair 8 minutes for 466 endpoints and 575 buffers. By the clock report's count the hold buffers would
come to an estimated 12% of the cell area, over the 10% limit, against 7.99% in route-8, so the margin stays at 5 ps.
The trial was not taken further than global routing.

Sign-off and own checks
-----------------------

Signoff-7 is the whole ``signoff run`` (with ``--record``) on route-8's layout, and own-checks-3 the project's own checks
with the view check, run side by side once the GDS was written (``signoff_7.txt``, ``own_checks_3.txt``). The
verdict is SIGNOFF FAIL. The four pending rows of route-2 (clock slew and IR drop) no longer fail and were removed.

==========================  ==============================  ==============================
figure                      route-2 (signoff-5)             route-8 (signoff-7)
==========================  ==============================  ==============================
setup SS / TT / FF (ps)     +7.2 / +189.5 / +243.1          +6.7 / +173.2 / +220.2
hold SS / TT / FF (ps)      +32.0 / +19.3 / +2.3            +17.6 / +9.2 / -2.7
clock slew at sinks         139.8 ps at two flops           met
IR drop VDD / VSS           2.44% / 2.26%                   1.14% / 1.10%
skew SS / FF (ps)           73.9 / 70.7                     79.3 / 72.8
insertion SS / FF (ps)      345.8 / 258.9                   364.0 / 268.3
hold buffers                6.94%                           7.99%
SLVT                        3.46%                           3.25%
DRC, LVS                    0 judged, clean                 0 judged, clean
cells in the channels       not counted                     0 of other units
==========================  ==============================  ==============================

The hold miss is two scan-in paths at FF (``scan_in[2]`` to SI pins in ``spatial/bank[3].controller``, -2.7 ps). At
the fast corner sign-off times the port budget from ``arbiter/filter/entry_addr[479]``, and at the slow corner from
``ring/counters/count[72]`` (read from its effective SDC of each corner). The repair stage loads both corners in one
session and reported hold met at FF after its swaps. The insertion miss is the clock tree's, above. Every other
own check passes, with each bad-input case failing as required, and the rerouting stage's bad case ran for the first
time. The hand-off target stops on the clock report before it writes its checksums, so the view check was run on the
views directly and passed.

Clock insertion
---------------

The clock report on route-8's repair-round global routes (``scripts/clock_report.tcl`` with ``GLOBAL_ROUTE=1``) gives
a skew of 76.3 ps at SS and 72.7 ps at FF, hold buffers of 7.99% of the cell area (9,664 cells), and an insertion of
411.5 ps at SS at ``temporal/bank[3]``, an index macro, with its internal insertion. The insertion fails its limit of
350 ps. Route-2's tree, built by the same commands, gave 345.8 ps on its extracted routes.

The tree was built again on route-8's placement, tree only, in trials of a few minutes each. The figures are the
flops' late latency at SS on placement estimates, as the tree stage prints it.

======================================================  =========  ==========  =========
tree trial                                              earliest   median      latest
======================================================  =========  ==========  =========
route-8 as built                                        348.7      381.5       417.2
root buffer at the clock pin                            366.4      403.9       430.6
leaf clusters of 16 sinks                               342.5      366.9       409.3
``-delay_buffer_derate`` 0.5 and 0                      348.7      381.5       417.2
placement blockages removed                             346.2      369.4       405.4
placement blockages removed, leaf clusters of 16        330.6      360.9       404.4
strip trial without blockages (density 0.50)            331.9      354.5       389.6
route-5's global placement (density 0.60)               338.0      359.3       389.8
======================================================  =========  ==========  =========

The builder's delay buffers pad the free flops and the lighter gated trees up to the deepest gated tree, and overshoot
on the stream unit's. The placement blockages cost 12 ps, since the builder routes round them, and the temporal
logic spread over the whole length of the channels costs about 15 ps more at the temporal unit's flops. The flow
now takes the blockages off after global placement, which they serve alone. Leaf clusters of 16 gained only 1 ps at
the latest flop and widened the spread, and were not taken. The insertion limit stays open.
