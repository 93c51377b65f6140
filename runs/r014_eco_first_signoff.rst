r014: first sign-off run of the ECO revision
============================================

``make REVISION=eco signoff`` at commit ``1ae05ad``: the patched sources synthesized again, the cones of the 1,586
changed registers copied into the routed base (flow/eco.tcl), and the whole sign-off run on signoff/mfta_eco.toml.
The run was stopped after 20 minutes, once the checks below had given their verdicts, because the next layout was
being built into the same folder and the later checks would have read a mix of the two.

The ECO stage removed 2,850 cells of the old cones and added 2,521 cone cells. Repair on placement estimates added
3,724 buffers (6,246 cells added in all, with the new flop). The frozen check found no base cell moved or resized and the added flop on the listed clock leaf::

    PASS  frozen       6 of 6 items passed, 1088 s
            note: clock_tree: frozen.except allows 1 changes
    ERROR equiv        5 of 6 items passed, 591 s
            error registers: 1 of 23613 registers' next states are undecided: gen_lane[2].u_lane.u_rate_conv.redundant_sum[51]
    FAIL  slack        41 of 42 items passed, 608 s
            fail setup/func/slow_1p08V_125C: -0.006515 ns (at least 0), gen_lane[2].u_lane.u_loop.l2_kd[4]$_DFF_PN0_/Q
            to gen_lane[2].u_lane.u_loop.flow_drift[296]$_DFFE_PN0P_/D; 1 of 50048 endpoints miss, by 0.006515 ns in all

Bench, coverage, mutants, gate simulation, crossings, structure, grid, antennas, power and the timing checks other
than slack passed. The rtl, ir, routing, lvs and drc checks were not reached.

Slack
-----

The worst path runs from ``l2_kd[4]`` through the new cone to a drift entry of lane 2. One new cell on it
(``remap58030``, a21o_2) drove 307 fF with a slew of 0.98 ns, 0.76 ns of delay and 0.52 ns more in the next gate.
Legalization had moved 493 new cells by more than 12 rows, up to 341 um, because the logic round the loop has no free
rows near the averaged places. The ECO stage repairs on placement estimates, which did not show that net's routed
length. An attempt to give each new cell the place of the nearest removed cell scattered the cones and lost 3.6 ns
on the drift update, so it was dropped.

Fix: a stage of its own after the ECO routing (flow/eco_fix.tcl) extracts the routed wires, repairs setup with
0.15 ns of extra margin at the drift registers, and hold where it fails, on the new cells and buffers only, and
routes the changed nets. It resized 8 cells, added 19 hold buffers and routed 36 nets. A first version repaired hold
to the flow's 0.05 ns margin and added 966 buffers on base scan paths that the base flow had left under that margin,
so the stage now repairs only what fails.

Equivalence
-----------

The equivalence check compares the final netlist with ``files.synth``. With the resynthesized netlist there, one bit
of lane 2's rate converter multiplier stayed undecided at the proof's conflict limit (the other two lanes' were
proved). The layout's rate converters have the base synthesis's structure, the new netlist has another. Fix:
flow/eco_netlist.tcl makes the same change on the base's synthesized netlist, which becomes ``files.synth``. The rtl
check still compares the layout with the patched RTL.

=============================== =========== ==========================
Figure                          r014        after the fix (quick run)
=============================== =========== ==========================
setup slack, slow               -0.007 ns   +0.162 ns
hold slack                      +0.055 ns   +0.053 ns
equiv                           undecided   6 of 6
base cells moved or resized     0           0
=============================== =========== ==========================

The quick run was ``signoff run signoff/mfta_eco.toml --only equiv,slack,frozen,goals`` at commit ``8c2e07b``'s
layout. Its goals failed only because the bench was not run, which gives the throughput figures.
