r010: capacitance limits as sign-off reads them
===============================================

The sign-off command's electrical check on the final layout of run r009 found one pin over its limit
in both modes at the slow corner, where our own extraction had none:

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_lane[2].u_lane.stage_time[295]$_DFF_PN0_/Q 305.4 fF (at most 300)

The repair on the global routes kept 20% of the capacitance limits in hand. With 35%, that pin passed,
but the next run found another:

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer7656/Y 309.1 fF (at most 300)

``rebuffer7656`` is an ``sg13g2_inv_1`` that setup repair put in after the margins were applied. It
drives one flop of lane 2's engine 2 (``rdata[12]``) 541 um away on the far side of SRAM rows 1 and 2.
The repair on the global routes now applies the margins once more after setup and hold repair, and
the third run found a third pin:

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_lane[2].u_lane.gen_engine[0].u_engine.rdata[0]$_DFF_P_/Q 319.8 fF (at most 300)

That net crosses the SRAM pair too. Its wire read 0.145 pF on the global routes, 0.280 pF by our
extraction of the routed layout and 0.320 pF by sign-off, which reads the slow corner with more
capacitance. Over a sample of 128 nets the routed wire is equal to the global route's at the median
and 1.5 times it at the 90th percentile, so a margin on the limits cannot catch the long detours
round the SRAMs. The repair on the global routes now also buffers every net longer than 800 um
(1,841 buffers in 1,795 nets).

====================================== ============= ============= ============= =============
\                                      r009          margin 35%    margins again wire 800 um
====================================== ============= ============= ============= =============
pins over capacitance (sign-off)       1, 305.4 fF   1, 309.1 fF   1, 319.8 fF   0
setup, sign-off (func, slow)           +0.250 ns     +0.228 ns     +0.141 ns     +0.285 ns
hold, sign-off (fast)                  +0.058 ns     +0.058 ns     +0.057 ns     +0.055 ns
setup, our extraction (slow)           +0.172 ns     +0.123 ns     +0.141 ns     +0.248 ns
hold, our extraction (fast)            +0.022 ns     +0.020 ns     +0.031 ns     +0.020 ns
L2 drift update, worst lane            +1.139 ns     +1.080 ns     +1.076 ns     +1.025 ns
gcell edges over adjusted capacity     286           248           280           1,088
utilization                            62.2%         62.2%         62.2%         62.2%
====================================== ============= ============= ============= =============

The last column is the layout of commit ``597fa3a``, and the sign-off command passed its slack (42 items)
and electrical (19 items) checks on it in 12 min. No gcell edge is over its tracks in any run, and
detailed routing ended with 0 violations (323 antenna violations cured by 336 jumpers). Insertion is
2.531 ns at the slow corner (2.410 nominal) and 1.165 ns at the fast one, skew 0.416 ns nominal with
the SRAMs' lead and 0.232 ns among flops, lead 0.240 ns (slow) and 0.114 ns (fast). Stage times: tree
78 s, global routing 46 s, detailed routing 56 s, final views 17 s, GDS 29 s, with other jobs on the
machine.

Not run: the command's routing, antenna, grid, IR drop, DRC, LVS, function and logic checks.
