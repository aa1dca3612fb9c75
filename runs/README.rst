Runs
====

Each run that decided something has a record beside this table. Setup is at the slow corner (SS) and hold at the fast
corner (FF), with 5% OCV and the clock uncertainty, in function mode with ``scan_en`` held low, on ideal clocks until
the tree is built. Area is given as cells and core outline.

==========  =========  ======================  ========  ========  ========  ========  ====  ===========================
run         stage      change                  WNS (ps)  TNS (ns)  hold      overflow  DRC   area and clock
==========  =========  ======================  ========  ========  ========  ========  ====  ===========================
place-1     placement  first full RTL,         -602      -698      n/a       n/a       n/a   64,246 cells at synthesis,
                       ``FILTER_DEPTH`` 32                                                   core 221.78 x 266.22 um
place-2     placement  ``FILTER_DEPTH`` 16,    -48.5     -7.58     n/a       n/a       n/a   55,623 cells at synthesis,
                       fanout bound, setup                                                   51,221 placed, core
                       repair at placement                                                   217.57 x 261.09 um
cts-2       global     one buffer beside each  -31.3     n/a       met       0         n/a   skew 93.5 ps, insertion
            route      macro clock pin                                                       377.7 ps on global routes
cts-3       global     leaf clusters of 12     -9.2      n/a       -2.8 ps   0         n/a   skew 85.6 ps, insertion
            route      sinks and 30 um                                                       379.8 ps
cts-4       global     macros kept off the     -6.8      -0.0125   -10.2 ps  0         n/a   skew 76.4 ps, insertion
            route      ends of the flops'                                                    370.6 ps, hold buffers
                       latency range                                                         3.09% of cell area
route-1     global     second repair round on  -15.2     -0.0216   met       0         n/a   skew 76.4 ps, insertion
            route      the final routes                                                      370.6 ps, hold buffers
                                                                                             3.10%, SLVT 2.41%
route-1     detailed   first detailed route,   -61.0     -1.70     -5.1 ps   n/a       9     55,714 placed cells,
            route      fill and GDS;                                                         utilization 54.1%
                       timed by signoff-1
route-2     placement  RTL of the freeze,      -80.5     -65.9     n/a       n/a       n/a   51,393 cells after repair
                       1 um gap between
                       stacked macros
route-2     clock      setup margin 20 ps,     -82.0     -1.89     met       n/a       n/a   skew 68.4 ps, insertion
            tree       hold margin 10 ps                                                     367.7 ps on placement
                                                                                             estimates, hold buffers
                                                                                             4.63%
route-2     global     setup margin 40 ps,     -22.0     -0.0327   met       0         n/a   28 pins over the slew
            route      hold 15 ps, slew and                                                  limit, worst 416.6 ps
                       capacitance 20%
route-2     detailed   M6 and M7 straps;       -49.1     -0.0882   -5.8 ps   n/a       0     33 pins over the slew
            route      extracted, before the                                                 limit
                       repair stage
route-2     repair     28 threshold swaps      met       0         met       n/a       0     no slew violation; SLVT
            stage      on the extracted                                                      3.46%, hold buffers 6.94%
                       routes
route-3     clock      grid from the drop      -49.8     -1.21     -3.7 ps   n/a       n/a   four sinks moved onto
            tree       map, sinks on leaves,                                                 leaves, 3,620 hold buffers
                       hold margin 5 ps
route-3     global     as route-2              -10.2     n/a       met       0         n/a   14 pins over the slew
            route                                                                            limit, worst 457 ps; cut
                                                                                             off in detailed routing
route-4     global     buffers kept in setup   -63.6     -0.110    met       0         n/a   9 pins over the slew
            route      repair, last                                                          limit, worst 537 ps;
                       electrical repair                                                     detailed routing refused
gr-trial-1  global     repair rounds on the    met       0         met       0         n/a   no pin over the limits
            route      final global routes                                                   after four rounds
route-5     detailed   route-4 with the        n/a       n/a       n/a       n/a       198   after 15 iterations in
            route      repair rounds                                                         176 minutes, not finished
spread-     global     padding on crowded      -190.7    -9.80     met       n/a       n/a   3,180 cells moved, up to
trial-1     route      cells                                                                 27 um; not landed
gr-trial-2  global     40% of M2 to M4 in      n/a       n/a       n/a       n/a       n/a   first global route not
            route      crowded windows                                                       ended in 68 minutes
place-      placement  routability mode,       n/a       n/a       n/a       n/a       n/a   no cell inflated
trial-1                target 1.01 and 0.90                                                  (estimate 0.97); stopped
and -2
place-      placement  target density 0.50     -21.6     -3.09     n/a       n/a       n/a   strip unchanged, 25 to 28
trial-3                                                                                      signal pins per um2
place-      placement  45% blockages over      -35.7     -17.0     n/a       n/a       n/a   strip unchanged
trial-4                the channels' north
                       ends
route-6     detailed   route-5 restarted on    n/a       n/a       n/a       n/a       3     after 43 iterations, all
            route      12 threads                                                            in one strip of the west
                                                                                             temporal channel
route-8     placement  blockages over the      -32.9     -12.9     n/a       n/a       n/a   worst window 13.5 pins
                       temporal macros,                                                      per um2 (28.0 on route-5)
                       two stages, density
                       0.50
route-8     clock      as route-3              -31.3     -0.10     -1.3 ps   n/a       n/a   4,925 hold buffers; SLVT
            tree                                                                             1.4%
route-8     global     as route-4, repair      met       0         met       0         n/a   skew 76.3 ps, insertion
            route      rounds clean in one                                                   411.5 ps on global routes
                       round
route-8     detailed   0 markers after 71      met       0         -4.2 ps   n/a       0     3 h 10 min from the
            route      minutes, 5 iterations                                                 netlist to the GDS
route-8     repair     8 threshold swaps       met       0         met       n/a       0     signoff-7: hold -2.7 ps
            stage                                                                            at FF on 2 scan-in paths
hold-       global     tree hold margin 15 ps  met       0         met       0         n/a   9,205 tree hold buffers;
trial-1     route                                                                            not taken
ci-split    placement  two stages, CI on the   -28.2     -12.9     n/a       n/a       n/a   51,586 cells after
                       legal global                                                          repair; 4 threads beside
                       placement, target                                                     route-7
                       density 0.50
eco-        repair     port budgets on the     met       0         -3.0 ps   n/a       n/a   8 threshold swaps; 2
trial-1     stage      extracted routes, on                                                  endpoints left
                       route-8's reroute
tree-       clock      own-buffer sinks in     n/a       n/a       n/a       n/a       n/a   insertion 380.2 ps, skew
trial-1     tree       the last twentieth                                                    56.2 ps at SS on placement
                       raised, on route-8's                                                  estimates; 3,133 hold
                       placement                                                             buffers
route-9     clock      last quarter raised;    -11.6     n/a       -2.8 ps   n/a       n/a   1,941 hold buffers; SLVT
            tree       budgets on estimated                                                  1.5%; insertion 387.8 ps
                       routes                                                                on placement estimates
route-9     global     as route-8              met       0         met       0         n/a   repair rounds clean in one
            route                                                                            round
route-9     detailed   0 markers after 5       n/a       n/a       -6.1 ps   n/a       0     3 h 15 min from the
            route      iterations                                                            sources to the GDS
route-9     repair     5 threshold swaps,      met       0         met       n/a       0     signoff-8: hold met in
            stage      fast-only budgets                                                     both modes; insertion
                       checked                                                               353.2 ps at SS
root-       clock      BUFx12f at the          n/a       n/a       n/a       n/a       n/a   insertion 364.4 ps against
trial-1     tree       ``clk`` pin                                                           387.8 on placement
                                                                                             estimates
route-10    repair     route-9 again, new      +13.0     0         +0.3 ps   n/a       0     signoff-9: SIGNOFF PASS;
            stage      machine                                                               insertion 353.2 ps at SS,
                                                                                             1 h 25 min to the GDS
route-11    repair     root-trial-1 through    met       0         -0.6 ps   n/a       0     insertion 358.5 ps at SS,
            stage      the whole flow                                                        skew 78.4 ps; taken out
eco-        hold       one BUFx2 on route-     met       0         met       n/a       0     22 minutes of routing on
trial-2     buffers    11's last miss                                                        8 threads
release-1   release    ``make release`` on     +13.0     0         +0.3 ps   n/a       0     SIGNOFF PASS under the
            run        42ab19d, empty build                                                  release bars; route-10
                                                                                             rebuilt exactly
route-12    detailed   twice the least width   n/a       n/a       n/a       0         390   "Rect Only" markers on
            route      on the tree above the                                                 the widened nets after 12
                       leaves                                                                iterations; stopped
route-13    repair     the tree above the      +20.9     0         +2.3 ps   n/a       0     signoff-11: SIGNOFF PASS;
            stage      leaves on M6 and M7                                                   insertion 326.8 ps at SS,
                                                                                             skew 52.6 ps
signoff-12  sign-off   ``make signoff`` of     +20.9     0         +2.3 ps   n/a       0     SIGNOFF PASS, 30 checks;
            run        f32f793 on route-13's                                                 own checks pass
                       build
release-2   release    ``make release`` on     +20.9     0         +2.3 ps   n/a       0     SIGNOFF PASS under the
            run        e84a845, empty build                                                  release bars; route-13
                                                                                             built again, views equal
drc-4       sign-off   ``--only drc --seed     n/a       n/a       n/a       n/a       n/a   0 judged markers in 125
            DRC        4`` on release-2                                                      other windows
drc-5       sign-off   ``--only drc --seed     n/a       n/a       n/a       n/a       n/a   0 judged markers in 125
            DRC        5`` on release-2                                                      other windows
t1 to t9    clock      tree sizing and the     -9.8      n/a       met       0         n/a   see tree_trials.rst
            tree       chains again after                                                    (t8: latency 349.8 to
                       the tree, on                                                          398.9 ps at SS, 1,143
                       release-2's placement                                                 hold buffers)
release-3   release    ``make release`` on     +16.4     0         +2.0 ps   n/a       0     signoff-13: goals failed,
            run        4174ccb, empty build                                                  hold +2.0 ps against +2.3;
                                                                                             2,492 hold buffers, clock
                                                                                             power 5.1 mW
release-3   repair     hold margin 4 ps        +16.4     0         +4.4 ps   n/a       0     signoff-14: SIGNOFF PASS
            stage      (6f518fa), from the                                                   under the release bars
                       repair stage on
signoff-15  sign-off   ``--record`` on         +16.4     0         +4.4 ps   n/a       0     SIGNOFF PASS, 29 checks;
            run        release-3's final                                                     wrote runs/signoff.csv
                       build, 1d28cc5
signoff-16  sign-off   ``--release`` on        +16.4     0         +4.4 ps   n/a       0     SIGNOFF PASS under the
            run        a59a705, release-3's                                                  release bars, 30 checks,
                       build                                                                 record 18 of 18
views-2     hand-off   views again on          n/a       n/a       n/a       n/a       n/a   clock tree paths with the
            and own    release-3's build,                                                    macros' insertion; own
            checks     657fc64                                                               checks pass (make exit 0)
signoff-17  sign-off   ``--release`` on        +16.4     0         +4.4 ps   n/a       0     SIGNOFF PASS under the
            run        657fc64, views-2's                                                    release bars, 30 checks
                       views
drc-6       sign-off   ``--only drc --seed     n/a       n/a       n/a       n/a       n/a   0 judged markers in 125
            DRC        4`` on release-3                                                      other windows
drc-7       sign-off   ``--only drc --seed     n/a       n/a       n/a       n/a       n/a   0 judged markers in 125
            DRC        5`` on release-3                                                      other windows
rebuild-1   GDS        ``make final`` from     +16.4     0         +4.4 ps   n/a       0     release-3's layout again on
                       an empty build on                                                     a new machine, 55,855 placed
                       b2d723f                                                               cells, views byte-equal
signoff-18  sign-off   ``--release`` on        +16.4     0         +4.4 ps   n/a       0     SIGNOFF PASS under the
            run        rebuild-1                                                             release bars, 30 checks
eco-1       ECO        insertion hint ECO on   +16.0     0         +4.2 ps   n/a       0     9 cells added, 55,864
                       rebuild-1's final                                                     placed; 79 nets rerouted
                       database                                                              against 27
signoff-19  sign-off   ``--record`` on eco-1   +16.0     0         +4.2 ps   n/a       0     SIGNOFF OPEN, 29 checks
            run                                                                              passed, nets_rerouted open
rebuild-2   GDS        ``make final`` from     n/a       0         +4.4 ps   n/a       0     release-3's layout again,
                       an empty build on                                                     views byte-equal
                       af2b59e
signoff-20  sign-off   ``--record`` on         -97.9     0         +4.4 ps   n/a       0     SIGNOFF FAIL, 28 passed;
            run        rebuild-2 with the                                                    slack on the counters'
                       handshake bound                                                       acknowledge level
eco-2       ECO        held route, mend and    +16.2     0         +4.4 ps   n/a       0     9 cells added; 30 nets
                       clean-2 on rebuild-2                                                  rerouted against 29
signoff-21  sign-off   ``--record`` on eco-2   +16.2     0         +4.4 ps   n/a       6     SIGNOFF FAIL, 27 passed;
            run                                                                              corner spacing, goals
eco-3       ECO        held route, mend and    +16.2     0         +4.4 ps   n/a       0     9 cells added; rules
                       rules-check rounds on                                                 checked with every net
                       rebuild-2                                                             regular, 3 rounds
signoff-22  sign-off   ``--record`` on eco-3,  n/a       n/a       n/a       n/a       0     stopped: lvs failed on a
            run        stopped                                                               stale GDS; routing passed
drc-8       sign-off   ``--only drc`` on       n/a       n/a       n/a       n/a       0     0 judged markers in 125
            DRC        eco-3's new GDS                                                       windows
goals-1     sign-off   ``--only                n/a       n/a       n/a       n/a       n/a   37 nets rerouted against
            goals      frozen,goals`` on                                                     29
                       eco-3
signoff-23  sign-off   ``--record`` on eco-3   +16.2     0         +4.4 ps   n/a       0     SIGNOFF OPEN, 29 passed;
            run                                                                              nets_rerouted 37
eco-4       ECO        held corners            n/a       0         met       n/a       0     the held route's one
                       (obstruction copies),                                                 marker a short between ECO
                       1e477f1                                                               nets; 10 held nets freed
goals-2     sign-off   ``--only                n/a       n/a       n/a       n/a       n/a   38 nets rerouted against
            goals      frozen,goals`` on                                                     29; eco-4 not taken
                       eco-4
eco-5       ECO        eco-3's stage again,    n/a       0         met       n/a       0     eco-3's rounds line for
                       0460d30                                                               line
goals-3     sign-off   ``--only                n/a       n/a       n/a       n/a       n/a   37 nets rerouted, as
            goals      frozen,goals`` on                                                     signoff-23
                       eco-5
==========  =========  ======================  ========  ========  ========  ========  ====  ===========================

The route-2 rows are stages of one run (``make final`` from synthesis). Its placement and tree rows are in function
with ``scan_en`` low; the repair stage's rows use the parasitics that it extracts, which gave sign-off's worst slacks
on route-1. Sign-off's figures for the layout of route-2 are in ``route2.rst``.

Hold, overflow and DRC are not applicable before the clock tree and routing. The DRC column counts router markers; the
KLayout deck's markers are in ``route.rst``. signoff-1 and signoff-2 are whole ``signoff run`` passes on the layout of
route-1, the second with ``--record``, which wrote ``signoff.csv``.

Route-3's tree and route-4 up to the tree are the same database, since route-4 repeated route-3 exactly to that point.
Route-3's figures were read from its logs while it ran, because the machine was shut down in its detailed routing.
Run gr-trial-1 is the repair rounds on route-4's global route with 6 threads; route-5 repeated it with 8 threads and got
the same database.

Records: ``placement.rst``, ``clock_tree.rst``, ``bench.rst``, ``route.rst``, ``route2.rst``, ``route3.rst``
(grid trials and route-3), ``route4.rst`` (route-4, gr-trial-1), ``route6.rst`` (route-6, spread-trial-1,
gr-trial-2, place-trial-1 to -4), ``route8.rst`` (strip trials, ci-split, route-8, tree trials, hold-trial-1,
signoff-7 and own-checks-3), ``route9.rst`` (eco-trial-1, tree-trial-1, route-9, signoff-8), ``route10.rst``
(root-trial-1, route-10, signoff-9, route-11, eco-trial-2 and release-1), ``route12.rst`` (route-12, route-13,
signoff-10, signoff-11 and signoff-12) and ``release2.rst`` (release-2, drc-4 and drc-5), ``tree_trials.rst`` (t1 to t9) and ``release3.rst`` (release-3,
signoff-13 to signoff-17, drc-6, drc-7 and views-2) and ``release4.rst`` (rebuild-1, signoff-18, eco-1 and
signoff-19) and ``release5.rst`` (rebuild-2, signoff-20, eco-2, clean-1 to clean-3 and signoff-21) and ``release6.rst`` (eco-3,
signoff-22, drc-8, goals-1, signoff-23, trial-3, eco-4, goals-2, eco-5, goals-3, ci-30 and ci-31). Spread-trial-1 and gr-trial-2 ran on route-5's repair-round database and the
placement trials on its scan database, beside route-6.

Continuous integration
----------------------

Runs ci-8 to ci-15 are ``.ci/run`` on clean clones with an empty home folder, with the bench and the flow to placement
side by side (``make ci``). Runs ci-8 to ci-11, ci-13 and ci-14 ran while a run of the full flow used the machine. Run ci-12 is the
landing check of 13c8200, made after the session had stopped, which ends every run. Its time is the one
that the landing reported, and its log was not read.

=====  ==========  =================================================================  ==============================
run    commit      beside it                                                          time
=====  ==========  =================================================================  ==============================
ci-8   143920c     route-4 in synthesis and placement (8 threads)                     21 min 20 s
ci-9   143920c     route-4's hold repair at global route (one thread)                 25 min 47 s
ci-10  90aaa86     route-5's repair rounds and detailed routing (8 threads)           22 min 23 s
ci-11  8cd5efd     route-5's detailed routing in its late iterations (about 1.5       25 min 19 s
                   cores), with the proof of mutant 106 in CI for the first time
ci-12  13c8200     nothing                                                            24 min 43 s
ci-13  a019efb     route-6's late detailed-routing iterations (one to six cores),     27 min 54 s
                   with proof-106-2's arbiter task in CI for the first time
ci-14  b9b6c56     route-8's clock tree stage (8 threads); CI stops after the legal    13 min 34 s
                   global placement
ci-15  963c6fc     nothing; the blockages over the temporal macros come off after      15 min 41 s
                   global placement
ci-16  42ab19d     the release run's synthesis and placement (8 threads), on the       7 min 28 s
                   new, faster machine
ci-17  ae07c90     nothing                                                            6 min 57 s
ci-18  d93bc8d     signoff-12's sign-off (8 threads)                                  7 min 40 s
ci-19  5cdfef1     nothing; every mutant proof and its wrong-design check in CI for     7 min 38 s
                   the first time
ci-21  4838470     nothing; the bench with its twelve runs and the proofs of every      7 min 38 s
                   survivor of the five draws
ci-22  efa36ef     release-3's global route and hold repair (one to eight threads)     9 min 58 s
ci-23  f126104     nothing; ORFS's synthesis now runs serially, after CI on c3c5baa   10 min 20 s
                   failed in 248 s with two Yosys runs in one folder
ci-24  d622269     nothing; the hand-off's clock tree paths and the view check's      10 min 51 s
                   tree rule
ci-25  a905084     the own checks of both layouts and the ECO's sign-off (up to 14    21 min 38 s
                   threads); the ECO's lock, design and bench and its two hint runs
                   in CI for the first time
ci-26  1fa7146     nothing                                                            18 min 51 s
=====  ==========  =================================================================  ==============================

The flow's placement stage sets the time: 14 to 18 minutes of the total, against 3 to 4 minutes of synthesis and 2.5 of
the grid stage, while the bench (about 6 minutes on 6 threads) and the proof (3.5 minutes, 5 min 15 s since
proof-106-2) end before it does. The landing before these runs took 24 min 24 s with the bench ahead of the flow. The
target of 20 minutes is not met.

Run ci-trial-1 was the flow to placement alone (``make place``) on 12 threads in an empty build folder, beside the
tail of route-6's detailed routing, which used about one core. It took 22 minutes: synthesis 3.1, floorplan, grid
and scan 3.1, global placement 7.2, and repair and legalization 8.3. The placement's HPWL at each reported iteration
equalled that of the 8-thread run, and the stage used 36 minutes of CPU in 22, so more threads do not shorten it.
The floorplan and scan check and the early sign-off need only the global placement with its chains and port buffers,
which ``flow/place.tcl`` writes as ``global.odb`` halfway through. Running CI's checks on that database would save the
8 minutes of repair, but it needs the placement stage split in two, and that change reruns every stage from placement.
It is left for a session that reruns placement anyway.

Route-8 reruns placement for its floorplan change, and the placement is now two stages, the first ending with
legalization in ``global.odb``, which CI checks (``route8.rst``). Run ci-14, a clean clone of b9b6c56 under
``.ci/run`` with an empty home folder, passed in 13 min 34 s beside route-8's clock tree stage. The early sign-off
on the global placement was the last step to end. Run ci-15, on 963c6fc with the machine otherwise idle,
passed in 15 min 41 s. The target of 20 minutes is met on both runs.

Run ci-27, a clean clone of c6f8b27 under ``.ci/run`` with an empty home folder, passed in 16 min 9 s beside the
ECO's sign-off (signoff-21). Run ci-28, a clean clone of b24ae8c, passed in 23 min 23 s beside clean-3's route. Run
ci-29, a clean clone of ab13b79, passed in 17 min 23 s. Run ci-30, a clean clone of 0dc96f2, passed in 20 min 34 s
beside eco-3's views, and run ci-31, a clean clone of 0460d30, in 20 min 30 s beside eco-5's route.
