r020: closure of the two-cycle loop, from synthesis to sign-off
===============================================================

The tracking loop closes over L1 and L2, two cycles of 7.692 ns (Media flow timing analyzer specification,
Tracking loop). This run traces its setup slack at the slow corner on the present layouts of both revisions, stage
by stage, and gathers what earlier runs measured of it. ``make loop-slack`` (commit ``33c5ac1``) times each lane in
these groups:

============= ============================================================== ==============================
Group         Endpoints                                                      Endpoints a lane
============= ============================================================== ==============================
L1 side       ``l2_predicted``, ``l2_error`` and ``l2_drift``, behind the    144
              bypass select, drift times gap and the phase compare
L2 side       the 32 entries (``flow_phase``, ``flow_drift``) and the bypass 2,640 registers; 352 clock
              register, behind the gain shifts and updates, and the entries' gate enables from 32
              clock gate enables from ``l2_write``                           ``l2_write`` flops
drift update  ``flow_drift`` alone, as the flow's own drift report groups it 512
read-ahead    ``l1_phase_read`` and ``l1_drift_read``, behind the 32:1 mux   80
============= ============================================================== ==============================

The read-ahead lies outside the two-cycle recursion, since it reads entries written two frames earlier. It keeps
over 0.96 ns at every stage of the base and over 0.86 ns in the ECO. A lane's L2 side below is the worse of its
updates and its write enables. The write enables keep over 3.8 ns at every stage of the base after synthesis and
over 3.6 ns in the ECO, because the entries load through inferred clock gates since run r005, so the L2 side is
always set by an update.

The target reads the databases where they are and builds none of them. It fails on a missing database, on a group
with no timed path, on a stage without a line for every lane and group, and on a sign-off run that was not made on
the final layout that it reads. ``make loop-slack-fails`` shows the last three failing: on an endpoint pattern that
matches no register, on a stage with lane 1's write enables cut out, and on a sign-off report with another layout
digest.

The first reading of this run, at commit ``33c5ac1``, timed the layouts that r018 and r019 signed off. We read both
revisions again at commit ``16554c6`` (``make loop-slack`` and ``make REVISION=eco loop-slack``, the target
unchanged) after two changes of commit ``6a2f7f6``:

- The ECO revision was rebuilt with a patch that cuts each lane's drift sum at its lowest bit. Run r023 signed it
  off at commit ``724024d``.
- The flow's final extraction takes the kit's via resistance, where it had a tenth of it. The base layout is still
  the one that r018 signed off (the target found r018's digest of the final DEF unchanged), but its final
  extraction was taken again.

We read the ECO revision a third time at commit ``22b4d0c`` (``make REVISION=eco loop-slack``, the target unchanged),
on the layout that commit ``a6b5b65`` builds and run r025 signed off. The layout of r023 came from a patch whose cell
order followed the interpreter's hash seed. The ordered patch has the same cuts and removed base cells, and its
patch cells are placed and repaired differently. The figures of r023's layout were within 20 ps of those below, the
largest difference being lane 2's drift update (+0.413 ns in r023's table against +0.433 ns in r025's, +0.158
against +0.178 ns in the layout's timer on the sign-off's extraction). Synthesis and the ECO stage read the same to
the picosecond.

The base figures below are from the second reading and the ECO figures from the third, unless a run is named. The
first reading's ECO figures are kept as history.

Base revision, stage by stage
-----------------------------

The stages up to global routes are the databases of the layout that r018 signed off (commit ``91fd11a``'s flow).
Synthesis is timed with ideal clocks and without wires, on the present synthesized netlist, which has r005's
103,168 cells. The flow's own estimates follow (placement, clock tree, global routes), then the final layout with
the flow's extraction and with the sign-off's extraction (capacitance times 1.12), and last the sign-off's own
timing table of run r018. Lanes 0, 1 and 2 are given in that order. Only the row of the flow's extraction differs
from the first reading.

==================== ======================= ======================= =======================
Stage                L1 side (ns)            L2 side (ns)            drift update (ns)
==================== ======================= ======================= =======================
synthesis            +1.826 +1.970 +1.878    +1.537 +2.067 +1.718    +1.537 +2.099 +1.718
placement            +0.460 +0.435 +0.490    +1.104 +1.278 +1.201    +1.592 +1.674 +1.383
clock tree           +0.370 +0.119 +0.294    +0.662 +1.035 +0.434    +1.246 +1.216 +1.117
global routes        +0.708 +0.476 +0.673    +0.983 +0.930 +0.891    +1.037 +1.825 +1.461
final, flow's RC     +0.613 +0.450 +0.561    +0.912 +1.114 +0.884    +1.026 +1.746 +1.186
final, sign-off RC   +0.581 +0.404 +0.481    +0.825 +1.065 +0.798    +0.973 +1.650 +1.058
sign-off r018        +0.866 +0.703 +0.716    +1.063 +1.326 +1.039    +1.209 +1.866 +1.283
==================== ======================= ======================= =======================

The drift update figures of placement, clock tree, global routes and the final layout are those of the flow's
own drift reports, to the picosecond (lane 1 at global routes +1.825 against +1.824). Synthesis's own estimate,
which adds fan-out wires, reads lane 1's L1 side at +0.074 ns (``l1_bypass`` to ``l2_error[63]``), where the
ideal timing above reads +1.970 ns. Neither knows the scan flops' setup or the tree.

- Placement. The repairs see the drift reserve as clock uncertainty at the drift registers (since run r009) and
  leave the drift update at +1.38 ns and more. The L1 side, which has no reserve, ends at +0.44 to +0.49 ns.
- Clock tree. The L1 side of lane 1 falls to +0.119 ns. Its worst path starts at ``bypass_drift[9]``, which is
  clocked through the lane gate and an inferred gate, and ends at ``l2_predicted[38]``, a plain flop of the
  lane's tree. The phase update of lane 2 falls to +0.434 ns, since the reserve covers the drift registers alone.
- Global routes. The repair on the routes takes the L1 sides back to +0.48 ns and more. The spare gates join
  after it with every other cell held (run r016).
- Final layout. Extraction costs up to 0.11 ns on the L1 side. With the sign-off's scaled capacitance the
  layout's timer reads 0.03 to 0.13 ns less again.

With a tenth of the via resistance the first reading gave the final layout +0.616, +0.461 and +0.560 ns on the L1
side, +0.935, +1.148 and +0.901 ns on the L2 side and +1.046, +1.780 and +1.223 ns at the drift update. The kit's
via resistance costs the loop up to 37 ps (lane 2's drift update) and the L1 side up to 11 ps. It narrows the
step from the flow's extraction to the sign-off's, which was 0.04 to 0.17 ns.

The sign-off's own table reads every loop group 0.22 to 0.30 ns higher than the layout's timer does on the same
extraction, though the block's worst path (an SRAM read) differs by 0.031 ns (+0.298 against +0.267). On the path
below the layout's timer has a launch clock of 2.550 ns, a capture clock of 2.271 ns with 0.179 ns of reconvergence
pessimism taken back, and 6.20 ns of logic in 35 cells, for +0.404 ns. In the first reading OpenROAD's timer, given
the final DEF, our constraints and the sign-off's extraction, read the same path at +0.404 ns and the SRAM read at
+0.269 ns, so the gap does not come from the layout's timer. None of those inputs has changed since. We have not
found the gap's cause.

The worst loop path of the base at the slow corner, and the worst drift update, from r018's timing table::

    slack  max  setup  0  0.702953  gen_lane[1].u_lane.u_loop.l2_predicted[38]$_DFF_PN0_/D  gen_lane[1].u_lane.u_loop.l1_bypass$_DFF_PN0_/Q
    slack  max  setup  0  1.208629  gen_lane[0].u_lane.u_loop.flow_drift[127]$_DFFE_PN0P_/D  gen_lane[0].u_lane.u_loop.l2_error[32]$_DFF_PN0_/Q

The sign-off's path report holds the five worst paths of each group, none of them in the loop, so the table's
lines are all that it gives of the loop.

ECO revision, stage by stage
----------------------------

The ECO layout is the one that commit ``a6b5b65`` builds and r025 signed off at ``22b4d0c``. It has no stages of its
own before the routed base. Its synthesis is the patched RTL's. The ECO stage's database times the patch cells on
placement estimates after the stage's repair, with every base cell held, before the changed nets are routed. The
final layout follows with the flow's extraction and the sign-off's, and last r025's timing table.

==================== ======================= =======================
Stage                L1 side (ns)            L2 side and drift (ns)
==================== ======================= =======================
synthesis, patched   +1.855 +1.842 +1.811    +1.858 +1.685 +1.767
ECO stage, placed    +0.509 +0.325 +0.271    -0.312 +0.606 +0.398
final, flow's RC     +0.602 +0.450 +0.558    +0.305 +0.686 +0.374
final, sign-off RC   +0.568 +0.404 +0.481    +0.246 +0.563 +0.178
sign-off r025        +0.853 +0.702 +0.716    +0.533 +0.844 +0.433
==================== ======================= =======================

In every lane and at every stage the L2 side is set by the drift update into the entries or the bypass register.
From the ECO stage on, each lane's worst drift path starts at ``l2_kd[0]`` or ``l2_kd[1]``, since kd selects the
rounding bit ahead of the sum's carry. The drift figures of the ECO stage and the final layout are those of the
flow's own drift reports. The L1 side is base logic and stays within 13 ps of the base's at the final layout and
in sign-off.

- ECO stage. With the base cells held, the repair on placement estimates leaves lane 0's drift update at
  -0.312 ns (``l2_kd[0]`` to ``flow_drift[127]``).
- ECO repair. On the routed wires, extracted with the kit's via resistance and scaled as sign-off scales them, the
  drift update starts at -0.350, +0.506 and +0.039 ns. The repair frees 66 base cells on the paths under the setup
  margin and resizes 6 of them, and its report gives +0.168, +0.506 and +0.120 ns before the nets that it changed
  are routed.
- Final layout. The flow's extraction reads +0.305, +0.686 and +0.374 ns, and the sign-off's extraction 0.06 to
  0.20 ns less.

The worst loop path of the ECO layout at the slow corner is lane 2's drift update. The lines below are each lane's
worst loop paths in r025's timing table (lane 1's worst is its L1 side, so its drift update is added)::

    slack  max  setup  0  0.432512  gen_lane[2].u_lane.u_loop.flow_drift[320]$_DFFE_PN0P_/D  gen_lane[2].u_lane.u_loop.l2_kd[1]$_DFF_PN0_/Q
    slack  max  setup  0  0.532801  gen_lane[0].u_lane.u_loop.flow_drift[127]$_DFFE_PN0P_/D  gen_lane[0].u_lane.u_loop.l2_kd[0]$_DFF_PN0_/Q
    slack  max  setup  0  0.702460  gen_lane[1].u_lane.u_loop.l2_predicted[38]$_DFF_PN0_/D  gen_lane[1].u_lane.u_loop.l1_bypass$_DFF_PN0_/Q
    slack  max  setup  0  0.844405  gen_lane[1].u_lane.u_loop.flow_drift[52]$_DFFE_PN0P_/D  gen_lane[1].u_lane.u_loop.l2_kd[0]$_DFF_PN0_/Q

The block's worst setup path in r025 is an SRAM read at +0.298 ns, as on the base, and the drift update of lane 2
comes next. On r019's layout the drift update of lane 2 was the block's worst path. The sign-off's path report
again holds no loop path.

We took one path report of lane 2's path from the layout's timer on the sign-off's extraction, outside the
target. It reads +0.178 ns with a launch clock of 2.639 ns, a capture clock of 2.237 ns with 0.171 ns of
reconvergence pessimism taken back, and 6.66 ns from the clock pin to the entry. After the register and two base
buffers come 11 new cells (2.26 ns). Two are patch gates of the rounding select (a kd decode and an error bit
select), and nine were added by the ECO stage's repair. The last 30 cells (3.53 ns) are base cells that the patch
keeps, the rest of the drift sum, its saturation and the write into the entries.

On the sign-off's extraction the layout's timer reads the drift update 0.25 to 0.29 ns lower than the sign-off's
table (lane 2 +0.178 against +0.433 ns), in the range of the base's loop groups. The miss that it read in lane 2
of r019's layout (-0.134 ns at the entries and -0.153 ns at ``bypass_drift[9]``, where the sign-off read
+0.173 ns) does not recur on the layouts of r023 and r025, where both timers pass every lane. The gap itself persists.

The first reading timed the layout that r019 signed off, whose patch replaced every changed register's whole fan-in
cone. The L2 side, again the drift update in every lane, read +0.370, +0.366 and +0.190 ns with the cones placed,
+0.702, +0.675 and +0.299 ns on the final layout with a tenth of the via resistance, +0.475, +0.385 and -0.153 ns
on the sign-off's extraction, and +0.780, +0.635 and +0.173 ns in r019's table. The L1 side read +0.858, +0.648
and +0.648 ns there. The ECO repair of that layout, on a tenth of the via resistance, reported +0.016 ns for lane
2's drift update. That layout has been replaced, so its figures can't be read again.

Drift update against its reserve
--------------------------------

The base keeps at least 0.8 ns of setup slack at the drift update for the ECO's rounding (Media flow timing analyzer
specification, Tracking loop). On the layout of r018 the worst lane keeps +1.026 ns in the flow's final report,
+0.973 ns in the layout's timer on the sign-off's extraction and +1.209 ns in the sign-off's table. The ECO revision
spends it as the sign-off's tables give, with r019's whole-cone patch for comparison:

====== ==================== ==================== ==================== ==============
Lane   base, r018           ECO, r019            ECO, r025            spent in r025
====== ==================== ==================== ==================== ==============
0      +1.209 ns            +0.780 ns            +0.533 ns            0.676 ns
1      +1.866 ns            +0.635 ns            +0.844 ns            1.022 ns
2      +1.283 ns            +0.173 ns            +0.433 ns            0.850 ns
====== ==================== ==================== ==================== ==============

Lane 0 spends less than the reserve. Lanes 1 and 2 spend 0.22 and 0.05 ns beyond it, which the base's slack above
the reserve covers, and every lane keeps positive slack. The layout's timer on the sign-off's extraction reads the
spending within 0.07 ns of the tables (0.727, 1.087 and 0.880 ns), and the flow's final reports within 0.05 ns
(0.721, 1.060 and 0.812 ns). Against r019's whole cones the patch of r025 leaves lanes 1 and 2 more slack and lane
0 less. On r023's layout the tables gave 0.666, 1.026 and 0.870 ns.

Runs r001 to r025
-----------------

What the earlier runs measured of the loop, from their records. A figure without a lane is the worst of the
lanes. Where a record does not give a figure, the table says so.

====== ========================== ==================== ====================== ====================== ======================================
Run    Stage, timing              L1 side              L2 side                Drift update           Change before the run
====== ========================== ==================== ====================== ====================== ======================================
r001   4 lanes, trial tree,       +0.365               +0.484 (write enable   +0.935 (``l2_error``   first full-size run
       placement estimate                              through load muxes)    data)
r002   synthesis alone            not measured         not measured           not measured           lane count trial
r003   synthesis alone            not measured         not measured           not measured           lane count trial
r004   as r001                    +0.313               +0.569 (write enable)  not measured           rate converter edit committed (RTL
                                                                                                     change)
r005   synthesis, 3 lanes         not measured         not measured           not measured           reset synchronizers without scan
                                                                                                     bypass, so the entries take inferred
                                                                                                     clock gates (RTL change, clock gating)
r006   placement                  not measured         not measured           +1.515 +1.576 +1.493   first three-lane outline (floorplan)
r007   clock tree trials          not measured         not measured           not measured           tree aim, buffer sizes, SRAM branches
r008   final, flow's RC           lane 0 +0.282        not measured           lane 1 +1.118, others  first routed layout
                                  (block's worst)                             higher
r009   final, flow's RC, first    not measured         not measured           +0.706 +1.131 +0.736   outline from the measured growth
       run                                                                                           (floorplan)
r009   final, flow's RC, final    lane 2 +0.172        not measured           +1.603 +1.614 +1.139   0.8 ns reserve held at the drift
       run                        (block's worst)                                                    registers by the repairs (repair)
r010   final, flow's RC           not measured         not measured           +1.025                 limit margins after timing repair,
                                                                                                     nets over 800 um buffered (repair)
r011   sign-off on r010's layout  not measured         not measured           not measured           no layout change
r012   sign-off on r010's layout  not measured         not measured           not measured           no layout change
r013   sign-off on r010's layout  not measured         not measured           not measured           no layout change
r014   ECO sign-off               not measured         lane 2 -0.007 (block's lane 2 -0.007          drift rounding on the routed base,
                                                       worst)                                        repair on placement estimates (ECO)
r015   ECO sign-off               not measured         lane 2 +0.162          lane 2 +0.162          ECO repair on extracted wires (repair)
r016   final, flow's RC           lane 2 +0.060        not measured           +1.329 (spares at      spare gates, tried at three points of
                                  (spares at                                  placement), +1.012     the flow
                                  placement)                                  (after GR repair)
r017   ECO sign-off slack check   not measured         lane 2 +0.173 after    lane 2 +0.173 after    ECO repair on scaled extraction, freed
                                                       the fix                the fix                base cells (repair)
r018   base sign-off              +0.866 +0.703 +0.716 +1.063 +1.326 +1.039   +1.209 +1.866 +1.283   second load repair after the spares'
                                                                                                     route (repair, spare gates)
r019   ECO sign-off               +0.858 +0.648 +0.648 +0.780 +0.635 +0.173   +0.780 +0.635 +0.173   rounding on the base with spare gates,
                                                                                                     whole fan-in cones (ECO)
r023   ECO sign-off               +0.852 +0.702 +0.716 +0.543 +0.840 +0.413   +0.543 +0.840 +0.413   patch cut at the drift sum's lowest
                                                                                                     bit, ECO repair with the kit's via
                                                                                                     resistance (ECO, repair)
r025   ECO sign-off               +0.853 +0.702 +0.716 +0.533 +0.844 +0.433   +0.533 +0.844 +0.433   patch cells in an order that no
                                                                                                     longer follows the hash seed (ECO)
====== ========================== ==================== ====================== ====================== ======================================

The r018, r019, r023 and r025 rows were read by this run from those runs' timing tables. The r017 figure after its
fix is on the layout that r019 signed off. The r014 and r015 figures are the drift update of lane 2 because the
records name it as the worst path or the one that binds. Runs r020 to r022 and r024 made no layout.

Not measured or not checked
---------------------------

- The loop was not timed by lane before r006, and the L1 side was read only in r001, r004, r008, r009 and
  r016's trial with the spares at placement. The databases of the runs before r016 are gone, and so are the ECO
  layouts of r019 and r023, so their figures can't be read again.
- Only the slow corner, in functional mode, was read. Hold on the loop was not read.
- The synthesis stage uses the synthesized netlist before the scan swap, with ideal clocks and no wires, so it
  holds neither the scan flops' setup nor any wire.
- The base was not signed off again after its final extraction changed. Its sign-off figures are r018's, on the
  sign-off's own extraction of the same DEF.
- The ECO repair's figures before and after are the drift update alone, from the flow's own reports. The target
  does not read that step's database.
- The cell-by-cell reading of the ECO's lane 2 path is a single report taken by hand, which no target keeps.
- The gap between our timing and the sign-off's on one extraction was not diagnosed. It is 0.22 to 0.30 ns on
  the loop paths of both revisions. OpenROAD's timer was run on the base's worst loop path alone, in the first
  reading, and not on the ECO layout.
- The rounding spends more than the 0.8 ns reserve in lanes 1 and 2 (by 0.22 and 0.05 ns in sign-off). The ECO
  passes because the base kept more than the reserve in those lanes, which the specification does not ask of
  the base.
