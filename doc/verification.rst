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
and with the mutation made by hand every run passed in Verilator and in the four-state simulator. For 107 we have a
proof that no port shows it. For 105 and 106 the proof is open, and the reason in the table rests on reading the
RTL.

=============================== ========================= ====================================================
Survivor                        Run that reaches it       Why no port shows it
=============================== ========================= ====================================================
105, engine ``op_busy_q``       ``core_reset`` (lane 1    one extra gated edge after the reset loads only
without reset                   engine 0 busy at 3 of 44  registers that the first clear word loads again
                                resets), ``reset_min``    before they are read
                                (1 of 41)
106, engine ``op_write_q``      ``core_reset`` (lane 0    the stale write flag writes the old word to its old
without reset                   engine 2, 12 stale SRAM   address in the first frames after the reset, and
                                writes after 2 of 44      the clear after the reset writes that word again
                                resets), ``reset_min``    before any read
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
``engine_reset_busy``,      undecided      105 and 106 in lane 1 and lane 0 from a core reset, every input free
``engine_reset_write``      (PDR, 1800 s)  but that no record and no host operation reaches the lane before its
                                           clear ends. Both forms read one free SRAM word, and the checks are
                                           that their reads and writes are alike, apart from writes of the
                                           mutated form alone, that no read meets a word where the two memories
                                           may differ (one free word watched), and that the read data agree
                                           whenever the lane finishes a histogram read. Each stopped at 1800 s
                                           with 12 of its 19 assertions proved: in every engine the reads of
                                           both forms are alike, and every write of the unmutated form is made
                                           by the mutated one at the same address. The written data, the
                                           watched word and the read data are open.
=========================== ============== =====================================================================

The bad cases are mutant 104 (the rate holding register written at every edge) for ``rate_unit_holding_bad``,
mutant 25 with mutant 21 (a host slot in every cycle that takes no host operation, and a clear after reset of one
word, so that host operations come within the bounded depth) for ``rate_lane_slot_bad``, and mutant 101 (the
engine's clock gate enable inverted) for ``engine_reset_gate_bad``. Each fails with a trace. While the engine
checks are open, ``prove.sh`` ends with a failure, after about 35 minutes on four cores. The checks rest on a
model of the kit's latch clock gate written from its simulation model, and the engine checks on free loop samples,
which cover every operation that the bin stage can make. Scan mode is not covered.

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
- That mutants 105 and 106 change no port is not proved (see Mutants).

Project checks
--------------

Beside the sign-off command the project checks, each with a case under tests/cases that it must reject: the scan
shift through all 16 chains on the final netlist (``make check-scan``), unknown control outputs after reset in four
states on the RTL and netlists (``make check-reset-x``), clock insertion and skew at every corner and mode
(``make check-clocks``), equivalence of the final netlist with the RTL (``make equiv-layout``), the floorplan and
scan targets (``make check-floorplan``), the final layout's macros, supplies, wires and slack (``make check-flow``),
the hand-off views (``make check-views``), and for the ECO revision the macro placements and scan order against
the base (``make REVISION=eco check-eco-frozen``, rejecting two flops of a chain that trade places).
