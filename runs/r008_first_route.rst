r008: first routed layout, on the first outline
===============================================

The first outline of run r006 and the tree of run r007 (two levels up, own buffer) taken through
global routing with repair, antenna repair, fill, detailed routing and extraction, and merged into a
GDS. One ``make flow`` from the floorplan took 4 min 47 s on eight threads.

================================ ==================================================
global routing                   no edge over its tracks; 590 gcell edges over the adjusted capacity
                                 by 824 tracks before repair, 429 by 565 after, tightest area 87%
repair on the routes             983 buffers for slew and load, 1,184 hold cells; setup +0.109 ns,
                                 hold +0.020 ns
detailed routing                 0 violations after 4 iterations; 312 antenna violations cured by
                                 334 jumpers; 0 antenna violations left
setup, extracted (slow)          +0.282 ns at lane 0's ``l2_predicted``
hold, extracted (fast)           +0.064 ns at ``u_reg_port.held_wdata``, from its port
clk insertion, slow              2.389 ns (2.275 nominal); fast 1.117 ns
clk skew, slow, nominal          0.454 ns with the SRAMs' lead, 0.256 ns among flops
L2 drift update                  +1.118 ns (lane 1) and more
electrical                       one pin over its capacitance limit, ``rdata[17]`` of an engine
                                 (0.34 pF against 0.30)
cells on the final layout        2.612 mm2, utilization 60.3%
stage times                      tree 40 s, global routing 32 s, routing 99 s, final views 23 s,
                                 GDS 35 s
================================ ==================================================

The tree, repair and hold cells added 13.6% to the scan-swapped netlist (2.300 mm2), where the outline
had assumed 18%, so the final layout sits at 60.3% and not at 62%. Run r009 re-derives the outline
from this growth. The repair on the global routes now keeps 10% of the slew limits and 20% of the
capacitance limits in hand, for the extracted wires, after the one pin over its limit here.

Not run here: the sign-off command's full run and its own extraction, DRC and LVS.
