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
``workload``        sustained traffic; prints ``FIGURE mrecords_per_s`` and ``FIGURE lane_mrecords_per_s``
``features``        rates at the present epoch, 1 ppm and 50 ppm flows, first, coast and video records,
                    long-gap steps, reordered packets, restarts, bins, thresholds, freeze, clears, class
                    writes, re-enable with old state, counters
``product``         random odd rates on every class of every lane, arrival times that put each product
                    column's error into another latency bin
``random`` (2)      mixed traffic over all lanes with host operations and records for missing lanes,
                    seeds 1 and 2
``sameflow``        one flow every two cycles, adjacent bins of one word in consecutive frames, a
                    neighbour read after a record, an initialisation followed at once by a record
``races``           host reads, clears and reconfiguration against records, every order the interface
                    allows, and rate writes and reads of lane 1 against that lane's own records
``events``          event back pressure and queue overflow, with drops matched against the model
``core_reset``      ``rst_n`` in mid-traffic and in each cycle of a read, an access in the first cycle
                    after it, every register of every flow read back after it, and ``rst_n`` in each
                    cycle of one record's histogram read-modify-write in every lane, followed by
                    traffic on that flow and a read of all 96 of its bins
``reg_reset``       ``reg_rst_n`` in mid-traffic, during a whole-engine clear and in each cycle of an
                    access, with a slow host
``reset_min``       both resets at their minimum lengths, alone and together, from a random state
``long_silence``    silences from 2^17 - 1 units up to the ends of the arrival range and late packets at
                    both edges of the late window, each followed by tracked records, with phase and
                    drift read after every record; runs at the end of ``features``, since the sign-off
                    command takes at most twelve runs
=================== ====================================================================================

The sign-off command runs the bench on the RTL, on the synthesized and on the final netlist, measures line and
branch coverage (99.6% and 99.1% in the function run of commit ``1f516ee``) and draws mutants.

Mutants
-------

With the default draw every mutant is caught but three control mutants, which the bars allow. The runs named
below reach each of them, as prints in a scratch copy of the RTL with the mutation in the named instance showed,
and with the mutation made by hand every run passed in Verilator and in the four-state simulator. For each of them
we have a proof that no port shows it, on z3 (the checks below).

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


A second draw (``--seed 2``) catches 25 of 30 over all modules, under the bar of 26. Its five survivors are of the
same kind: the intake's valid flag without reset (``rec_ready`` is already low), the lane clock gate's test pin
stuck high (the clock runs on, costing power only), the SRAM read enable stuck high (write-through data that no
cycle captures), the stage gap register without reset (shifted out during reset) and a clock-enable term of the
issue decision stuck high (no edge registers it while the clock is off).

ECO revision
------------

The ECO revision is checked by the same testbench with eco/bench.patch applied to the ECO copy. The patch gives the
reference model the ``truncate`` bit of ``CONTROL`` (reset 0, rounding half up when clear) and reads the expected port
signatures from eco/signatures.txt. The run list is the base's, and the checks are added to existing runs:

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
caught 30 of 30 and 17 of 20 control mutants (whole sign-off runs r015 and r019). The three survivors are those of the base
listed above. No drawn mutant fell in the rounding logic, so eleven were forced by
hand. Ten were caught (``features`` or ``core_reset``). The eleventh masks the rounding bit with the 17-bit fit of the
step, which changes nothing, because a step that does not fit saturates whatever is added. The ECO testbench on the
base RTL fails in ``features``, for example a step of 3.5 from a drift of 100 reads 103 where rounding gives 104.

Release 1.2 revisions
---------------------

Release 1.2 adds the clear of a kind that is off (Media flow timing analyzer interface, Kind off (release 1.2)) to
both revisions, as ``mfta_alarm`` on the base and ``mfta_eco_alarm`` on the ECO revision. Both are checked by the same
testbench, with these patches applied to the copy after the RTL patches:

- eco/alarm_bench.patch gives the reference model the new rule and adds the directed run ``alarm_off``, which the
  copy's run list adds as the twelfth run. The model also counts the samples that clear an alarm only because the
  set level is 0, and every run prints that count before its verdict. The patch applies to the base bench and, with
  line offsets only, on top of eco/bench.patch.
- eco/alarm_signature_file.patch (base) and eco/eco_alarm_signature_file.patch (ECO revision) point the bench and
  tb/update_signatures.sh at eco/alarm_signatures.txt or eco/eco_alarm_signatures.txt. There are two of them because
  eco/bench.patch already rewrites the lines that name the file, so no single patch applies to both benches.

Directed run
~~~~~~~~~~~~

``alarm_off`` keeps each flow at one arrival time in classes with ``kp`` 0 and ``kd`` 31, so the latency of each
record sets the level of each kind's sample. The class of each kind shifts the other two kinds' samples to level 0.
It turns those two kinds off while the kind under test is on, and on (set level 8) while it is off, so each kind is
seen to follow its own set level. A step sends a record to one flow of each kind in each of the three lanes. It then
checks every flow's ``FLOW_STATUS`` and events against the model and against the rule computed in the bench: the alarm
bits, the number of events, their ``changed``, alarm and ``lost`` bits, and ``EVT_DROP_COUNT``. A sample that should
tell the rules of releases 1.1 and 1.2 apart but gives the same bit under both fails the run as a bench error. So does
an event whose bin is not at the planned level. Each step prints its outcome. ``+case=NAME`` (``clear_level_0``,
``reenabled``, ``clear_level_15`` or ``full_queue``) runs one of the cases with set level 0 after the common steps.

A record without a sample of a kind is a coast record for wander and drift, which has a latency sample alone. For
latency, which every tracked record samples, it is a record without ``ts_first`` 100 ms after the flow's last. Such a
record waits for a first record and has no sample at all.

=========================================================== ==================== ====================
Step, in every lane and for each kind                       Release 1.1 RTL      Release 1.1 ECO RTL
=========================================================== ==================== ====================
set levels 1 to 15: set at 7 with set level 6, kept at 4    pass                 pass
over clear 3, cleared at 2, kept at 1 with set level 1 and
clear 0, kept at 8 with set level 8 and clear 2, set at 4
and cleared at 4 with set level 2 and clear 9
stopped flow (``enable`` clear): samples change nothing     pass                 pass
set level 0, clear 0: a record without a sample keeps the   pass                 pass
alarm and sends no event
set level 0, clear 0: a sample at 5 clears with one event   fail (36 errors)     fail (36 errors)
re-enabled flow: the first record clears latency and keeps  fail (12 and 33)     fail (12 and 33)
wander and drift, a sample at 6 then clears them
set level 0, clear 15: a record without a sample keeps      pass                 pass
set level 0, clear 15: a sample at 15 clears                fail (36)            fail (36)
full queue: the clear is dropped, the alarm stays set and   fail (57)            fail (57)
``EVT_DROP_COUNT`` counts three events a lane
after the drop: a sample at 3 clears, the lane's first      fail (36)            fail (36)
event carries ``lost``
set level 6 again: the flows cleared above set at 7         fail (36)            fail (36)
core reset: the stopped flows read 0x80000                  pass                 pass
=========================================================== ==================== ====================

The figures are from the whole run on each RTL. The release 1.2 RTL passes every step. On release 1.1 the last
failing step fails only because the clears before it did not happen. We also ran the four cases one at a time with
``+case``, since after a missing event the scoreboard's matching carries the error into the lane's later events. Each
case then failed on its own steps, and every step with set levels 1 to 15 passed. On release 1.1 a missing clear
event looks to the scoreboard like a dropped event, so the model keeps the alarm and agrees with ``FLOW_STATUS``.
From the model's side only the check that a dropped event met a full queue fails, together with ``EVT_DROP_COUNT``
in the full-queue case. The rule checks fail at every alarm bit and event. These runs used the bench of each copy
and the RTL of rtl/ or of the ECO copy without eco/alarm_rtl.patch, built in Verilator as tb/update_signatures.sh
builds it.

Signatures
~~~~~~~~~~

eco/alarm_signatures.txt and eco/eco_alarm_signatures.txt are made by the patched tb/update_signatures.sh of each
copy (``make REVISION=alarm eco-sources``, then ``sh build/mfta_alarm/src/tb/update_signatures.sh`` from the
project's root, and the same for ``eco_alarm``). Clears are the samples that the model counted as clearing only
because the set level is 0.

============== ============ ============ ====== ============ ============ ======
Run            base 1.1     mfta_alarm   clears ECO 1.1      eco_alarm    clears
============== ============ ============ ====== ============ ============ ======
workload       f6e7c96b     same         0      f7b4df2a     same         0
features       b965fc0a     same         0      c0cac87b     same         0
random 1       0fcb730a     same         0      76f2d43a     same         0
sameflow       337eedd9     same         0      8e1d2edd     same         0
races          a19f5fb5     same         0      5c619a68     same         0
events         ad45a2b5     same         0      5603198f     same         0
core_reset     652c45fb     151ad9d8     1      ab21ac37     2aa8934b     1
reg_reset      aa55190e     97502e63     1      b3281a47     8e2d2d2a     1
reset_min      6523eec6     eb675140     1      7c58da30     d66a63c4     1
product        38a5e0f0     same         0      1bf23147     same         0
random 2       8c2e1dc2     de4c6530     9      cd0e010f     f03c6f2d     10
alarm_off                   77903240     45                   77903240     45
============== ============ ============ ====== ============ ============ ======

Every run whose signature changed has such clears, and every run without one kept its release 1.1 signature on both
revisions. A print added to a scratch copy of the model showed where the 12 clears of the base copy come from. In 9
of them a ``FLOW_CONFIG`` write moved a flow with a set alarm into a class whose set level for that kind is 0: class
1 of the random set-up, whose drift kind is off, a random class, or the class that ``core_reset`` writes with
``THRESH`` 0 before its engine sweep. In the other 3 a random ``THRESH`` write turned the latency kind off in the
flow's own class. The release 1.2 bench on either release 1.1 RTL fails in exactly these four runs and in
``alarm_off``, and passes the other seven. ``alarm_off`` has the same signature on both revisions, because its drift
steps shift out no bit that rounding adds and ``truncate`` stays clear.

With the copies made, ``signoff run signoff/mfta_alarm.toml --only design,bench -j 4`` and the same for
``signoff/mfta_eco_alarm.toml`` passed design and all twelve runs in Verilator, in 19.7 s and 20.0 s of
simulation.

Mutants
~~~~~~~

The default draw on ``mfta_alarm`` (``signoff run signoff/mfta_alarm.toml --only mutants -j 4``) caught 29 of 30 and
17 of 20 control mutants. The control survivors are 105, 106 and 107 of the base. The other survivor is 16 (lane 0's
``host_op`` register without reset), which the base's draw proved equivalent and which stayed undecided in this
run. No drawn mutant fell in the changed line of the bin stage, so we forced these by hand on a copy of the
patched RTL and ran the whole run list of the copy in Verilator on each:

======================================== ========================================= ================================
Change in the bin stage                  First failing step of ``alarm_off``       Other runs that fail
======================================== ========================================= ================================
``kind_off`` stuck at 0                  set level 0, clear 0: sample at 5 clears  core_reset, reg_reset,
                                                                                   reset_min, random 2
``kind_off`` stuck at 1                  set level 6, clear 3: sample at 4 keeps   all eleven
``|`` turned into ``&``                  set level 6, clear 3: sample at 2 clears  all eleven
``== 0`` turned into ``!= 0``            set level 6, clear 3: sample at 4 keeps   all eleven
the next kind's set level                set level 6, clear 3: sample at 4 keeps   all but product
the set level of the kind after that     set level 6, clear 3: sample at 4 keeps   all but product
``kind_off`` clears without a sample     set level 6: sample at 7 sets             all but product
the clear level in place of the set      set level 1, clear 0: sample at 1 keeps   features, random 1, reg_reset,
level                                                                              random 2
set level bits 2:0 only                  set level 8, clear 2: sample at 8 keeps   random 1, races, core_reset,
                                                                                   reset_min
set level bits 3:1 only                  set level 1, clear 0: sample at 1 keeps   random 1, core_reset,
                                                                                   reg_reset, random 2
clear without the old alarm bit          set level 2, clear 9: sample at 4 sets    random 1, core_reset,
                                                                                   reg_reset, reset_min,
                                                                                   product, random 2
clear without the sample at all          set level 6: sample at 7 sets             all eleven
the host operation's class               set level 6, clear 3: sample at 4 keeps   all but product
off when any kind of the class is off    set level 6, clear 3: sample at 4 keeps   all but product
off only when all three kinds are off    set level 0, clear 0: sample at 5 clears  reg_reset, reset_min,
                                                                                   random 2
an off kind's sample sets its alarm      first records                             all eleven
======================================== ========================================= ================================

Every one of the 16 was caught by ``alarm_off`` and by at least three other runs, each with failed checks and not
with a changed signature alone. Two of them shaped the run. In an earlier form the other kinds kept set level 8
throughout and every clear level lay below its set level. That form passed both the kind off whenever any kind of
its class is off and the clear without the old alarm bit, which then suppresses a set below the clear level. The run
therefore turns the other kinds off while the kind under test is on, and has a step with set level 2 and clear
level 9.

The whole sign-off runs of both revisions (run r036) passed the bench on the RTL and both netlists from three random
starts and all ones, with 99.6% of lines and 99.1% of branches covered, and caught 29 of 30 and 17 of 20 control
mutants with the default draw. Survivor 16 was proved equivalent there, and the control survivors are 105, 106 and
107 of the base.

Known gaps
----------

- Count saturation at 2^32 - 1 and the wrap of ``REC_COUNT`` are not reached in the bench's run time.
- Exact event latency is covered by the trace signature only.
- That ``rec_ready`` does not depend on ``rec_valid`` in the same cycle cannot be seen at the ports.
- The ``features`` run assumes at least three lanes.
- Any intended change of port behaviour needs ``tb/update_signatures.sh`` to be run again.
- The ECO revision's bench is a patch of the base's, so a change of the base bench must be carried into
  eco/bench.patch, and eco/signatures.txt made again with the patched script.
- The bench of the release 1.2 revisions is three more patches on the base bench and on eco/bench.patch. A change of
  either must be carried into them, and both signature files made again with the patched scripts.
- ``alarm_off`` keeps each flow at one arrival time, with ``evt_ready`` high outside its full-queue case. Clears of
  a kind that is off under random traffic and back pressure come only by chance, from the random and reset runs (at
  most 10 a run). No race puts a ``THRESH`` write that turns a kind off against records of a flow whose alarm is set.
- The model's count of clears of a kind that is off means something only in a passing run. On a wrong RTL a missing
  clear event is taken for a dropped one, the model keeps the alarm and counts the next sample again.
- No stuck-at fault simulation was run on either revision. Scan is tested by shifting through the chains only.
- The proofs of survivors 105 and 106 are a k-induction in two runs: a bounded base run of 74 steps from the reset
  and an induction step of depth 24 (above). The base runs take about 3 to 4 hours each on z3.
- Survivor 16 (lane 0's ``host_op`` register without reset) has no proof of our own and no test that shows it. In
  the release run r038 the command's proof of it ended without a verdict in ``mfta`` and ``mfta_alarm``, and it
  proved the same mutant of the same source file equivalent in ``mfta_eco``. A comparison of two copies of lane 0 on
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
the hand-off views (``make check-views``), and for the ECO revision the macro placements and scan order against
the base (``make REVISION=eco check-eco-frozen``, rejecting two flops of a chain that trade places).
