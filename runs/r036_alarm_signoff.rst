r036: sign-off of the two revisions of release 1.2
===================================================

Whole sign-off runs of ``mfta_alarm`` and ``mfta_eco_alarm`` with ``--record`` (``signoff run
signoff/mfta_alarm.toml -j 8 --record``, and ``mfta_eco_alarm``), then ``make REVISION=alarm check-flow checks``,
``make REVISION=alarm fill-timing`` and ``make REVISION=alarm alarm-slack``, and the same for ``eco_alarm``, on the
layouts that commit ``3d71c93`` builds. The changes are made by flow/alarm_eco.tcl on the routed 1.1 databases
that run r033 rebuilt byte for byte, after the decision of run r035.

The layouts
-----------

Each revision adds 41 cells beside its three bin stages: in each lane and kind the new clear term and the OR with the
old one, and the inverters of the taps of the wrong polarity. The repairs on the estimates added one buffer, and the
extraction fix of the ECO flow added hold buffers where laypnr's repair saw a narrow hold margin (158 in
``mfta_alarm``, 25 in ``mfta_eco_alarm``, which also took 11 setup buffers on its drift update). The router routed the
changed nets again with no violation left.

A first run of ``mfta_alarm`` passed whole on a layout without the load repair below (SIGNOFF PASS, 30 checks, setup
+0.298 ns, hold +0.063 ns, no start cell changed). ``make fill-timing``, which from this run on also holds each
corner's worst load and slew to the Liberty limits, then failed on it: with the fill extracted as a grounded net the
intake queue flops ``u_intake.gen_queue[2].entry[87]`` and ``entry[91]`` drive 314 and 310 fF at the slow corner
against 300 fF. Both 1.1 layouts give the same figures, so the fault is release 1.1's and was not seen in run r030,
which judged slack alone. The flow now extracts the start with its fill, and flow/alarm_eco.tcl gives every driver
over its limit the next drive strength (``sg13g2_sdfrbpq_2``, limit 600 fF) before it places the new cells. Both
revisions were built again and signed off with it.

Sign-off
--------

The verdict lines::

    SIGNOFF PASS mfta_alarm: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mfta_eco_alarm: 30 passed; not applicable: rebuilt, levels, faults, record

============================================= ===================== =====================
Figure                                        mfta_alarm            mfta_eco_alarm
============================================= ===================== =====================
setup, slow                                   +0.298 ns             +0.298 ns
hold, fast                                    +0.063 ns             +0.063 ns
power, workload run                           79.96 mW              80.03 mW
static drop, VDD / VSS                        0.07% / 0.06%         0.07% / 0.06%
coverage, lines / branches                    99.6% / 99.1%         99.6% / 99.1%
mutants, all / control                        29 of 30 / 17 of 20   29 of 30 / 17 of 20
frozen: ports, clock tree, pins, pin order,   unchanged             unchanged
outline, TopVia1, TopMetal1, TopVia2,
TopMetal2
start cells moved, resized, removed           2, 2, 0 (bound 2,632) 2, 2, 0 (bound 2,642)
cells added, nets routed again                200, 528              77, 178
============================================= ===================== =====================

The mutant survivors are the base's 105, 106 and 107, and survivor 16 of the all-module draw was proved equivalent
in both runs. The rtl check rests on random cycles at the three compare points that 1.1 left (``redundant_sum[51]``
of each rate converter).

Own checks
----------

Both revisions passed ``check-flow`` and ``checks``: unknown outputs after reset on the RTL and both netlists, scan
shift through all 16 chains, clock insertion and skew at every corner and mode, equivalence of the synthesized
netlist, of the layout's netlist and of the start's synthesized netlist with the change (each against the RTL with the
change, by eqcheck), the frozen start (macro placements and every chain in the start's order) and the mask layers.

Masks against 1.1
-----------------

``make REVISION=alarm mask-layers`` and ``eco_alarm`` compare each filled GDS with its 1.1 GDS layer by layer: the top
cell's own shapes, and the layers of every instance that only one file places. Both revisions change Activ, GatPoly,
Cont, NWell, pSD, Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, TopMetal1's
fill included, so the check passes with them listed as unchanged, and ``mask-layers-fails`` rejects a rectangle added
on TopMetal2. The fill of the changed layers moves only around the new wires:

========== ============ ============================ ============================
Layer      1.1 pieces   mfta_alarm removed / added   mfta_eco_alarm removed / added
========== ============ ============================ ============================
Metal1     99,036       309 / 308                    141 / 207
Metal2     171,220      782 / 747                    483 / 454
Metal3     91,075       502 / 447                    386 / 329
Metal4     181,527      409 / 420                    302 / 273
Metal5     164,368      342 / 457                    265 / 371
TopMetal1  28,710       0 / 0                        0 / 0
========== ============ ============================ ============================

(The ECO revision's 1.1 counts are within 0.3% of the base's.)

Timing with fill and the alarm paths
------------------------------------

``make fill-timing`` passes in both revisions: every slack positive with fill, and the worst load with fill 290.8 fF
against 300 fF. Worst slacks in the flow's timer, unfilled and with fill:

===================================== ================= =================
Figure                                mfta_alarm        mfta_eco_alarm
===================================== ================= =================
setup, slow                           +0.249 / +0.123   +0.249 / +0.123
hold, fast                            +0.059 / +0.057   +0.059 / +0.058
drift update, worst lane, slow        +0.895 / +0.819   +0.255 / +0.137
===================================== ================= =================

The ECO revision's drift update gained on 1.1 (+0.120 / +0.007 ns in lane 2), because the extraction fix's buffers
went onto it. The alarm paths end in each lane's event push flag and its changed and alarm bits (``make
REVISION=alarm alarm-slack``), worst setup slack at slow in ns:

====== ==================== ==================== ==================== ====================
Lane   base 1.1             mfta_alarm           ECO 1.1              mfta_eco_alarm
       unfilled / filled    unfilled / filled    unfilled / filled    unfilled / filled
====== ==================== ==================== ==================== ====================
0      1.530 / 1.208        1.150 / 0.760        1.529 / 1.206        1.170 / 0.782
1      2.386 / 2.067        1.976 / 1.663        2.385 / 2.068        1.952 / 1.640
2      2.603 / 2.343        2.138 / 1.845        2.605 / 2.346        2.154 / 1.862
====== ==================== ==================== ==================== ====================

Each starts at the flow select of stage 9 and runs through the old alarm bit's 32-way select, the old clear term and
the new OR into the push flag. The change costs 0.36 to 0.50 ns on these paths and leaves them at least 0.76 ns.

Not run here: the kit's extra rules and density on the new GDS files, the release run from a fresh clone and the
hand-off of the four revisions.
