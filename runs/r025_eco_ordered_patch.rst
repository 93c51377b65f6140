r025: ECO revision from the ordered patch
=========================================

``signoff run signoff/mfta_eco.toml -j 8 --record`` at commit ``22b4d0c``, on the ECO layout that commit ``a6b5b65``
builds. The run renewed the ECO rows of runs/signoff.csv::

    PASS  equiv        6 of 6 items passed, 368 s
    PASS  slack        42 of 42 items passed, 387 s
    PASS  frozen       6 of 6 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 1135 s
    PASS  lvs          10 of 10 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mfta_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Cause
-----

A first release attempt at commit ``16554c6`` built the base layout of run r018 again, byte for byte, but not the ECO
layout of run r023. The patch finder walked the changed nets from a set of strings, whose order follows the
interpreter's hash seed. The cuts and the removed cells were the same, but the patch cells came in another order, took
other names and places, and the repair followed them. Its sign-off record would not have held, since the changed cell
count moved.

Fix
---

Commit ``a6b5b65`` walks the changed nets from sorted starts. Three runs of the patch finder with hash seeds 1, 2
and 3 gave the same file. The layout was built again and signed off here.

=============================== ================= =================
Figure                          r023 (unordered)  r025 (ordered)
=============================== ================= =================
base cells removed              16                16
base cells resized, moved       8, 3              6, 1
``cells_changed``               27                23, of 2,632
cells added                     494               494
nets routed differently         1,115             1,107
setup slack, slow               +0.298 ns         +0.298 ns
hold slack, fast                +0.063 ns         +0.063 ns
power, workload run             80.03 mW          80.03 mW
=============================== ================= =================

The release run r028 builds this layout from a fresh clone. The whole run here is the only check of the layout
before it; the project's own checks ran on it in r028.
