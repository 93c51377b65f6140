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
updates and its write enables. The write enables keep over 3.8 ns at every stage after synthesis, because the
entries load through inferred clock gates since run r005, so the L2 side is always set by an update.

The target reads the databases where they are and builds none of them. It fails on a missing database, on a group
with no timed path, on a stage without a line for every lane and group, and on a sign-off run that was not made on
the final layout that it reads. ``make loop-slack-fails`` shows the last three failing: on an endpoint pattern that
matches no register, on a stage with lane 1's write enables cut out, and on a sign-off report with another layout
digest.

Base revision, stage by stage
-----------------------------

All figures are from this run on the databases of the layout that r018 signed off (commit ``91fd11a``'s flow).
Synthesis is timed with ideal clocks and without wires, on the present synthesized netlist, which has r005's
103,168 cells. The flow's own estimates follow (placement, clock tree, global routes), then the final layout with
the flow's nominal extraction and with the sign-off's extraction (capacitance times 1.12), and last the
sign-off's own timing table of run r018. Lanes 0, 1 and 2 are given in that order.

==================== ======================= ======================= =======================
Stage                L1 side (ns)            L2 side (ns)            drift update (ns)
==================== ======================= ======================= =======================
synthesis            +1.826 +1.970 +1.878    +1.537 +2.067 +1.718    +1.537 +2.099 +1.718
placement            +0.460 +0.435 +0.490    +1.104 +1.278 +1.201    +1.592 +1.674 +1.383
clock tree           +0.370 +0.119 +0.294    +0.662 +1.035 +0.434    +1.246 +1.216 +1.117
global routes        +0.708 +0.476 +0.673    +0.983 +0.930 +0.891    +1.037 +1.825 +1.461
final, flow's RC     +0.616 +0.461 +0.560    +0.935 +1.148 +0.901    +1.046 +1.780 +1.223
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
  layout's timer reads 0.04 to 0.17 ns less again.

The sign-off's own table reads every loop group 0.22 to 0.30 ns higher than the layout's timer does on the same
extraction, though the block's worst path (an SRAM read) differs by 0.031 ns (+0.298 against +0.267). On the path
below the layout's timer has a launch clock of 2.550 ns, a capture clock of 2.271 ns with 0.179 ns of reconvergence
pessimism taken back, and 6.20 ns of logic in 35 cells, for +0.404 ns. OpenROAD's timer, given the final DEF, our
constraints and the sign-off's extraction, reads the same path at +0.404 ns and the SRAM read at +0.269 ns, so the
gap does not come from the layout's timer. We have not found its cause.

The worst loop path of the base at the slow corner, and the worst drift update, from r018's timing table::

    slack  max  setup  0  0.702953  gen_lane[1].u_lane.u_loop.l2_predicted[38]$_DFF_PN0_/D  gen_lane[1].u_lane.u_loop.l1_bypass$_DFF_PN0_/Q
    slack  max  setup  0  1.208629  gen_lane[0].u_lane.u_loop.flow_drift[127]$_DFFE_PN0P_/D  gen_lane[0].u_lane.u_loop.l2_error[32]$_DFF_PN0_/Q

The sign-off's path report holds the five worst paths of each group, none of them in the loop, so the table's
lines are all that it gives of the loop.

Drift update against its reserve
--------------------------------

The base keeps at least 0.8 ns of setup slack at the drift update for the ECO's rounding (Media flow timing
analyzer specification, Tracking loop). On the layout of r018 the worst lane keeps +1.046 ns in the flow's final
report, +0.973 ns in the layout's timer on the sign-off's extraction and +1.209 ns in the sign-off's table.
The ECO revision spends the reserve:

====== ======================== ======================== ==============
Lane   base, sign-off r018      ECO, sign-off r019       spent
====== ======================== ======================== ==============
0      +1.209 ns                +0.780 ns                0.429 ns
1      +1.866 ns                +0.635 ns                1.231 ns
2      +1.283 ns                +0.173 ns                1.110 ns
====== ======================== ======================== ==============

The worst path of the ECO layout is the drift update of lane 2, from the kd register through the new rounding
cone (r019's table)::

    slack  max  setup  0  0.173477  gen_lane[2].u_lane.u_loop.flow_drift[511]$_DFFE_PN0P_/D  gen_lane[2].u_lane.u_loop.l2_kd[4]$_DFF_PN0_/Q

ECO revision, first reading
---------------------------

This run read the ECO databases that r019 signed off (``make REVISION=eco loop-slack``). That layout is being
replaced by a smaller ECO patch, so the column must be read again on the new layout and its sign-off run. The ECO
has no stages of its own before the routed base: its synthesis is the patched RTL's, and the copied cones are
timed on placement estimates before the routing of the changed nets.

==================== ======================= =======================
Stage                L1 side (ns)            L2 side and drift (ns)
==================== ======================= =======================
synthesis, patched   +1.855 +1.842 +1.811    +1.858 +1.685 +1.767
cones placed         +0.509 +0.325 +0.271    +0.370 +0.366 +0.190
final, flow's RC     +0.608 +0.408 +0.549    +0.702 +0.675 +0.299
final, sign-off RC   +0.573 +0.350 +0.412    +0.475 +0.385 -0.153
sign-off r019        +0.858 +0.648 +0.648    +0.780 +0.635 +0.173
==================== ======================= =======================

In every lane of the ECO the L2 side is set by the drift update, into the entries or the bypass register. On the
sign-off's extraction the layout's timer reads lane 2's L2 side at -0.153 ns (``bypass_drift[9]``, and the
entries at -0.134 ns), where the sign-off passes it at +0.173 ns. The ECO repair of this layout reads the flow's
own extraction scaled as sign-off scales it, and its report after the repair gives lane 2's drift update
+0.016 ns.

Runs r001 to r019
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
r019   ECO sign-off               +0.858 +0.648 +0.648 +0.780 +0.635 +0.173   +0.780 +0.635 +0.173   rounding on the base with spare gates
                                                                                                     (ECO)
====== ========================== ==================== ====================== ====================== ======================================

The r018 and r019 rows were read by this run from those runs' timing tables. The r017 figure after its fix is on
the layout that r019 signed off. The r014 and r015 figures are the drift update of lane 2 because the records
name it as the worst path or the one that binds.

Not measured or not checked
---------------------------

- The loop was not timed by lane before r006, and the L1 side was read only in r001, r004, r008, r009 and
  r016's trial with the spares at placement. The databases of the runs before r016 are gone, so their figures
  can't be read again.
- Only the slow corner, in functional mode, was read. Hold on the loop was not read.
- The synthesis stage uses the synthesized netlist before the scan swap, with ideal clocks and no wires, so it
  holds neither the scan flops' setup nor any wire.
- The gap between our timing and the sign-off's on one extraction was not diagnosed. It is 0.22 to 0.33 ns on
  the loop paths of both revisions, and on the ECO's drift update of lane 2 the layout's timer reads a miss of
  0.134 ns where the sign-off reads +0.173 ns. OpenROAD's timer was run on the base's worst loop path alone.
- The ECO column is that of the layout r019 signed off, which is being replaced.
