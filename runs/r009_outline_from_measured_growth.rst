r009: outline from the measured growth, drift reserve in the repairs
====================================================================

Run r008 measured 13.6% of growth from the scan-swapped netlist to the final layout. With 14%, the
final layout holds 2.622 mm2 of cells, and at 62% with the SRAMs the core is 6.408 mm2: 6459 sites by
547 rows, 3100.32 x 2067.66 um, in a die of 3120.48 x 2090.34 um (6.523 mm2). The lane bands are
471.2 um, the middle band 942.4 um, the west corridor 320 um and the east corridor 266.7 um. The
flow is that of commit ``ecc74ba``.

The first run on this outline met timing at every stage, but the drift update kept too little slack
for the ECO's rounding:

================================ ============ ============
L2 drift update, extracted       first run    final run
================================ ============ ============
lane 0                           +0.706 ns    +1.603 ns
lane 1                           +1.131 ns    +1.614 ns
lane 2                           +0.736 ns    +1.139 ns
worst setup (slow)               +0.324 ns    +0.172 ns
worst hold (fast)                +0.038 ns    +0.022 ns
utilization                      62.1%        62.2%
================================ ============ ============

Lane 2's drift update already read +0.688 ns at placement, from ``l2_error`` through the gain shift
and saturation into the 32 entries. Nothing asked the repairs to keep more than a positive slack
there. The placement, tree and global-route repairs now see the 0.8 ns reserve as setup uncertainty
at the clock pins of ``flow_drift`` and ``bypass_drift``, in their own session only, and spend it
elsewhere. The worst setup slack moved to lane 2's ``l2_error`` (the L1 side of the loop), at +0.172
ns.

Final run:

================================ ==================================================
placement (slow, ideal clocks)   worst +0.199 ns, TNS 0; L2 drift update +1.383 ns and more
clock tree                       5,389 buffers, 11 to 14 levels; 1,551 hold cells
clk insertion                    slow 2.544 ns (2.423 nominal), fast 1.177 ns (1.121 nominal)
clk skew, nominal                slow 0.407 ns, fast 0.229 ns, with the SRAMs' lead; among flops
                                 0.226 and 0.136 ns
SRAM lead                        slow 0.234 ns, fast 0.112 ns (means); 0.150 to 0.221 ns each, slow
reg_clk insertion and skew       slow 1.014 ns and 0.114 ns nominal
global routing                   no edge over its tracks; 286 gcell edges over the adjusted capacity
                                 by 299 tracks after repair, tightest area 87%
repair on the routes             766 buffers for slew and load, 1,290 hold cells; setup +0.291 ns,
                                 hold +0.062 ns
detailed routing                 0 violations; 291 antenna violations cured by 309 jumpers
setup, extracted                 slow +0.172 ns (lane 2 ``l2_error``), fast +2.697 ns; TNS 0
hold, extracted                  fast +0.022 ns and slow +0.107 ns, both at a ``capture_q`` scan input
electrical                       no slew, capacitance or fanout violation
cells, utilization               2.639 mm2 (+14.7% on the scan-swapped netlist), 62.2%
floorplan check                  693 items passed on the placed and on the final layout
stage times                      global placement 14 s, placement 17 s, tree 62 s, global routing
                                 29 s, routing 56 s, final views 19 s, GDS 28 s; 3 min 24 s to
                                 the final views
================================ ==================================================

The flow is deterministic: two runs from the same inputs gave the same DEF, and make left the GDS as
it was. The sign-off command's early run on this ``place.def`` passed lock, sdc, constrained and
exceptions (3 min 18 s), with no note left on the constraints.

The sign-off command's slack, clocks and electrical checks on this final DEF (its own extraction,
every mode and corner, 19 min 45 s) gave:

====================================== ==========================================
slack                                  PASS, 42 items: setup +0.250 ns (func, slow), hold +0.058 ns
                                       (fast)
clocks                                 PASS, 16 items: mean ``clk`` arrival 2.442 ns slow, skew
                                       0.240 ns, port skew 0.093 ns, clock slew 98 ps at typical
electrical                             FAIL, 17 of 19 items: ``gen_lane[2].u_lane.stage_time[295]``
                                       Q at 305.4 fF against 300 fF, in both modes
====================================== ==========================================

Our own extraction had that pin under its limit. Run r010 mends the repair on the global routes.
Not run: the command's other checks (routing, antenna, grid, IR drop, DRC, LVS, function and logic).
