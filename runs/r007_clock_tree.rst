r007: clock tree, SRAM branches and repair at the tree
======================================================

Runs on the placed design of run r006, each a session of the tree stage, with the slow
(``slow_1p08V_125C``) and fast (``fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``) libraries loaded.
Insertion is the latest register clock arrival at the slow corner with the 5% late derate, as the
timer reports it; nominal figures take the derate back out.

The first tree used the tree builder's default aim of 92.5 ps at the registers and all buffer sizes.
It was 15 to 20 levels deep with 8,492 buffers and an insertion of 3.42 ns. The path to a flow entry
passes the lane gate (2,380 loads) and then an inferred gate with eight flops:

=================================== ==========
root to the lane gate, slow corner  1.41 ns
lane gate and its tree              1.03 ns
inferred gate and two leaf levels   0.48 ns
=================================== ==========

Gate enables lose what the gate's clock is early: the intake's inferred gate enables missed setup by
0.57 ns before repair. The changes, one at a time:

========================================= ========= ========== ===========================
tree                                      buffers   depth      insertion (setup before repair)
========================================= ========= ========== ===========================
libraries' aim, all sizes                 8,492     15-20      3.42 ns (-0.57)
aim 0.15 ns, cluster diameter 100 um      4,934     10-15      3.10 ns (+0.12)
as above, ``sg13g2_buf_8`` and ``_16``    5,855     12-15      2.84 ns (-0.66)
buffers at most 250 um apart              \         39-44      6.09 ns, dropped
copies of clock gates                     \         \          not done after 6 min, stopped
========================================= ========= ========== ===========================

The aim of 0.15 ns at the slow corner gives about 0.1 ns at the typical one, under the sign-off limit
of 150 ps. We kept the third row. Setup repair mended the gate enables (+0.32 ns after repair).

SRAM branches
-------------

Asked for a 0.3 ns lead through a pin latency, the tree builder gave each SRAM a branch of its own,
with leads of 0.19 to 0.37 ns. One branch left the engine's tree six levels up, 1,553 um from the
SRAM, so the derate of that long branch ate much of its lead. We then hung each SRAM on the tree
ourselves. The first two rows below are on that tree; the others on trees built without the pin
latency and with a skew bound of 0.2 ns.

====================================== ============= ========= ============ ==================
SRAM clock pin                         lead, slow    setup     hold cells   skew, nominal
                                       (placement)   repaired  (tree stage)
====================================== ============= ========= ============ ==================
tree builder's own branch              0.19-0.37     +0.32     1,915        \
on the leaf's feed net                 0.11-0.17     +0.18     2,251        \
two levels up, no buffer of its own    0.30-0.43     +0.38     1,433        0.80 (global route)
three levels up, own ``buf_16``        0.25-0.37     +0.35     1,468        0.655 (final)
three levels up, own ``buf_8``         0.31 (mean)   \         \            0.620 (final)
two levels up, own ``buf_16``          0.20 (mean)   +0.30     1,479        0.454 (final)
====================================== ============= ========= ============ ==================

Without a buffer of its own the SRAM's wire, up to 900 um, loads a net of the tree, and its other
loads came 0.4 ns late on the global routes (``u_reg_core`` behind ``clkbuf_leaf_14_clk``). With a
buffer beside the driver of the net, the tree net gains a stub only. Three levels up gave leads of
0.4 ns after extraction, which put the skew (latest flop against earliest SRAM, nominal) over 0.6 ns.
The flow takes two levels and its own ``sg13g2_buf_16``. In run r009 that gave leads of 0.15 to
0.22 ns after extraction, with the split one buffer above the SRAM and 91 to 696 um from its pin.

Clock nets above the leaves route on Metal3 to Metal5 (``set_routing_layers -clock``). On one tree
this took the mean insertion at global routing from 2.85 to 2.71 ns. The tree builder's own repair
of a tree on global routes (``repair_clock_tree``) cut its skew from 821 to 493 ps but raised the mean
insertion, and the flow does not use it.

Hold is repaired with 0.05 ns of margin, and 0.1 ns at the SRAM inputs, which the repair sees as a
hold uncertainty of 0.1 ns at the SRAM clock pins in its own session.
