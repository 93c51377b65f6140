r006: first three-lane floorplan and placement
==============================================

The first outline took the scan-swapped netlist (2.300 mm2 of cells) plus 18% for the tree, repair
and hold cells, so 2.714 mm2, and the nine SRAMs (1.351 mm2) at 62%: a core of 3135.84 x 2094.12 um
(6533 sites by 554 rows) and a die of 3156.00 x 2116.80 um. The rows follow the floorplan of commit
``ecc74ba``: row 0 on the south edge in MX, rows 1 (R0) and 2 (MX) back to back, lane 2's band along
the north edge, a west corridor of 340 um. The run was made on the working tree that became that
commit, with this first outline.

A single row along the north edge, over lane 2's band, would stand between the ``clk`` and register
port pins and their logic, with Metal4 blocked over the SRAMs. We therefore put it on the south
edge, which carries only the scan pins. Those go into the corridors and the two channels of row 0.

================================= ==========================================
scan swap                         23,602 flops; 10 reset synchronizer flops kept plain
scan chains                       14 of 1,679 to 1,681 ``clk`` flops, 2 of 42 and 43 ``reg_clk`` flops
scan enable tree                  25,770 loads, four levels, 3,683 buffers
placed cells, SRAMs               2.439 mm2, 1.351 mm2; 57.7% of the core
setup after repair (slow, ideal)  worst +0.359 ns, TNS 0, at the SRAM read into ``capture_q``
hold (ideal, not repaired)        -0.646 ns, at SRAM inputs
L2 drift update                   +1.493 ns (lane 2), +1.515 (lane 0), +1.576 (lane 1)
stage times                       floorplan 5 s, scan swap 1 s, grid 1 s, global placement 16 s,
                                  stitch 3 s, placement and repair 14 s
================================= ==========================================

Placed timing is inside the 5% of the period asked of it (-0.38 ns) with room to spare. The sign-off
command's early run on this ``place.def`` passed lock, sdc, constrained and exceptions (3 min 35 s).
It noted that ``design.json`` named the shift constraints as the flow's, which the main mode does not
list; the flow SDC is now the functional one alone.
