Integration notes
=================

The coordinator is one flat block, ``prefetch_coordinator``, placed once in each of the 64 slices beside the slice's tag
pipeline and miss queue. This page lists what the slice must provide and what it can rely on.

Address mapping
---------------

The block assumes that lines are interleaved over the slices by 4 KB page, with the home slice in line-address bits
11:6. Every access record that the tag pipeline sends must be for a line of its own slice. The block never proposes a
line of another slice: stride, stream and spatial candidates stay in the page of their access, and temporal candidates
are lines that the slice itself recorded. The slice's set index is taken as {bits 16:12, bits 5:0} of the line address,
and the sampled sets are those whose index bits 3:0 are zero. A different interleave needs those bit choices changed
in the RTL.

The tag pipeline should send the lookups of the block's own prefetches with ``acc_demand`` low. They are counted and
otherwise ignored.

Clocks and resets
-----------------

============  ==========  ==========================================================
pin           frequency   note
============  ==========  ==========================================================
``clk``       900 MHz     south edge; 100 MHz in scan shift
``ring_clk``  250 MHz     north edge, asynchronous to ``clk``; 100 MHz in scan shift
============  ==========  ==========================================================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each must be held for at least four cycles of its own
clock with the clock running. Either domain may be reset alone. The first access record taken after a core reset is the
one sampled at the second edge after the first edge that samples ``rst_n`` high.

Port timing
-----------

Budgets are counted from the mean clock arrival at the block's registers. Every input but ``pf_ready`` is registered at
its edge before any logic, and every output comes from a flip-flop.

==========================================  =========================================
ports                                       budget outside the block
==========================================  =========================================
``acc_*``                                   400 ps input delay
``pf_ready``, ``dq_occupancy``,             550 ps input delay
``mem_backpressure``
``pf_valid``, ``pf_addr``, ``pf_engine``,   500 ps output delay
``pf_hint``
``ring_in_*``, ``ring_out_*``               1.8 ns input and output delay on ``ring_clk``
``scan_*``, ``ring_scan_*``                 40% of the period
==========================================  =========================================

The ports are driven and loaded as a BUFx4 driver and 5 fF. ``pf_ready`` reaches the skid buffer's load enables and
count only, so it can arrive late in the cycle.

Floorplan
---------

The outline at the starting utilization of 52% is 217.566 x 261.09 um of core in a die of 221.886 x 265.41 um (run
route-1). It is frozen in ``flow/outline.tcl``. The access record enters on the west edge, the request port, contention inputs, clock, reset and scan ports on the south
edge, and the ring on the north edge. A 20 x 20 um keep-out in the north-east corner holds the slice's process and
thermal monitor, with no cells and no routing on M1 to M4. Signals use M1 to M7. M8 and M9 carry power only, and the
supply pins are on M9.

Register ring
-------------

The ring passes through every slice as a chain of nodes. Each node adds two ``ring_clk`` cycles of delay. Packets and
registers are described in the interface document. A ring master that sends a read or write with hop count n reaches
the n-th node after itself, counted from 0, and sees the packet come back marked done.

Scan
----

The block has eight core scan chains on ``clk`` and one chain on ``ring_clk``. Chains are stitched by the flow and
invert between cells, because the kit's scan flip-flop has only an inverted output. Clock gates are open while
``scan_en`` is high.
