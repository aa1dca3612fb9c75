Insertion hint ECO
==================

Release 1.3 changes one function of release 1.2 as an ECO on release 1.2's final layout. While the contention level is
3, every request picked from a set registered at that level is issued with ``pf_hint`` = 3 (distant re-reference),
whatever its engine's accuracy level and the dueling selector. Shadow-tag insertions, set dueling, accuracy
measurement, issue rate, latency and the filter are unchanged. The rule, with the edges at which a change of the level
takes effect, is given in the patched specification (Usefulness tracker, Insertion hint), and the outcomes where a
level change meets a candidate in flight, a held set or a reset are given in the patched interface (Request port,
cases).

What changed
------------

The change is one patch, ``eco/insertion_hint.patch``. ``make eco-sources`` applies it to a copy of the frozen
sources in ``build/eco/src``, so that ``rtl/``, ``tb/``, ``model/`` and the documents of release 1.2 stay as they are
and ``make`` still rebuilds release 1.2's layout.

============================  ==================================================================================
file                          change
============================  ==================================================================================
``issue_throttle.sv``         output ``contention_distant``, the decode of the registered contention level 3
``candidate_arbiter.sv``      the stage-7 hint of every slot is 3 while ``contention_distant`` is 1
``prefetch_coordinator``      the new signal between the two
``prefetch_model.sv``         the same rule, on the model's registered contention level
``prefetch_coordinator_tb``   the ``contention_hint`` run
``specification.rst``         the insertion hint and the throttle paragraph
``interface.rst``             two cases of the request port
============================  ==================================================================================

No register is added or removed, so the scan chains, the clock tree and the register names are those of release 1.2.

Handshake levels
----------------

The layout stage also carries the mend of the crossings' handshake levels. The specification (Register ring,
Handshake timing) bounds each of the four levels by 250 ps from the launching flip-flop's clock pin to the
synchronizer's first stage, and ``constraints/handshake.sdc`` holds the bound, which sign-off reads in both modes on
both layouts. Release 1.2's layout stages read ``constraints/func.sdc`` alone. ``flow/handshake_mend.tcl`` times the
four levels on the base's extracted routes at SS and writes patch lines for each level over the bound: the inverter
that drives the first stage moves onto the launching flip-flop's own output net, so that the repair buffers of the
flip-flop's other loads leave the level, and a buffer that then drives nothing is removed. ``make eco-mend`` writes
them to ``build/eco/patch/handshake.txt``, and the layout stage applies them after the functional patch.

Method
------

The ECO runs on release 1.2's final database (``build/flow/final.odb``), in these stages.

1. Synthesis. The patched RTL is synthesized with the base's flow settings (``make eco-synth``, ``build/eco/flow``).
2. Netlist patch. ``flow/eco_patch.py`` compares the base's final netlist with the patched synthesis by random
   simulation. Registers, macro outputs and input ports are matched by name and given equal values in both netlists,
   with patterns of three kinds: uniform, bits of one index correlated with a small flip probability of their own,
   and every source following one shared word. A net matches only with an equal signature and the same set of source
   registers. Endpoints whose signature differs are changed. Each is first tried as one gate over its old data net
   and at most two nets that the base already has, and otherwise the new cone is copied back to the nets that
   match. Scan-in, scan-enable and clock-gate test pins and the scan ports are neither compared nor swept. The patch
   is simulated again with a new seed before it is written.
3. Layout. ``flow/function_eco.tcl`` adds the patch's cells and nets to the database, rewires the changed endpoints
   and removes the cells that the patch leaves without a load. Each new cell starts at the centre of the pins on its
   nets, fill under it is taken out, and it is legalized with every other cell locked. The stage stops if any other
   cell moved or changed size. Every net whose pins changed loses its wires. While the router routes those nets,
   every other routed net is held (``flow/held_wires.tcl``): it is made special, with a special-wire copy of each of
   its shapes, so that the router takes its wires as fixed shapes and routes around them. The copies are then removed,
   and the stage stops if a held net's own wire changed. The router does not judge every rule between its new wires
   and special ones (corner spacing on M2 and M3 among them), so its own marker count is not taken as the result.
   ``flow/function_eco_clean.tcl`` then works in rounds, each step in a session of its own: it checks the rules
   around every free net (the changed nets, then those that earlier markers named) with every net regular, and a
   marker that names a free net makes the nets that it names free; the router then routes again with every other net
   held, the free nets' wires kept, so that it mends them where they break a rule with each other. The route is
   finished at the first check with no marker on a free net, and the stage stops if the fourth check still has one.
   A marker between two held nets is release 1.2's, since held wires are proven unchanged.
4. Timing. ``flow/function_eco_check.tcl`` extracts the routed layout and stops on a setup miss at SS, a hold miss
   at FF, with the port budgets that a fast-only session takes, as the base's hold-buffer stage does, or a handshake
   level over its bound (``constraints/handshake.sdc``).
5. Fill, netlist and GDS. ``flow/function_eco_final.tcl`` fills the opened spots, and the GDS is streamed by the
   base's rule.

The ECO has its own sign-off configuration, ``signoff/prefetch_coordinator_eco.toml``, with the same locked limits,
the patched copy's design file and the patched synthesis as ``files.synth``. Its ``[frozen]`` table starts from
release 1.2's final database and keeps ports, pins, pin order, outline, clock tree and placement. Its goals bound the
cells added, removed, resized and moved and the nets rerouted by what the patch needs.

Frozen comparison and figures
-----------------------------

Run eco-3 made the ECO on rebuild-2, a build of release 1.2 that equals release-3, with the handshake mend, the held
route and the clean step's rounds (runs/release6.rst). It kept ports, pins, pin order, outline, clock tree and
placement with no exception.

====================================  ==========================  ================================================
figure                                release-3 / rebuild-2       eco-3 (signoff-23)
====================================  ==========================  ================================================
cells added, removed, resized, moved  n/a                         9, 0, 0, 0
nets rerouted                         n/a                         37 (goal 29, missed)
routing and DRC markers               0                           0
setup at SS (function)                +16.4 ps                    +16.2 ps
hold at FF                            +4.4 ps                     +4.4 ps
clock insertion and skew at SS        317.9 ps, 44.9 ps           317.9 ps, 44.9 ps
workload power                        92.28 mW                    92.28 mW
counters' acknowledge level           -97.9 ps (rebuild-2)        +120.2 ps
====================================  ==========================  ================================================

The held route changed the 29 nets of the patch and the mend. The clean step's checks with every net regular found
a short and eight corner-spacing markers between those nets and held ones in its first two rounds, and left free the
8 held nets that the markers named, which the router moved to clear them; the third check found none. These 8 nets
make ``nets_rerouted`` 37 against the goal of 29, which stands in ``signoff/pending``; routing and DRC pass.
