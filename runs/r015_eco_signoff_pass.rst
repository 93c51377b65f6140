r015: ECO revision signed off
=============================

``make REVISION=eco signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` at commit ``8c2e07b``, after the two fixes of
run r014: the repair on extracted wires (flow/eco_fix.tcl) and the patched base netlist as ``files.synth``
(flow/eco_netlist.tcl). The whole command ran in about 50 minutes, beside a rehearsal of CI on a clean clone::

    PASS  equiv        6 of 6 items passed, 501 s
    PASS  slack        42 of 42 items passed, 575 s
    PASS  frozen       6 of 6 items passed, 969 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  lvs          10 of 10 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 2661 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mfta_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ================= =================
Figure                          base (r013)       ECO (r015)
=============================== ================= =================
setup slack, slow               +0.285 ns         +0.162 ns
hold slack                      +0.055 ns         +0.053 ns
cell area                       2.638 mm2         2.676 mm2
power, workload run             80.0 mW           81.5 mW
wire length                     8.73 m            9.25 m
base cells moved or resized     n/a               0 (goal at most 2,614)
cells added, removed            n/a               6,265, 2,850
nets routed again               n/a               11,151
coverage, lines and branches    99.6%, 99.1%      99.6%, 99.1%
mutants caught                  30/30, 17/20      30/30, 17/20
=============================== ================= =================

The project's own checks that ``make signoff`` runs after the command passed on the ECO layout: the flow gate, the
four-state reset check, scan shift through all 16 chains (chain 6 one flop longer), clock insertion, skew and slew
in both modes at three corners, the macro placements and scan order against the base, and the equivalence proof of the
routed netlist with its chains against the patched RTL.

The drift update of lane 2 binds: the rounding costs about 1.1 ns there, of the 1.3 ns that the base kept. The
added cells are the 2,521 copied cone cells, the buffers of the two repairs and the new flop. The record's figures
for ``mfta_eco`` were written by this run and are compared from the next one on.

Not checked, as in the base: the kit's extra DRC rules and density rules. Three compare points of the rtl check
(``redundant_sum[51]`` of each rate converter) rest on 20,000 random cycles; the equivalence with the patched base
netlist proves every register.
