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
=================== ====================================================================================

The sign-off command runs the bench on the RTL, on the synthesized and on the final netlist, measures line and
branch coverage (99.6% and 99.1% in the function run of commit ``1f516ee``) and draws mutants.

Mutants
-------

With the default draw every mutant is caught but three control mutants, which the bars allow. The runs named
below reach each of them, as prints in a scratch copy of the RTL with the mutation in the named instance showed,
and with the mutation made by hand every run passed in Verilator and in the four-state simulator. For each of them
we have a proof that no port shows it.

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
must fail.

=========================== ============== =====================================================================
Check                       Result         What it shows
=========================== ============== =====================================================================
``rate_unit_issue``         proved         107: the multiply operand, the host read data and, outside the cycle
                            (k-induction)  after a write, the rates agree at every lane clock edge, given the
                                           lane's host fields. The rates reach the rest of the converter only
                                           through the first two.
``rate_lane_lane``          proved (PDR)   lane 1 from a core reset, every input free: the host fields name at
                                           most one rate word, are zero in reset, change only into a host slot
                                           or into fields that name no rate, and stay for the edge after a write
                                           slot, which has no slot and ``frame_phase`` high
``engine_reset_busy_base``  proved (BMC,   105 in lane 1, the mutated form in all three engines, from a core
                            74 steps)      reset, every input free but that no record and no host operation
                                           reaches the lane before its clear ends. Both forms read one free SRAM
                                           word. The checks are that their reads and writes are alike, apart
                                           from writes of the mutated form alone, that no read meets a word
                                           where the two memories may differ (one free word watched), and that
                                           the read data agree whenever the lane finishes a histogram read.
``engine_reset_busy_step``  proved         the induction step of the same check
                            (induction
                            step, depth
                            24)
``engine_reset_write_base`` proved (BMC,   106 in lane 0, as ``engine_reset_busy_base``
                            74 steps)
``engine_reset_write_step`` proved         the induction step of the same check
                            (induction
                            step, depth
                            24)
=========================== ============== =====================================================================

The bad cases are mutant 104 (the rate holding register written at every edge) for ``rate_unit_holding_bad``,
mutant 25 with mutant 21 (a host slot in every cycle that takes no host operation, and a clear after reset of one
word, so that host operations come within the bounded depth) for ``rate_lane_slot_bad``, mutant 101 (the
engine's clock gate enable inverted) for ``engine_reset_gate_bad_base`` and mutant 3 (the engine's ``op_clear_q``
stuck at 1) for ``engine_reset_clear_bad_step``. Each fails with a trace. ``prove.sh`` passes. Its run for this
section took 17 minutes on four cores, 11 of them in the engine's base runs. The checks rest on a model of
the kit's latch clock gate written from its simulation model, and the engine checks on free loop samples, which
cover every operation that the bin stage can make. Scan mode is not covered.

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

Known gaps
----------

- Count saturation at 2^32 - 1 and the wrap of ``REC_COUNT`` are not reached in the bench's run time.
- Exact event latency is covered by the trace signature only.
- That ``rec_ready`` does not depend on ``rec_valid`` in the same cycle cannot be seen at the ports.
- The ``features`` run assumes at least three lanes.
- Any intended change of port behaviour needs ``tb/update_signatures.sh`` to be run again.
- The ECO revision's bench is a patch of the base's, so a change of the base bench must be carried into
  eco/bench.patch, and eco/signatures.txt made again with the patched script.
- No stuck-at fault simulation was run on either revision. Scan is tested by shifting through the chains only.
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
