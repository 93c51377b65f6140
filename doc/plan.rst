Media flow timing analyzer specification
========================================

The media flow timing analyzer (``mfta``) measures how each media flow of an IP broadcast test instrument drifts
against the PTP-disciplined time base. The packet parser hands us one record per media packet. We convert its arrival
time into the flow's media clock ticks, run a second-order tracking loop per flow, count wander, drift and
timestamp-to-arrival latency into per-flow histograms, and send threshold events to the capture controller. The host
reads the histograms and sets rates, gains and thresholds over a slow asynchronous register port.

The block is one flat level, top module ``mfta``, in IHP SG13G2 at 130 MHz. The ports and registers are given in the
Media flow timing analyzer interface; this document gives the function and the implementation behind them.

Units
-----

===================  ================  ===========  ======================================================
Unit                 Module            Count        Job
===================  ================  ===========  ======================================================
intake               mfta_intake       1            input register at the west edge, lane steering,
                                                    queues, ``rec_ready``, drop and record counters
lane issue           mfta_issue        per lane     frame timing, flow configuration, last arrival and
                                                    gap, long-gap steps, host operation and clear
                                                    sequencing
rate converter       mfta_rate_conv    per lane     class rates, arrival times rate (pipelined multiply),
                                                    measured offset
tracking loop        mfta_loop         per lane     32 flow states in flops, L0 read-ahead, L1 and L2,
                                                    bypass, gains
bin stage            mfta_bin          per lane     shifts, log-scale bins, thresholds, alarm bits
histogram engine     mfta_hist_engine  3 per lane   read-modify-write of one 512x64 SRAM, forwarding,
                                                    clears
event generator      mfta_event_gen    1            one queue of 8 a lane, round-robin onto the event port
register port        mfta_reg_port     1            ``reg_clk`` side of the crossing, host handshake
register core        mfta_reg_core     1            ``clk`` side of the crossing, global registers, host
                                                    operations into the lanes
===================  ================  ===========  ======================================================

Kit cells stand behind wrappers: ``sram_512x64`` (RM_IHPSG13_1P_512x64_c2_bm_bist with its BIST pins tied off and
``A_DLY`` tied high), ``clock_gate`` (sg13g2_slgcp_1), ``sync_2ff`` and ``reset_sync``. The sizing parameter ``LANES``
(2 to 5) sits at the top, and each lane adds 32 flows and three SRAMs.

Record and lanes
----------------

A record is ``{flow[7:0], arrival_ns[63:0], rtp_ts[31:0], flags[7:0]}``. ``flow[7:5]`` is the lane and ``flow[4:0]`` the
flow within it. The parser ties each 10GbE port to one lane. The block has three lanes
(``LANES = 3``): four did not fit the 7 mm2 outline at 62% (run r004), and three carry the eight-port minimum-frame
worst case of 119 M records/s with three ports on a lane at most (44.6 M/s against 65 M/s).

The intake registers every record at the port. One cycle later it is written into its lane's queue of four entries, or
dropped and counted when its lane is not below ``LANES``. ``rec_ready`` is a flop. It is high after an edge at which
the core is out of reset and clear and every lane queue holds at most two records after this edge, counting the input
register's record in its own lane and the entry that an issue at this edge frees.

Each lane runs in frames of two cycles, counted from the end of its own reset. The lanes' reset synchronizers release
on the same edge or one apart, so frames of different lanes may be out of step by a cycle, which nothing outside the
lane can see. At each frame start the lane issues at most one operation, in this order of priority:

1. a host operation for the lane, or the next word of a clear in progress;
2. the step, or the record, at the head of the queue;
3. nothing.

Past issue the lane pipeline never stalls, so every effect of an operation comes a fixed number of cycles after its
issue. Back pressure exists only at ``rec_ready``.

Issue of a record
~~~~~~~~~~~~~~~~~

At issue the lane reads the flow's configuration (enable and class), its ``first`` bit and its last arrival, kept in
512 ns units as a 55-bit count ``last``. With ``now = arrival_ns[63:9]`` the difference ``diff = now - last`` is taken
as a signed number, exactly, over the whole range of ``arrival_ns``. A packet counts as reordered only in the late
window of 1 to 2^17 units (up to 67 ms) before ``last``. The first row that applies decides:

==============================================  ===============================================================
Case                                            Operation issued
==============================================  ===============================================================
flow disabled                                   a record that changes nothing
``first`` set                                   with ``ts_first`` set, a first record, ``first`` cleared and
                                                ``last = now``; otherwise a record that changes nothing
``diff`` of 2^17 or more (a silence)            as with ``first`` set
``diff`` below -2^17 (over 2^17 units late)     as with ``first`` set
``diff`` from -2^17 to -1 (a reordered packet)  a record with gap 0; ``last`` unchanged
``diff`` from 4096 to 2^17 - 1                  a step with gap 4095 and ``last = last + 4095``; the record stays
                                                at the head of the queue
``diff`` from 0 to 4095                         a record with gap ``diff``; ``last = now``
==============================================  ===============================================================

The ``first`` bit lives in the issue stage, where operations of a lane pass one at a time in frame order, so a record
issued in the frame right after an initialisation sees it. Reset and every initialisation set it.

A host operation may take a frame between two steps of one record. The steps keep the 12-bit gap of the loop exact for flows whose packets are up to 2^17 x 512 ns (67 ms) apart, such as
one ancillary packet a video frame. A step advances the phase by drift times 4095 and changes nothing else. Every
silence of 2^17 units or more, of any length that ``arrival_ns`` can span, restarts the flow.

Records with ``ts_first`` clear are coast records. All packets of a video frame carry one RTP timestamp while their
arrival times advance, so only the first packet of each timestamp measures the offset. A coast record advances the
phase by drift times gap and has no wander or drift sample.

Lane pipeline
-------------

Cycle 0 is the first cycle in which the operation stands in the issue register. Frames are cycles 0 and 1, 2 and 3, and
so on. The table is the latency of every stage and is held exactly; later restructuring must keep it.

=====  ============  ========================================================================
Cycle  Stage         Work
=====  ============  ========================================================================
0      issue         operation register; flow one-hot; class rate selected
1-3    multiply      arrival times rate, partial products, compression and final add
4      offset        measured offset = ticks - RTP timestamp
5      L0            read-ahead of the flow's phase and drift through the 32:1 mux
6      L1            bypass select, drift times gap, predicted phase, error
7      L2            gain shifts, phase and drift updates; write to the flow entry and the
                     bypass register at the end of the cycle
8      bin           shifts and log-scale bins of the three samples
9      alarm         threshold compares, changed mask, event formed
10     queue         event into the lane's event queue; alarm bits committed at the end of the
                     cycle. SRAM read (first cycle of the frame)
11     capture       SRAM data into the capture flops next to the DOUT pins
12     increment     forwarding select, saturating increment; write register loaded
13     write         SRAM write (second cycle of the frame)
=====  ============  ========================================================================

A record accepted at the port at edge ``t`` is in the lane queue from cycle ``t + 1``, and is issued at the next frame
start from cycle ``t + 2`` on when it is at the head of the queue and no host operation waits. Its event is in the
event generator's output register two cycles after the queue stage at the earliest. A host read's data leaves the lane
in cycle 13.

Host operations
~~~~~~~~~~~~~~~

Host operations travel down the lane pipeline in a frame that carries no record, with their address and data in the
record's fields. Each stage acts on the registers it owns as the operation passes:

- issue: ``FLOW_CONFIG`` (enable, class), the ``first`` bits and the clear sequence;
- rate converter: ``RATE_LO`` holding register and the class rates;
- tracking loop: ``GAIN``, and the flow state (initialisation at L2, reads at L1 after the bypass);
- bin stage: ``SHIFT``, ``THRESH`` and the alarm bits;
- engines: histogram reads and clear words.

A read picks up its data at the stage that owns the register and carries it to cycle 13, where the lane hands it to the
register core. A write of ``FLOW_CONFIG`` with ``enable`` set updates the configuration and sets ``first`` at issue,
and clears the flow's phase and drift at L2, through the bypass like a record. A ``CLEAR`` write is expanded at
issue into one clear word a frame (512 for ``all``, else 16), all of them ahead of records. The register core completes
the access when the operation, or the last clear word, leaves cycle 13.

Number formats
--------------

=============  ========================  =======================================================================
Quantity       Format                    Notes
=============  ========================  =======================================================================
arrival        64 bits unsigned, ns      from the PTP epoch (about 1.8e18 ns today)
rate           Q0.64 unsigned            ticks per ns, per class
ticks          32.16 unsigned            media clock ticks modulo 2^32
measured       32.16 signed              ticks minus ``rtp_ts``, modulo 2^32 ticks
phase          32.32 signed              predicted offset
drift          16 bits signed            2^-32 ticks per 512 ns; 1 ppm at 90 kHz is 198
gap            12 bits unsigned          512 ns units
kp, kd         5 bits                    right shifts of the error
=============  ========================  =======================================================================

Rate conversion
~~~~~~~~~~~~~~~

``ticks`` is bits 95:48 of the product ``arrival x rate``, with the partial products of the columns below 44 left out:

``ticks = ((arrival * rate - low) mod 2^96) >> 48``, where ``low`` is the sum of ``a[i] * r[j] * 2^(i+j)`` over all
``i + j < 44``.

Columns above 95 are not built either, because they do not reach the kept bits. Leaving out the low columns costs less
than 45 x 2^44 / 2^64 = 4.3e-5 tick, and the Q0.64 rate is within 2^-65 ticks per ns of the true rate, which is 0.05
tick at 1.8e18 ns. The offset is therefore within 0.1 tick at arrival times of the present epoch (up to about
3.7e18 ns). A Q0.40 rate would put it seconds off.

``measured = ticks - {rtp_ts, 16'b0}`` modulo 2^48, read as signed.

Tracking loop
-------------

Each lane holds 32 flow states in flops: phase (64 bits) and drift (16). An operation's L1 takes the
state from the bypass register when the operation one frame earlier wrote the same flow, and otherwise from its L0
read-ahead. L0 always misses the write of the frame just before it, because that write lands at the end of the cycle in
which L0 reads. Writes two or more frames old are in the flops.

With ``m = {measured, 16'b0}`` (32.32) and the state ``(phase, drift)``:

- ``predicted = phase + drift * gap`` (the product sign-extended to 64 bits, added without a shift)
- ``error = m - predicted`` (64 bits, wrapping)

=================  ==============================  ===================================  ===========
Operation          New phase                       New drift                            Samples
=================  ==============================  ===================================  ===========
record             ``predicted + (error >>> kp)``  ``sat16(drift + (error >>> kd))``    all three
coast record       ``predicted``                   ``drift``                            latency
first record       ``m``                           0                                    latency
step               ``predicted`` (gap 4095)        ``drift``                            none
disabled           unchanged                       unchanged                            none
initialisation     0                               0                                    none
=================  ==============================  ===================================  ===========

``>>>`` is an arithmetic shift and truncates toward minus infinity. ``sat16`` saturates the exact sum to -32768 and
32767. The wander sample is ``error``, the drift sample is the new
drift and the latency sample is ``measured``.

Truncation pulls the mean drift down by about (2^(kd-kp-1) - 0.5) / gap units, so useful gains keep ``kd`` within about
six to eight of ``kp``. The rounding of the ECO revision removes this pull.

The recursion closes over L1 and L2, two cycles of 7.692 ns. The gap and the measured offset depend on no loop result,
so they are computed upstream. L2 keeps at least 0.8 ns of setup slack at the slow corner in this revision, for the
rounding that the ECO revision adds to the drift update.

Histograms
----------

A sample ``v`` is shifted right arithmetically by its class's shift for the kind (0 to 63). From the shifted ``s`` (sign
``g``), the magnitude ``u`` is ``s`` for ``g = 0`` and ``~s`` for ``g = 1``, and the level ``k`` is 0 for ``u = 0``
and ``min(15, floor(log2 u) + 1)`` otherwise. The bin is ``{g, k[3:0]}``, so bin 0 holds 0, bin 1 holds 1, bin 2 holds 2
and 3, bin 15 holds 2^14 and above, and bins 16 to 31 mirror them for -1, -2 and -3, and so on. Wander samples are 64
bits, drift samples 16 and latency samples 48.

Each engine owns one 512x64 single-port SRAM. A word holds two adjacent 32-bit bins, so the address is
``{flow[4:0], bin[4:1]}`` and ``bin[0]`` selects the half (0 the low half). Counts saturate at 2^32 - 1.

The SRAM's clock-to-output is 6.48 ns at the slow corner (6.8 ns derated), so DOUT goes straight into flops placed next
to the pins and nothing else is in that cycle. Per operation the engine reads in cycle 10 (the first cycle of a frame),
captures in cycle 11, increments in cycle 12 and writes in cycle 13 (the second cycle of the next frame). Reads and
writes fall on opposite cycles of the frame and never collide.

The next frame's operation reads its word before the earlier write lands. The write register therefore holds the whole
64-bit word (the incremented half and the other half as read), the SRAM writes the whole word, and in cycle 12 an
operation whose word address matches the operation of the frame before takes that write register in place of the
captured data. Forwarding one count on a word match would put bin 12's count into bin 13. A write two frames old is in
the SRAM when the read happens, so one level of forwarding is enough. Host reads and clear words follow the same
schedule and see the same forwarding.

An engine's operation counts only when its sample exists and ``freeze`` is clear. Clear words write zero words.
After the core reset each engine clears all 512 words, one a frame, before the block takes records or register
accesses. ``rec_ready`` rises 1,042 ``clk`` cycles after ``rst_n`` rises, or one later where a lane's synchronizer
releases an edge later. A read just after the reset can therefore never see a count from before it.

Alarms and events
-----------------

Alarm bits (wander, drift, latency) for each flow sit in the bin stage. In cycle 9 each kind with a sample is compared
with the class's set and clear levels (Media flow timing analyzer interface, Alarms), and where any alarm would change
one 64-bit event is formed. In cycle 10 the event enters the lane's queue if it has room, and only then are the alarm
bits written. A full queue drops the event and counts it, the alarm bits keep their old values, so the flow's next
record finds the change again, and the lane's next queued event carries ``lost``. A record two cycles later reaches
cycle 9 after the write, so it compares against the committed bits.

First records and coast records change no wander or drift alarm, since they have no such sample, but their latency
sample counts. A step common to every flow makes one event a record. At the eight-port worst case the three lanes
carry three, three and two ports, so a busy lane makes up to 44.6 M/s of events, above a third of the 130 M/s output
(43.3 M/s). The round-robin gives the third lane's unused slots to the other two, (130 - 29.7) / 2 = 50.1 M/s each,
which carries them.

The event generator serves the lanes round-robin, one event a cycle, from an output register that holds ``evt_valid``
and ``evt_data``.

Register port and crossing
--------------------------

The crossing between ``reg_clk`` and ``clk`` is a four-phase handshake. On the ``reg_clk`` side the port takes a host
request (when its done input is low), holds address, write flag and data in registers without reset, and raises a
request level. The core synchronizes it, samples the held fields (stable by then), serves the access and raises a done
level with the read data in a holder without reset. The port synchronizes done, loads ``reg_rdata``, raises ``reg_ack``
and drops its request. The core then drops done, and the port waits for done to fall before it takes the next request.
Both synchronized levels and the held fields are bounded by ``set_max_delay`` within one ``clk`` period.

The core remembers a fall of the synchronized request while it serves an access. It then completes the access
without raising done, and treats a later high request as a new access. This is what keeps an old done from
acknowledging a new request after ``reg_rst_n``.

Clocks, resets and modes
------------------------

============  =============  ======================  =================================================
Clock         Period         Uncertainty setup/hold  Notes
============  =============  ======================  =================================================
``clk``       7.692 ns       0.23 / 0.05 ns          insertion at most 3.0 ns, skew at most 0.6 ns
``reg_clk``   20 ns          0.6 / 0.05 ns           400 kHz to 50 MHz, asynchronous to ``clk``
both, shift   40 ns          as above                mode ``shift``
============  =============  ======================  =================================================

Modes are ``func`` and ``shift``. Capture runs at speed under ``func`` timing. Clock gates are one per lane and one per
histogram engine, with ``scan_en`` on their test enable. Their enables come from flops one stage ahead, because the gate
sits high in the tree and its enable has less than a cycle. The flow-state banks take clock gates inferred by synthesis.

``rst_n`` resets the ``clk`` domain through one reset synchronizer for the shared logic and one in each lane.
``reg_rst_n`` resets the ``reg_clk`` domain through its own. Both assert asynchronously, and each synchronizer's
second flop drives its domain's clear pins directly. There is no scan bypass multiplexer on the reset: a clear that
comes from a gate keeps synthesis from putting the enabled register banks behind clock gates, which cost 37,000 cells
and 0.27 mm2 in the first synthesis (Media flow timing analyzer run records, r005). In scan mode the tester controls
the resets through ``rst_n`` and ``reg_rst_n``, which assert at once and release two cycles later.

Minimum lengths:

- ``rst_n``: 4 ``clk`` cycles. The assertion reaches every flop at once, but each reset synchronizer must hold low for
  two edges after ``rst_n`` returns for its output to release cleanly, and the done level must stay low long enough for
  the port's two-stage synchronizer to see it fall (one ``reg_clk`` period is at least 2.6 ``clk`` cycles). Four
  cycles cover the synchronizer and the done flop is then held low by the clear that follows for over 1,000 cycles.
- ``reg_rst_n``: 2 ``reg_clk`` cycles. The port's request stays low for the reset and two more ``reg_clk`` cycles of
  synchronizer release, at least 80 ns or 10 ``clk`` cycles, while the core needs three ``clk`` cycles to see it fall
  (two synchronizer stages and its own sample).

The clear after ``rst_n`` also sets the lowest ``reg_clk`` frequency. A read whose done had reached the port's first
synchronizer stage when ``rst_n`` asserted completes with its data from before the reset two ``reg_clk`` cycles later,
or three with a late synchronizer (7.5 us at 400 kHz). That must happen before the core serves the read again after
the clear, at least 8.0 us after ``rst_n`` asserts. Otherwise the port can load the holder after or while the core
rewrites it.

Scan
----

Every flop is a scan flop (sg13g2_sdfrbpq, or sdfrbp where both outputs serve) except the two flops of each reset
synchronizer, which stay out of the chains so that shifting never pulses a reset. Sixteen chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, are stitched by location after global placement. Chains 14 and 15 hold the ``reg_clk`` flops. No
chain ends on a synchronizer's first stage. The SRAM capture flops take DOUT without a bypass mux, because that cycle
has no room for one, so the SRAM shadow is not covered by scan. ``scan_mode`` holds every SRAM disabled, so that shift
and capture leave the arrays and their outputs alone. DOUT changes only on a read, and the clear after ``rst_n`` writes
without reading, so from power-up the 576 capture flops load an undefined word until each SRAM has been read once. The
patterns must mask those flops unless the test set-up reads each SRAM before ``scan_mode`` rises.

Floorplan
---------

Data flows west to east and the lanes are horizontal bands. Records enter on the west edge, events
leave on the east, the register port and the clocks sit on the north edge (``clk`` at the middle,
``reg_*`` west of it) and the scan ports on the south.

Each lane's three SRAMs form a row (3 x 784.48 um with two 80 um channels, 2513 um) that faces the
lane's logic with its pin edge. From the south:

- row 0 on the core's south edge, MX (pins up), below lane 0;
- the middle band, 942 um, with lane 0 in its lower half and lane 1 in its upper half;
- row 1, R0 (pins down), above lane 1, and row 2, MX (pins up), back to back with it;
- lane 2's band, 471 um, along the north edge.

The single row goes to the south edge because the north edge carries the clock and register port
pins, whose flops sit within about 100 um of them, while the south edge carries only the scan pins.
Those stand in the corridors and in the channels of row 0, each chain's pair in the gap nearest to
its stretch of the core. The west corridor (320 um) holds the intake and reaches lane 2 past rows 1
and 2, and the east corridor (267 um) holds the event generator.

The outline comes from the three-lane synthesis (Media flow timing analyzer run records, r005) and
the growth measured on the first layout (r008):

- cells at synthesis: 1.957 mm2 without the SRAMs;
- after the scan swap: 2.300 mm2 (14.5 um2 more on each of the 23,602 flops outside the reset
  synchronizers);
- final layout: the tree, repair and hold cells added 13.6% in r008, so we take 14%, 2.622 mm2;
- SRAMs: 9 x 784.48 x 191.34 um = 1.351 mm2;
- core at 62%: (2.622 + 1.351) / 0.62 = 6.408 mm2, rounded up to 6459 sites by 547 rows,
  3100.32 x 2067.66 um (6.410 mm2);
- die: 10.08 um wider and 11.34 um taller on each side, 3120.48 x 2090.34 um (6.523 mm2);
- bands: the core height less the three rows, their 20 um pin-edge halos and the two 10 um halos
  between rows 1 and 2 (654 um), shared out equally, 471 um a lane.

The outline has been held since. The sources since release 1.3, whose issue stages keep 55-bit last arrivals, fill it
to 66.2% with 2.895 mm2 of cells in the base's final layout (sign-off run r045), and our own floorplan check holds the
final layout to 66% within 3 points.
Halos are 20 um on pin edges and 10 um elsewhere, with soft blockages in the channels of row 0 and
of the pair of rows 1 and 2. Macros sit on the manufacturing grid in R0 or MX only.

Each lane has a cluster of spare gates beside its loop for later metal-only changes: 8 inverters, 6 buffers,
8 NAND2, 8 NOR2, 4 AND2, 4 OR2, 4 XOR2, 4 MUX2, 2 AOI21 and 2 OAI21, with their inputs tied low by 16 tie cells in
groups of up to six, and dont_touch so that no repair resizes or removes them. The clusters start at the centre of
each loop's cells and are legalized into the free sites around it after the repairs at global routing, while every
other cell is held. Placed with the rest after global placement, they changed the repairs' results and took the
flow's final setup slack from +0.248 to +0.060 ns (run r016). Added at global routing, the final report reads
+0.257 ns setup and +0.025 ns hold, against +0.248 and +0.020 ns without them, and each cluster covers about
60 x 70 um.

The grid has Metal1 rails, Metal5 horizontal straps that also cross the SRAM supply
pins on Metal4, TopMetal1 vertical straps and block supply pins on TopMetal1. TopMetal2 carries nothing of ours. Static
IR drop stays within 2.5% on each rail. Signals route on Metal1 to Metal5.

Metal fill
----------

The block fills its own metal layers, Metal1 to Metal5 and TopMetal1, in a stage after routing (flow/fill.py,
``make fill``). The GDS stage writes the routed layout without fill, and the fill stage adds the fill to the top cell
as filler shapes (datatype 22) and writes the final GDS. Fill is the free area of each layer, cut into tiles by a grid
of gaps anchored at the die's corner, and each piece is taken as rectangles no narrower than the kit's smallest
filler. The stage reads the filler rules from the kit's rule decks in place and stops if a setting breaks one.

========== ================== ======= ======= ==============================================
Layer      Spacing to metal   Tile    Gap     Kit's filler rules (width, space, to metal)
========== ================== ======= ======= ==============================================
Metal1,4,5 0.6 um             4.8 um  0.6 um  1.0 to 5.0 um, at least 0.42 um, at least 0.42 um
Metal2,3   0.42 um            4.8 um  0.42 um 1.0 to 5.0 um, at least 0.42 um, at least 0.42 um
TopMetal1  4.0 um             8.0 um  3.0 um  5.0 to 10.0 um, at least 3.0 um, at least 3.0 um
========== ================== ======= ======= ==============================================

Fill is kept out of these places:

- the SRAMs and 2 um around them, on every layer, because their metal and its density are the kit's own layout;
- 5 um around the block's pins and a 2 um band along the die's edge, where the chip's wires reach the pins;
- TopMetal2, which is the chip's.

On Metal1, Metal4 and Metal5 the spacing to the block's own metal is above the kit's 0.42 um and more than twice the
space between neighbouring tracks (0.22 to 0.28 um), to limit the coupling that fill adds to a signal wire. Metal2
and Metal3, the most routed layers, need the kit's minimum spacing and gap to reach its global density of 35%
(38.2% and 37.5% in the base, fill report of run r044). With 0.6 um they stayed at 33.6% on the layouts of release
1.3 (run r042). No net has a keep-out of its own.

Fill on each layer follows from that layer's drawn shapes alone, on a grid that does not move. A later metal-only
change is made on the routed database, before fill, and the stage runs again: on the layers that the change
touches, the fill clears the spacing around every new wire, and the fill of the other layers stays the same piece
for piece. The ECO revision is filled the same way after its change.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off extracts the routed database, which holds no fill. The fill adds 13.7% to the nominal capacitance of all
nets, and raises a third of them (47,698 of 145,067) by more than the slow corner's factor of 1.12 (run r044), so
that factor does not cover it. The repairs up to global routing also work on estimates, which read the worst paths
about 0.1 ns better than the extraction of the routed layout (run r040). The base flow therefore repairs the layout
once more after detailed routing, on an extraction that holds the fill.

Detailed routing writes ``detailed_route.odb`` and its DEF. The project's GDS and fill scripts lay the fill on that
DEF, as they will on the final layout (make rule ``repair_fill``). The route repair stage (flow/route_repair.tcl) then
extracts the layout twice with the kit's via resistance, as it stands and with every fill rectangle as a wire of one
grounded net. The slow corner reads the extraction with fill times 1.12 and the fast corner the one without fill times
0.88, so that setup is repaired on the larger load and hold on the smaller. The stage repairs slew and load with the
flow's margins, setup to ``routed_setup_margin`` and hold to the flow's hold margin, keeping the drift update's
reserve for the ECO as the earlier repairs do. It then routes the changed nets again and writes ``route.odb``, which
the final stage, the ECO and every later step read. The procedures that it shares with the ECO's fix stage, the final
extraction and ``make fill-timing`` are in flow/routed_timing.tcl.

``routed_setup_margin`` is 0.1 ns. The repair's new and resized cells are routed again after it, and the final fill
is laid on those new routes, neither of which the repair sees. In run r044 the base's worst setup slack with fill was
+0.100 ns after the repair and +0.100 ns on the final layout, and the ECO revision's +0.102 and +0.100 ns, so the
two used at most 2 ps of the margin. The repair took the base from -0.216 to +0.100 ns with fill at the slow corner.
It resized 52 cells and added 13 buffers for slew and load, resized 63 cells for setup and added 1,945 hold
buffers.

``make fill-timing`` checks the final database in the same way. It extracts it again with every fill rectangle as a
wire of one grounded net, which bounds the load of floating fill from above, and times both extractions with the
capacitance scaled as sign-off scales it. It fails on any negative slack, and on any load or slew over its Liberty
limit, with fill. In mode ``shift`` it sets apart ``scan_en``'s paths to the 96 scan enable pins of ``reg_clk`` and
shows them on a row that it does not judge. These paths are crossings held to one ``clk`` period, which the port's
budget of 12 ns alone exceeds, and they stand open in the sign-off's list of pending items. The figures below are
the flow's own timer, in ns, from run r044.

======================================================== ================= ================= =================
Worst slack                                              Base, unfilled    Base, with fill   ECO, with fill
======================================================== ================= ================= =================
setup, func, slow                                        +0.198            +0.100            +0.100
setup, shift, slow, ``scan_en`` to ``reg_clk`` set apart +6.462            +6.451            +6.450
hold, func and shift, fast                               +0.062            +0.068            +0.066
SRAM read, setup at slow                                 +0.341            +0.371            +0.370
loop L1 side, worst lane, slow                           +0.211            +0.100            +0.100
loop L2 side, worst lane, slow                           +0.847            +0.728            +0.156
drift update, worst lane, slow                           +1.227            +1.112            +0.156
======================================================== ================= ================= =================

The check passes in both revisions. With fill every load and slew is within its Liberty limit, and the load nearest
its limit is 12.2 fF on an SRAM output against 64 fF.

RTL freeze
----------

The RTL was frozen at commit ``ee0711d``. Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since, each into both revisions: the off-kind alarm clear (Media flow timing analyzer interface,
Kind off) and the 55-bit last arrival of the issue stage (Issue of a record above). The outline follows from the
final layout's cell area at the freeze, as derived under Floorplan, and is held: a die of 3120.48 x 2090.34 um,
6,522,864 um2.

ECO revision
------------

The ECO revision rounds the drift update half up, as Drift rounding in the interface specification states, and adds
``truncate`` as bit 1 of ``CONTROL`` to restore the base revision's truncation. The base revision stays as it is, and
both revisions ship. The change is a patch to the RTL (eco/rtl.patch) and to the testbench (eco/bench.patch), which
make applies to a copy of the sources under build/mfta_eco/src.

In the loop, the rounding bit is bit ``kd - 1`` of the registered error, selected by ``kd`` while ``truncate`` is
clear, and enters the 18-bit drift sum as a carry. A step that rounds from just outside the 17-bit range into it
still saturates the sum, so the saturation logic stands. ``truncate`` is one flop in the register core, beside
``freeze``, and reaches the three lanes' L2 stage without a pipeline register because it changes only at a
``CONTROL`` write.

The layout change is a script on the base's repaired routed database, ``route.odb`` (``make REVISION=eco``):

1. The patched RTL is synthesized again with the base revision's settings. Register names match the base's.
2. flow/eco_patch.py finds the patch by matching nets of the base netlist and the new one. Both are simulated on
   the same 4,096 weighted random values of every register and port. A net of the new netlist is changed if it lies
   in the fan-out of the new flop, and an unchanged net is read from the base wherever a base net with the same
   registers and ports in its fan-in carries the same values. A changed net that a base net matches with the new
   flop held at 0 or 1 is a cut. The patch drives the earliest cuts with the new logic, and the base logic after
   them stays. The patched base must give every register input and port of the new netlist on the same values, or
   the cuts that feed a wrong one are dropped for later ones. The layout's patch is found against the routed base's
   netlist and the patched netlist's against the base's synthesized one.
3. flow/eco.tcl removes the fill, holds every base cell where it stands and at its size, and adds the new flop on the
   clock leaf, reset and scan enable of ``freeze`` and after it in its scan chain. It disconnects each cut net from
   its old driver, adds the patch cells and removes the logic left without loads, antenna diodes included. Each new
   cell is placed at the mean of its connections, and the stage legalizes, repairs the new nets, routes the changed
   nets again and puts the fill back.
4. flow/eco_fix.tcl extracts the routed wires and repairs the misses that they show, then routes the nets that the
   repair changed. The repair of step 3 works on placement estimates, and one new net that legalization had
   stretched to 307 fF made the first sign-off run miss by 7 ps (run r014). The wires are extracted as in the route
   repair (Timing with fill), with the fill that the GDS and fill scripts lay on the ECO's routed DEF. The slow
   corner reads the extraction with fill times 1.12 and the fast corner the one without fill times 0.88. The repair
   works on the new cells and buffers first, setup to ``routed_setup_margin``. The combinational base cells of the
   paths that then stay under that margin are freed to be resized and legalized, within the bound on changed base
   cells below. On the layout with the spare gates, new loads on a register output and rerouted base nets had slowed
   a register read path of base cells alone past its slack (run r017). In run r044 the stage freed 81 base cells and
   ended at +0.102 ns of setup slack with fill.
5. flow/eco_netlist.tcl makes the same change on the base's synthesized netlist. The sign-off's equivalence
   compares the ECO layout with this netlist, whose unchanged logic has the structure of the base layout's. Against
   the resynthesized netlist, one bit of a rate converter's multiplier stayed undecided.

For the rounding the patch cuts each lane's drift sum at two nets, its lowest sum bit and the carry out of it, so
the base's shifter, adder, saturation and the write fan-out into the 32 entries stay. A third cut takes bit 1 of
the read data holder. Until run r019 the patch replaced the changed registers' whole fan-in cones instead, which
removed 2,851 base cells and routed 11,111 nets again for a one-bit rounding term.

The macros, the clock tree and the base's scan order stay as they were. The requirement of at most 2% of the base's
cells changed (2,889 of the 144,455 placed cells of the base, fill and SRAMs aside, run r044) stands as a goal of the
ECO's sign-off configuration, which counts moved, resized and removed base cells. Our own check holds the macro
placements and the scan order to the base.

Alarm clear of a kind that is off
---------------------------------

A kind whose class has a set level of 0 is off, and a sample of that kind clears a set alarm whatever the clear level
(Media flow timing analyzer interface, Kind off). In each lane and kind the clear of the bin stage is
``samples & old & (below clear level | set level 0)``. Release 1.2 made this change by script on the routed layouts
of release 1.1, since the spare gates beside the loops could not reach the bin stages in time (runs r035 and r036).
Those scripts run at commit ``b449315``. Since release 1.3 the rule is in the sources, and every layout is built
with it.
