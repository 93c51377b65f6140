r019: release sign-off of the ECO revision
==========================================

``make REVISION=eco signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8``, run by ``make signoff`` after the base's run
r018 at commit ``749778e``. The ECO revision is built on the base with spare gates, with the repair of commit
``91d051c`` (run r017). The command ran alone, in 40 minutes::

    PASS  equiv        6 of 6 items passed, 473 s
    PASS  slack        42 of 42 items passed, 598 s
    PASS  frozen       6 of 6 items passed, 871 s
    PASS  rtl          7 of 7 items passed, 1375 s
    PASS  lvs          10 of 10 items passed, 2119 s
    PASS  drc          3 of 3 items passed, 2412 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfta_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks after it passed on the ECO layout: the flow gate, the four-state reset check, scan shift
through all 16 chains, clock insertion, skew and slew in both modes at three corners, the macro placements and scan
order against the base, and the equivalence proofs of the patched netlist and of the routed netlist with its chains.

=============================== ================= =================
Figure                          ECO r015          ECO r019
=============================== ================= =================
base layout                     no spares         spare gates
setup slack, slow               +0.162 ns         +0.173 ns
hold slack, fast                +0.053 ns         +0.058 ns
base cells moved or resized     0                 1 (resized), of 2,632
cells added, removed            6,265, 2,850      6,155, 2,851
nets routed again               11,151            11,111
cell area                       2.676 mm2         2.677 mm2
power, workload run             81.5 mW           81.5 mW
static drop, VDD and VSS        not noted         0.07%, 0.06%
coverage, lines and branches    99.6%, 99.1%      99.6%, 99.1%
mutants caught                  30/30, 17/20      30/30, 17/20
=============================== ================= =================

Not checked, as in the base: the kit's extra DRC rules and density rules. Three compare points of the rtl check
(``redundant_sum[51]`` of each rate converter) rest on 20,000 random cycles; the equivalence with the patched base
netlist proves every register.
