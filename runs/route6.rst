Sixth pass: detailed routing of route-5, and the crowded strip of the west temporal channel
===========================================================================================

Run route-6
-----------

Run route-6 is ``make final`` in route-5's build folder, which the new session found intact, so the chain began at
detailed routing on route-5's ``global_repair.odb`` (0 overflow, setup met, no pin over the electrical limits). The
stage ran on 12 threads in place of 8 and wrote a marker report after each iteration. Its marker counts matched
route-5's through the 14th iteration, so the two thread counts gave the same routes that far. The first iterations
took 26 and 29 minutes against route-5's 32, and from the seventh on the router used one to two cores whatever the
thread count.

Markers after each iteration (0 to 43):

20,980, 4,851, 4,276, 1,225, 828, 652, 543, 497, 415, 410, 377, 358, 223, 200, 198, 190, 190, 190, 97, 65, 45, 31,
13, 12, 11, 11, 11, 5, 5, 4, 4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3 and 3.

The count fell fast once the router's schedule moved to its guide and stubborn-tile iterations (the 18th on). The
three markers left from the 32nd iteration on are two M2 shorts between history nets and one M3 spacing marker between
a history net and VDD at x = 137.70 um. The router does not stop before its 64th iteration while a marker stands, and
its stubborn-tile iterations grow: the 43rd and 46th took 31 and 35 minutes on about six cores. By 21:40, seven hours
after the start, it had ended its 50th iteration with the three markers still there. The stage writes its database only at
the end, so route-6 has no routed database yet, and the rerouting stage has not run.

Where the markers sit
---------------------

The per-iteration reports put 2,833 of the 4,851 markers of the first iteration in the west temporal channel, between
the first pair of history macros (x = 129.7 to 143.7 um), and from the fourth iteration on every marker but two lay in
one strip of that channel, x = 135 to 139 um and y = 148 to 164 um, beside the pins of ``temporal/history/bank[1]``.
All were between nets of ``temporal/history``, a few with VDD or VSS.

======================================  ==============  ==================  ===================
west channel, usable width 10.1 um      cells           signal pins         cell area
======================================  ==============  ==================  ===================
y = 0 to 76 um                          about 30 per    about 100 per 4 um  6%
                                        4 um
y = 84 to 132 um                        about 155       about 550           50%
y = 148 to 164 um (the strip)           212 to 240      773 to 889          68 to 73%
y = 168 to 212 um (between index        about 200       about 720           70 to 77%
macros)
======================================  ==============  ==================  ===================

Counted in windows of 5.4 um, the strip carries 25 to 26 signal pins per um2 of free row area, the highest of the
design, where most windows carry 14 or fewer. The temporal logic sits in the north half of the channel, toward the
index macros and the rest of the block, and the south half is nearly empty. Two pairs of M5 straps run the length of
the channel, at x = 132.0 to 132.3 um and 137.4 to 137.7 um (read from the grid stage's database), and their via
stacks down to the M2 rails put an M3 and an M4 pad on every rail there, in the middle of the strip. One of the three
markers left touches the VDD strap's stack.

Two trials on route-5's ``global_repair.odb``, beside the routing:

* spread-trial-1 widened the placement padding of the 2,233 cells in the 22 windows over 22 pins per um2 by one site
  each side and legalized. It moved 3,180 cells, 478 of them over 5 um and the farthest 27 um. Setup at global route
  went from -18.4 ps (3 endpoints) to -190.7 ps (259 endpoints) and the pins over the electrical limits from 22 to 44,
  while five windows stayed over the limit. The logic of the strip is timing-critical, so moving it is no remedy.
* gr-trial-2 ran the repair-round stage with the global router seeing 40% of M2 to M4 in the 48 windows over 20 pins
  per um2. Its first global route had not ended after 68 minutes on 3 threads and was stopped.

Neither change was landed. Route-6 is routed as route-5 was placed.

The strip is already there after placement. On route-5's placed database the same windows carry 25 to 28 signal pins
per um2. The global placer places the temporal region on its own, and its cells fill 9% of the region's free area
(1,326 of 14,261 um2), yet it packs them at the north end of the channels up to the target density of 0.60, and
repair and legalization then raise that to over 70%. Two placement trials on route-5's scan database tested the
placer's routability mode:

* place-trial-1 added ``-routability_driven``. The placer's congestion estimate was 0.967 against its target, and it
  inflated no cell, so the placement would have come out as before. It was stopped after global placement.
* place-trial-2 also lowered the target to 0.90. The estimate stayed at 0.965 and again no cell was inflated.

The placer's estimate does not see the strip, so the routability mode is no remedy here either.

Place-trial-3 lowered the placer's target density from 0.60 to 0.50 for the whole block. Setup at placement improved
from -80.5 ps (65.9 ns total) to -21.6 ps (3.1 ns total), but the strip kept 25 to 28 pins per um2 in the same windows.
Its cells are the history ring's slot-ordering logic: 724 synthesized gates of ``temporal/history`` with the
``slot_older`` and ``slot_position`` registers. That logic compares every slot with every other, so it clusters
wherever it is placed, and the channel is only 10 um wide there. A lower density moves the rest of the block, not
this cluster.

Place-trial-4 kept the target of 0.60 and put partial placement blockages of 45% over the north ends of both temporal
channels (y = 140 to 212 um) for global placement alone. Setup at placement was -35.7 ps (17.0 ns total), and the
strip still carried 25 to 28.7 pins per um2 in the same windows. The cluster stays beside the pins of
``temporal/history/bank[1]`` whatever the density around it.

The strip is therefore set by the slot-ordering logic's structure and the channel's width, not by a placer setting.
The remedies left are a wider channel at the history macros' upper pins, within the frozen outline, or a change of the
slot-ordering logic, for which this record is the report that the RTL freeze asks for. Neither was tried. Until then,
detailed routing stops after 33 iterations (``-droute_end_iter 33``), since route-6 reached its last 3 markers in its
32nd iteration and its later iterations cost up to half an hour each without removing one, and the rerouting stage
takes the markers left. Place-trial-3's setup gain at a density of 0.50 is noted for the next run from placement.

Rerouting the last markers
--------------------------

``flow/reroute.tcl`` is a new stage between detailed routing and the repair stage. It reads the router's marker report,
takes the wires off every signal net in it, and routes those nets again with the rest of the layout in place, for at
most three rounds. It stops when a net of the report is missing from the database or when any net is left without
wires.
