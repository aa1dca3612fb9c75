Third pass: power grid from the drop map, sinks on leaves (cut off in detailed routing)
=======================================================================================

Grid trials
-----------

Runs ir-trial-0 to ir-trial-2 timed no paths. Each put a grid on the placed layout of route-2 and ran OpenROAD's static
grid analysis with the instance powers of run signoff-5 (each ``fakeram7_2048x39`` 3 mW and every other macro 1.5 mW
above its view, as the specification's power section asks), the M9 straps as sources and the resistances of the
sign-off's extraction rules. The trials were own explorations outside the repository and are not sign-off; their
purpose was to find where the drop sat before a full run.

==============  =============================================================  ==========  ==========
run             grid                                                           VDD         VSS
==============  =============================================================  ==========  ==========
ir-trial-0      route-2's grid, as a check on the method                       2.44%       2.26%
ir-trial-1      pairs at the core edges, denser M8 and M9, M6 at 10.8 um       1.30%       1.35%
ir-trial-2      the grid of the specification's power section (M6 at 5.4 um)   1.00%       1.05%
==============  =============================================================  ==========  ==========

ir-trial-0 reproduced sign-off's figures for route-2. Setting one group of layers near zero resistance at a time showed
the share of each (the specification's power section has the table): on route-2's grid, making M5 ideal removed 1.39
points of the 2.44% and making M6 and M7 ideal removed 1.20, because the top 10 um of the core had no M6 or M8 strap
and the north-west stride macros were fed over 10 um of M5 alone. With the grid of
ir-trial-2 the worst point moved to a clock buffer in the channel between the first two history macros, at
(140.67, 168.75) um. Global routing of route-2 used 5.3% of M6, so the denser M6 costs no routing room.

Run route-3
-----------

Run route-3 was ``make final`` from the grid stage with ``NUM_CORES=8``, on the grid of ir-trial-2, the tree stage's
step that moves sinks onto leaves, and a hold margin of 5 ps after the tree (10 ps in route-2). The machine it ran on
was shut down during detailed routing, which took its build folder and logs with it. The figures below were read from
its logs while it ran.

* Placement: -80.5 ps, as in route-2 (the grid does not change placement).
* Tree: the step moved four sinks that the builder had left above the leaves (``candidate_confidence[14]``, both flops
  of ``core_reset_sync`` and ``ring/configuration.copy[24]``): three onto buffers of their own, one onto a leaf net
  2.7 um away. The stage's check then found every register and macro clock pin on a leaf net. The hold repair added
  3,620 buffers (5,293 in route-2). Setup after the tree read -49.8 ps on 71 endpoints and hold -3.7 ps.
* Global route: no overflow. The hold repair added 1,243 buffers and took about 40 minutes. Setup read -10.2 ps on three
  endpoints, a temporal history-slot path through BUFx2 fanout trees; hold was met. 14 pins stood over the 320 ps slew
  limit, worst 457 ps at ``temporal/_1359_/A``: an AO21x1 drives ``temporal/bank_read_data[119]`` 56 um across the
  temporal macros, and ``[120]`` likewise. Swapping the drivers to SLVT brought the worst to 344 ps on the global routes,
  still over.

The unbuffered long nets come after the last ``repair_design`` in the routing stage: the setup repairs that follow it
may remove buffers, and nothing checks the slew again before the routes are fixed. Run route-4 keeps the buffers in the
setup repair (``-skip_buffer_removal``) and ends the stage with an electrical repair after the last timing repair.
