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
                    allows
``events``          event back pressure and queue overflow, with drops matched against the model
``core_reset``      ``rst_n`` in mid-traffic and in each cycle of a read, an access in the first cycle
                    after it, every register of every flow read back after it
``reg_reset``       ``reg_rst_n`` in mid-traffic, during a whole-engine clear and in each cycle of an
                    access, with a slow host
``reset_min``       both resets at their minimum lengths, alone and together, from a random state
=================== ====================================================================================

The sign-off command runs the bench on the RTL, on the synthesized and on the final netlist, measures line and
branch coverage (99.6% and 99.1% in the function run of commit ``1f516ee``) and draws mutants.

Mutants
-------

With the default draw every mutant is caught but three control mutants, which the bars allow. We believe none of the
three can change a port value under legal use, from reading the RTL and from scratch runs with the mutation forced.
None of these claims rests on a proof.

========================================================= =================================================================
Survivor                                                  Why no port shows it
========================================================= =================================================================
engine ``op_busy_q`` without reset                        one extra gated edge after the reset loads only registers that the
                                                          first clear word reloads before any read
engine ``op_write_q`` without reset                       SRAM writes of an old word in the first cycles after the reset,
                                                          which the post-reset clear overwrites before any read
lane 1 ``rate_write`` on the inverted issue flag          rewrites the rate with the held operation's unchanged value; the
                                                          commit lands one cycle late, two cycles before any use
========================================================= =================================================================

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

Project checks
--------------

Beside the sign-off command the project checks, each with a case under tests/cases that it must reject: the scan
shift through all 16 chains on the final netlist (``make check-scan``), unknown control outputs after reset in four
states on the RTL and netlists (``make check-reset-x``), clock insertion and skew at every corner and mode
(``make check-clocks``), equivalence of the final netlist with the RTL (``make equiv-layout``), the floorplan and
scan targets (``make check-floorplan``), the final layout's macros, supplies, wires and slack (``make check-flow``),
the hand-off views (``make check-views``), and for the ECO revision the macro placements and scan order against
the base (``make REVISION=eco check-eco-frozen``, rejecting two flops of a chain that trade places).
