Verification
============

The top-level testbench (``mfta_tb``) drives the ports of ``mfta`` and checks every event and every register read
against the reference model, a transaction-level model written from the specification before the RTL. Each run also
folds every port's value in every cycle into a CRC and compares it with tests/cases/signatures.txt, so a later
restructuring of the loop shows at once whether the traces stay identical. The stimulus comes from the bench's own
generator, so Verilator and the four-state simulator give the same signatures.

Runs
----

=================== ====================================================================================
Run                 What it covers
=================== ====================================================================================
``workload``        sustained traffic on every flow of every lane, then one lane saturated; prints
                    ``FIGURE mrecords_per_s`` and ``FIGURE lane_mrecords_per_s`` and fails below 119
                    and 65
``features``        register map and class table bits, rates at the present epoch, 1 ppm and 50 ppm
                    flows, first, coast and video records, long-gap steps, reordered packets, restarts,
                    bins, thresholds, freeze, clears, re-enable with old state, counters, and at its end
                    the directed part ``long_silence`` (below)
``product``         random odd rates on every class of every lane, arrival times spread over all 64 bits
                    that put each product column's error into another latency bin (each record restarts
                    its flow)
``random`` (2)      mixed traffic over all lanes with host operations and records for missing lanes,
                    seeds 1 and 2
``sameflow``        one flow every two cycles, adjacent bins of one word in consecutive frames, a
                    neighbour read after a record, an initialisation followed at once by a record
``races``           host reads, clears, initialisations and class writes against records, every order
                    the interface allows, rate writes and reads of lane 1 against that lane's own
                    records, whole-lane clears, freeze, and the counters under traffic
``events``          every flow of every lane stepped at the eight-port rate with ``evt_ready`` high, held
                    low and random: back pressure, queue overflow with drops matched against the model,
                    alarm states against events
``core_reset``      ``rst_n`` in mid-traffic and in each cycle of a read, an access in the first cycle
                    after it, every register of every flow read back after it, and ``rst_n`` in each
                    cycle of one record's histogram read-modify-write in every lane, followed by
                    traffic on that flow and a read of all 96 of its bins
``reg_reset``       ``reg_rst_n`` in mid-traffic, during a whole-engine clear and in each cycle of an
                    access, with a slow host
``reset_min``       both resets at their minimum lengths, alone and together, from a random state
``alarm_off``       alarms of a kind whose class has set level 0, in every lane and for each kind,
                    with set and clear levels 1 to 15 around them (below)
=================== ====================================================================================

The sign-off command runs the bench on the RTL, on the synthesized and on the final netlist, measures line and
branch coverage and draws mutants. On the present sources sign-off run r045 measured 99.6% of lines (778 of 781 in
the base, 780 of 783 in the ECO revision) and 99.1% of branches (319 of 322 in both).

Long silences
~~~~~~~~~~~~~

``long_silence`` runs at the end of ``features``, because the sign-off command takes at most twelve runs, and can
run alone with ``+test=long_silence``. It drives one flow a lane in a 90 kHz class with ``kp`` 3 and ``kd`` 9 and
takes each row of the issue table (Media flow timing analyzer specification, Issue of a record) at its edges:

- a silence of 2^17 - 1 units, which is tracked through long-gap steps, and silences of 2^17, 2^17 + 100,
  2^31 - 1, 2^31, 3 x 2^30, 2^32 + 5 and 2^32 + 2^20 units, which restart the flow. Two of them begin with a coast
  record, which must change nothing;
- a packet 2^17 units late, which is a record with gap 0, and packets 2^17 + 1 and 2^32 + 50 units late, which
  restart the flow, each followed by the next record in order;
- the ends of the arrival range: a record 2000 units below 2^64 ns, then one 100 units after 0, then one back at the
  present epoch.

Each case starts from a flow initialised again, with a first record and four tracked records, and ends with eight or
nine tracked records. After every record the bench reads ``PHASE_HI``, ``PHASE_LO`` and ``FLOW_STATUS`` of the flow in
every lane and checks them against the model, and checks the phase, the ``first`` bit and the alarm bits (clear,
since the class has every kind off) against the row that the record must take, computed from the state read before
it. The drift is checked against that row for a first record, and against the model alone for a tracked record,
because the ECO revision rounds it. Every flow's bins are read at the end. On the issue stage of commit
``51fcaec``, which kept the last arrival in 32 bits, the run fails in the silences of 2^31, 3 x 2^30 and 2^32 + 5
units, the packets 2^17 + 1 and 2^32 + 50 units late and the ends of the range.

Alarms of a kind that is off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``alarm_off`` tests the clear of a kind that is off (Media flow timing analyzer interface, Kind off). It
keeps each flow at one arrival time in classes with ``kp`` 0 and ``kd`` 31, so the latency of each record sets the
level of each kind's sample. The class of each kind turns the other two kinds off while the kind under test is on,
and on at set level 8, which their samples never reach, while it is off, so each kind is seen to follow its own set
level. A step sends a record to one flow of each kind in each of the three lanes. It then checks every flow's
``FLOW_STATUS`` and events against the model and against the rule computed in the bench: the alarm bits, the number of
events, their ``changed``, alarm and ``lost`` bits, and ``EVT_DROP_COUNT``. A sample that should tell the rule apart
from release 1.1's but gives the same bit under both fails the run as a bench error, and so does an event whose bin
is not at the planned level. The steps, in every lane and for each kind:

- set levels 1 to 15: set at 7 with set level 6, kept at 4 over clear 3, cleared at 2, kept at 1 with set level 1 and
  clear 0, kept at 8 with set level 8 and clear 2, set at 4 and cleared at 4 with set level 2 and clear 9;
- stopped flows (``enable`` clear): samples change nothing;
- set level 0, clear 0: a record without a sample keeps the alarm and sends no event, and a sample at 5 clears it
  with one event;
- a re-enabled flow: the first record clears latency and keeps wander and drift, and a sample at 6 then clears them;
- set level 0, clear 15: a record without a sample keeps the alarm, and a sample at 15 clears it;
- a full queue: the clear is dropped, the alarm stays set and ``EVT_DROP_COUNT`` counts three events a lane. A sample
  at 3 then clears, and the lane's first event carries ``lost``;
- set level 6 again: the flows cleared above set at 7, and the stopped flows keep their alarms;
- core reset: the stopped flows read 0x80000.

A record without a sample of a kind is a coast record for wander and drift, which has a latency sample alone. For
latency, which every tracked record samples, it is a record without ``ts_first`` 100 ms after the flow's last, which
waits for a first record and has no sample at all. ``+case=NAME`` (``clear_level_0``, ``reenabled``,
``clear_level_15`` or ``full_queue``) runs one of the set-level-0 cases after the common steps. The model counts the
samples that clear an alarm only because the set level is 0, and every run prints that count before its verdict.

With the bench of commit ``acc6900``, the run fails on release 1.1's RTL of both revisions in every step in which a
sample of a kind that is off must clear, and in the step that sets those flows again, and passes every other step,
also with each case run alone. Sixteen changes of the new clear term in the bin stage, forced by hand on the release
1.2 copy of the base, were each caught by ``alarm_off`` and by at least three other runs with failed checks, not by a
changed signature alone. Two of them shaped the run: a kind taken as off whenever any kind of its class is off is
caught only because the other kinds are off while the kind under test is on, and a clear without the old alarm bit
only by the step with set level 2 and clear level 9. The sign-off results of release 1.2's revisions are in runs
r036 and r038, and their signatures in eco/alarm_signatures.txt and eco/eco_alarm_signatures.txt, which are used at
commit ``b449315``.

Mutants
-------

In sign-off run r045 the default draw on the present sources caught 30 of 30 mutants over all modules (mutants 16
and 30 set aside by the command's rule and drawn again) and 17 of 20 control mutants in the base, and 29 of 30 and 17
of 20 in the ECO revision, where mutant 16 survived. The control survivors are the same three in both: the histogram
engine's ``op_busy_q`` and ``op_write_q`` without reset and the rate converter's ``issue_host`` inverted in
``rate_write``, numbered 104, 105 and 106 in r045's draw and 105, 106 and 107 in earlier draws and below, which the
bars allow. Mutant 16 is listed under Known gaps. The runs named below reach each control
survivor, as prints in a scratch copy of the RTL with the mutation in the named instance showed, and with the mutation
made by hand every run passed in Verilator and in the four-state simulator. For each of them we have a proof that no
port shows it, on z3 (the checks below).

All of this was done on release 1.1's RTL: the reach counts and the runs with the mutation made by hand with the bench
of commit ``63a5b95``, and the proofs below in the run that commit ``678d69e`` records. The lane and engine checks
read mfta_issue.sv and mfta_bin.sv, which have changed since (the 55-bit last arrival and the clear of a kind that is
off), and no result of ``make mutant-proofs`` on the present sources is recorded here yet.

=============================== ========================= ====================================================
Survivor                        Run that reaches it       Why no port shows it
=============================== ========================= ====================================================
105, engine ``op_busy_q``       ``core_reset`` (lane 1    one extra gated edge after the reset loads only
without reset                   engine 0 busy at 3 of 44  registers that the first clear words load again
                                resets), ``reset_min``    before they are read (proved)
                                (1 of 41)
106, engine ``op_write_q``      ``core_reset`` (lane 0    the stale write flag writes the old word to its old
without reset                   engine 2, 12 stale SRAM   address in the first frames after the reset, and
                                writes after 2 of 44      the clear after the reset writes that word again
                                resets), ``reset_min``    before any read (proved)
                                (6 after 1 of 41)
107, lane 1 ``rate_write`` on   ``races`` (the rates      the rate is committed one lane clock later, in the
the inverted issue flag         differ in 26 cycles, the  second cycle of the write's frame, and the held
                                multiply operand never)   operation then writes the same value again until
                                                          the next one (proved)
=============================== ========================= ====================================================

The checks are in tb/mutants, run by ``prove.sh`` from the project's root with SBY. Each puts the unmutated and
the mutated module side by side, fed alike, and runs once more on a mutant that the testbench catches, where it
must fail with a trace.

Every check runs on z3 and none on Yices, because the installed Yices can pass a false property where a proof covers
a 64-bit sum. The k-induction and bounded runs use SBY's ``smtbmc`` engine with z3. Both ``rate_lane`` runs use ABC's
``pdr``, and ``aigsmt z3`` makes SBY replay each counterexample in z3 to write its trace, which it would otherwise do
in Yices. The engine checks have a limit of 21,600 s (6 hours) a run and the rate checks one of 9000 s (2.5 hours).
``prove.sh`` fails on any run that does not give its expected
result, and prints a run that ended without a verdict as not proved, with the step in which the solver stopped.

=============================== ========== ================ =========================================================
Check                           Engine     Result           What it shows
=============================== ========== ================ =========================================================
``rate_unit_issue``             smtbmc z3  proved           107: the multiply operand, the host read data and,
                                           (k-induction),   outside the cycle after a write, the rates agree at
                                           7.9 min          every lane clock edge, given the lane's host fields. The
                                                            rates reach the rest of the converter only through
                                                            the first two.
``rate_lane_lane``              abc pdr    proved, 4 s      lane 1 from a core reset, every input free: the host
                                                            fields name at most one rate word, are zero in reset,
                                                            change only into a host slot or into fields that name
                                                            no rate, and stay for the edge after a write slot,
                                                            which has no slot and ``frame_phase`` high
``engine_reset_busy_base``      smtbmc z3  proved to 74     105 in lane 1, the mutated form in all three engines,
                                           steps (bounded), from a core reset, every input free but that no record
                                           3 h 51 min       and no host operation reaches the lane before its
                                                            clear ends. Both forms read one free SRAM word. The
                                                            checks are that their reads and writes are alike,
                                                            apart from writes of the mutated form alone, that no
                                                            read meets a word where the two memories may differ
                                                            (one free word watched), and that the read data agree
                                                            whenever the lane finishes a histogram read.
``engine_reset_busy_step``      smtbmc z3  step proved      the induction step of the same check
                                           (depth 24),
                                           4.1 min
``engine_reset_write_base``     smtbmc z3  proved to 74     106 in lane 0, as ``engine_reset_busy_base``
                                           steps (bounded),
                                           3 h 5 min
``engine_reset_write_step``     smtbmc z3  step proved      the induction step of the same check
                                           (depth 24),
                                           4.2 min
``rate_unit_holding_bad``       smtbmc z3  fails in step 2, mutant 104: the rate holding register written at every
                                           1 s              edge
``rate_lane_slot_bad``          abc pdr    fails in step    mutant 25 with mutant 21: a host slot in every cycle
                                           13, 4 s          that takes no host operation, and a clear after reset
                                                            of one word, so that host operations come early and
                                                            the trace stays short
``engine_reset_gate_bad_base``  smtbmc z3  fails in step    mutant 101: the engine's clock gate enable inverted
                                           35, 17.3 min
``engine_reset_clear_bad_step`` smtbmc z3  induction step   mutant 3: the engine's ``op_clear_q`` stuck at 1
                                           fails, 20.2 min
=============================== ========== ================ =========================================================

Each failing case fails with a trace. Every run gave its expected result and ``prove.sh`` passed. Its run for this
section (``make mutant-proofs`` on four cores with the settings committed with it, from 10:14 to 14:13 UTC on
2026-12-27) took 3 hours 59 minutes, nearly all of it in the engine base runs (``engine_reset_busy_base`` 3 h 51 min,
``engine_reset_write_base`` 3 h 5 min); every other run ended within 21 minutes. It shared the machine with the
release run r038 on eight more cores. Two earlier runs with a limit of 2.5 hours stopped the base runs in steps 65
to 67 and 70 to 71 of 74, without a verdict. In the run of commit ``af5aa59`` the base runs passed on ABC's ``bmc3``,
which is neither of the two engines above, so that result no longer counts. The checks rest on a model of the kit's
latch clock gate written from its simulation model, and the engine checks on free loop samples, which cover every
operation that the bin stage can make. Scan mode is not covered.

Before the limit was raised to 6 hours, these settings were tried on both base runs, outside the run above:

- smtbmc with z3 without the check that the assumptions can be met at each step, which they always can because they
  bind inputs alone: stopped in steps 68 and 69 at 2.5 hours;
- the same with the model unrolled, with a gate-level model, or with z3's incremental solver held to 20 s a query
  before its fallback: each fell behind that run by step 48 and was stopped after 20 to 40 minutes;
- only steps 62 to 73 checked, as one part of a split run: no verdict in step 62 after 50 minutes;
- ABC's ``pdr`` with ``aigsmt z3``, on the whole property from the reset (75 minutes) and with every assertion held
  to the first 74 steps (88 minutes): 13 to 15 of the 20 properties proved and the rest open.

The engine checks are one k-induction in two runs, because the clear after reset takes 512 frames, far beyond a
bounded check, and the states before its third word cannot be described simply. Each base run starts from the reset
with every register that has no reset free in each form and the watched word's mark free, so it also stands for a
reset that comes later. It checks every assertion for 74 steps (37 cycles) and, from cycle 24 on, the invariant
below. Each step run checks the induction step alone: from any 24 steps (12 cycles) in which every assertion and the
invariant hold, they hold in the next. SBY reports such a run as UNKNOWN for want of a base case, so ``prove.sh``
reads the result from the engine's summary line. The invariant is:

- both forms hold the same value in every engine register and gate latch;
- the lane's reset synchronizer has released;
- until the clear ends, the lane clock runs and no host operation, record or sample is in flight, every operation
  in cycles 0 to 9 is a clear word, they fill every other cycle from the newest one to cycle 13 in step with
  ``frame_phase``, each carries the word after the one ahead of it, the words that have left cycle 9 and the words
  in flight add up to the issue's next word, and only word 511 is marked last;
- a watched word marked as different is at most three words behind the words that have left cycle 9, and no word
  is marked once the clear has ended.

The depth covers the way of a word from cycle 9 to its write in cycle 13. Under mutant 101 the gate enables of the
two forms differ after every edge, so no 24 steps hold the invariant and the step has nothing to check. The step's
bad case is therefore mutant 3, under which both forms agree through the clear, and the step fails at the first
count after it. A solver step is one clock phase, and a helper in the Verilog front end assumes that the clock
changes at every step, because steps without an edge would repeat states without end. The same helper gives the free
SRAM word and the watched word. The SystemVerilog front end drops the ``anyseq`` and ``anyconst`` attributes, so in
the earlier form of these checks each form read its own SRAM word and the watched word changed at every step.

A second draw (``--seed 2``), made on the sources of commit ``1f516ee``, caught 25 of 30 over all modules, under the
bar of 26. Its five survivors are of the same kind: the intake's valid flag without reset (``rec_ready`` is already
low), the lane clock gate's test pin stuck high (the clock runs on, costing power only), the SRAM read enable stuck
high (write-through data that no cycle captures), the stage gap register without reset (shifted out during reset)
and a clock-enable term of the issue decision stuck high (no edge registers it while the clock is off).

ECO revision
------------

The ECO revision is checked by the same testbench with eco/bench.patch applied to the ECO copy. The patch gives the
reference model the ``truncate`` bit of ``CONTROL`` (reset 0, rounding half up when clear) and reads the expected port
signatures from eco/signatures.txt. It carries nothing of the alarm rule, which the base bench holds. The run list is
the base's, ``alarm_off`` and the ``long_silence`` part of ``features`` included, and the checks are added to existing
runs:

- ``features`` writes and reads back both ``CONTROL`` bits, then sends 22 directed drift cases three times (all
  rounding, all truncating, and ``truncate`` switched at every case) across every lane. A record is searched for
  each case so that its error gives the wanted step and bit ``kd - 1``: halves of both signs, ``kd`` of 0, 1, 8, 16,
  17, 24 and 31, saturation at both ends, steps at the edges of the 17-bit range and steps that round across them.
  The drift read from ``FLOW_STATUS`` is checked against the model and against the rule of each mode, and the bench
  fails a case that does not tell the modes apart where it should.
- ``random`` (both seeds) sets ``truncate`` at random in every quiet section, and ``races`` writes it against records
  of a flow in flight, where every order that the crossing allows is replayed into the model.
- ``core_reset`` and ``reset_min`` run traffic with ``truncate`` set and read it as 0 after each core reset, and
  ``reset_min`` reads it back unchanged after ``reg_rst_n`` alone.

On the ECO RTL every run passed, with 99.6% of lines and 99.1% of branches covered, and the default mutant draw
caught 30 of 30 and 17 of 20 control mutants (whole sign-off runs r015 and r019). The three control survivors are
those of the base listed above. On the present sources sign-off run r045 gave the figures under Mutants above.
No drawn mutant fell in the rounding logic, so eleven were forced by hand. Ten were caught (``features`` or
``core_reset``). The eleventh masks the rounding bit with the 17-bit fit of the step, which changes nothing, because a
step that does not fit saturates whatever is added. The ECO testbench on the base RTL fails in ``features``, for
example a step of 3.5 from a drift of 100 reads 103 where rounding gives 104.

Known gaps
----------

- Count saturation at 2^32 - 1 and the wrap of ``REC_COUNT`` are not reached in the bench's run time.
- Exact event latency is covered by the trace signature only.
- That ``rec_ready`` does not depend on ``rec_valid`` in the same cycle cannot be seen at the ports.
- The ``features`` run assumes at least three lanes.
- Any intended change of port behaviour needs ``tb/update_signatures.sh`` to be run again.
- The ECO revision's bench is a patch of the base's, so a change of the base bench must be carried into
  eco/bench.patch, and eco/signatures.txt made again with the patched script.
- ``alarm_off`` keeps each flow at one arrival time, with ``evt_ready`` high outside its full-queue case. Clears of
  a kind that is off under random traffic and back pressure come only by chance, from the random and reset runs. No
  race puts a ``THRESH`` write that turns a kind off against records of a flow whose alarm is set.
- The model's count of clears of a kind that is off means something only in a passing run. On a wrong RTL a missing
  clear event is taken for a dropped one, the model keeps the alarm and counts the next sample again.
- ``long_silence`` drives one flow a lane in one class with every kind off, so no alarm is set, with ``evt_ready``
  high and no host operation between its records other than reads of the flow's own state.
- No stuck-at fault simulation was run on either revision. Scan is tested by shifting through the chains only.
- The proofs of survivors 105 and 106 are a k-induction in two runs: a bounded base run of 74 steps from the reset
  and an induction step of depth 24 (above). The base runs take about 3 to 4 hours each on z3.
- Survivor 16 (lane 0's ``host_op`` register without reset) has no proof of our own and no test that shows it. It
  survived the ECO revision's draw in run r045, where the base's draw set it aside by the command's rule. In the
  release run r038 the command's proof of it ended without a verdict in ``mfta`` and ``mfta_alarm``, and it proved
  the same mutant of the same source file equivalent in ``mfta_eco``. A comparison of two copies of lane 0 on
  ABC's ``pdr``, with the SRAM ports shared, was tried and reached no verdict, so it is not in tb/mutants: every user
  of ``host_op`` lies behind a register pair that differs until the first host operation, so register
  correspondence merges almost nothing, and a proof needs an invariant written by hand as in the engine checks.
- The engine proofs run one reset. That a later one is covered rests on the base runs starting from free registers
  and a free watched mark, and is not checked by a run of its own. They cover functional mode only.

Project checks
--------------

Beside the sign-off command the project checks, each with a case under tests/cases that it must reject: the scan
shift through all 16 chains on the final netlist (``make check-scan``), unknown control outputs after reset in four
states on the RTL and netlists (``make check-reset-x``), clock insertion and skew at every corner and mode
(``make check-clocks``), equivalence of the final netlist with the RTL (``make equiv-layout``), the floorplan and
scan targets (``make check-floorplan``), the final layout's macros, supplies, wires and slack (``make check-flow``),
the hand-off views of both revisions, including each model's minimum clock periods (``make check-views``), and for
the ECO revision the macro placements and scan order against the base (``make REVISION=eco check-eco-frozen``,
rejecting two flops of a chain that trade places).
