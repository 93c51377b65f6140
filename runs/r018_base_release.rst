r018: release sign-off of the base revision with spare gates
=============================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` at commit ``749778e``, on the final layout that the flow
builds since commit ``91fd11a`` (spare gates, and the second load repair after their route). A release run applies
the release bars and lets no item stand open. The command ran alone, in 35 minutes::

    PASS  electrical   19 of 19 items passed, 447 s
    PASS  slack        42 of 42 items passed, 474 s
    PASS  power        4 of 4 items passed, 1026 s
    PASS  rtl          7 of 7 items passed, 1192 s
    PASS  lvs          10 of 10 items passed, 1838 s
    PASS  gatesim      22 of 22 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 1951 s
    PASS  routing      6 of 6 items passed, 1992 s
    PASS  ir           2 of 2 items passed, 2060 s
    PASS  mutants      2 of 2 items passed, 2111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfta: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks that ``make signoff`` runs after the command passed too: the flow gate, the four-state reset
check on the RTL and both netlists, scan shift through all 16 chains, clock insertion, skew and slew in both modes at
the three corners, and the equivalence proof of the synthesized netlist.

============================== ================ ================
Figure                         r013 (no spares) r018
============================== ================ ================
setup slack, slow              +0.285 ns        +0.298 ns
hold slack, fast               +0.055 ns        +0.057 ns
worst capacitance, slow        not read         272 fF of 300
placed cells                   130,721          131,615
cell area                      2.638 mm2        2.640 mm2
utilization                    62.2%            62.3%
wire length                    8.73 m           8.74 m
power, workload run            80.0 mW          79.9 mW
static drop, VDD and VSS       0.07%, 0.06%     0.07%, 0.06%
clk latest arrival, slow       2.41 ns          2.44 ns
============================== ================ ================

Three earlier runs of this session did not finish. The first two, on the layout without spares, were stopped to move
to a release run and then to the spare gates. The first release run on the layout with spares stopped on a 300.6 fF
load (run r017). The next, on this layout, had passed every check up to ``rtl`` when the kernel stopped it for want of
memory, because a second sign-off run had been started beside it.

Not checked: the kit's extra DRC rules (a release of over 10,000 cells leaves them out) and its density rules. Three
compare points of the rtl check (``redundant_sum[51]`` of each rate converter) rest on 20,000 random cycles. The drop
is the block's own, with ideal supplies at its TopMetal1 pins.
