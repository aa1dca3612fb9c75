Ninth pass: port budgets on routed parasitics, own-buffer clock sinks raised, the release run
=============================================================================================

Hold at FF on the scan inputs
-----------------------------

Signoff-7 failed hold at FF by 2.7 ps on two paths from ``scan_in[2]``, while the repair stage of route-8 saw every
port path met. The constraints count each port budget from the register whose clock arrives nearest the mean, and
that register is chosen when the constraints are read. The routing stage, the repair rounds and the repair stage read
them on a database without parasitics, where the clock arrivals of the tree are nearly equal. All three took the core
reset synchronizer's first stage, which hangs on a buffer of its own by the ``rst_n`` pin, 100 um from its leaf net.
On the extracted routes that register's clock arrives 40 ps after the fast corner's mean, so the flow timed the inputs
40 ps later than sign-off did and judged their hold 40 ps better.

The three stages now read the constraints once the routes are estimated or extracted. Run eco-trial-1 ran the new
repair stage on route-8's rerouted database. Its reference register, ``usefulness/bank[0].controller/parked_data[146]``,
arrives 0.4 ps after the one that a session of the fast corner alone takes (``arbiter/filter/entry_addr[479]``, as in
signoff-7), and the stage adds that difference to the hold margin of port paths.

===============================  ==============================  ==============================
repair stage on route-8          before the change (route-8)     eco-trial-1
===============================  ==============================  ==============================
hold at FF before the swaps      -4.2 ps, 4 endpoints            -4.2 ps, 6 endpoints
threshold swaps                  8                               8
hold at FF after the swaps       met                             -3.0 ps, 2 endpoints
===============================  ==============================  ==============================

Threshold swaps alone could not mend the last two endpoints, at -3.0 ps against signoff-7's two at -2.7 ps. The
endpoints were not listed by the stage, so that they are the same two was not checked. In the new flow the routing stage
times the ports against the right register before detailed routing, where buffers can still be added.

Clock insertion
---------------

In route-8's extracted clock report the latest sinks at SS were the core reset synchronizer's first stage (364.0 ps)
and three index macros (357.1 to 361.5 ps), with the latest flops at 354.0 ps in the stream unit. The macro hook-up
estimates a macro's new buffer as fast as the leaf buffer below the chosen net, but a BUFx12f driving a 25 fF macro
pin took 63 ps against about 35 for the leaf buffer (``temporal/bank[3]``, sign-off parasitics at SS). The reset
synchronizer's own buffer took 84 ps with its wire from the level-4 net.

The tree stage now times every sink on a buffer of its own once all are hooked up, and feeds any that lands in the
last quarter of the flops' range, or after it, from the net above its own. Tree-trial-1 built the tree with this step
on the new placement, from which the blockages come off after global placement (c40ffca), with a bound of the last
twentieth of the range. Four macros were raised, 7 to 9 ps after the latest flop before and 30 to 42 ps earlier after.
The bound was then widened to the last quarter, since the extracted routes put these sinks later against the flops
than placement estimates do. The clock report on placement estimates, after the tree stage's repair and legalization:

=======================  ================  ================
tree stage               route-8           tree-trial-1
=======================  ================  ================
insertion at SS          406.9 ps          380.2 ps
skew at SS / FF          76.7 / 72.6 ps    56.2 / 54.7 ps
insertion at FF          296.8 ps          274.3 ps
hold buffers             4,925 (4.31%)     3,133 (2.79%)
=======================  ================  ================

Route-8's tree read 364.0 ps at SS on its extracted routes, 43 ps below its placement estimate.

Route-9
-------

Route-9 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of b98277a. Its build, on a machine
that was replaced afterwards, is lost with its logs, so the figures below are those read from its log during the run;
the release run (runs/release.rst) is the same flow on the same committed files and thread count.

==========================  =================================================================================
stage                       result
==========================  =================================================================================
placement                   -32.9 ps at SS, as route-8's placement
clock tree                  raised: ``temporal/bank[0..3]``, ``stride/bank[1,2]`` and ``history[0]`` macro
                            buffers and the core reset synchronizer's first stage; ``history[0]`` went onto
                            the temporal gate's root net and slowed its flops by 4.5 ps. 1,941 hold buffers;
                            setup -11.6 ps on 7 endpoints, hold -2.8 ps on 15; 54,616 cells, SLVT 1.5%;
                            clock report on placement estimates 387.8 ps insertion, 63.8 ps skew at SS
routing stage               hold repair of 3,775 endpoints (4,008 and 23 hold buffers); setup and hold met,
                            0 overflow, no electrical violation; 69 minutes
repair rounds               clean in round 1; hold -1.1 ps on 2 internal endpoints at global route
detailed route              14,245, 1,605, 857, 4 and 0 markers; 71 minutes
repair stage                hold -6.1 ps on 2 endpoints before, 5 threshold swaps, then setup and hold met,
                            and no endpoint under 0 ps with the fast-only port budgets
whole flow                  3 h 15 min from the sources to the GDS
==========================  =================================================================================

Signoff-8, within route-9, ended in SIGNOFF FAIL with 26 checks passed. Its one failed check, ``slack``, failed only
because nothing failed any longer under the two pending rows of hold at FF (``hold/func/FF`` and ``hold/shift/FF``),
which asked for their removal: hold at FF is met in both modes. The lock and record checks had nothing to judge, since
the clone stood outside the project's folder. The rows are removed.

The project's own checks on route-9's layout: the clock report failed its insertion limit at 353.2 ps at SS, the
latest sink a flop (macros 282.1 to 328.3 ps with their internal insertion); skew 71.2 ps at SS and 66.0 ps at FF;
``ring_clk`` 100.7 to 108.7 ps at SS; hold buffers 5,972 cells, 5.09% of cell area. Scan shift passed through all
nine chains, the four-state reset simulation passed, and each bad case failed as required. The hand-off stopped on
the clock report, so the view check did not run.

The insertion is 3.2 ps over. The latest sinks are now flops, since the macros and the reset synchronizer were raised;
raising ``history[0]`` onto the temporal gate's root net added its buffer's load there and made that gate's flops
4.5 ps later. The insertion stays listed in ``signoff/pending`` with its best figure.
