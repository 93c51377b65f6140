r021: the flow's timing against sign-off
========================================

The flow times its final layout on its own extraction at nominal interconnect, while sign-off extracts again and
scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. ``make correlation`` sets the two side
by side. It reads the final database and the flow's extraction in one session a corner and mode, on two threads
(about 10 s each), and compares worst setup and hold slack, the worst pin against its capacitance and slew limits,
the drift update's slack and every endpoint's slack with the last whole sign-off run of the same revision. The
table refuses a sign-off run whose DEF is not the one read, and fails on a missing figure, corner, mode or unread
line. ``make correlation-fails`` gives it a copy of the sign-off run without the fast corner of shift mode, which it
refuses for both revisions::

    correlation FAIL: sign-off: no figure setup_slack_shift_fast_1p32V_m40C_ns, so no slack for shift mode at fast_1p32V_m40C
    correlation: the table refused the sign-off run without a corner

The first reading of this record (commit ``fd1cb84``) found that the flow's extraction took a tenth of the kit's
via resistance. Since commit ``6a2f7f6`` the final extraction and the ECO repair set the kit's values first. We read
both revisions again at commit ``16554c6``:

- base: the layout of run r018, whose DEF is unchanged (the table checks it against the run's inputs), with the
  final extraction and reports made again with the kit's via resistance;
- ECO: the layout of the smaller patch, signed off in run r023, against that run.

We read the ECO revision a third time at commit ``22b4d0c``, on the layout of the ordered patch that commit
``a6b5b65`` builds, against run r025, which signed it off. The layout of r023 came from a patch whose cell order
followed the interpreter's hash seed. Its figures were within 20 ps of those below (lane 2's drift update read
+0.360 ns in the flow and +0.413 ns in sign-off, now +0.374 and +0.433 ns), except the largest setup endpoint read
scaled with sign-off's Liberty, which rose from +0.064 to +0.097 ns at the ``truncate`` flop. The ECO figures below
are from the third reading.

Two more runs of the same target show where the differences come from. ``CORRELATION_SCALED=1`` gives each corner
the extraction scaled as sign-off scales it, which is what the ECO repair reads, and
``CORRELATION_CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib`` reads the copy of the cell Liberty that sign-off reads in
place of the kit's own.

Figures
-------

Functional mode, slack in ns, the flow's nominal reading against sign-off (r018 for the base, r025 for the ECO):

=========================== ================= ================= ================= =================
Figure                      base, flow        base, sign-off    ECO, flow         ECO, sign-off
=========================== ================= ================= ================= =================
setup, slow                 0.262             0.298             0.262             0.298
setup, typical              1.922             2.038             1.928             2.039
setup, fast                 2.487             2.617             2.487             2.617
setup, slow, shift mode     5.505             5.360             5.504             5.359
hold, slow                  0.123             0.173             0.213             0.218
hold, typical               0.065             0.107             0.115             0.120
hold, fast                  0.021             0.057             0.058             0.063
drift update, slow, lane 0  1.026             1.209             0.305             0.533
drift update, slow, lane 1  1.746             1.866             0.686             0.844
drift update, slow, lane 2  1.186             1.283             0.374             0.433
drift update, fast, lane 0  4.728             4.954             4.374             4.624
=========================== ================= ================= ================= =================

Shift mode gives the same hold and drift differences. The worst pins against their limits are the same in both
revisions. At the slow corner the flow reads the register output ``u_intake.gen_queue[2].entry[91]`` at 247.0 fF and
sign-off at 272.0 fF, against 300 fF. The worst slew is at an SRAM address pin, 0.248 ns in the flow and 0.274 ns in
sign-off, against 0.595 ns. At the typical and fast corners sign-off's least capacitance slack is at an SRAM output
(10.0 fF of 64 at the typical corner) and the flow's at the same register output (247.4 fF of 300), 1.4 fF less. The
largest distance from a driver to one of its loads is 896 um on the base layout and 1,200 um on the ECO layout
(net ``net44458``), and 5 and 7 nets have a load farther than 800 um.

Endpoint by endpoint, functional mode, the largest amount by which the flow's slack exceeds sign-off's, with the
number of endpoints where it does so by more than 10 ps:

======================== ========================== ========================== ==========================
Check and corner         nominal                    scaled                     scaled, sign-off's Liberty
======================== ========================== ========================== ==========================
base setup, slow         +0.347 (21,396)            +0.033 (43)                +0.064 (1,135)
base hold, slow          +0.007 (0)                 +0.076 (50)                +0.123 (26,840)
base hold, fast          +0.075 (4,105)             +0.021 (2)                 +0.045 (3,478)
ECO setup, slow          +0.415 (21,523)            +0.032 (41)                +0.097 (1,159)
ECO hold, slow           +0.007 (0)                 +0.076 (50)                +0.123 (26,835)
ECO hold, fast           +0.075 (4,135)             +0.021 (2)                 +0.045 (3,484)
======================== ========================== ========================== ==========================

Both sides time exactly the same endpoints, about 70,600 for setup and 70,500 for hold. The largest setup difference
in the nominal reading is on the register read path of the base (``u_reg_core.rdata_hold[25]``, 1.160 ns in the flow
against 0.812 ns in sign-off). On the ECO layout it is at the ECO's ``truncate`` flop (1.393 against 0.977 ns), and
the read path comes next (``rdata_hold[1]``, 1.020 against 0.617 ns). Both of these paths start at
``u_reg_core.host_addr[0]``. The largest hold difference is at the memory enable of an SRAM (``A_MEN`` of lane 1,
engine 0: 0.544 against 0.469 ns at the fast corner). In the scaled reading no setup endpoint under 1 ns of sign-off
slack is optimistic (-0.003 ns at most).

A one-off reading of the same endpoint files (not part of make) looked at the endpoints near their limits. At the
slow corner, no endpoint under 0.5 ns of sign-off setup slack (314 on the base, 359 on the ECO layout) reads
better in the flow, in either reading. At the fast corner, of some 20,700 endpoints under 0.2 ns of sign-off hold
slack, the nominal reading is at most 18 ps better at an SRAM enable and 6 ps better elsewhere.

Before and after
----------------

The flow's slack less sign-off's, slow corner unless named. The earlier columns are the first reading: the base
layout with a tenth of the kit's via resistance in the flow's extraction against r018, and the ECO layout of r019
against that run.

================================== ============ ============ ============ ============
Figure                             base, first  base, now    ECO, r019    ECO, r025
================================== ============ ============ ============ ============
worst setup                        -0.039       -0.036       +0.090       -0.036
worst setup, shift mode            +0.163       +0.145       +0.199       +0.145
worst hold, fast                   -0.040       -0.036       -0.013       -0.005
drift update, largest of the lanes -0.060       -0.097       +0.126       -0.059
largest setup endpoint, nominal    +0.408       +0.347       +0.635       +0.415
largest setup endpoint, scaled     +0.068       +0.033       +0.127       +0.032
same, sign-off's Liberty           +0.126       +0.064       +0.217       +0.097
largest hold endpoint, fast        +0.114       +0.075       +0.114       +0.075
================================== ============ ============ ============ ============

Causes
------

- Via resistance. The final extraction now matches sign-off's in resistance. Summed over every net, the flow's
  SPEF holds 24.81 Mohm on the base and 24.91 Mohm on the ECO layout, and sign-off's typical SPEF 24.93 and
  25.02 Mohm. The flow's SPEF of r019's layout held 6.25 Mohm. The clock net ``clknet_2_0__f_clk`` reads 1,602 ohm
  in the flow and 1,604 ohm in sign-off (1,151 ohm in the flow on r019's layout). This was what had kept the ECO's
  lane 2 drift update optimistic. Scaled and with sign-off's Liberty copy it read 0.354 ns in the flow against
  0.173 ns in sign-off on r019's layout, and now reads 0.373 against 0.433 ns. The databases still print the
  platform's 2.0 ohm on Via1 to Via4, because they are written before the final extraction sets the kit's values,
  and the placement, clock tree, global routing, routing and ECO stages still estimate with the platform's values.
- Capacitance scaling. The flow's final report reads nominal capacitance at every corner, and this is now the main
  optimism at the slow corner: 25 fF on the worst pin, 26 ps on the worst slew, 0.145 ns on the worst setup of shift
  mode and up to 0.35 ns on single endpoints of the register read path, whose weak cells drive long wires (0.42 ns
  on the ECO layout, at the ``truncate`` flop behind the address register ``host_addr[0]``). The scaled extraction
  takes the largest setup difference at one endpoint to +0.033 ns, the worst capacitance to 276.0 fF (4 fF above
  sign-off's) and the worst slew to 0.273 ns.
- Cell Liberty. The flow reads the kit's cell Liberty (revision 0.1.4), which gives most input pins a capacitance
  range, and the timer takes the top of the range for late arrivals and the bottom for early ones. Sign-off reads
  the open flow's copy (revision 0.1.3), which gives one value. The ranges make the flow pessimistic at every
  corner. The scaled runs with and without sign-off's copy differ by 37 to 57 ps on the base's worst hold and by
  139 to 236 ps on its drift update. With the scaled extraction and sign-off's copy, worst setup comes within
  16 ps of sign-off's at every corner and mode, worst hold within 11 ps (the flow higher at the slow
  corner of the base) and the drift update within 78 ps, always below sign-off.

With all three taken out, single endpoints of the base still read up to 64 ps better than sign-off in setup (an
issue-stage register with 4.7 ns of slack), and those of the ECO layout up to 97 ps (its ``truncate`` flop, with
0.98 ns of slack). In hold both read up to 0.123 ns better at the slow corner (an SRAM enable with 1.46 ns of
slack). The flow's SPEF also holds 2.7% more capacitance than sign-off's typical one (1,324.8 against 1,290.3 pF
on the base). Which extraction difference leaves these was not traced.

The flow's final report loads the slow and fast corners in one session. Its worst setup differs from these
one-corner sessions by up to 6 ps and its worst hold by up to 16 ps (0.139 against 0.123 ns at the slow corner of
the base, 0.054 against 0.058 ns at the fast corner of the ECO layout).

In short, the flow's final report is optimistic only at the slow corner and only through the unscaled capacitance,
on endpoints with more than 0.5 ns of sign-off slack. Worst functional setup, worst hold and the drift update read
lower than sign-off in both revisions, where r019's layout had the worst setup 0.090 ns and lane 2's drift update
0.126 ns above it. The ECO repair's scaled view is within 33 ps of sign-off at every setup endpoint.

Next work
---------

- The final report should read the extraction scaled for each corner, as the ECO repair does, so that its
  slow-corner figures stop being optimistic.
- The capacitance margin of 35% must stay. The worst pin keeps 28 fF (9%) at sign-off, of which the scaling alone
  takes 25 fF.
- The setup margin of 0.1 ns covers the ECO repair's view with 67 ps to spare. The repairs of the base work on
  estimates that still take the platform's via resistance, which this table does not measure. Before the setup or
  hold margin is lowered, the global routing stage's estimates should be set against sign-off endpoint by endpoint,
  and a base rebuild with the lower margin signed off. That rebuild is not part of this record.
- The 800 um limit is broken by 5 nets of the base and 7 of the ECO layout. Which repair left them was not traced.

Unchecked
---------

The Liberty findings rest on whole-corner runs of the table, and the remaining differences above were not traced
to single nets. The resistance and capacitance sums and the endpoints near their limits come from one-off readings
of the SPEF and endpoint files, not part of make. Recovery, removal and output checks count with setup and hold on
both sides, and the table checks that sign-off's setup and hold figures are the least of those items.
