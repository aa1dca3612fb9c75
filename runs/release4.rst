Release 1.3: rebuild-1 and eco-1
================================

Release 1.3 is the insertion hint ECO (doc/eco.rst) on release 1.2's final layout. The machine was new, so release
1.2's layout was built again first.

Rebuild-1
---------

``make final`` ran in this checkout with ``build/`` a link to an empty folder under ``/var/cache``, from b2d723f. Every
later commit of this record leaves the base's sources, scripts and constraints as they were, so the base stages' content
stamps did not change and make did not run them again. The run took 2 h 41 min to the GDS (release-3: 1 h 20 min).
Every stage took about twice release-3's time, because synthesis, bench and mutant runs of the ECO shared the machine
(detailed routing 54 min against 27). The layout is release-3's. It has 55,855 placed cells, the repair stage and the
hold-buffer stage found nothing to mend, and every hand-off view was byte-equal to the release views of views-2.

Signoff-18 ran under the release bars on rebuild-1 (``signoff run signoff/prefetch_coordinator.toml -j 4 --release``),
with the same figures as signoff-14 of release 1.2::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prefetch_coordinator: 30 passed; not applicable: frozen, antenna, levels, faults

Goals derived before the run
----------------------------

``make eco-patch`` derived the patch from rebuild-1's final netlist and the patched synthesis in 38 s::

    eco_patch: base build/flow/final.v: 48230 comb, 7619 reg, 0 latch, 6 gate, 18 macro, 9180 endpoints, read in 6.7 s
    eco_patch: 9 cells added, 0 removed, 9 nets added; self check with seed 2: 9180 endpoints equal

The eight changed endpoints are the data pins of ``set_hint_low[0]`` to ``[7]``. Each takes an AO21 (old data, or the
slot's survivor and the level-3 decode), and one NOR2 of the two inverted contention-level outputs decodes level 3. A
copy of the patched synthesis's own cones would have taken 33 cells and removed 25. From the patch, before the layout
stage, the ECO's goals were set to:

==================  =====  ==============================================================================
figure              bound  from the patch
==================  =====  ==============================================================================
``cells_added``     9      one NOR2x1 and eight AO21x1, in RVT
``cells_removed``   0      no cell is left without a load
``cells_resized``   0      no cell of the base changes
``cells_moved``     0      every base cell is locked while the new ones are legalized
``nets_rerouted``   27     9 new nets and 18 nets that gain a pin (the old data nets, the survivor nets and the
                           two contention-level outputs)
==================  =====  ==============================================================================

Eco-1
-----

The layout stage ran on rebuild-1's final database on 12 threads. The base's handoff and signoff-18 ran beside it.

========================================  ==========  ========
stage                                     started     minutes
========================================  ==========  ========
patch derivation                          00:26:48    0.6
patch, placement of the new cells         00:27:34    1.0
incremental and detailed routing          00:28:29    32.5
timing check on the extracted routes      01:01:03    5.6
fill, final database and netlist          01:07:14    0.3
GDS                                       01:08:37    0.4
========================================  ==========  ========

The ECO stage took 41 minutes, of which detailed routing took 32. The new cells were placed within 0.4 um of their
start, with 297 fill cells taken out in 3 um around them and the gaps filled again. The router ended with 0 markers::

    00:28:00 patch: 9 cells added, 0 removed, 27 nets with new pins, 0 nets left empty
    01:00:55 router markers after the ECO: 0, nets without wires: 0
    01:05:57 rewired arbiter/set_hint_low[6]$_SDFFCE_PP0P_/D: setup 53.071213 ps at SS, hold 54.575565 ps at FF
    01:06:37 ECO layout: setup and hold met

The frozen comparison kept ports, pins, pin order, outline, clock tree and placement with no exception. It found 9
cells added and none removed, resized or moved, and 79 nets rerouted. So 52 nets whose pins did not change were routed
again by the detailed router, which rips up neighbours of the new wires while it clears their markers. The routed
clock trunks are among them: insertion at SS moved from 317.9 to 318.3 ps and skew from 44.9 to 44.3 ps, while the
tree's cells, places and sinks stayed as they were. The ``nets_rerouted`` goal of 27 is missed, and it stands in
``signoff/pending``.

Own checks
----------

On eco-1, the floorplan and scan check, the clock report (2,492 hold buffers, 2.25%), Vt mix (SLVT 3.72% of 55,853
cells), channel cells, scan shift through every chain, the four-state reset simulation and the view check passed, as
did each bad-input case, ``eco-bench-hint``, ``eco-bench-frozen``, ``eco-patch-bad`` and ``eco-remove-bad``.
``eco-moved-bad`` failed there: its first spoiled database set a tap cell on a flop, and with every neighbour locked
legalization stopped with DPL-0036 before the stage's own rule. The case now sets the tap cell one unit off its site,
and the stage then stopped with "cells of the base moved or changed size while the new cells were legalized".

On rebuild-1, ``make own-checks`` and the view checks passed but for ``counters-guard-bad``, whose script still read
the macro models from the base configuration, which now includes them from its settings file. With the script
reading the included files, the case failed its bench as it should on its own run.

Not done
--------

- A second attempt at ``nets_rerouted`` was not made. The way that the sign-off tool's notes give is to route the
  changed nets in a scratch session in which every other net is special, and to splice their wiring into the patched
  layout.
- ``make release`` was not run in a clean clone. Rebuild-1 ran in this session's checkout, and the ECO stages, the
  ECO's sign-off and both layouts' own checks were run target by target on its build.
