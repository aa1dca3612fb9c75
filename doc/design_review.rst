Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second
review of the plan added five cases later. Each finding below was fixed in the plan and the specification, and each names
the bench run, assertion or flow run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A run of accesses to one row of a single-port table (one requester reading lines A, A+1, A+2 of a page, one per
       cycle) had every other read refused, so the stride engine learnt a stride of 2.
     - serious
     - A read of a row with a pending write is forwarded and leaves the bank to the write. A read is refused only when a
       write to a different row finds the parked write.
     - ``tables``: a unit-stride run in one page trains stride 1, proposes every line and reads CONFLICTS as 0
   * - R2
     - A held set could issue again the line that it issued two cycles earlier, because the stale filter compare of
       stage 7 missed it.
     - serious
     - Stage 8 clears the winner and every member equal to the last-issued line from the held set.
     - ``filter``: assertion that no line issues twice within ``FILTER_DEPTH`` issues
   * - R3
     - A registered ``pf_ready`` repeats one request and loses the next.
     - serious
     - ``pf_ready`` drives only the skid buffer's enables and count.
     - ``backpressure``: ready toggled every cycle and at random, each request taken once and in order
   * - R4
     - A share checked three cycles before the pick let three requests issue in a window with a share of 1.
     - serious
     - The share is a credit counter inside the stage-8 loop.
     - ``throttle``: requests per 16-cycle window against the share at each level
   * - R5
     - A line missing in two consecutive cycles read its own append and an unwritten history position.
     - minor
     - A position at or beyond the head gives no candidate.
     - ``tables``: one line missing in consecutive cycles in the first lap after reset
   * - R6
     - A ring packet cut by a ring reset misframed every node downstream.
     - serious
     - Header flag ports ``ring_in_first`` and ``ring_out_first``. After reset a node waits for a header, and a header
       cuts an incomplete packet.
     - ``ring_reset``: ring reset inside a packet, then reads and writes that complete correctly
   * - R7
     - A closed clock gate blocked the synchronous reset, and a disabled engine froze a candidate that reissued whenever
       it left the filter.
     - serious
     - Gates are enabled by reset and by activity. Disabling an engine clears its training input and its slots.
     - ``tables``: stride disabled by a ring write in mid-traffic issues nothing in the 1,200 cycles after the drain.
       The four-state simulation after reset is not written yet.
   * - R8
     - A core reset left trained SRAM tables predicting, and the first read after power-up was unknown.
     - serious
     - Every table row is swept invalid after a core reset, and an engine waits for its sweep.
     - ``core_reset``: the trained access repeated after a reset in mid-traffic gives no table prediction
   * - R9
     - An engine barred by accuracy was never measured again.
     - serious
     - An engine barred for a whole epoch rises one level.
     - ``throttle``: a barred engine is admitted again under persistent contention
   * - R10
     - Hold at the SRAM inputs counted the quoted internal insertion twice.
     - minor
     - Hold is counted once, against the kit's 50 ps.
     - fast-corner hold in the sign-off run, and the clock report's hold-buffer area
   * - R11
     - The history read data were claimed to sit next to the arbiter, while the far channel is about 75 um away.
     - minor
     - The channels are the temporal engine's own region, and the candidate buses cross on the south edge and on M6
       and M7, with a spare stage held for the crossing.
     - placed timing at the slow corner (run place-2): the worst temporal endpoint has -2.1 ps
   * - R12
     - The outline arithmetic was wrong, and the history block takes more than half the die's width.
     - minor
     - The outline and the east band were restated, with the south pins west of the history macros.
     - ``scripts/check_floorplan.tcl`` in CI on the legal global placement, and on every placed database of a full run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An engine with fewer than 8 sampled issues in an epoch rose a level whatever its usefulness, so a useless engine
       with little traffic reached level 3 and hint 2.
     - serious
     - Counts are carried across epochs until 8 samples exist. Only an engine that the throttle barred for a whole epoch
       rises without them.
     - ``throttle``: stride with 3 samples kept, barred for part of an epoch only, stays at level 0
   * - S2
     - Index hits with pointers that are multiples of 4 kept two history banks busy in every cycle, the four-entry append
       buffer filled and an append had no place.
     - serious
     - A full append buffer refuses that cycle's history read and counts a conflict, and an append is never dropped.
     - ``tables``: a second lap that reads two fixed history banks fills the buffer and raises CONFLICTS, and the
       model checks every request
   * - S3
     - Prefetch records returned by the tag pipeline trained the engines, so the block fed itself without demand.
     - serious
     - Only demand records train or trigger the engines and the shadow tags.
     - ``tables``: 300 demand records give the same requests with and without prefetch lookups between them
   * - S4
     - A sampled access and an issued prefetch needed the same shadow-tag bank in one cycle, and the loser's credit or
       insertion was lost, so a perfect engine measured as useless.
     - serious
     - Demand accesses have priority and insertions wait in a four-entry queue. An issue is counted only when inserted.
     - ``dueling``: a stride engine whose insertions wait behind demand accesses to one bank-1 row measures level 3
   * - S5
     - Without a slice mapping, a candidate could belong to another slice, and set sampling on low address bits could
       stop entirely.
     - serious
     - Slices are interleaved by 4 KB page on line address bits 11:6. Candidates stay in the access's page, and the
       sampled sets come from the slice's own set index.
     - every run: the request checker fails any request outside the run's slice, and the ``random`` run plays a second
       slice; ``tables``: a unit-stride run stops at line 63 of its page

Scan and clock review
---------------------

The scan and clock plan of release 1.2 (the Clock gating and scan and Clocking sections) was reviewed once, against the
requirements and that plan alone, before the flow was changed for release 1.2. Findings that the plan answers without
a change name the part that answers them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Every macro pin is clocked before the flops by its quoted insertion, so at FF an address bit launched from an
       ``SDFH`` misses the macro's 50 ps hold, and about 1,500 macro inputs need delay cells that also slow the history
       address paths at SS.
     - serious
     - Not changed in release 1.2. The macro hook-up already aims each macro's internal clock at the middle of the
       flops' range, and the Floorplan section leaves room for these buffers. They are counted under function in the
       census of hold buffers by cause.
     - hold-buffer census and sign-off setup at SS in release-3
   * - C2
     - The filter's clock gate is enabled from the pick of the same cycle, so the gate's earlier clock costs the pick and
       update loop 60 to 90 ps at SS.
     - serious
     - Not changed: the RTL is frozen. Setup at SS is met with the gate as it is.
     - sign-off setup at SS in release-3
   * - C3
     - A chain ends on the earliest flop of its part, so its scan output changes before the register that the hand-off
       budget counts from, and an integrator's receiver may miss hold.
     - serious
     - The view check now fails any port group, the scan outputs among them, whose hold under the hand-off budget is
       negative at either corner (bad case ``check-views-hold-bad``). The scan outputs held with 51.7 ps at FF in
       release-2.
     - view check in release-3
   * - C4
     - The walk takes branches latest first, so each subtree boundary still climbs, and a chain's first hop, from its
       leader into the latest flops, climbs by most of the skew.
     - minor
     - Accepted. Those hops take hold buffers, and scan-in pins are repaired to a margin of 5 ps at global route in
       place of 15 ps, since a scan hop is short and local.
     - census of scan hops by kind, release-3
   * - C5
     - Sizing by depth from the clock pin mixes leaf nets with upper nets of shorter branches, and the delay buffers of
       the ungated branch are resized with them, so branches shift against each other and skew can pass 80 ps.
     - serious
     - Sizing counts height from the sinks. The leaf buffers and their drivers are sized net by net, and every buffer
       above them, the delay buffers among them, keeps the builder's master. Sized by depth, a macro path lost 41 ps of
       setup after the tree (trial t4); sized by height, the flops' late latencies at SS spread over 49 ps against
       release-2's 59 (trial t8).
     - own clock report on extracted routes at SS and FF, release-3
   * - C6
     - The two stages of a synchronizer can hang under different leaves, and hold repair then puts delay cells inside
       the synchronizer.
     - minor
     - Not changed. The scan hop between the stages runs from the first stage's output to the second stage's scan
       input and leaves the functional path between them alone. The sign-off crossing check judges the synchronizers.
     - sign-off crossings in release-3
   * - C7
     - An asynchronous reset would clear the chains during shift, and ``SDFH`` has no reset pin.
     - minor
     - Answered by the Reset section: every reset is synchronized and synchronous at the flops. The scan stage stops on
       any register that it cannot swap for an ``SDFH``.
     - scan stage and own floorplan and scan check in release-3
   * - C8
     - The ring chain's shift clock and its hold at the ports are not given.
     - minor
     - Both clock pins run at 10 ns in shift, and the ring chain is led by the earliest flop of the ring tree like the
       core chains.
     - scan shift simulation and shift-mode sign-off in release-3

The review also noted that the plan did not state the clock layers or the keep-out. The Clocking section now gives
them.

Insertion hint ECO review
-------------------------

The plan of release 1.3, which issues every request at contention level 3 with the distant hint, was reviewed once
before its RTL, against the requirements and that plan alone: the specification and interface text, and the ECO method
with the cells and nets that it expected to touch. The findings below were fixed in the patched specification, the
interface and the method.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan said that at level 3 every request carries hint 3, and also that a held member keeps its hint. A
       member of a set registered at level 2 and held while new sets are empty is issued with hint 2 after the level
       has reached 3, and a request held on the port by ``pf_ready`` cannot change its hint at all.
     - serious
     - The specification fixes the hint at the edge that registers a candidate into the set. Held members and requests
       in the skid buffer keep theirs, so only requests picked from a set registered at level 3 carry 3.
     - ``contention_hint``: held set and skid buffer across a level change
   * - E2
     - The interface rows named stages instead of edges. A one-cycle pulse of backpressure 3 reaches a candidate in
       stage 5 only after the level has fallen again, while a row said that such a candidate takes the new level.
     - minor
     - One rule, in the specification's insertion hint, by edges. A candidate registered at edge n has hint 3 when the
       level register held 3 between edges n - 1 and n. The interface row refers to it.
     - ``contention_hint``: one-cycle pulses at each offset
   * - E3
     - Signatures from patterns whose bits of one index are fully correlated make every wide equality compare read 1,
       so the patch could take the wrong filter entry's compare as an input that the base already has.
     - serious
     - Correlated patterns flip each bit with a small probability of its own, so compares of different registers
       differ. The patch is simulated again with new patterns before it is applied. The ECO's sign-off compares the
       layout's own netlist with the patched synthesis (equiv) and with the patched RTL (rtl).
     - ``eco-patch-bad``, and equiv and rtl in the ECO's sign-off
   * - E4
     - The patched synthesis has no scan, so a comparison of scan-in, scan-enable, clock-gate test-enable pins and
       scan-out ports would rewire them to constants and cut the chains.
     - serious
     - These pins and ports are neither compared nor swept. Cells that drive them stay live, and the layout stage
       stops if a cell that it is to remove still drives a pin.
     - scan shift through every chain of the ECO layout
   * - E5
     - A sweep of every cell without a load would remove tap, fill and decap cells.
     - minor
     - Only cells that lose their last load through the patch are swept, and physical cells are never named.
     - frozen placement in the ECO's sign-off
   * - E6
     - The frozen comparison fails on the swept cells and on any cell that repair adds or resizes, and the plan gave
       bounds only for the added cells.
     - minor
     - The goals come from the derived patch before the run, and the frozen exceptions name the patch's own cells.
       The stage stops if any other cell moves or changes size.
     - goals and frozen in the ECO's sign-off
   * - E7
     - The plan did not state the state of the slots, the set, the skid buffer and the level register after a reset
       at level 3.
     - minor
     - The interface states that reset clears them all, so the first candidates after reset take the hint of the level
       registered after it.
     - ``contention_hint``: core reset at level 3
   * - E8
     - The rule was stated in several places in different words.
     - minor
     - It is stated once, in the specification, and the interface refers to it.
     - text of the patched specification and interface
