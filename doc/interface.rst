Media flow timing analyzer interface
====================================

This document gives everything that is seen at the ports and registers of ``mfta``. A testbench written from it and from
the specification (Media flow timing analyzer specification) needs nothing else. Numbers in it are binding.

Ports
-----

Every input is driven by sg13g2_buf_4 and every output is loaded with 20 fF. Budgets count from the mean clock arrival at
the registers.

================  =====  =====  ============  ======  ===========================================
Port              Dir    Width  Clock         Edge    Budget (input / output)
================  =====  =====  ============  ======  ===========================================
``clk``           in     1                    north   130 MHz core clock, pin at the middle of the edge
``rst_n``         in     1      async         north   core reset, active low
``reg_clk``       in     1                    north   register port clock, 400 kHz to 50 MHz, asynchronous to ``clk``
``reg_rst_n``     in     1      async         north   register port reset, active low
``rec_valid``     in     1      ``clk``       west    2.9 ns
``rec_data``      in     112    ``clk``       west    2.9 ns
``rec_ready``     out    1      ``clk``       west    2.9 ns
``evt_valid``     out    1      ``clk``       east    3.8 ns
``evt_data``      out    64     ``clk``       east    3.8 ns
``evt_ready``     in     1      ``clk``       east    3.8 ns
``reg_req``       in     1      ``reg_clk``   north   8 ns
``reg_we``        in     1      ``reg_clk``   north   8 ns
``reg_addr``      in     16     ``reg_clk``   north   8 ns
``reg_wdata``     in     32     ``reg_clk``   north   8 ns
``reg_ack``       out    1      ``reg_clk``   north   9 ns
``reg_rdata``     out    32     ``reg_clk``   north   9 ns
``scan_en``       in     1      static        south   30% of the period
``scan_mode``     in     1      static        south   30% of the period
``scan_in``       in     16     scan          south   30% of the period
``scan_out``      out    16     scan          south   30% of the period
================  =====  =====  ============  ======  ===========================================

``scan_en`` and ``scan_mode`` are held low in functional use. In the RTL ``scan_out`` is driven low and ``scan_in`` is not
read, because the chains are stitched after placement.

Record interface
----------------

A record is transferred at a rising edge of ``clk`` where ``rec_valid`` and ``rec_ready`` are both high. ``rec_ready``
comes straight from a flop and does not depend on ``rec_valid`` in the same cycle. The sender may raise and drop
``rec_valid`` at will, and ``rec_data`` is only looked at on a transfer.

==============  =========  ==================================================================
Field           Bits       Meaning
==============  =========  ==================================================================
flow            111:104    lane in bits 111:109, flow within the lane in bits 108:104
arrival_ns      103:40     arrival time in ns from the PTP epoch, unsigned
rtp_ts          39:8       RTP timestamp in media clock ticks
flags           7:0        bit 0 ``ts_first``: first packet that carries this RTP timestamp;
                           bits 7:1 are not used
==============  =========  ==================================================================

A record whose lane is not below ``LANES`` is accepted, dropped and counted in ``DROP_COUNT``. It never stalls the port.
A record of a disabled flow is accepted and has no effect.

``rec_ready`` is low while the core is in reset, while the histogram memories are cleared after the core reset, and
while any lane queue is too full to take every record that may still arrive before the flop can fall. With records
spread evenly over the lanes the port takes one record a cycle. A single lane takes one record every two cycles
(65 M records/s), or fewer while it serves register operations or long-gap steps (Media flow timing analyzer
specification, Lane pipeline).

Event interface
---------------

An event is transferred at a rising edge of ``clk`` where ``evt_valid`` and ``evt_ready`` are both high. ``evt_valid``
and ``evt_data`` come from flops and stay unchanged until the transfer. The block never waits for ``evt_ready`` on the
measurement path: a lane whose event queue (8 entries) is full drops the event (see Alarms below). A queue that holds
8 events at the start of a cycle is full for that cycle, even when its head moves to the output flops in it. The output
flops hold one more event of any lane, so with ``evt_ready`` low and no other lane's event waiting, a lane drops its
tenth event and later ones.

==============  =========  ==================================================================
Field           Bits       Meaning
==============  =========  ==================================================================
flow            63:56      lane in bits 63:61, flow in bits 60:56
changed         55:53      kinds whose alarm changed: bit 53 wander, 54 drift, 55 latency
alarms          52:50      alarm states after the change: bit 50 wander, 51 drift, 52 latency
lost            49         an earlier event of this lane was dropped
wander_bin      48:44      the record's wander bin (0 where the record had no wander sample)
drift_bin       43:39      the record's drift bin (0 where the record had no drift sample)
latency_bin     38:34      the record's latency bin
time            33:0       bits 33:0 of the record's ``arrival_ns``
==============  =========  ==================================================================

Events of one lane leave in the order of their records. Lanes with a waiting event are served round-robin, one event a
cycle. ``lost`` is set on the first event that a lane queues after it dropped one, and is then cleared.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` (for a write) stable. It raises
   ``reg_req`` only while ``reg_ack`` is low.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from that cycle until ``reg_ack`` falls. For a
   write it reads 0.
3. The host drops ``reg_req``. It must keep the address and data stable until it sees ``reg_ack``.
4. The block drops ``reg_ack``.

Addresses are 16-bit word addresses, data is 32 bits wide. Every access is acknowledged. Reads of an unmapped address or
a lane at or above ``LANES`` return 0, and writes there are ignored. A read of a write-only register returns 0 and a
write to a read-only register is ignored. Bits not listed read 0 and ignore writes.

Accesses are served one at a time. An access to a lane register or a histogram becomes an operation in that lane's
pipeline, which takes the next frame of the lane ahead of any waiting record. Every access in the range of a lane below
``LANES`` (``B`` to ``B + 0xFF``), mapped or not, and every histogram read of engines 0 to 2 of such a lane takes one
frame of that lane (a ``CLEAR`` write takes the frames of its clear words). Histogram writes, engine 3, lanes at or
above ``LANES``, the global registers and every other address are served without a lane.

Once the core is out of reset and clear, latency counts from the ``reg_clk`` edge that takes the request, which is the
first edge with ``reg_req`` high, or up to two edges later right after a previous access. A lane operation issues at
the frame start on the fifth to seventh ``clk`` edge after it (the sixth or seventh when the lane is idle, because its
clock gate opens first). The access completes at the ``clk`` edge that ends cycle 13 of the operation, or of its last
clear word (Media flow timing analyzer specification, Lane pipeline), and without a lane at the fourth ``clk`` edge
after the taking edge. ``reg_ack`` rises at the third ``reg_clk`` edge after completion, so an access without a lane
takes at most four ``reg_clk`` cycles from the taking edge. With ``reg_clk`` at 20 ns and ``reg_req`` raised at a
``reg_clk`` edge, the block acknowledges an access without a lane 100 ns later and a lane access 200 to 240 ns later
(220 to 240 ns when the lane is idle). A synchronizer that resolves late adds one cycle of its clock.

Register map
~~~~~~~~~~~~

Lane ``L`` has base address ``B = 0x1000 + 0x100 * L``. Class ``C`` (0 to 3) of lane ``L`` is at ``B + 0x10 + 8 * C``,
flow ``F`` (0 to 31) of lane ``L`` at ``B + 0x80 + 4 * F``.

==================  ========================  ======  ==========  ===============================================
Address             Name                      Access  Reset       Contents
==================  ========================  ======  ==========  ===============================================
0x0000              ``ID``                    RO      0x4D465441  block identifier
0x0001              ``CONFIG``                RO      see below   bits 2:0 ``LANES``, 15:8 flows a lane (32),
                                                                  23:16 classes a lane (4)
0x0002              ``CONTROL``               RW      0           bit 0 ``freeze``; bit 1 ``truncate`` in the ECO
                                                                  revision, reserved and read as 0 in the base
0x0004              ``DROP_COUNT``            RC      0           records dropped for a lane at or above ``LANES``
0x0005              ``EVT_DROP_COUNT``        RC      0           events dropped at a full lane queue
0x0006              ``REC_COUNT``             RC      0           records accepted at the record port
0x0007              ``SCRATCH``               RW      0           no function in the block
B + 0x00            ``CLEAR``                 WO                  bits 2:0 engine mask (wander, drift, latency),
                                                                  bit 8 ``all``, bits 20:16 flow
C base + 0          ``RATE_LO``               RW      0           rate bits 31:0 (see below)
C base + 1          ``RATE_HI``               RW      0           rate bits 63:32; the write commits the rate
C base + 2          ``GAIN``                  RW      0           bits 4:0 ``kp``, bits 12:8 ``kd``
C base + 3          ``SHIFT``                 RW      0           bits 5:0 wander, 13:8 drift, 21:16 latency
C base + 4          ``THRESH``                RW      0           bits 3:0 wander set, 7:4 wander clear,
                                                                  11:8 drift set, 15:12 drift clear,
                                                                  19:16 latency set, 23:20 latency clear
F base + 0          ``FLOW_CONFIG``           RW      0           bit 0 ``enable``, bits 2:1 class
F base + 1          ``PHASE_HI``              RO      0           phase bits 63:32
F base + 2          ``PHASE_LO``              RO      0           phase bits 31:0
F base + 3          ``FLOW_STATUS``           RO      0x80000     bits 15:0 drift, 18:16 alarms (wander, drift,
                                                                  latency), bit 19 ``first``
0x8000 to 0xFFFF    histogram                 RO      0           count of bin {lane, engine, flow, bin}
==================  ========================  ======  ==========  ===============================================

RC registers count up to 0xFFFFFFFF and stay there (``REC_COUNT`` wraps). Any write to an RC register clears it. An
increment in the cycle of that write is lost.

The histogram address is ``0x8000 + {lane[2:0], engine[1:0], flow[4:0], bin[4:0]}``, with engine 0 wander, 1 drift and
2 latency. Engine 3 is unmapped. A write to a histogram address is ignored.

Rate
~~~~

The rate is the class's media clock frequency in ticks per ns, unsigned Q0.64. A write of ``RATE_LO`` goes to a holding
register of the lane (one for all four classes, reset to 0). A write of ``RATE_HI`` sets the class's rate to ``{wdata, holding}``.
A read of ``RATE_LO`` or ``RATE_HI`` returns the committed rate, so software writes ``RATE_LO`` first and ``RATE_HI``
second. For 90 kHz the rate is round(90000 * 2^64 / 10^9) = 0x0005_E5F3_0E7F_F584, computed by the host in exact
integer arithmetic.

Flow configuration
~~~~~~~~~~~~~~~~~~

A write of ``FLOW_CONFIG`` sets the flow's enable and class. A write with ``enable`` set also initialises the flow: its
phase and drift become 0 and its ``first`` bit is set, so that its next record loads the phase. A write with ``enable``
clear stops the flow: its later records have no effect. Alarm bits keep their values through both.

``PHASE_HI``, ``PHASE_LO`` and ``FLOW_STATUS`` are read in separate accesses, so a record between them can change the
state. Software that needs a consistent phase reads while the flow's records are stopped.

Clear
~~~~~

A write of ``CLEAR`` with ``all`` set zeroes all 512 words of each engine of the lane named in the mask. With ``all``
clear it zeroes the 16 words of the flow named in bits 20:16 in each engine of the mask. A mask of 0 clears nothing. The write is acknowledged once the last word is written.
A whole engine takes 512 frames (7.9 us) and a flow 16 frames, during which the lane takes no records and its queue
fills, so ``rec_ready`` falls for all lanes once that queue is full.

Freeze
~~~~~~

While ``freeze`` is set, records change no histogram count. Tracking, alarms and events go on as usual. A ``CONTROL``
write changes ``freeze`` and ``truncate`` at one ``clk`` edge between the ``reg_clk`` edge that takes the write and
``reg_ack`` rising. A record whose cycle 10 (``freeze``) or cycle 7 (``truncate``) falls between the two may see either
value.

Drift rounding (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision truncates the drift step. The ECO revision rounds it half up, so that a record's new drift is
``sat16(drift + (error >>> kd) + r)``, where ``r`` is bit ``kd - 1`` of ``error`` when ``kd`` is not 0 and
``truncate`` is clear, and 0 otherwise. ``truncate`` is clear after the core reset. With it set, the ECO revision gives
the base revision's results at every port and register, which keeps them comparable with instruments in the field.
A write of ``truncate`` takes effect as Freeze above states. Software can tell the revisions apart by writing
``truncate`` and reading it back.

Alarms
~~~~~~

For each record each kind has a sample and a bin (``{sign, level[3:0]}``, Media flow timing analyzer specification,
Histograms). A kind's alarm is set when it is clear, its set level is not 0 and the sample's level is at least the set
level. It is cleared when it is set and the sample's level is below the clear level, and also when the kind is off (see
Kind off below). A record without a sample of a kind leaves that alarm alone. Where any alarm of the flow would change, one event is formed. The changes take effect only if
the event enters the lane's queue; when the queue is full the event is dropped, ``EVT_DROP_COUNT`` counts it, the alarm
bits keep their old values, and the lane's next queued event carries ``lost``.

Kind off
~~~~~~~~

A kind whose class has a set level of 0 is off. A sample of that kind clears a set alarm of the flow,
whatever the sample's level and the class's clear level, and forms the event that reports the change under the queue
rules above: when the queue is full the alarm stays set, ``EVT_DROP_COUNT`` counts the event and the lane's next queued
event carries ``lost``. A record without a sample of that kind leaves the alarm as it is. A flow that sends no more
samples of the kind, such as a stopped flow, keeps its alarm bit in ``FLOW_STATUS`` until its next sample of that kind or
the next core reset. A flow's first record after ``FLOW_CONFIG`` enables it carries a latency sample and no wander or
drift sample, so it clears a set latency alarm of a kind that is off and leaves the other two. Parts of release 1.1
differ here: a set alarm of a kind whose set level is 0 clears only on a sample below the clear level, so with a
clear level of 0 it stays set until the core reset.

Where requests meet
-------------------

The block serves host operations and records of a lane in one stream of frames, so most meetings have a single
outcome. The table gives each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Host read of a bin and a record that counts into it
     - The read returns the count after every record issued to the lane before the read operation and none issued
       after it. A record accepted 12 or more ``clk`` cycles before ``reg_req`` rises, into a lane queue that was
       otherwise empty, is counted. A record accepted after ``reg_ack`` rises is not. For records in between either
       outcome is allowed.
   * - Host clear and records of that flow
     - A record issued before the clear word of its bin is counted and then cleared. Records waiting in the lane queue
       are issued after the clear, and a record accepted after ``reg_ack`` rises is counted. The window of the row above
       applies to records in between.
   * - Flow configuration and a record of that flow in flight
     - Records issued before the ``FLOW_CONFIG`` operation use the old class and enable, and update the state before the
       initialisation. The first record issued after it loads the phase. This holds even when the record follows the
       operation in the next frame.
   * - Class-table write and records in flight
     - Each stage takes the new value when the write operation passes it, so a record issued before the write uses
       the old rate, gains, shifts and thresholds throughout, and a record issued after uses the new ones throughout.
   * - Two records of one flow two cycles apart
     - The second sees the first's updated state. Host state reads and initialisations follow the same rule.
   * - Records hitting one histogram word in consecutive frames
     - Both are counted; the second reads the first's whole word from the write register.
   * - Register write of an RC register and an increment
     - The write wins.
   * - ``reg_rst_n`` during an access
     - The port drops ``reg_ack`` and forgets the access. An operation already started in the core completes (a write
       takes effect) and its done is discarded, because the core has seen the request fall. The host's next access is
       served on its own.
   * - ``rst_n`` during an access
     - If the register port had sampled the core's done before the reset reached the done flop, the access completes
       with the data read before the reset, and its acknowledge may appear while the core is in reset. Otherwise the
       core forgets the access and serves it again after the clear, returning values after the reset (a histogram read
       returns 0, a written register takes the written value). No access is served between the reset and the end of
       the clear.
   * - Two resets together
     - Each domain behaves as for its own reset. The access is forgotten on both sides.

Resets
------

============= ============================================================= ===========================
Reset         What it does alone                                            Minimum length
============= ============================================================= ===========================
``rst_n``     Clears the whole ``clk`` domain: queues, pipelines, flow      4 ``clk`` cycles (30.8 ns)
              state, alarms, configuration, counters, event queues and the
              core side of the crossing. Records and events in flight are
              lost. ``rec_ready`` and ``evt_valid`` fall at once. After
              release every engine clears its memory. ``rec_ready``
              rises 1,042 ``clk`` cycles after ``rst_n`` rises, or one
              later where a lane's synchronizer releases an edge later,
              and register accesses are served from then on.
``reg_rst_n`` Clears the ``reg_clk`` side of the register port: ``reg_ack`` 2 ``reg_clk`` cycles (40 ns)
              falls and the access in progress is forgotten. The core keeps
              its configuration and state.
============= ============================================================= ===========================

Both resets assert asynchronously and release through a synchronizer in their own domain. The derivation of each
minimum length is in the specification (Clocks, resets and modes). A transfer can be started in the first cycle after a
reset ends: the port simply does not take it until it is ready.
