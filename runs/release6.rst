Release 1.3: eco-3, rules checked with every net regular
========================================================

This record holds the runs that laid release 1.3 out again so that the held route's corner-spacing markers are found
and mended inside the ECO stage. The build folder was rebuild-2's (runs/release5.rst), kept under ``/var/cache``.

Cause
-----

Eco-2's held route (runs/release5.rst) makes every routed net but the changed ones special, with copies of its
shapes, and the router takes those as fixed shapes. Its own marker count after the held route and after clean-2 was
0 but for one short, yet sign-off's routing check and the deck found six corner-spacing markers, each between a net
that the ECO routed and a held one (signoff-21). The router does not judge that rule between its new wires and the
special ones, so no count of its own can stand as the result of a held route.

Clean-3 had already found the six markers with ``drt::check_drc`` and every net regular, but its route of the 35 free
nets ran in the same session as the check: its first iteration took 18 minutes at about 30 GB and ended with 59
markers on M1 and M2, and it was stopped. The same 35 nets routed in a session of their own (trial and eco-3 below)
took under four minutes and ended with no marker of the router's own, so the shared session is taken as the cause
of clean-3's failure.

The stage now
-------------

``flow/function_eco_clean.tcl`` works in rounds after the held route, each step in an OpenROAD session of its own
(``STEP=check``, then ``STEP=route``), and the make rule runs at most four checks. The check reads the last round's
database, checks the rules in the box of the free nets' wires, 5 um wider, with every net regular, and counts the
markers that name a free net; the free nets are the changed nets and those that earlier markers named. A marker
that names no free net lies between two held nets, whose wires are proven unchanged when the held wires are
released, so it is release 1.2's. The route holds every routed net but the free ones, keeps the free nets' wires, so
that the router mends only where they break a rule among themselves, and writes the round's database. The route is
finished at the first check with no marker on a free net, whose database is copied to ``eco_route.odb``; the stage
stops if the fourth check still finds one. Clean-2's step is kept outside the build as
``flow/retired/function_eco_clean_2.tcl``; it runs in the stage at ab13b79.

Trial
-----

The rounds ran first by hand on a copy of eco-2's held database (``build/eco/trial``, 3 threads): round 1 found the
held route's short and the six markers (the 75 markers that name base nets alone were counted apart), round 2 two
more corner-spacing markers around ``arbiter/_0547_``, which round 1 had left free, and round 3 none. The route step's
first run stopped on a ``return`` outside a procedure after it had written its database; the script was mended
before eco-3.

Eco-3
-----

``make eco-layout`` on rebuild-2 with the stage of 0dc96f2, 12 threads for routing, 22:49 to 23:17 (28 minutes):
the patch, placement and held route as eco-2 (9 cells added, 56,908 nets held, one short in the router's own count),
then (``build/eco/layout/eco_clean.log``)::

    23:02:28 round 1: 7 markers name a free net, 75 lie between held nets alone
    23:02:28 round 1: left free for the markers: arbiter/net16849, arbiter/_4380_, arbiter/_0684_, arbiter/_0547_, ring/counters/_0503_, arbiter/_3185_
    23:06:12 round 1: router markers 0 (its own count, which the next check does not rely on)
    23:07:35 round 2: 2 markers name a free net, 150 lie between held nets alone
    23:07:35 round 2: left free for the markers: arbiter/net16813, arbiter/_0550_
    23:10:15 round 2: router markers 0 (its own count, which the next check does not rely on)
    23:11:52 round 3: 0 markers name a free net, 150 lie between held nets alone
    23:11:52 router markers after the ECO: 0, from the check of round 3

The timing check (``eco_check.log``) met setup at SS and hold at FF with no failing endpoint, and the four
handshake levels had +91.0 (configuration request), +108.3 (configuration acknowledge), +112.8 (counters' request)
and +120.2 ps (counters' acknowledge) of slack at SS against 250 ps.

The GDS stream
--------------

The first sign-off of eco-3 (signoff-22, not recorded) failed ``lvs`` on ``gds/wires``: 49 wires, vias or pins of
the database were missing from the GDS, all where rounds 1 and 2 routed again. The ECO's stream step is the base's
rule run by a sub-make that takes the ECO's ``final.odb`` as old (``-o``), so the GDS of eco-2 was taken as up to
date. The rule that writes the ECO's ``final.odb`` now removes its GDS first. Signoff-22 was stopped after
``routing``, which read the database and passed every rule (only its pending row failed, since nothing failed under
it); its ``drc`` read eco-2's GDS and was not taken. The GDS was streamed again from eco-3's DEF.

Drc-8 and goals-1
-----------------

With eco-3's GDS streamed again, ``signoff run ... --only drc --out build/signoff/eco_drc -j 7`` (drc-8, 21 minutes)
passed every judged rule in the default draw of 125 windows; it failed only on the pending row of ``drc``, under which
nothing failed, and the row was removed. ``--only frozen,goals --out build/signoff/eco_goals`` (goals-1) measured 37
rerouted nets, the 29 of the patch and the mend and the 8 held nets that the markers named, and the row of
``nets_rerouted`` in ``signoff/pending`` now gives that figure and its cause. The rows of ``routing`` and ``drc`` are
gone. ``make eco-handoff`` wrote the views again from the new GDS; ``make release-views`` left ``release/`` and
``release/v1.2`` byte-equal to what was committed (the base's views were written again from rebuild-2 on the way).

Signoff-23
----------

``make eco-signoff SIGNOFF_ARGS=--record NUM_CORES=10`` ran ``signoff run signoff/prefetch_coordinator_eco.toml -j 10
--record`` on eco-3 (00:38 to 01:04, 26 minutes) and wrote the ECO's rows of ``runs/signoff.csv`` (excerpt:
``signoff_23.txt``)::

    PASS  routing      6 of 6 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1513 s
    OPEN  goals        11 of 12 items passed, 0 s
            fail nets_rerouted: 37 (at most 29) [open: ...]
    SIGNOFF OPEN prefetch_coordinator_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

Setup at SS was +16.2 ps (16.188 ps, against eco-2's 16.168), hold at FF +4.4 ps and the workload's power 92.28 mW.
Frozen kept all six items with no exception; 9 cells were added and none removed, resized or moved. LVS passed with
the GDS streamed again. The ECO's own checks, which the same make ran after sign-off (floorplan and scan, clock
report, Vt mix, channel cells, scan shift, four-state, view check, every bad case, the hint runs and the ECO stage's
cases), passed on eco-3 (make exit 0); the clock report gave 317.9 ps of insertion and 44.9 ps of skew at SS.

Held corners (trial-3, eco-4, goals-2)
--------------------------------------

A fourth attempt at ``nets_rerouted`` tried to make the held route itself judge corner spacing. In a session that
held every net but the ECO's on eco-3's held database, ``drt::check_drc`` found only the short; with the held wires
on M2 and M3 near the ECO's nets copied as obstructions as well, it found the six corner-spacing markers of signoff-21
and one more, so the router judges that rule against obstructions but not against special wires
(``build/eco/trial2``). Commit 1e477f1 copied the held wires near the free nets as obstructions in the held route and
in the clean step's routes (256,781 of them), and let a marker between free nets alone, which the router had left
with every other net held, free the held nets within 0.1 um of it.

- Trial-3 (by hand, ``build/eco/trial3``, the stage's command lines): the held route ended with one marker, a short
  between ``arbiter/_1119_`` and ``eco_net_0``, both ECO nets, where eco-2's held route had left its short; no
  corner-spacing marker. The clean step's first route, before the neighbours were freed, kept that short through its
  iterations and was stopped. With the neighbours freed, round 1 left ten held nets free, and round 2's check found
  no marker on a free net; the timing check met setup and hold, with the handshake levels as in eco-3.
- Eco-4: ``make eco-layout`` with 1e477f1, 01:55 to 02:24, the same rounds as trial-3.
- Goals-2: ``signoff run ... --only frozen,goals --out build/signoff/eco_goals`` on eco-4 measured 38 rerouted nets,
  against eco-3's 37: nine of the ten nets freed beside the short were rewritten.

Eco-4 was no better, so the stage went back to eco-3's scripts (0460d30), and 1e477f1's change is kept outside the
build as ``flow/retired/held_corners.patch``. The short between the two ECO nets is where every held route so far
has left one (eco-2: against the held ``arbiter/_3185_``), so no route of these has had the 29 nets alone.

Eco-5 and goals-3
-----------------

``make eco-layout`` with the stage of 0460d30 (eco-3's scripts again), 02:31 to 02:59, repeated eco-3's rounds line
for line (7, 2, then 0 markers on free nets; 37 nets free), and its timing check met setup and hold. ``make
eco-final`` streamed its GDS, and ``--only frozen,goals`` (goals-3) measured 37 rerouted nets, as signoff-23 did on
eco-3. ``make release-views`` wrote its views. The build folder now holds eco-5, which stands for eco-3.

Ci-30 and ci-31
---------------

Run ci-30, a clean clone of 0dc96f2 under ``.ci/run`` with an empty home folder, passed in 20 min 34 s beside
eco-3's views.

Run ci-31, a clean clone of 0460d30, passed in 20 min 30 s beside eco-5's route.
