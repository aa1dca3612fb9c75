Prefetch coordinator interface
==============================

The block has two clock domains. ``clk`` (900 MHz) runs the access port, the request port and every engine. ``ring_clk``
(250 MHz, asynchronous to ``clk``) runs the register ring. Every input but ``pf_ready`` is registered at its edge before
any logic, and every output comes straight from a flip-flop.

Ports
-----

=====  ====================  ===  =====  ==========  ==================================================
edge   port                  dir  width  clock       meaning
=====  ====================  ===  =====  ==========  ==================================================
west   ``acc_valid``         in   1      clk         access record valid
west   ``acc_addr``          in   34     clk         line address (physical address bits 39:6)
west   ``acc_requester``     in   6      clk         requester
west   ``acc_hit``           in   1      clk         1 when the tag lookup hit
west   ``acc_demand``        in   1      clk         1 for a demand access, 0 for a lookup of a prefetch
west   ``acc_type``          in   2      clk         access type, filtered by ``CONTROL.type_mask``
south  ``pf_valid``          out  1      clk         prefetch request valid
south  ``pf_ready``          in   1      clk         miss queue takes the request
south  ``pf_addr``           out  34     clk         line address
south  ``pf_engine``         out  2      clk         0 stride, 1 stream, 2 spatial, 3 temporal
south  ``pf_hint``           out  2      clk         insertion re-reference value, 0 near to 3 distant
south  ``dq_occupancy``      in   6      clk         demand-queue occupancy
south  ``mem_backpressure``  in   2      clk         memory backpressure level
south  ``clk``, ``rst_n``    in   1      .           core clock, core reset (active low)
south  ``scan_en``           in   1      .           scan enable
south  ``scan_in``           in   8      clk         core scan chains
south  ``scan_out``          out  8      clk         core scan chains
north  ``ring_clk``          in   1      .           ring clock
north  ``ring_rst_n``        in   1      .           ring reset (active low)
north  ``ring_in_valid``     in   1      ring_clk    ring beat valid
north  ``ring_in_first``     in   1      ring_clk    beat is a packet header
north  ``ring_in_data``      in   16     ring_clk    beat data
north  ``ring_out_valid``    out  1      ring_clk    ring beat valid
north  ``ring_out_first``    out  1      ring_clk    beat is a packet header
north  ``ring_out_data``     out  16     ring_clk    beat data
north  ``ring_scan_in``      in   1      ring_clk    ring scan chain
north  ``ring_scan_out``     out  1      ring_clk    ring scan chain
=====  ====================  ===  =====  ==========  ==================================================

Access port
-----------

The access port has no ready. A record is taken at every rising edge of ``clk`` at which ``acc_valid`` is high and the
core is out of reset. With edge k the first edge that samples ``rst_n`` high, the first record taken is the one sampled at
edge k + 2, and every record sampled before it is dropped. The record's own fields are ignored when ``acc_valid`` is low.

Request port
------------

The request port follows the usual valid and ready rule. Once ``pf_valid`` is high, ``pf_addr``, ``pf_engine`` and
``pf_hint`` hold until ``pf_ready`` is sampled high, and a request is taken at each edge at which both are high. Requests
are taken in the order they were picked. ``pf_valid`` is low during a core reset and in the first cycle after it. A request
that is waiting when the core is reset is discarded.

Without contention (``dq_occupancy`` below ``THRESHOLDS.t1``, ``mem_backpressure`` 0, ``pf_ready`` high and the skid
buffer empty), a candidate of a record sampled at edge 1 is shown on ``pf_valid`` after edge 8 and taken at edge 9, which
is a latency of 8 cycles. The bound is 9.

With ``pf_ready`` high in every cycle and a new candidate that passes the filter in every cycle, one request is taken per
cycle. With ``pf_ready`` low, the block picks one more request into its skid buffer and then stops picking until
``pf_ready`` returns.

Register ring
-------------

A packet is three beats of 16 bits: a header (``ring_in_first`` = 1) and then the upper and lower halves of the data.
Beats of one packet may be separated by cycles with ``ring_in_valid`` low. A node delays every beat that it forwards by
two edges of ``ring_clk``. While ``ring_out_valid`` is low, ``ring_out_first`` is low and ``ring_out_data`` holds its last
value, which a ring reset sets to 0.

==========  ====================================================
header bit  meaning
==========  ====================================================
15:14       0 read, 1 write, 2 read done, 3 write done
13:8        hop count: the number of nodes to pass before the target
7:0         register address
==========  ====================================================

A read or write whose hop count is 0 is served by this node, which changes the operation to its done form. A read returns
the register in the two data beats in place of the data that came in. A write takes effect when its third beat arrives.
Any other read or write leaves with its hop count decremented. A done packet passes unchanged. A write to a read-only or
unmapped address changes nothing, and a read of an unmapped address returns 0, both marked done.

After a ring reset a node drops every beat up to the first one with ``ring_in_first`` set. A header arriving before a
packet is complete cuts the old packet short: the old packet's remaining beats are never sent, and a cut write writes
nothing. Beats that the node has not framed are not forwarded.

Registers
---------

Addresses are in hexadecimal. Read-write registers are in the ring domain and reach the core through the configuration
crossing. Read-only registers are the ring-side copy of the core's counter snapshot.

=======  ============  ====  ============================================================  ===========
address  name          type  fields                                                        reset
=======  ============  ====  ============================================================  ===========
00       CONTROL       rw    [3:0] engine_enable, [7:4] type_mask, [9:8] hint_level        0000_02FF
01       THRESHOLDS    rw    [5:0] t1, [13:8] t2, [21:16] t3                               0030_2010
02       SHARES        rw    [4:0] level 0, [12:8] level 1, [20:16] level 2,               0408_0C10
                             [28:24] level 3 (slots in 16 cycles, 0 to 16)
03       MIN_LEVEL     rw    [1:0] level 0, [3:2] level 1, [5:4] level 2, [7:6] level 3    0000_0090
08       STATUS        ro    [7:0] accuracy levels (engine e in [2e+1:2e]),                8000_0000
                             [17:8] dueling selector, [21:18] sweeps done (bit 18
                             stride, 19 spatial, 20 temporal, 21 shadow tags),
                             [31] stale
09       ACCESSES      ro    records taken                                                 0
0A-0D    ISSUED        ro    requests picked for engine 0 to 3                             0
0E-11    CONFLICTS     ro    refused table reads of engine 0 to 3 (stream always 0)        0
=======  ============  ====  ============================================================  ===========

Bits not listed read as 0 and ignore writes. Counters are 32 bits and wrap. A share above 16 acts as 16. The contention
level is the larger of ``mem_backpressure`` and the highest level whose threshold ``dq_occupancy`` reaches, so
thresholds out of order are allowed (with t1 above t2, an occupancy between them gives level 2).

At the rated clocks (900 MHz and 250 MHz), a write reaches the core within 8 ring cycles plus 4 core cycles of its third
beat, or of edge k + 1 if the core is in reset then, and a counter read returns a value at most 8 ring cycles plus 4
core cycles old. While the core is in reset, and until the core first loads its snapshot after a reset, ``STATUS.stale``
reads 1 and the counters read as they were last copied. After a ring reset the read-only registers read as their reset
values until the next copy.

Where requests meet
-------------------

Core reset and ring reset are counted as in the access port, with edge k the first edge of the domain's clock that samples
its reset pin high.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two engines propose one line for one record
     - One request, from the slot with the higher rank key. The other slot is dropped in stage 7. If the throttle masks
       the engine with the higher key, the line is not issued for that record at all.
   * - one engine proposes one line in both slots
     - One request, from the lower slot.
   * - a candidate equals the line issued in the previous cycle
     - Dropped in stage 8, though the filter did not yet hold the line in stage 7.
   * - a candidate equals a line in the filter
     - Dropped in stage 7.
   * - a candidate set arrives while one is held
     - The new set replaces the held set if the new set has any survivor, and the held set is discarded. Otherwise the
       held set stays.
   * - a candidate set arrives while no pick is allowed (two requests in the skid buffer, or the window's credit at 0)
     - The set is held and then treated as above, so while picking is stopped only the newest set with a survivor is
       kept. No request in the skid buffer is dropped.
   * - the throttle mask or an engine's accuracy level changes while its candidates wait in stage 8
     - The mask is applied once, in stage 7. A member of the new or the held set keeps the rank key and hint that it had
       in stage 7 and can still be picked.
   * - a pick at the last edge of a throttle window
     - Allowed on the old window's credit, as at any other edge. At that edge the credit is loaded with the new share
       and not decremented, so the pick counts against the old window only.
   * - an engine is disabled while its candidates are in the pipeline
     - Its candidates that are not yet picked are dropped from the cycle in which the core's copy of ``CONTROL``
       changes. A request that was already picked is still offered and taken.
   * - a read and a write on one table row
     - The read takes the pending write's data (forwarded), and the table behaves as if the accesses were applied in
       arrival order.
   * - two records of one page in consecutive cycles in the stream engine
     - The second record sees the tracker as the first left it. Two records of an untracked page allocate one tracker.
   * - reads and writes of different rows in one bank
     - The read is served and the write parked. When a second write to a different row finds the parked write, the read
       of that cycle is refused. A refused record trains and proposes nothing in that engine and is counted in
       ``CONFLICTS``, and a refused temporal index read also leaves the miss unrecorded.
   * - a history read and pending appends
     - Reads of a buffered position take the buffered line. When the append buffer is full the history read is refused,
       and the miss is still recorded. The refusal is counted in ``CONFLICTS`` only if the access had at least one valid
       position to read.
   * - a sampled demand access and an insertion in one shadow bank
     - The demand access goes first and the insertion waits in its queue. If both name one line, the demand access
       inserts it and the insertion then finds it present (one issued sample, no change). A refused demand lookup in a
       shadow bank is lost, a refused insertion stays at the queue head, and neither is counted in ``CONFLICTS``.
   * - an issued request of a sampled set finds the insertion queue full (four entries)
     - The insertion is dropped, even if the head leaves at that edge, and its engine is not charged with an issued
       sample.
   * - an issued or useful sample at the last edge of an accuracy epoch
     - The level is measured from the counts registered before that edge. If the counts are cleared at that edge, the
       sample is the first of the new counts, and otherwise it is added to the kept counts.
   * - two ring writes within one transfer of the configuration crossing
     - The core takes whole copies of the four read-write registers in write order. It can skip a value that a later
       write replaced, but never takes a later write without the earlier ones.
   * - a ring write and a request or record that uses the register
     - The core's copies of all four read-write registers change together at one edge of ``clk``. Each use after that
       edge takes the new values: ``type_mask`` and ``engine_enable`` for a record in the cycle after the edge that
       samples it, ``hint_level`` for a candidate in stage 7 and for a shadow insertion, ``THRESHOLDS`` and
       ``MIN_LEVEL`` when the contention level and the engine mask are registered, and ``SHARES`` when the credit is
       loaded at the last edge of a window. Apart from the engine enables, which act at every stage (see above), nothing
       computed earlier is recomputed.
   * - a ring read of a read-write register after a write to it
     - Returns the written value at once, while the core may still work with the old value for up to 8 ring cycles plus
       4 core cycles.
   * - a counter copy arriving between the two data beats of a ring read
     - Both halves come from the copy in place when the upper data beat arrived.
   * - a counted event at the edge at which the core loads its snapshot
     - The snapshot takes the counts registered before that edge, and the event appears in the next copy.
   * - a ring read during a core reset
     - Returns the last snapshot copied, with ``STATUS.stale`` = 1 once the core's reset has reached the snapshot.
   * - a ring write during a core reset
     - Taken by the ring domain, and reaches the core after the reset, possibly after a transfer that still carries the
       values from before it. After every core reset the core works with the reset values of all read-write registers
       until the next transfer, at most 8 ring cycles plus 4 core cycles later.
   * - a ring reset while a configuration transfer is in flight
     - The core can still complete that transfer with the values written before the reset. The reset values reach it
       at the next transfer.
   * - an access sampled at edge k + 2 of a core reset
     - Taken and counted in ``ACCESSES``, and the stream engine trains on it. The stride, spatial and temporal engines
       ignore records until their sweeps end (128, 256 and 256 cycles). The stride engine first trains on the record
       sampled at edge k + 129, and the spatial and temporal engines on the one sampled at edge k + 257. The usefulness
       tracker ignores sampled demand records up to edge k + 64 and takes them from edge k + 65. Records are not held
       back for them.
   * - an issued request of a sampled set during the shadow-tag sweep
     - Queued for insertion as usual. The queue head waits for the sweep to end, and a request that finds four entries
       queued is dropped.
   * - ring beats around a ring reset
     - Beats sampled up to edge k + 1, and beats inside the node at reset, are lost, so their packets come back
       incomplete or not at all. From edge k + 2 the node frames from the first beat with ``ring_in_first`` set and
       drops the beats before it.
   * - ``pf_ready`` toggling
     - Every request is taken exactly once, in order, and holds while not ready.
