Tenth pass: route-9 again on a new machine, a buffer at the clock pin, hold buffers on the routed layout
========================================================================================================

The machine that held route-9's build was replaced, so route-9's databases and logs are gone. Two whole runs were
started side by side, each ``make signoff NUM_CORES=8`` in a clean clone with an empty build folder:

- route-10, on 913e812: the flow of route-9 (b98277a) with the two pending rows of hold at FF removed;
- route-11, on 9239179: the same with a buffer at the ``clk`` pin (root-trial-1 below).

Both were given ``--release --record``, which sign-off refuses together ("CI and releases compare figures with the
record; write it in a run of your own"), so neither make ran its sign-off. Route-10's was run on its own afterwards
as signoff-9 (``signoff run signoff/prefetch_coordinator.toml -j 6 --record``).

Route-10
--------

Route-10 repeated route-9 exactly: placement -32.9 ps, the same sinks raised in the tree stage, 0 router markers
after five iterations (14,245 at the first), the same five threshold swaps after hold -6.1 ps on two endpoints, and
the same clock report. This machine is faster: synthesis to the GDS took 1 h 25 min, against 3 h 15 min for route-9,
and detailed routing 20 minutes against 71.

Signoff-9 on route-10's layout ended in **SIGNOFF PASS**, 28 checks passed, with frozen, antenna, rebuilt, levels,
faults and record not applicable (no [[rebuilt]] view listed yet, and the record being written). It wrote the 16
figures of ``signoff.csv``.

==========================  ===============================================================================
figure                      signoff-9 on route-10
==========================  ===============================================================================
setup, function             +13.0 ps at SS (``arbiter/candidate_addr[235]`` to ``arbiter/set_addr[214]``),
                            +172.7 ps at TT, +230.0 ps at FF
hold, function and shift    +31.2 ps at SS, +15.9 ps at TT, +0.3 ps at FF (``throttle.backpressure[0]`` to
                            an SI pin in ``temporal/bank[0].controller``)
setup, shift                +5,499.7 ps at SS, +5,611.7 ps at TT, +5,669.0 ps at FF
clock slew at sinks         27.9 ps at TT (limit 60)
port skew of ``clk``        26.7 ps at SS (limit 55.6)
static IR drop              VDD 0.98% (6.88 mV), VSS 0.89% (6.25 mV)
DRC                         0 in the 258 rules of the deck; 0 router markers
LVS                         clean: no short, no open of 60,538 nets
power, workload at TT       99.6 mW, 71.8 of it in the macros
cells                       59,252 placed, cell area 8,551.7 um2, utilization 54.8%
coverage                    99.8% of lines, 99.7% of branches
mutants                     29 of 30 and 19 of 20 caught
==========================  ===============================================================================

The project's own checks on route-10 (in its make): floorplan and scan check passed (52.00% at the start), the
clock report failed insertion only, at 353.2 ps at SS (skew 71.2 ps at SS and 66.0 ps at FF; FF insertion 260.1 ps;
``ring_clk`` 108.7 ps at SS); hold buffers 5,972 cells, 5.09% of cell area; SLVT 3.36% of 59,241 cells; 0 cells of
other units in the temporal channels; scan shift passed through all nine chains and the four-state reset simulation
passed; each bad case failed as required. The hand-off stopped on the clock report's miss, so its SHA256SUMS was not
written and ``check-views`` was not remade in the make; the view check was run by hand on the views (below).

Root-trial-1: a buffer at the clock pin
---------------------------------------

On route-10's tree database the port's net drove two loads: the tree's root buffer ``clkbuf_0_clk`` at
(96.7, 166.9) um, 167 um north of the pin at x = 106.2 um on the south edge, and a delay buffer of the ungated
branch. On placement estimates the root's input saw the edge 100.7 ps after the pin at SS. A probe moved both loads
onto one buffer beside the pin:

=================  =======================  =======================
buffer at the pin  root output at SS (ps)   clk sinks at SS (ps)
=================  =======================  =======================
none               147.2                    344.7 to 415.1
BUFx24 (SLVT)      127.2                    323.7 to 394.1
BUFx16f (SLVT)     124.5                    320.7 to 391.4
BUFx12f (SLVT)     123.9                    320.1 to 390.9
=================  =======================  =======================

At FF the root output moved by 1.8 ps only. The BUFx12f went into the tree stage (9239179), and route-11's clock
report on the tree's placement estimates read 364.4 ps of insertion at SS against route-10's 387.8, skew unchanged
(64.2 against 63.8 ps).

Route-11
--------

On the extracted routes the gain was gone. Route-11's clock report read 358.5 ps of insertion at SS against
route-10's 353.2, the earliest sink 2 ps earlier (280.1 against 282.1 ps), skew 78.4 ps against 71.2, and 276.7 ps at
FF against 260.1. On the extracted routes at FF the pin buffer took 10.8 ps and the root buffer with the wire to its
input 78.1 ps; why the estimated gain did not hold was not traced stage by stage at SS. The buffer was taken out
again (6120a79). This is the third attempt at the insertion that missed;
the insertion stays in ``signoff/pending`` with route-10's 353.2 ps.

Route-11's repair stage also left one hold miss that threshold swaps could not mend: -0.6 ps at FF on
``scan_in[3]`` to the SI pin of ``usefulness/bank[1].controller/forward_data_q[62]``, whose only cell is the port's
BUFx2 in RVT, already the slowest flavour. A session of the fast corner alone on route-11's hand-off parasitics read
it at -1.1 ps.

Eco-trial-2: hold buffers on the routed layout
----------------------------------------------

The new stage (``flow/eco_buffer.tcl`` and ``flow/eco_buffer_apply.tcl``, 7acfb60) lists the endpoints left under
0 ps with the fast-only port budgets, checks that each keeps 60 ps of setup, puts a BUFx2 in RVT beside each pin with
every other cell locked, takes the wires off the split nets and routes again, and then times the result and stops
unless setup and hold are met. On route-11's repaired database it added one buffer, ``eco_hold_023881`` at
(58.05, 99.63) um; the router's first iteration went over the whole layout (67 markers, 10 minutes on 8 threads)
and ended with 0 markers after 22 minutes in all. The check then read setup and hold met, with no endpoint under
0 ps with the fast-only port budgets.

The check step was seen to fail on a bad input: run on route-11's unbuffered database, it stopped with "1 hold
endpoints under 0 ps at FF". The apply step's bad case (``make eco-buffer-bad``, an endpoint that the database does
not hold) stops with "endpoint temporal/no_such_flop/SI is not one pin of the database", seen on route-11's database.
On route-10's layout the stage lists no endpoint and writes the database unchanged.

Release-1
---------

Release-1 is ``make release NUM_CORES=8`` on a clean clone of 42ab19d with an empty build folder, which runs the whole
flow, the hand-off, ``signoff run --release`` and the project's own checks. 42ab19d holds route-10's flow with the
hold-buffer stage added, route-10's views in ``release/`` under [[rebuilt]], and signoff-9's figures in
``signoff.csv``. The flow repeated route-10 exactly: the same five threshold swaps, no endpoint for the hold-buffer
stage, whose check read setup and hold met, and hand-off views equal byte for byte to the committed ones. Sign-off
ended in **SIGNOFF PASS** under the release bars, 30 checks passed (lock, rebuilt with 6 of 6 views equal, record with
18 of 18 figures within their bounds, and every check of signoff-9), with frozen, antenna, levels and faults not
applicable. Its slack, IR, DRC, LVS and power figures equal signoff-9's. The flow took 1 h 35 min to the GDS (17:07 to
18:42), the sign-off run 16 minutes on 8 threads.

The own checks gave route-10's results again: the clock report failed insertion only (353.2 ps at SS), hold buffers
5.09%, SLVT 3.36%, no cell of another unit in the temporal channels, scan shift and the four-state reset passed, and
every bad case, the new ``eco-buffer-bad`` among them, failed as required. ``check-views`` was not remade, because the
hand-off stops on the clock report; the views are equal to route-10's, on which the view check passed when it was run
by hand.

The latest sink of route-10
---------------------------

On route-10's final database with its hand-off parasitics, the latest sink at SS is
``temporal/bank[1].controller/parked_data[25]`` at 353.2 ps. Its clock passes the root buffer (119.1 ps at its output),
one level above the temporal gate (152.5), the gate (182.0), three levels of the gate's tree (214.3, 253.6 and
304.7 ps) and the leaf buffer ``clkbuf_leaf_34`` (378.4 ps late at its output). The last step, 74 ps, is twice the
others. The level-3 net above it drives 14 leaf buffers, every one a BUFx24, spread from x = 133 to 166 um, and the leaf
buffer stands at x = 139.9 um while this flop and its neighbour ``forward_data_q[24]`` lie 15 um east of it at
x = 154 um, beside the leaf buffers of other clusters. No macro buffer hangs on these nets. The builder took BUFx24 for
every buffer of the tree, so each upper net carries the largest input load the list allows. Leaf buffers of a smaller
drive and upper nets of fewer loads are the next attempt at the insertion; neither was run in this pass.
