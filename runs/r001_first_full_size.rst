r001: first full-size synthesis and placement
=============================================

We synthesized the RTL with ``LANES = 4`` and took it through the floorplan, power grid, scan swap
and stitch, placement with repair and a trial clock tree, all at the slow corner
(``slow_1p08V_125C``) with the 7.692 ns clock. The source was commit ``bc9b2d5`` with an edit of the
rate converter still open in the working tree. Runs r002 and r003 are synthesis alone, with three and
two lanes, for the sizing below. Routing, the fast corner and hold repair were not run.

Synthesis
---------

====================== ========= ============== ========= ============== ========= ==============
\                      4 lanes                  3 lanes (r002)           2 lanes (r003)
---------------------- ------------------------ ------------------------ ------------------------
\                      cells     area (um2)     cells     area (um2)     cells     area (um2)
====================== ========= ============== ========= ============== ========= ==============
all                    185,645   4,753,857      140,433   3,577,464      93,909    2,392,746
buffers and inverters  41,169    282,413        31,260    213,087        19,106    127,857
without them           144,476   4,471,444      109,173   3,364,377      74,803    2,264,889
flops                  31,382    1,537,485      23,657    1,159,002      15,932    780,564
logic without SRAMs    185,633   2,952,628      140,424   2,226,542      93,903    1,492,132
====================== ========= ============== ========= ============== ========= ==============

The plan expected about 109,000 cells and 2.15 mm2 of cells at synthesis with scan flops. With four
lanes we have 2.95 mm2 before the scan swap and 3.41 mm2 after it, because the block holds 31,382
flops (3,210 in each loop, 1,388 in each issue stage, 2,055 in the event generator and 1,757 in the
intake).

No flow-state bank took an inferred clock gate. Synthesis reports ``no enable can be taken``: the loop's
registers are reset through ``reset_sync``, whose scan bypass (``scan_mode ? rst_n : stage2_q``) is built
of gates (warning MAP-008, a choice before a clear that may turn twice). A trial synthesis of a copy of
the RTL with the bypass taken out of ``reset_sync`` gave 1,352 gates over 10,720 bits, 160,584 cells and
2.77 mm2 of logic, so about 25,000 cells and 0.18 mm2 hang on that structure.

Placement and trial tree
------------------------

================================ =================================================
Floorplan                        core 3190.08 x 2131.92 um, die 3210.24 x 2154.60 um
Placed cells (no SRAMs)          3,538,427 um2
Utilization (cells and SRAMs)    78.5%, against the 62% that sized the core
Scan chains                      14 of about 2,235 clk flops, 2 of 42 and 45 reg_clk flops
Scan enable tree                 31,398 loads, four levels of sg13g2_buf_4
Setup after placement            WNS 0, TNS 0 (ideal clocks)
Setup after the tree             WNS 0, TNS 0; worst +0.180 ns
Hold after the tree              worst -0.730 ns, TNS -243.6 ns, 764 endpoints (not repaired)
clk insertion (flops)            2.577 to 2.706 ns, limit 3.0 ns
clk skew (flops)                 0.128 ns of late latency, 0.516 ns early to late with derates
SRAM clock pins                  2.458 to 2.548 ns
reg_clk insertion                0.429 to 0.440 ns
Global route (trial)             4,195 gcell edges over the adjusted capacity by 9,266 tracks, none
                                 over the real tracks
================================ =================================================

Worst setup slack after the tree, by unit:

========= ==================================================================================
slack ns  path
========= ==================================================================================
0.192     ``evt_ready`` to ``u_event_gen.evt_data`` (3.8 ns input budget)
0.249     SRAM ``A_DOUT`` to the engine's ``capture_q``
0.345     ``frame_phase`` to the rate converter's ``redundant_sum``
0.365     loop ``l1_bypass`` to ``l2_predicted``
0.436     loop ``l0_onehot`` to ``l1_phase_read``
0.484     loop ``l2_write`` to ``flow_drift`` (the write enable's fan-out into 32 entries)
0.935     loop ``l2_error`` to ``flow_drift`` (the data that the ECO's rounding will lengthen)
========= ==================================================================================

Nearly all hold misses are at SRAM inputs (758 of 764), where the macro's hold time is 0.94 ns and
the trial tree clocks the SRAMs up to 0.18 ns after the flops that feed them. The plan expects about
1,700 delay cells there and an early SRAM branch.

Findings
--------

- The outline does not hold four lanes at 62%. The placed cells and SRAMs (5.34 mm2) need a core of
  8.6 mm2 at 62%, past the 7 mm2 limit. Three lanes would place at about 2.7 mm2 of cells and 1.35 mm2
  of SRAM, a core of about 6.5 mm2. By the plan's rule of the count nearest 105,000 among the lane
  counts that fit, the choice rests on whether buffers are counted: 109,173 cells without them for
  three lanes, 93,909 with them for two.
- The loop's write enable into the flow entries leaves 0.48 ns of slack, under the 0.8 ns that L2 is
  to keep for the ECO, although the ECO's own path (``l2_error`` to ``flow_drift``) keeps 0.94 ns.
  Inferred gates on the flow entries would remove those load multiplexers, and they need the reset
  bypass in ``reset_sync`` in a form that synthesis can gate behind (RTL change).
- The reset tree from each lane's ``reset_sync`` is a string of repair buffers (recovery slack 1.5 ns
  after the tree). It meets, but a reset fan-out of this size wants its own buffer tree.
- The floorplan check fails on utilization alone (78.5% against 62% within 5 points), as it should
  until the outline or the lane count changes.

Rerun on the committed rate converter (r004)
--------------------------------------------

Run r004 repeats the flow at commit ``7a0f6f3``, after the rate converter's edit was committed. The
findings above stand.

=============================== ============== ==============
\                               r001           r004
=============================== ============== ==============
cells at synthesis              185,645        186,350
without buffers and inverters   144,476        145,039
flops                           31,382         31,322
utilization                     78.5%          78.5%
setup after the tree, worst     +0.180 ns      +0.161 ns
hold after the tree, worst      -0.730 ns      -0.660 ns
hold endpoints missing          764            771
clk insertion (flops)           2.706 ns       2.476 ns
clk skew (flops, late)          0.128 ns       0.115 ns
loop ``l1_bypass`` to L2        0.365 ns       0.313 ns
loop ``l2_write`` to entries    0.484 ns       0.569 ns
``evt_ready`` to ``evt_data``   0.192 ns       0.166 ns
SRAM read to ``capture_q``      0.249 ns       0.311 ns
trial global route, edges over  4,195          3,176
=============================== ============== ==============

The trial global route counts gcell edges over the capacity left by the layer adjustments; no edge
is over the real tracks in either run.
