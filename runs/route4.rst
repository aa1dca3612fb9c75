Fourth pass: slew at global route, and repair rounds on the final global routes
===============================================================================

Run route-4
-----------

Run route-4 is ``make final`` from an empty build folder with ``NUM_CORES=8``, on the grid and tree stage of route-3
and a routing stage whose setup repairs keep repair_design's buffers (``-skip_buffer_removal``) and which ends with an
electrical repair after its last timing repair. Synthesis to the tree repeated route-3 exactly: placement -80.5 ps, the
same four sinks moved onto leaves, 3,620 hold buffers, setup -49.8 ps and hold -3.7 ps after the tree.

At global route the first setup repair went from -147.0 ps to +33.7 ps (1,267 cells resized, 1,208 of them threshold
swaps), and hold was repaired from -34.9 ps, mostly shift paths into ``SI`` pins. The second round found 36 slew
violations and 81 setup endpoints and mended them, and the last electrical repair found no pin within 20% of the
limits. The legalization and incremental route that followed then left:

========================================  =================================================
global routes at the end of the stage     route-4
========================================  =================================================
overflow                                  0
setup at SS, function                     -63.6 ps, 2 endpoints
hold at FF                                met
pins over the 320 ps slew limit           9, worst 537 ps at ``temporal/_1301_/B``
========================================  =================================================

The detailed routing stage refused to start, since -63.6 ps is more than 5% of the period. The worst path runs from
``temporal/bank[2].controller/forward_held_q`` through two BUFx2 fanout trees to ``_0849_``, an AO21x1 whose net
(30.3 fF) crosses the temporal macros to ``temporal/_1301_`` and ``_1308_``: 185 ps in the AO21x1 and 193 ps in the
NOR2 behind it. In a separate session on the stage's database, repair_design buffered that net and 25 others at once.
The routing stage's repairs are judged on routes that the legalization and incremental route after them change: here
a net that was within the limits before the last incremental route ended 68% over it.

Repair rounds on the final global routes
----------------------------------------

``flow/global_repair.tcl`` is a stage between global and detailed routing. It routes the routing stage's result again
and repeats electrical repair, setup and hold repair at the routing stage's margins, legalization and incremental route,
for at most four rounds, until the routes hold no pin over the slew or capacitance limit and setup is met. The
detailed routing stage now also refuses a global route with a pin over those limits.

Run gr-trial-1 tried the stage on route-4's database with 6 threads:

=====  ====================================  ================  ===================================
round  pins over the limits at its start     setup at start    repairs
=====  ====================================  ================  ===================================
1      9                                     -166.0 ps         48 buffers in 26 nets, 3 setup
                                                               buffers, 294 hold buffers
2      15                                    -27.6 ps          16 buffers in 8 nets, 7 hold buffers
3      2                                     met               6 buffers in 4 nets, 2 setup
                                                               buffers, 5 hold buffers
4      0                                     met               none
=====  ====================================  ================  ===================================

The full route at the start reads setup 102 ps worse than the incremental routes that it replaces, and each
incremental route moved some nets over the limits again, fewer each round. The stage ended with no overflow, setup and
hold met on the global routes, and no pin over the limits. Run route-5 continues route-4's build folder from this stage
with 8 threads.

Run route-5
-----------

Run route-5 is ``make final`` in route-4's build folder, from the new stage on. The repair rounds gave the same
database as gr-trial-1, byte for byte, so the stage repeats across 6 and 8 threads. Detailed routing started at
11:14 and converged slowly. By 14:10 it had run 15 iterations in 176 minutes, with these markers after each:

20,980, 4,851, 4,276, 1,225, 828, 652, 543, 497, 415, 410, 377, 358, 223, 200 and 198.

The first two iterations took about 32 minutes each, and from the seventh on the router worked on a
few regions at a time (about 1.4 cores of the 8). The 410 markers left after the router's ninth iteration were shorts,
end-of-line keep-outs and spacing, mostly on M2 to M4:

===============  ====  ====  ====  ====  ====  ====  ====
iteration 9      M2    M3    M4    M5    M6    M7    cuts
===============  ====  ====  ====  ====  ====  ====  ====
short            68    28    24    2     1     0     7
eolKeepOut       51    39    69    15    0     3     0
EOL              10    12    10    3     0     1     0
metal spacing    12    22    2     3     0     1     0
cut spacing                                          27
===============  ====  ====  ====  ====  ====  ====  ====

Route-2 ended at 0 markers in its 21st iteration after 105 minutes. The grid of route-5 doubles the M6 straps and
their V5 and V6 arrays, and adds the M8 and M9 pairs near the core edges, which is the main change that the router
sees. Where the markers sit, and whether the dense M6 or the repair rounds' buffers cause them, was not read. The
run was stopped with the router still running, so route-5 has no routed database, no repair stage and no sign-off.
