Integration notes
=================

The coordinator is one flat block, ``prefetch_coordinator``, placed once in each of the 64 slices beside the slice's tag
pipeline and miss queue. It is a hard macro of 221.886 x 265.41 um with its supply pins on M9, signal pins on three edges
and a keep-out in its north-east corner for the slice's process and thermal monitor.

Release 1.2 is run release-3, ``make release`` of 4174ccb from an empty build folder, with the repair stage run again
at a hold margin of 4 ps (6f518fa). Its clock, scan and view-check figures on this page name release-3. The outline,
pins, grid and abstract are unchanged from route-13 (release 1.1), and release-3's abstract is byte-equal to
route-13's, so the figures that name route-13 hold for release 1.2 as well.

Release 1.3 is the insertion hint ECO (doc/eco.rst) of release 1.2's layout, made on rebuild-1, a build of release 1.2
that equals release-3. Its views are in ``release/`` and release 1.2's in ``release/v1.2``. The outline, pins, grid
and clock tree are unchanged, and the abstract differs only in its comment. The port's function changes for
``pf_hint`` alone. While the contention level is 3, every request picked from a set registered at that level carries
hint 3, whatever its engine's accuracy level and the dueling selector, so the miss queue should insert such lines at
distant re-reference. A request picked from a set registered before the level reached 3 keeps hint 2 or 3 by the rule
of release 1.2, and one registered at level 3 keeps 3 after the level falls. The hint follows the ``dq_occupancy`` and
``mem_backpressure`` samples of two edges before the set is registered. Hints are still only 2 or 3, and
``pf_valid``, ``pf_addr`` and ``pf_engine``, issue rate and latency are as in release 1.2.

Address mapping
---------------

The block assumes that lines are interleaved over the slices by 4 KB page, with the home slice in line-address bits
11:6. Every access record that the tag pipeline sends must be for a line of its own slice. The block never proposes a
line of another slice. The slice's set index is taken as {bits 16:12, bits 5:0} of the line address, and the sampled sets
are those whose index bits 3:0 are zero. A different interleave needs those bit choices changed in the RTL.

The tag pipeline should send the lookups of the block's own prefetches with ``acc_demand`` low. They are counted and
otherwise ignored.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into the hand-off folder of the build, and ``make signoff`` runs
it before the sign-off. The abstract, netlist, constraints, models and clock report state in their first lines that they
are generated and by which script. The SPEF names OpenROAD and the date in its header.

====================================  ========================================================================
file                                  contents
====================================  ========================================================================
``prefetch_coordinator.gds``          layout, cells merged in
``prefetch_coordinator.lef``          abstract with pins, supply pins and obstructions, the keep-out left open
``prefetch_coordinator.v``            netlist without taps, fill and decaps
``prefetch_coordinator_ss.spef``      parasitics extracted with the kit's rules
``prefetch_coordinator_ff.spef``      the same, since the kit's rules have one process corner
``prefetch_coordinator_func.sdc``     function-mode constraints as written after the tree, in ps and fF
``prefetch_coordinator_shift.sdc``    scan-shift constraints, written alike
``prefetch_coordinator_ss.lib``       timing model at SS for max analysis
``prefetch_coordinator_ss_min.lib``   timing model at SS for min analysis
``prefetch_coordinator_ff.lib``       timing model at FF for max analysis
``prefetch_coordinator_ff_min.lib``   timing model at FF for min analysis
``clock_report.txt``                  skew, insertion and hold buffers against their targets at both corners
``SHA256SUMS``                        checksums of the files above
====================================  ========================================================================

For route-13 ``make handoff`` completed: it copied the GDS and wrote ``SHA256SUMS``, and the view check ran on route-13's
views inside ``make signoff`` and passed.

The views committed in ``release/`` are route-13's abstract, SS and FF models and clock report. Route-13's abstract is
byte-identical to route-10's. ``make release-views`` copies these views of the release run there, and sign-off compares
the committed copies with the views that it has just built.

Pins
----

Signal pins are 0.024 um wide and stand on the die edge, on M4 at the west edge and on M5 at the north and south edges.
Exact rectangles are in the abstract. The table gives the span of each port's bit centres along its edge, measured from
the die's south-west corner. It is generated by ``scripts/pin_table.py`` from the abstract of route-10's hand-off views,
to which route-13's abstract is byte-identical.

.. generated by scripts/pin_table.py from the abstract of run route-10

=====  =========================  =========  =====  ===========================
edge   port                       direction  layer  centre along the edge (um)
=====  =========================  =========  =====  ===========================
west   ``acc_requester[5:0]``     input      M4     130.620 to 134.748
west   ``acc_addr[33:0]``         input      M4     130.716 to 134.844
west   ``acc_type[1:0]``          input      M4     131.676 to 134.556
west   ``acc_hit``                input      M4     131.868
west   ``acc_demand``             input      M4     134.364
west   ``acc_valid``              input      M4     134.460
south  ``scan_in[7:0]``           input      M5     48.636 to 49.308
south  ``pf_addr[33:0]``          output     M5     103.740 to 109.308
south  ``scan_out[7:0]``          output     M5     103.836 to 104.508
south  ``scan_en``                input      M5     104.604
south  ``rst_n``                  input      M5     104.700
south  ``pf_valid``               output     M5     104.796
south  ``pf_ready``               input      M5     104.892
south  ``pf_hint[1:0]``           output     M5     104.988 to 105.084
south  ``pf_engine[1:0]``         output     M5     105.180 to 105.276
south  ``clk``                    input      M5     106.236
south  ``dq_occupancy[5:0]``      input      M5     106.332 to 106.812
south  ``mem_backpressure[1:0]``  input      M5     106.908 to 107.004
north  ``ring_clk``               input      M5     109.116
north  ``ring_out_data[15:0]``    output     M5     109.212 to 112.764
north  ``ring_out_valid``         output     M5     109.308
north  ``ring_in_data[15:0]``     input      M5     109.404 to 112.092
north  ``ring_rst_n``             input      M5     110.076
north  ``ring_in_first``          input      M5     110.556
north  ``ring_out_first``         output     M5     111.036
north  ``ring_scan_out``          output     M5     111.996
north  ``ring_in_valid``          input      M5     112.188
north  ``ring_scan_in``           input      M5     201.852
top    ``VDD``                    supply     M9     22 straps, x 5.86 to 217.54
top    ``VSS``                    supply     M9     22 straps, x 2.66 to 214.34
=====  =========================  =========  =====  ===========================

Bits of different ports interleave within a span. ``ring_scan_in`` ends 0.022 um west of the keep-out. For a new
abstract the table is made again with ``python3 scripts/pin_table.py LEF --run RUN`` and pasted here.

Supply
------

``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide over the full height of the core, which the slice's grid joins
from above. Their positions follow the block's grid and are taken from the abstract, which for route-13 has 22 straps of
each rail at a pitch of 10.08 um. M8 and M9 carry power only.

The block's own static drop is 1.00% (7.03 mV) on VDD and 0.91% (6.38 mV) on VSS in run signoff-10, with ideal supplies
on the 22 M9 pin shapes of each rail and the workload's 99.5 mW. That is the share of the slice's IR budget that the
block takes, against its limit of 2% on each rail. The drop at the block's pins in the slice's own grid adds to it. The
macros' power is an estimate, since their views carry typical figures only, so the drop is an estimate as well.

Keep-out
--------

The keep-out is the square from (201.886, 245.41) to (221.886, 265.41) um, 20 um on a side in the north-east corner. It
holds no cells and no shapes on M1 to M4 or on the vias up to V4. The abstract script checks this on the GDS before it
opens the box, and it did so on route-13's layout. The abstract leaves the box open on M1 to M4 and on the
threshold-implant layers, and obstructs M5 and above, where the block's supply grid crosses the box. In route-10's GDS
the box holds M5 to M8 straps of the core grid and two VDD and two VSS straps on M9. The block's own shapes in the box
on M4 and above were compared between route-10's and route-13's GDS and are the same. No signal of the block is routed
in the box. The monitor's own wiring must therefore stay on M1 to M4 and leave the box across its north or east side.

The GDS carries the keep-out's placement blockage as a marker box on layer 31/0, which the kit's layer map does not
name.

Clocks
------

=============  ==========  =====================================================================
pin            frequency   note
=============  ==========  =====================================================================
``clk``        900 MHz     south edge, 100 MHz in scan shift
``ring_clk``   250 MHz     north edge, asynchronous to ``clk``, 100 MHz in scan shift
=============  ==========  =====================================================================

The block has its own clock trees. The insertion it presents, from a clock pin driven with an ideal edge to its
registers, is carried by the models (``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins) without
on-chip variation. Every register samples on the rising edge, so the figures below are the rising edge's
(``cell_rise``), as given by the models of release-3's hand-off views.

==============  ======  ===============  ===============  ==================
clock           corner  earliest (ps)    latest (ps)      pin capacitance
==============  ======  ===============  ===============  ==================
``clk``         SS      219.5            275.9            27.6 fF
``clk``         FF      158.5            198.5            28.6 fF
``ring_clk``    SS      75.9             90.2             6.1 fF
``ring_clk``    FF      49.5             59.1             6.6 fF
==============  ======  ===============  ===============  ==================

To balance the block's registers with its own, the slice's tree delivers the edge at the block's clock pin early by
the block's insertion. The clock report in the hand-off judges the tree against its targets the way sign-off sees it,
with the constraints' BUFx4 driving the clock pin, the derates applied, each sink midway between early and late, and
the macros' internal insertion added. On the extracted routes of release-3 it gave the following:

==============  ======  =============  =============  ==========
clock           corner  earliest (ps)  latest (ps)    skew (ps)
==============  ======  =============  =============  ==========
``clk``         SS      273.0          317.9          44.9
``clk``         FF      178.5          212.4          34.0
``ring_clk``    SS      97.3           105.9          8.6
``ring_clk``    FF      58.5           65.3           6.8
==============  ======  =============  =============  ==========

The targets are an insertion of at most 350 ps and a skew of at most 80 ps. The insertion of ``clk`` at SS is 317.9 ps,
32.1 ps under the limit, and every figure meets its target; the clock report passes. Hold buffers take 2.25% of the cell
area (2,492 cells), against a limit of 10%.

Each model's tree paths are the nominal latencies of the clock's earliest and latest sink, a macro's with the internal
insertion of its view. ``write_timing_model`` chooses those sinks by latency but writes only the arrival at the chosen
sink's pin, so that at FF it gave the latest rising ``clk`` path, a history macro's, as 158.5 ps in place of 198.5,
and at SS the earliest falling one as 195.8 ps in place of 235.8. The hand-off rewrites those values with the sinks'
latencies, and the view check compares all eight values of each model with the flat run's sinks (bad case
``check-views-tree-bad``, a FF model with the macro's 40 ps taken off). The clock report's latencies above, derated
and midway between early and late, are the ones that sign-off judges.

Resets
------

Both resets are asynchronous at the pin and active low, and each enters a two-flop synchronizer of its own clock. Every
other flip-flop that has a reset takes it synchronously from that synchronizer. With edge k the first edge of the
domain's clock that samples the pin high, the domain leaves reset after edge k + 1.

==============  ============  ==========================================================================================
pin             clock         after release
==============  ============  ==========================================================================================
``rst_n``       ``clk``       The first access record taken is the one sampled at edge k + 2. The stride, spatial and
                              temporal tables and the shadow tags are swept invalid for 128, 256, 256 and 64 cycles, and
                              those units ignore records until their sweep ends. The core works with the reset values of
                              the ring registers until the next configuration transfer, at most 8 ring cycles plus 4 core
                              cycles later.
``ring_rst_n``  ``ring_clk``  The ring registers return to their reset values, the core's copy follows at the next
                              transfer, and the read-only registers read as reset until the next counter copy. The node
                              frames packets from the first header sampled at edge k + 2 or later.
==============  ============  ==========================================================================================

Each reset must be held for at least four cycles of its own clock with the clock running. Either domain may be reset
alone. At power-up both are asserted with both clocks running and released in either order, and the ring registers are
written once ``ring_rst_n`` is released. The constraints bound the wire from each reset pin to its synchronizer by one
period of its clock and give it no hold check, so the slice can drive the pins from any clock or none.

Port timing
-----------

Budgets are counted from the mean clock arrival at the block's registers. Every input but ``pf_ready`` is registered at
its edge before any logic, and every output comes from a flip-flop.

========================================================  ===================================================
ports                                                     budget outside the block
========================================================  ===================================================
``acc_*``                                                 400 ps input delay
``pf_ready``, ``dq_occupancy``, ``mem_backpressure``      550 ps input delay
``pf_valid``, ``pf_addr``, ``pf_engine``, ``pf_hint``     500 ps output delay
``ring_in_*``, ``ring_out_*``                             1.8 ns input and output delay on ``ring_clk``
``scan_*``, ``ring_scan_*``                               40% of the period
========================================================  ===================================================

The ports are driven and loaded as a BUFx4 driver and 5 fF. ``pf_ready`` reaches the skid buffer's load enables and
count only, so it can arrive late in the cycle. Each budget's reference is one register whose clock arrives nearest the
mean. With the clock pin driven ideally, the view check of route-13's views took the following registers and
arrivals:

============  ======  =========  ==========  ============================================================
clock         corner  late (ps)  early (ps)  reference register
============  ======  =========  ==========  ============================================================
``clk``       SS      270.5      234.5       ``arbiter/filter/entry_addr[244]$_DFFE_PP_``
``clk``       FF      199.9      173.2       ``arbiter/filter/entry_addr[510]$_DFFE_PP_``
``ring_clk``  SS      92.8       79.0        ``ring/serve_write$_SDFFE_PP0P_``
``ring_clk``  FF      66.3       56.9        ``ring/counters/issued[91]$_SDFFE_PP0P_``
============  ======  =========  ==========  ============================================================

A max budget counts from the late arrival and a min budget from the early one. In the slice's own terms and with these
arrivals, an input with a 400 ps budget at SS may arrive up to 670.5 ps after the edge at the block's ``clk`` pin.

The reference depends on how the constraints are read, so other tools name other registers near the mean. The hand-off
constraints keep the BUFx4 clock driver and were written with both corners loaded, and in function mode they name
``ring/counters/snapshot_count[161]$_DFFE_PP_`` for ``clk`` and ``ring/counters/issued[91]$_SDFFE_PP0P_`` for
``ring_clk``. Sign-off reads each corner alone, and in run signoff-10 it took
``arbiter/filter/entry_addr[337]$_DFFE_PP_`` at SS and ``usefulness/bank[1].controller/parked_data[177]$_DFFE_PP_`` at FF
for ``clk``.

Timing models
-------------

Each corner has two Liberty files, one for max and one for min analysis, written by OpenSTA's ``write_timing_model`` in
a session of their own from the block's extracted parasitics and its function-mode constraints without
``set_driving_cell``. They are read as a pair:

.. code-block:: tcl

   read_liberty prefetch_coordinator_ss.lib
   read_liberty -min prefetch_coordinator_ss_min.lib

The two files differ only in their clock-to-output tables. The max file has each output's latest path, and the min file
moves the tables back by the spread between the latest and the earliest path to that output. In route-13's views the
spread is up to 21.7 ps at SS and 12.5 ps at FF on the request outputs, and up to 54.7 ps at SS and 27.7 ps at FF on
``scan_out[7]``. A flow that reads the max file alone therefore sees hold at the block's outputs up to that much better
than it is.

The models are used as follows.

* The clock-to-output arcs are nominal, so the instance takes the slice's 5% early and late cell derates like any other
  cell. ``write_timing_model`` sets every derate aside, so the setup and hold checks of the inputs were measured again
  with the block's derates in place and written over the nominal ones. No further derate may be applied to the checks.
* The checks and the clock-to-output arcs count from the clock pin, so the slice times the block's ports against the
  edge at its pin. The insertion in the clock pins' ``clock_tree_path`` groups is for the tree builder, and OpenSTA adds
  it to no check.
* Input checks are single values for an ideal edge at the pin. The slice's own driver and wire are timed up to the pin
  against the pin capacitance in the model, but a slow edge at the pin is not charged to the first stage inside.
* The clock-to-output tables cover loads from 1.44 to 92.16 fF.
* ``scan_en`` and ``scan_in`` were left free when the models were written, so the models hold both the function and the
  shift paths. In function mode the slice holds ``scan_en`` low by case analysis, which removes its checks.
* ``scan_en`` also reaches the ring chain. Its ``ring_clk`` check in the models is nominal, because the constraints bound
  that crossing by a maximum delay of one core period and not by a check.
* ``rst_n`` and ``ring_rst_n`` have no port budget. Their checks in the models are nominal and serve only to show the
  connection. The constraints bound each by one period of its clock.
* The SRAM macros have typical views only, which both corners read with a 10% derate. Every figure that involves a
  macro, in the models and on this page, is therefore an estimate. No port path passes through a macro, but the clock
  insertion includes the macros' clock pins.

Sign-off drives the clock pins through the constraints' BUFx4 and chooses its reference registers per corner (see Port
timing), so its port slacks differ from the models' with an ideal clock pin. In run signoff-10 the worst setup slack of
``pf_ready``, ``dq_occupancy`` and ``mem_backpressure`` at FF was 232.33 ps, against 237.86 ps in the view check of
route-13's views. The slice's own tree takes the place of that driver.

``make check-views`` reads the views back and stops on a disagreement. It compares the ports of the abstract, the four
models and the netlist with the RTL's (names, directions and widths), checks the abstract's size against the frozen die,
the supply pins on M9, each signal pin on its edge and layer, and the keep-out. It then times each model pair as one
instance under the constraints' budgets, with each budget moved by the reference register's arrival from the table under
Port timing and the global derates applied, and compares the worst slack of each port group with the flat block timed
on its extracted parasitics at the same corner. Both sides drive the
clock pins ideally, as the models were written. The model's input checks are the flat paths themselves, so inputs agree
to the rounding of the written values (0.01 ps). At the outputs the model evaluates the output buffer's table at the
slice's load plus its own pin capacitance, where the flat block sees the same load through the port's wire. In the view
check of route-13's views that moved setup by at most 0.59 ps and hold by at most 0.49 ps (both ``ring_scan_out`` at
FF). The check's tolerance of 1 ps is set above this load effect, which is the only difference expected between model
and flat block, and leaves 0.41 ps of margin on route-13.

The worst slack of each port group in the view check of release-3's views, in ps, with the models and flat:

======  =====================================================  ===========  ============  ==========  ===========
corner  ports                                                  setup, flat  setup, model  hold, flat  hold, model
======  =====================================================  ===========  ============  ==========  ===========
SS      ``acc_*``                                                   448.09        448.09       45.61        45.61
SS      ``pf_ready``, ``dq_occupancy``, ``mem_backpressure``         41.08         41.08      129.41       129.41
SS      ``scan_en``, ``scan_in``                                   -472.23       -472.23       81.52        81.52
SS      ``ring_in_*``                                              1948.03       1948.03       48.75        48.75
SS      ``ring_scan_in``                                           2155.44       2155.44       51.10        51.10
SS      ``pf_valid``, ``pf_addr``, ``pf_engine``, ``pf_hint``       211.50        212.00      229.20       228.78
SS      ``scan_out``                                                202.72        203.21      199.08       198.73
SS      ``ring_out_*``                                             1902.51       1902.85      103.20       102.89
SS      ``ring_scan_out``                                          2111.35       2111.84      151.19       150.80
FF      ``acc_*``                                                   561.24        561.24        9.04         9.04
FF      ``pf_ready``, ``dq_occupancy``, ``mem_backpressure``        229.53        229.53       69.08        69.08
FF      ``scan_en``, ``scan_in``                                     38.33         38.33       38.92        38.92
FF      ``ring_in_*``                                              2023.96       2023.96       13.05        13.05
FF      ``ring_scan_in``                                           2217.49       2217.49       30.06        30.06
FF      ``pf_valid``, ``pf_addr``, ``pf_engine``, ``pf_hint``       369.09        369.62      122.91       122.52
FF      ``scan_out``                                                381.46        381.98       98.26        97.87
FF      ``ring_out_*``                                             2007.00       2007.51       45.84        45.50
FF      ``ring_scan_out``                                          2207.66       2208.15       72.20        71.80
======  =====================================================  ===========  ============  ==========  ===========

The scan group's setup at SS is negative because the function-mode constraints leave ``scan_en`` free at 900 MHz. In
function mode it is held low, and in shift mode it has 10 ns. The view check judges hold alone against the budget,
and the largest difference between model and flat is 0.53 ps.

Register ring
-------------

The ring passes through every slice as a chain of nodes on ``ring_clk``. ``ring_out_valid``, ``ring_out_first`` and
``ring_out_data`` of one slice's block drive ``ring_in_valid``, ``ring_in_first`` and ``ring_in_data`` of the next
slice's block, and the ring master closes the loop. Each node adds two ``ring_clk`` cycles of delay. A ring master that
sends a read or write with hop count n reaches the n-th node after itself, counted from 0, and sees the packet come back
marked done. Packets and registers are described in the interface document.

The ring ports' budgets leave 1.8 ns of the 4 ns period outside the block on each side, and the block uses little of
its own share. At SS the ring inputs have 1945.57 ps of setup slack and the ring outputs 1900.42 ps under those budgets
in the flat timing of the view check of route-13's views. The wire from one node to the next, with the skew
of ``ring_clk`` between the two slices, must fit in the period less the output's clock-to-output time and the input's
setup check in the models.
Hold at the ring inputs has 12.52 ps of slack at FF with a minimum input delay of 0 in the same check.

Scan
----

Every flip-flop is on one of nine chains, 7,619 flip-flops in all. Chains are stitched by the flow and invert between
cells, because the kit's scan flip-flop has only an inverted output, so a chain inverts from end to end when it holds an
odd number of inversions. ``scan_en`` high selects shift on every chain and opens every clock gate. Both clocks run at
100 MHz in shift.

==========  =====================================  ============  ==========  ====================
chains      ports                                  clock         flip-flops  input to output
==========  =====================================  ============  ==========  ====================
0, 4, 5, 7  ``scan_in[i]`` to ``scan_out[i]``      ``clk``       891 each    inverting
1, 2, 3, 6  ``scan_in[i]`` to ``scan_out[i]``      ``clk``       890 each    not inverting
ring        ``ring_scan_in`` to ``ring_scan_out``  ``ring_clk``  495         inverting
==========  =====================================  ============  ==========  ====================

The chains follow the clock tree, and each is led by one of the earliest-clocked flip-flops of the block, so only 30
of the 7,619 scan hops carry a delay cell (release-3). The gate-level shift check (``make scan-shift``) passed on the
netlist of release-3. Every chain shifted a pattern longer than itself with no mismatch and no unknown value.

Hold at the scan inputs is met in sign-off. In the view check of release-3's views the scan group holds by +38.92 ps
at FF with a minimum input delay of 0, models and flat alike (release-2: -1.83 ps). A scan input may therefore change
at the block's pin as early as the reference register's early clock arrival at FF. The models carry these checks, so
the slice's own timing shows the margin left by its scan-in wires.
