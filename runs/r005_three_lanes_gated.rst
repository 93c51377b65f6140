r005: synthesis of three lanes with inferred clock gates
=========================================================

We synthesized the RTL at ``LANES = 3`` after the reset synchronizers lost their scan bypass, so that
their second flop drives the clear pins directly. Synthesis then takes an inferred clock gate for
every enabled register bank, where run r002 (three lanes, bypass in place) had none. The netlist is
that of commit ``ee0711d``; commit ``cdbd815`` gave the same figures.

==================================== ============== ==============
\                                    r002           r005
==================================== ============== ==============
cells                                140,433        103,168
buffers and inverters                31,260         11,003
flops                                23,657         23,612
clock gates (instantiated, inferred) 12, 0          12, 2,156
cell area without SRAMs              2.227 mm2      1.957 mm2
cell area with SRAMs                 3.577 mm2      3.308 mm2
==================================== ============== ==============

Gating removed 37,265 cells and 0.270 mm2, nearly all of them load multiplexers of the flow entries.
Of the inferred gates 1,952 drive eight flops each and 204 drive five to seven. The three lane gates
each drive 2,380 loads, most of them inferred gates, so two gates stand in series on the path to a
flow entry. The ten flops of the five reset synchronizers (``u_clk_reset``, ``u_reg_reset`` and
``gen_lane[0..2].u_lane.u_reset``) are the only flops that the reset ports clear.

Synthesis reports a worst slack of -2.92 ns by ideal clocks and fan-out wires, on a net of 32 loads
into ``u_issue.flow_last`` that it leaves unbuffered. Placement repair buffers it (run r006).

This count and area size the outline of runs r006 and r009.
