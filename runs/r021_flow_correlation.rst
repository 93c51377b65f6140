r021: the flow's timing against sign-off
========================================

The flow times its final layout on its own extraction at nominal interconnect, while sign-off extracts again and
scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. ``make correlation`` sets the two side
by side. It reads the final database and the flow's extraction in one session a corner and mode, on two threads
(about 10 s each), and compares worst setup and hold slack, the worst pin against its capacitance and slew limits,
the drift update's slack and every endpoint's slack with the last whole sign-off run of the same revision. The
table refuses a sign-off run whose DEF is not the one read, and fails on a missing figure, corner, mode or unread
line. ``make correlation-fails`` gives it a copy of the sign-off run without the fast corner of shift mode, which it
refuses::

    correlation FAIL: sign-off: no figure setup_slack_shift_fast_1p32V_m40C_ns, so no slack for shift mode at fast_1p32V_m40C
    correlation: the table refused the sign-off run without a corner

The base revision was read against its release run r018. The ECO revision was read on copies of the layout and the
sign-off run of r019, so its figures are those of r019's layout, to be read again once the ECO layout is rebuilt
and signed off. Two more runs of the same target show where the differences come from:
``CORRELATION_SCALED=1`` gives each corner the extraction scaled as sign-off scales it, which is what the ECO repair
reads, and ``CORRELATION_CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib`` reads the copy of the cell Liberty that sign-off
reads in place of the kit's own.

Figures
-------

Functional mode, slack in ns, flow's nominal reading against sign-off (shift mode gives the same hold and drift
differences):

=========================== ================= ================= ================= =================
Figure                      base, flow        base, sign-off    ECO, flow         ECO, sign-off
=========================== ================= ================= ================= =================
setup, slow                 0.259             0.298             0.263             0.173
setup, typical              1.952             2.038             1.911             1.981
setup, fast                 2.509             2.617             2.494             2.590
setup, slow, shift mode     5.523             5.360             5.457             5.258
hold, slow                  0.113             0.173             0.206             0.218
hold, typical               0.062             0.107             0.102             0.120
hold, fast                  0.017             0.057             0.045             0.058
drift update, slow, lane 0  1.046             1.209             0.702             0.780
drift update, slow, lane 1  1.780             1.866             0.675             0.635
drift update, slow, lane 2  1.223             1.283             0.299             0.173
drift update, fast, lane 0  4.753             4.954             4.602             4.795
=========================== ================= ================= ================= =================

The worst pins against their limits are the same in both revisions. At the slow corner the flow reads the register
output ``u_intake.gen_queue[2].entry[91]`` at 247.0 fF and sign-off at 272.0 fF, against 300 fF. The worst slew is at
an SRAM address pin, 0.247 ns in the flow (0.251 on the ECO layout) and 0.274 ns in sign-off (0.279), against
0.595 ns. At the typical and fast corners sign-off's least capacitance slack is at an SRAM output (10.0 fF of 64 at
the typical corner) and the flow's at the same register output (247.4 fF of 300), 1.4 fF less. The largest distance
from a driver to one of its loads is 896 um on the base layout and 1,180 um on the ECO layout, and 5 and 9 nets have
a load farther than 800 um.

Endpoint by endpoint, functional mode, the largest amount by which the flow's slack exceeds sign-off's:

======================== ========================== ========================== ==========================
Check and corner         nominal                    scaled                     scaled, sign-off's Liberty
======================== ========================== ========================== ==========================
base setup, slow         +0.408 (28,025 endpoints)  +0.068 (226)               +0.126 (6,831)
base hold, fast          +0.114 (5,285)             +0.069 (145)               +0.091 (9,521)
ECO setup, slow          +0.635 (30,254)            +0.127 (610)               +0.217 (9,663)
ECO hold, fast           +0.114 (8,110)             +0.069 (274)               +0.092 (12,087)
======================== ========================== ========================== ==========================

The counts are the endpoints where the flow is optimistic by more than 10 ps, of about 70,600 for setup and 70,500
for hold. Both sides time exactly the same endpoints. The largest setup difference is on the register read path in
both revisions (``u_reg_core.rdata_hold[25]``: 1.220 ns in the flow, 0.812 ns in sign-off; on the ECO layout
``rdata_hold[1]``: 1.223 against 0.588 ns).

Causes
------

Three differences between the flow's session and sign-off's account for nearly all of it.

- Capacitance scaling. The flow reads nominal capacitance at every corner. At the slow corner that makes it
  optimistic by 25 fF on the worst pin, by 27 ps on the worst slew and by up to 0.41 ns (0.64 ns on the ECO layout)
  on single endpoints of the register read path, whose weak cells drive long wires (run r017 met the same path). The
  scaled extraction takes the largest setup difference at one base endpoint from +0.408 to +0.068 ns and the
  worst capacitance to 276.0 fF, 4 fF above sign-off's.
- Cell Liberty. The flow reads the kit's cell Liberty (revision 0.1.4), which gives most input pins a capacitance
  range. The timer takes the top of the range for late arrivals and the bottom for early ones. Sign-off reads the
  open flow's copy (revision 0.1.3), which gives one value. At the typical corner the delay and constraint tables
  of the two differ by 4 ps at most.
  The ranges make the flow pessimistic at every corner: the scaled runs with and without sign-off's copy differ by
  34 to 56 ps on the base's worst hold and by 150 to 235 ps on its drift update. With the scaled extraction and
  sign-off's copy, the base's worst setup and hold in functional mode come within 8 ps of sign-off's at every
  corner (41 ps for setup in shift mode), and the drift update within 58 ps.
- Via resistance. Every session prints the via resistance that the database holds: 2.0 ohm on Via1 to Via4 and
  0.4 ohm on TopVia1, where the kit's technology LEF and sign-off give 20 and 4 ohm. The platform's RC settings for
  the estimates, which the flow reads with its constraints, set these values in the database
  (``set_layer_rc -via``), and the flow's extraction takes them from there. A one-off session that extracted the
  ECO layout again with the kit's values gave the resistors of the clock net ``clknet_2_0__f_clk`` a sum of
  1,763 ohm, against 1,151 ohm in the flow's SPEF and 1,766 ohm in sign-off's. This is what is left on the ECO
  layout with the scaled extraction and sign-off's Liberty copy: lane 2's drift update reads 0.354 ns in the flow
  and 0.173 ns in sign-off at the slow corner, and 3.102 against 2.896 ns at the typical one, where no scaling
  enters. With sign-off's own extraction in place of the flow's, the same session read lane 2 at 2.895 ns at the
  typical corner.

On the base the pessimism of the Liberty ranges hides the optimism of the other two in the worst figures, so the
flow's final report looked safe. On the ECO layout it does not: the flow's nominal reading gives the worst setup
+0.090 ns above sign-off's and lane 2's drift update +0.126 ns above it. The flow's final report loads the slow and
fast corners in one session and reads hold 14 to 19 ps higher than the one-corner sessions here (0.132 against
0.113 ns at the slow corner of the base, 0.031 against 0.017 ns at the fast one).

Next work
---------

- Extraction with the kit's via resistance in the final views and in the ECO repair, after the estimates' settings
  have been read, and ``make correlation`` again. Until then the setup margin of 0.1 ns does not cover the ECO
  repair's own view: on r019's layout its scaled reading is optimistic by up to 0.127 ns at an endpoint under 1 ns of
  slack.
- The final report should read the extraction scaled for each corner, as the ECO repair does, so that its slow-corner
  figures stop being optimistic.
- The capacitance margin of 35% must stay: the worst pin keeps 28 fF (9%) at sign-off, of which the scaling alone
  takes 25 fF. No margin can be dropped on this table. Once the via resistance is fixed, the setup and hold margins
  can be judged again from a new run of this table, which may call for a base rebuild.
- The 800 um limit is broken by 5 nets of the base and 9 of the ECO layout. Which repair left them was not traced.

Unchecked
---------

The ECO figures are from r019's layout and sign-off run and must be read again on the new layout and its sign-off
(``make REVISION=eco correlation``). The Liberty and via resistance findings rest on the typical corner and on a few
nets, and the one-off extractions are not part of make. Recovery, removal and output checks count with setup and
hold on both sides, and the table checks that sign-off's setup and hold figures are the least of those items.
