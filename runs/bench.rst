Testbench and mutants
=====================

Run bench-2 is ``make bench``: ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL with
``FILTER_DEPTH`` 16. All eleven runs pass against the reference model. It took 3.5 minutes on 8 cores.

==========================  =======================
figure                      bench-2
==========================  =======================
issue rate, workload        100 per 100 cycles
latency without contention  8 cycles
lines covered               99.8%
branches covered            99.7%
mutants caught (all)        26 of 30
mutants caught (control)    18 of 20
==========================  =======================

The run before it (bench-1, same command) caught 25 of 30. One survivor was a stride candidate's page bit 0 stuck at 1,
which is line-address bit 6. Every run played slice 45, whose bit 6 is 1, so the fault never showed. The random run now
plays slice 18 (``+slice=18``), which has every slice bit inverted, and catches it. The throttle run also bars every
engine for two whole epochs and compares the levels with the model.

Run bench-3 is the same command on the RTL of the freeze, whose arbiter stores set members without the engine-order
bits and usefulness keeps one engine register. It passes with 26 of 30 and 18 of 20 mutants caught, lines 99.8% and
branches 99.7%. The draw changed with the RTL: one new survivor inverts bit 1 of the engine-order constant in the
``>=`` compare of slot 6 against slot 7, both temporal slots. Either order value (3 or 1) loses to nothing that the
other keys can reach, and Yosys ``equiv_simple`` proved the mutated arbiter equal to the original, cell for cell (1,925
of 1,925). The random run now counts, at each pick, the members of the model's set whose rank equals the winner's, by
engine pair, and fails if a pair never ties; a copy of the check called from the latency run, which has no such ties,
failed. Hand-applied flips of every engine-order bit in both winner compares were caught in 38 of the 40 cases that
change behaviour; the other two compare slot 7 with slot 6, which can never tie.

Survivors that remain, besides the proved one above, with the reason each is not caught:

* Stage-7 duplicate removal (``candidate_arbiter.sv``, two mutants in bench-2 and one in bench-3). The loser of a duplicate pair is removed again in
  stage 8, where every member equal to the last-issued line is cleared, so the stage-7 compare shows only where a
  masked slot removes a duplicate in the cycle after an epoch edge.
* The ring reset of the configuration crossing's ring side. The four-phase handshake returns to idle from any state, so
  without that reset the next transfer is only a few cycles later.
* Bit 8 of an issued-sample count. The bench reaches 402 samples in one epoch, but the mutated engine's count is not
  the one that passes 256 with a level that the bit would change.
* The promotion term of an engine that no test bars while below level 3 (control draw), and the history ring's
  ``busy`` term of its clock-gate enable, which matters only when the gate would otherwise close with appends waiting.

Run bench-4
-----------

Run bench-4 is the same command with 4 jobs and its own output folder (``--out build/signoff/bench_helper``), on the
RTL of the freeze. It answers four of the five survivors of signoff-5 with new checks. Each check was first seen to
fail on the mutation applied by hand to a copy of the RTL outside the repository, and passes on the RTL.

==========================  ==================  ==================
figure                      bench-3             bench-4
==========================  ==================  ==================
mutants caught (all)        26 of 30            29 of 30
mutants caught (control)    18 of 20            19 of 20
lines covered               99.8%               99.8% (865 of 867)
branches covered            99.7%               99.7% (296 of 297)
issue rate, workload        100 per 100 cycles  100 per 100 cycles
latency without contention  8 cycles            8 cycles
cycles of all eleven runs   120,586             128,787
==========================  ==================  ==================

The command took 5.4 minutes on 4 jobs, and its report ends the mutant check at 320 s, against 298 s in the report of
bench-3, which ran with the jobs of ``make bench``. Only the dueling run is longer (16,866 to 25,067 cycles, 0.24 s),
and its watchdog was raised from 20,000 to 28,000 cycles.

The new checks are these.

* The dueling run sets ``MIN_LEVEL`` of contention level 3 to 3 and raises the occupancy for the last 200 cycles of
  its second epoch. At that edge stride falls from level 3 to 0 and spatial stays at 2, so in the next cycle the keys
  carry the new levels while the mask still bars spatial and not stride. One record then brings line 19 in stride slot
  0 and in spatial slot 4, which has the higher key. The masked spatial slot must still remove the stride duplicate,
  so stride requests line 25 alone. A guard reads the model and fails if the setup is not in place in that cycle. On
  mutant 1 the run fails with ``request 03c000b53/0/3, model 03c000b59/0/3 at edge 8222``.
* The ring reset run reads ``STATUS`` with the header in the first cycle after a ring reset, before the first counter
  copy can land, and expects the reset value 8000_0000. On mutant 20 it fails with ``STATUS reads 00000000 in the
  first cycle after a ring reset``.
* The dueling run adds an epoch of temporal misses alone, in laps of 40 sampled lines that the shadow tags hold and 10
  lines of one sampled set that they cannot hold. Only the prefetches of the 10 are used. The model's count is read
  before the edge, and the run fails unless it passed 256 (it reaches 292 samples, 58 used, so level 0). Mutant 25 keeps
  36 samples and measures level 3, and the run fails with ``register 08 reads 003fffca, model 003fff0a``.
* A last epoch of the dueling run is barred whole at contention level 3, with fewer than 8 samples for every engine.
  Every engine must rise one level (stride and stream 2 to 3, spatial and temporal 0 to 1). On mutant 90 the run fails
  with ``engine 1 at level 2 after a whole epoch barred at level 2``.

Two mutants were read wrongly at first. The label of mutant 1 names the term, but the mutated cell serves the pair of
slot 0 and slot 4 alone, and mutant 20 is named after the crossing's port of the shared ``ring_reset`` net, while the
mutated cell is the reset of the ring-side stale bit in ``counter_snapshot``. Checks aimed at the wider readings (a
stream slot beside a masked spatial slot, and a long ring reset that must leave the core copy alone) caught the
hand-made mutants, but both drawn mutants survived the first run of this command. The mutated netlist
(``mutants/mutated.v``) shows the cell of each mutant, and both checks were replaced by the ones above.

Survivors of signoff-5 and what each came to:

=========================================  =====================================================================
survivor                                   outcome in bench-4
=========================================  =====================================================================
1, stage-7 duplicate compare               caught by the masked duplicate of the dueling run
20, ring reset of the stale bit            caught by the ``STATUS`` read after a ring reset
25, bit 8 of the temporal issued count     caught by the temporal epoch of the dueling run
90, promotion of the stream engine         caught by the barred epoch of the dueling run
106, ``busy`` term of the history gate     not caught, proved equivalent in run proof-106-1, see below
=========================================  =====================================================================

Mutant 23 (the engine-order constant in the winner compare) still survives. It stands as bench-3 records it, proved
equal by ``equiv_simple``, and that proof was not run again here.

Mutant 106 is not caught, and its equivalence is not proved. The busy term is not redundant. The temporal engine was
modelled with its gate as an enable on every gated flop, its eight macros cut so that their read data is free, every
input free (reset included) and a start from zeros. In that model abc ``pdr`` finds an 11-cycle trace in which busy
is the only term of the enable that is high, with one append waiting. It also proved that whenever every other term is
low, no two waiting appends share a bank. An append left waiting is then written in the first cycle after the gate
opens again, before any history read can reach its bank, and no difference was found at the ports. That argument was
not checked by a tool. A product of the original and mutated engines, with shared index read data and one history
position followed exactly, was left undecided by ``pdr`` after 1,400 s, and a product of the control outputs alone
was left undecided by ``pdr`` after 2,300 s and by ``dprove`` after 2,327 s.

Run proof-106-1 is ``make proofs`` (``tests/proofs/mutant106/run.sh``), 3.5 minutes on one to two threads. It turns
each flop behind the temporal engine's clock gate into an enabled flop, so that the gate's terms become ordinary
logic, and builds a product of the engine with and without the mutation. The index macros' read data is shared between
the copies only when both read the same row on the same edge, which is sound because the product proves that both
copies make the same index writes. The history macros' read data is free, apart from one freely chosen position whose
contents are followed exactly in each copy, and the product proves that both copies read the same value there whenever
both read it together.

=============  ===========================================================  ==================  ==========
task           claim                                                        engine              result
=============  ===========================================================  ==================  ==========
lemma          on the design alone, from any state after a reset: when      abc pdr             proved
               every gate term but ``busy`` is low, no two waiting appends
               share a bank
miter          the product keeps ``candidate_valid``, ``conflict`` and      smtbmc, yices,      proved
               ``sweep_done`` equal, and ``candidate_addr`` equal while     k-induction at
               valid, with invariants that relate the two copies' state     depth 2
gap            a state in which ``busy`` is the only gate term high is      abc pdr             reached
               reachable, so the mutation is exercised                                          (expected)
=============  ===========================================================  ==================  ==========

The invariants confirm the argument above: a waiting append of the mutant is written at the next edge, whatever its
cause, and until then the history contents differ only at the waiting lines, which no read can reach. With ``bad`` the
script also flips bit 0 of every stored line in the mutant. The miter's induction step then fails, and a bounded run
of four steps from the start state (task ``trace``) finds a trace in which an invariant fails at step 2, so the
failure is reachable and not an artefact of induction (``make proof-mutant106-bad``).

The miter stops at the temporal engine's outputs, and the engine can present a different ``candidate_addr`` while its
valid is low. Run proof-106-2 adds a task, ``arbiter``, for the step from there to the block's ports. It builds a
product of two copies of ``candidate_arbiter``, the only reader of ``slot_addr`` in ``prefetch_coordinator``, with
the filter at the block's depth of 16 and its clock gate turned into an enable as in the other tasks. The copies share
every input except the addresses of the temporal slots 6 and 7, which they share only in cycles where the slot's
valid is high and which are free and independent otherwise. Both start from zeros with reset held in the first cycle,
and every input, reset included, is free after that. By k-induction at depth 4 (smtbmc and yices on the bit-vector
state encoding) the task proves that the seven outputs and every register of the two copies stay equal, except the
stage-6 copy of a temporal address, which loads on every edge and is proved equal only while its valid is high. With
``bad`` the script builds an arbiter whose duplicate compare takes a lower slot's engine enable in place of its valid,
and the base case of the same task then fails at step 3 with different ``new_valid``, ``set_addr`` and ``set_rank``
in the two copies.

===============  ==================================================================  ==============================
task             run proof-106-2 (``make proofs``, two processes at most)            result and time
===============  ==================================================================  ==============================
lemma            as in proof-106-1                                                   proved, 9 s
miter            as in proof-106-1                                                   proved, 32 s
arbiter          two arbiters, temporal address free while invalid                   proved, 2 min 27 s
gap              as in proof-106-1                                                   reached at step 269, 4 min 12 s
bad: miter       flipped stored line                                                 induction fails
bad: trace       flipped stored line, bounded from the start                         fails at step 2
bad: arbiter     duplicate compare without the valid                                 base case fails at step 3
===============  ==================================================================  ==============================

``make proofs`` took 5 min 15 s while detailed routing used 12 of the 15 cores. Two facts are still taken from reading
the RTL, not proved. No block but the arbiter reads ``slot_addr``, and the arbiter's other inputs are equal in the
original and the mutant block, since the temporal engine's confidence is a constant and the other inputs come from
blocks that the mutation does not reach or, through the usefulness tracker and the throttle, from the arbiter's
registered outputs. Both copies of each product start from one state with equal memory contents, X from the macros
is a free value in each copy, and the clock gate and the fakeram read ports are hand-written models.

Run bench-5
-----------

Run bench-5 is ``signoff run --only bench,coverage,mutants`` on e84a845, the commit of release-2, and
``signoff run --only mutants`` with ``--seed`` 2, 3, 4 and 5 on the same commit, 3 to 5 jobs each. The bench of
836d211 was held to the bars on the default draw only. With ``--seed 2`` it caught 24 of 30 over all modules and 17 of 20 in
control logic, under the bar of 26, and with ``--seed 3`` 27 of 30; those runs' logs were not kept. Bench-5 adds four
checks, each written from the interface description of the behaviour that a survivor broke.

* The filter run resets the core, fills the filter with sixteen stream requests, resets again and brings the sixteenth
  line as the second pick. Reset clears every valid bit, so the line must be issued (seed 2 mutant 15, bit 15 of a
  written valid stuck at 1).
* The throttle run drives the temporal engine to level 0 with useless samples and lifts it back through barred epochs,
  so that it reaches the stride engine's level 3 at an epoch edge while the mask still bars it. One line then comes in
  temporal slot 6 and stride slot 1 in that cycle. The masked temporal slot has the higher key and still removes the
  stride duplicate, so the line is not issued for that record (seed 2 mutant 95, the duplicate compare).
* The tables run sends, in every temporal index bank at rows 0 and 255, an alias of a line's index row directly ahead
  of the line. The line must take the alias's entry from the access ahead and miss (seed 2 mutant 3, forwarding only
  for the same row).
* The tables run also misses two sampled sets of shadow bank 1 in turn, so that neither row can hold its lines and
  every temporal prefetch into them is used. The temporal engine must be measured at level 3 over the epoch (seed 3
  mutant 26, the engine field of a bank 1 insertion).

===========  ==================  ==================  =================================================================
draw         all modules         control logic       survivors
===========  ==================  ==================  =================================================================
default      29 of 30            19 of 20            23, 106
seed 2       26 of 30            19 of 20            2, 12, 20, 24; control 105
seed 3       28 of 30            20 of 20            14, 21
seed 4       26 of 30            15 of 20            2, 5, 14, 30; control 90, 97, 99, 106, 110
seed 5       26 of 30            18 of 20            2, 5, 15, 21; control 93, 98
===========  ==================  ==================  =================================================================

Every draw meets both bars. Lines and branches stay at 99.8% and 99.7%, and ``bench_cycles`` of the workload run at
5,748. The notes of each draw are in ``mutant_draws.txt``.

Run bench-6
-----------

The seed 4 draw of bench-5 (``signoff run --only mutants --seed 4``) passed its bars but
left five survivors that a short test reaches. Each is now caught by a check in an existing run, and no run was added.
Every check was seen to fail on its drawn mutant (bank 0 way 7 for mutant 90, bank 1 way 6 for 106), and the wider fault
it stands for was applied by hand to each bank, way or entry in a copy of the RTL outside the repository.

=========================================  =====================================================================
survivor                                   check that catches it
=========================================  =====================================================================
5, filter entry 9 valid after reset        filter run: after a second reset the same fourteen stream records
                                           must give the same sixteen requests, ``pf_valid 0, model 1 at edge
                                           3878``
110, forwarding of temporal index bank 0   tables run: the three hazard patterns in all four banks of each
                                           engine, ``pf_valid 0, model 1 at edge 13852``
90 and 106, credit of one shadow way       dueling run: 16 used of 21 stride samples on the level-3 bound,
                                           ``stride engine with 16 of 21 samples used measured at level 2``
99, bit 3 of the spatial useful count      dueling run: 1 used of 9 spatial samples, ``spatial engine with 1 of
                                           9 samples used measured at level 3``
=========================================  =====================================================================

Before this change the hazard patterns used one bank of each engine (stride 2, spatial 0, temporal 3). A line is
placed in a bank by page bits 1:0 xor requester bits 1:0 (stride), by page bit 0 and line bit 5 (spatial), and by line
bits 1:0 xor page bits 5:4 (temporal). Forwarding from a pending or parked write, removed by hand in each of the twelve
banks, fails the bank's own patterns.

The filter keeps each entry's line across a reset. The second reset of the filter run now replays the records of the
first, so each line meets its old entry before the pick overwrites it. Entry 0 is the exception, because reset holds the
filter's gate open and the entry loads the empty pick, which is address 0. A fourth reset therefore plays slice 0 for
one step, and lines 3 and 2 of page 0 must give line 0 as the first pick. A reset value of 1 in any of the sixteen
entries fails the run.

The shadow-tag check runs in a fresh epoch after a core reset at the end of the dueling run, so that every row is empty
and ways fill from way 0. Stride prefetches fill all eight ways of a bank-0 row and of a bank-1 row, and demand accesses
use each of them. Five more stride samples go unused, so 16 of 21 sits exactly on the level-3 bound (4 x 16 >= 3 x 21)
and one lost credit gives level 2. In the same epoch eight spatial footprints are replayed while the shadow tags still
hold their line, and a ninth after its line was pushed out of the row, so 1 of 9 samples is used. Mutant 99 counts 9
used and measures level 3 in place of 0. A guard fails the run unless the model holds exactly these counts before the
edge.

==========================================  =============================  ==============================
figure                                      before (bench-5)               after
==========================================  =============================  ==============================
mutants caught (all), seed 4                26 of 30                       27 of 30           
mutants caught (control), seed 4            15 of 20                       19 of 20           
mutants caught (all), default draw          n/a                            29 of 30                  
mutants caught (control), default draw      n/a                            19 of 20                  
lines covered                               n/a                            99.8% (865 of 867)
branches covered                            n/a                            99.7% (296 of 297)
``rtl_simulation_s``                        n/a                            1.088
``bench_cycles`` (workload)                 5,748                          5,748
cycles of the filter run                    4,819                          5,013
cycles of the tables run                    21,091                         22,084
cycles of the dueling run                   25,067                         29,769
cycles of all eleven runs                   137,385                        143,274
==========================================  =============================  ==============================

The figures after the change are from the bench of 093203b (``--only bench,coverage,mutants`` and ``--only mutants --seed 4``, 4 jobs each). The default draw leaves the
survivors 23 and 106 of bench-4. The watchdogs of the tables and dueling runs were raised to 26,000 and 32,000 cycles.
Run cycles were read from the ``FIGURE cycles`` line of each run on the RTL. Seed 4 survivors 2 (throttle compare), 14
(spatial clock-gate enable), 30 (spatial bank 2 parked write) and 97 (counter snapshot carry) were not looked at here.

The five draws were run again on 6fba8c1, whose bench is that of bench-6 (``--only bench,coverage,mutants`` and
``--only mutants --seed`` 2 to 5, 3 jobs each). Lines and branches are 99.8% and 99.7%, ``bench_cycles`` 5,748, and the
eleven runs take 0.96 s on the RTL.

===========  ==================  ==================  =================================================================
draw         all modules         control logic       survivors
===========  ==================  ==================  =================================================================
default      29 of 30            19 of 20            23, 106
seed 2       26 of 30            19 of 20            2, 12, 20, 24; control 105
seed 3       28 of 30            20 of 20            14, 21
seed 4       27 of 30            19 of 20            2, 14, 30; control 97
seed 5       26 of 30            19 of 20            2, 5, 15, 21; control 93
===========  ==================  ==================  =================================================================

The survivors that are left, and what answers each:

===========  =============================================  =======================================================
draw         survivor                                       answer
===========  =============================================  =======================================================
default      23, engine-order constant of the winner        proved equal by ``equiv_simple`` (bench-3)
default      106, ``busy`` term of the history gate         proved, ``tests/proofs/mutant106``
seed 2       2, engine field of a bank 1 demand line        proved, ``tests/proofs/shadow_rows``
seed 2       24, bit 30 of a parked usefulness word         proved, ``tests/proofs/shadow_rows``
seed 2       12, stride gate held open by its SE pin        proved, ``tests/proofs/clock_gates``
seed 2       20 and 105, stride bank write and chip         proved, ``tests/proofs/stride_banks``
             enables stuck at 1
seed 3       14, bit 3 of ``record_addr``'s reset value     proved, ``tests/proofs/record_reset``
seed 3       21, usefulness gate held open                  proved, ``tests/proofs/clock_gates``
seed 4       14, spatial gate enable stuck at 1             proved, ``tests/proofs/clock_gates``
seed 4       2, bit 0 of the occupancy level in the         proved, ``tests/proofs/contention``
             contention compare
seed 4       30, spatial bank 2 ``parked_valid`` stuck in   proved, ``tests/proofs/spatial_banks``
             its chip enable
seed 4       97, low-half compare of a 32-bit counter       caught in bench-7 by the counters run, which takes
                                                            ``ISSUED`` of the spatial engine past 65,535
seed 5       15, bit 2 of the filter's write pointer at     proved, ``tests/proofs/filter_pointer``
             reset
seed 5       21, stream gate held open                      proved, ``tests/proofs/clock_gates``
seed 5       2, RRPV aging of shadow bank 1                 caught in bench-7 by the dueling run's aging check
seed 5       5, bit 26 of a parked usefulness word of       proved, task ``parked`` of ``tests/proofs/shadow_rows``
             bank 1
seed 5       93, the duplicate compare's choice of loser    caught in bench-7 by the throttle run's masked stride
                                                            duplicate
===========  =============================================  =======================================================

``make proofs`` runs every proof above and its check on a wrong design, which must fail from the start state.
``contention`` passes in under a second and ``spatial_banks`` in 13 s, and their checks fail from the start state at
steps 2 and 1.

On 3d1eeca, ``--only bench,coverage,mutants`` (3 jobs) gave 29 of 30 and 19 of 20 on the default draw, with
``bench_cycles`` 5,748, an issue rate of 100%, lines at 99.8%, branches at 99.7% and the eleven runs at 1.27 s on the
RTL. ``--only mutants --seed 4`` gave 27 of 30 and 19 of 20. The command does not read ``tests/proofs``, so it still
lists 2 and 30 with 14 and control 97 as survivors.

Run bench-7
-----------

Run bench-7 is the same five draws on 61455d8 (``--only bench,coverage,mutants`` and ``--only mutants --seed`` 2 to
5, 2 jobs each), with three more checks for the survivors that a test can reach.

* A twelfth run, ``counters``, enables the spatial engine alone and takes its ``ISSUED`` count past 65,535 from four
  trained regions. It reads the register through the ring at every step across the carry, from 0000_fffa to
  0001_0002, and then checks every counter. It takes 67,433 cycles under a watchdog of 70,000 and catches seed 4
  control mutant 97, the low half's full compare, with ``ISSUED[2] reads 00000000, 65536 requests taken, model
  00010000``. A guard fails the run unless the reads include 0000_ffff and 0001_0000; that guard has not been seen to
  fail on a bad input.
* The dueling run fills an empty bank 1 shadow row with sixteen misses and then hits the line of the ninth. Bank 1
  inserts at RRPV 2, so the sixteenth miss must replace way 7 after the aging add. Seed 5 mutant 2 evicts way 0
  instead and fails with ``selector 478 from 495 after 16 misses and one hit in one bank-1 row``. The run now takes
  30,036 cycles.
* The throttle run brings line 23 in the masked stride slot 0 and in stream slot 3 in the cycle after the edge that
  lifts stride from level 2 to 3 beside stream at 3. Stride wins on engine order and is masked, so stream must request
  line 22 alone. Seed 5 control mutant 93 fails with ``pf_valid 1, model 0 at edge 24621``.

Seed 5 mutant 5 (bit 26 of a parked bank 1 word) is proved by a third task of ``tests/proofs/shadow_rows``,
``parked``, a product of two usefulness trackers whose row words must be equal outside bits 31:24 of each way. It
rests on the row update being cut, as the ``spare`` task does.

===========  ==================  ==================  =================================================================
draw         all modules         control logic       survivors, each proved
===========  ==================  ==================  =================================================================
default      29 of 30            19 of 20            23, 106
seed 2       26 of 30            19 of 20            2, 12, 20, 24; control 105
seed 3       28 of 30            20 of 20            14, 21
seed 4       27 of 30            20 of 20            2, 14, 30
seed 5       27 of 30            20 of 20            5, 15, 21
===========  ==================  ==================  =================================================================

Lines and branches reach 100% (bench-6: 99.8% and 99.7%), ``bench_cycles`` of the workload stays at 5,748, and the
twelve runs take 1.35 s on the RTL, 210,707 cycles against 143,274 in bench-6. ``signoff run --only gatesim`` with this bench on release-2's two netlists passed
24 of 24 runs in 161 s on 4 jobs. No survivor of the five draws is left without a test or a proof.
