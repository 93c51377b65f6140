Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it. A second
reading of the plan later added cases S1 to S4, and the ECO's change was worked through the same way before its
layout (cases E1 to E4), as was the change of release 1.2 (cases A1 to A8). Each row gives the failing case, its severity, the fix and the bench run
or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane rule could pick five lanes (about 114,000 cells), whose fifteen SRAMs and cells need a core of 6.95 to
       7.3 mm2 at 62%, over 7 mm2, and the floorplan has rows for twelve SRAMs only.
     - high
     - ``LANES`` is the value nearest 105,000 cells among those whose outline at 62% fits 7 mm2. Area binds first.
     - first synthesis count and area with ``LANES = 4`` and the chosen value, in the runs table
   * - R2
     - About 12,000 flops of state and queues need 2.0 to 2.4 mm2 of cells, not 1.9, and the drawn bands came to 2,085
       um against a 1,995 um core.
     - medium
     - Outline from 2.2 mm2 at synthesis, core about 3190 x 2130 um, bands derived from the core height, inferred
       clock gates in place of load muxes.
     - floorplan script deriving the bands; our utilization count on the placed layout
   * - R3
     - A Q0.40 rate put every latency sample seconds off at today's epoch (8.9 s at 90 kHz), so every latency sample
       fell in the outermost bin.
     - high
     - Q0.64 rate in two words committed on the upper one; product bits 95:48 with four guard columns.
     - ``features`` (90, 48 and 96 kHz at 1.8e18 ns against exact integers)
   * - R4
     - A 32.16 phase dropped the drift term: 1 ppm over a 4.4 us gap adds 1,782 units of 2^-32, which vanish after a
       16-bit shift, so the loop could not learn drift below about 37 ppm.
     - high
     - Phase 32.32, product added without a shift.
     - ``features`` (1 ppm and 50 ppm flows)
   * - R5
     - Records of one flow at t, t+2 and t+4: the third read the first's state from the flops and lost the second's
       update. A host initialisation one frame before a record had the same hazard.
     - high
     - L1 takes the bypass register whenever the operation one frame earlier wrote the same flow.
     - ``sameflow``
   * - R6
     - Forwarding on a word match forwarded one count: bin 12 then bin 13 of one flow in consecutive frames wrote bin
       13 as bin 12's count plus one.
     - high
     - The write register holds and writes the whole word, and a word match forwards the whole word.
     - ``sameflow`` (adjacent bins, neighbour read)
   * - R7
     - A step on every flow made two events a record, 238 M/s against 130 M/s, and dropped alarm-set events left alarms
       set with no event sent.
     - medium
     - One event a record with the changed mask and all states; changes commit only when the event is queued; drops
       counted and flagged.
     - ``events``
   * - R8
     - A histogram read pending at reset release was served while the clear had written 13 of 512 words, returning a
       count from before the reset.
     - high
     - No acknowledge until every engine's clear is done, as for ``rec_ready``.
     - ``core_reset`` (access in the first cycle after the reset)
   * - R9
     - A core reset while done crossed gave an acknowledged zero.
     - medium
     - The core-side read data holder is not reset; both outcomes of such a read are specified.
     - ``core_reset``, ``reset_min`` (reset in each cycle of a read)
   * - R10
     - A re-enabled flow with old state counted a false error in the outermost wander bin and sent an alarm pair.
     - medium
     - A per-flow ``first`` bit set by reset and enable; that record loads the phase and has no wander or drift sample.
     - ``features`` (re-enable with old state)
   * - R11
     - The planned rounding term read ``error[kd-1]`` at kd = 0, which is X in simulation and any bit in synthesis.
     - medium
     - The ECO revision gates the rounding term by ``kd != 0``.
     - ``features`` in the ECO revision's bench (cases at kd = 0)
   * - R12
     - The plan's count of the loop write cycle was off by one.
     - low
     - The specification counts latency once, in its stage table.
     - every bench run's trace signature
   * - S1
     - A video flow carries one RTP timestamp for a whole frame, so the measured offset ramps by 1,500 ticks a frame
       and drives the drift to its 16-bit limits even at kd = 31.
     - high
     - ``ts_first`` flag bit from the parser; other records are coast records, which advance the phase and take no
       wander or drift sample.
     - ``features`` (video flow)
   * - S2
     - The gap saturates at 4095 units (2.1 ms), so a flow with one packet a 60 Hz frame read its drift eight times too
       high.
     - high
     - Long-gap steps of 4095 units before such a record, up to 2^17 units. A silence of 2^17 units or more restarts
       the flow whatever its length, since the last arrival is kept as a 55-bit count of 512 ns units, and only a
       packet 1 to 2^17 units late counts as reordered.
     - ``features``: one packet a frame, and its directed part ``long_silence``, which sends silences from 2^17 - 1
       units to both ends of the arrival range and packets at both edges of the late window, and after every record
       checks phase, ``first`` bit and alarms in every lane against the issue table, and every read against the
       model
   * - S3
     - After ``reg_rst_n`` during a long clear, the old operation's done acknowledged the next request, whose write was
       lost.
     - high
     - The core remembers a fall of the synchronized request during an access and then completes it without raising
       done.
     - ``reg_reset`` (reset during a whole-engine clear, then a write)
   * - S4
     - The plan's rules for a read interrupted by a core reset contradicted each other.
     - medium
     - The interface states both outcomes, depending on whether the port sampled done before the reset.
     - ``core_reset``, ``reset_min``
   * - E1
     - A step of -65537 rounds to -65536, which fits 17 bits, while the saturation is decided on the step before
       rounding.
     - medium
     - None needed: a sum with a step of -65536 is at most -32769, so it saturates to -32768 either way. The rounding
       enters the 18-bit sum as a carry and the saturation logic stands.
     - ``features`` in the ECO revision's bench (steps that round across the 17-bit edge)
   * - E2
     - ``truncate`` and the rounding bit lengthen the drift update, which closes in one cycle in L2.
     - medium
     - The base revision kept 0.8 ns of setup slack there for the ECO.
     - ECO sign-off runs r014 (7 ps short), r015 (+0.162 ns) and r019 (+0.173 ns, base with spare gates)
   * - E3
     - A ``CONTROL`` write while records are in flight reaches the lanes a few cycles after its acknowledge.
     - low
     - The interface lets records within the crossing round or truncate.
     - ``races`` in the ECO revision's bench (writes of ``truncate`` against records in flight)
   * - E4
     - The new flop must join a scan chain without ending one on a synchronizer or reordering the base's chains.
     - medium
     - It follows ``freeze`` in its chain, on the same clock leaf.
     - scan shift on the ECO netlist, ``make REVISION=eco check-eco-frozen``
   * - A1
     - Release 1.2 needs a testbench of its own rule: one bench cannot pass both a 1.1 revision, whose set alarm of a
       kind with set level 0 stays set, and a 1.2 revision, which clears it on the kind's next sample.
     - medium
     - The base bench gives the model the new rule and has the directed run ``alarm_off``. eco/bench.patch adds
       nothing of it, so both revisions run it. The release 1.1 revisions are no longer built.
     - ``alarm_off`` in both revisions, which with the bench of commit ``acc6900`` fails on release 1.1's RTL in
       every step where the rules differ
   * - A2
     - The layout and the netlist that sign-off compares it with are edited from plans of the same net finder, so a
       tap of the wrong net repeated in both would pass the equivalence between them.
     - medium
     - The edited synthesized netlist and the layout's netlist are each proved against the RTL with the change.
     - run r036 (``make REVISION=alarm equiv-patched equiv-layout`` and the same for ``eco_alarm``, targets of
       commit ``b449315``). The present layouts synthesize the change from the RTL, and ``make equiv-layout`` in
       both revisions, sign-off's rtl check and the testbench on the final netlist compare them with it
   * - A3
     - Software cannot tell a 1.2 part from a 1.1 part: ``ID``, ``CONFIG`` and the rest of the register map are the
       same, so a 1.2 driver on a 1.1 part leaves an alarm set until the core reset.
     - medium
     - None in this release, which changes only the alarm rule. The integration notes and the README say that the
       block's registers do not show the release.
     - not covered, listed as open
   * - A4
     - The plan counted 2 gates for the zero test of lane 1 latency, where an OR of four needs 3, and did not count
       the buffers that drive the new clear back from a cluster.
     - low
     - Counts corrected (16, 18 and 15 spares a lane). The clusters hold enough of every kind, so timing decides.
     - run r035 (``make REVISION=alarm alarm-reach``, a target of commit ``b449315``). The present layouts
       synthesize the change with the rest of the logic, so the case does not arise in them
   * - A5
     - The plan gave lane 2's tapped spans as 0.83 to 0.96 mm, where the wander clear net spans 0.785 mm.
     - low
     - Table corrected.
     - run r035, as A4
   * - A6
     - ``mfta_eco_alarm`` starts from +0.007 ns with fill at lane 2's drift update, and the ECO fix stage repairs on
       the extraction without fill.
     - low
     - The new cells stand in the bin stage, away from the loop, and only the nets of the change are routed again.
       The drift update with fill came out at +0.137 ns, above 1.1's +0.007 ns.
     - run r036 (``make REVISION=eco_alarm fill-timing``, a target of commit ``b449315``). On the present layouts
       the ECO's fix stage repairs on the extraction with fill, and ``make REVISION=eco fill-timing`` reads the
       worst drift update at +0.156 ns with fill (run r044)
   * - A7
     - Timing with fill judges slack alone: the worst net's 247 fF with the fill's 12.4% and the 1.12 scale reaches
       about 311 fF, over the 300 fF limit of a register output.
     - low
     - ``make fill-timing`` holds every corner's worst load and slew with fill to the Liberty limits. In run r036 it
       found two intake queue flops at 314 and 310 fF on both 1.1 layouts, which the 1.2 revisions gave the next
       drive strength.
     - ``make fill-timing`` and ``make REVISION=eco fill-timing``, which pass on the present layouts with every load
       and slew within its limit (run r044), and run r036 on those of release 1.2
   * - A8
     - The plan's event rate used four-lane figures. With three lanes a busy lane makes up to 44.6 M/s of events,
       above a third of the 130 M/s output.
     - low
     - Figures redone: the round-robin gives the third lane's unused slots to the busy lanes (50.1 M/s each). The
       change of release 1.2 adds no event a record.
     - not covered by a run of its own (no bench run at three, three and two ports with an event every record)

The clock insertion risk (2.6 to 3.3 ns estimated against 3.0 ns) was noted without a failing case. A trial tree on the
placed trial netlist measures it.
