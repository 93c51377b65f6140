r035: reach of the spare gates for release 1.2
==============================================

``make REVISION=alarm alarm-reach`` and ``make REVISION=eco_alarm alarm-reach`` at commit ``3d71c93``, on the routed
1.1 databases that run r033 rebuilt byte for byte. Each finds the nets of the change in the start's final netlist
(flow/alarm_nets.py), makes the edit on each lane's spare cluster in a session of its own (flow/alarm_reach.tcl,
nothing written back) and times it at the slow corner on placement estimates. The wire capacitance is scaled by 1.259,
sign-off's 1.12 at slow and the fill's 12.4% (run r030).

Nets
----

In every lane and kind of both revisions the old clear term (``samples & old & below clear level``) is one net with
two loads, driven by a NOR3 of the smallest size (a NOR4 in lane 0 drift). The old alarm bit comes inverted out of
the 32-way select (AOI21 or AOI22). The zero test of the set level is a NOR4 output in lanes 0 and 1 and an OR4
output in lane 2. In lane 1 latency only the four selected set-level bits are nets of their own. The sample flags are
register outputs and their buffered copies. The comparison with the clear level has no net of its own, so the new
term must be ORed in after the old clear term.

Edit on the spares
------------------

Each kind takes a NOR2 of the inverted zero test and the inverted old bit, an AND2 with the sample flag, an OR2 with
the old clear term, and a BUF2 that drives the new clear back to the old term's two loads; lane 1 latency adds two
NOR2 and a NAND2 for its zero test, and a tapped net of the wrong polarity an inverter. The lanes used 16, 18 and 15 of
their 54 spares, and no kind ran short. The tap of each role is the net whose driver is nearest to the cluster.

The old clear terms, base revision (span in um, slew in ns, worst setup slack through the driver in ns)::

    lane kind     driver          span  slew before  slew after  slack before  slack after
    0    wander   sg13g2_nor3_1   1151  0.339        4.925       1.481         -6.611
    0    drift    sg13g2_nor4_1   1184  0.742        6.710       1.000         -8.289
    0    latency  sg13g2_nor3_1   1146  0.299        4.917       1.365         -6.763
    1    wander   sg13g2_nor3_1    717  0.507        3.177       2.229         -2.946
    1    drift    sg13g2_nor3_1    653  0.722        2.919       1.854         -2.683
    1    latency  sg13g2_nor3_1    706  0.309        3.104       2.566         -2.582
    2    wander   sg13g2_nor3_1    785  0.395        3.443       2.095         -3.600
    2    drift    sg13g2_nor3_1    845  0.292        3.657       2.177         -3.964
    2    latency  sg13g2_nor3_1    871  0.252        3.754       2.359         -3.931

The new clear nets driven back by the spare BUF2 span 718 to 1,160 um. The other tapped nets span 622 to 1,632 um.
After the edit, 79 pins are over the Liberty slew limit of 2.507 ns (the worst 6.73 ns) and 4 drivers over the 300 fF
capacitance limit (the worst 370 fF), where none was before. The ECO revision gives the same figures to 4 ps, since
its bin stages stand where the base's do.

Decision
--------

The spares of every lane hold enough gates, but not one lane's edit meets timing or the slew limit, and no choice of
gates helps: any metal-only form must carry the old clear term, a smallest NOR3 or NOR4 output, 0.65 to 1.18 mm to
the cluster, and its slew alone is over the limit at 0.65 mm. Masks are ordered for the whole die, so both revisions
take the change in the base layers, as the functional ECO did: new cells beside the bin stage, a frozen table of
ports, clock tree, pins, pin order and outline, and at most 2% of the start's cells changed. Every mask of both
revisions changes (Media flow timing analyzer specification, Release 1.2).

Not done: no edit was routed on the spares, so the figures rest on placement estimates, and no repeater or resizing
was tried, since the frozen base layers of a metal-only change allow neither.
