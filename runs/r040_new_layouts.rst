r040: new layouts of both revisions, and scan_en in mode shift
==============================================================

The flow of the base (``make flow``) and of the ECO revision (``make REVISION=eco flow``) from an empty build
folder, on the sources of commit ``ebfa139`` (the same as ``7d90132`` for everything the flow reads), with eight
threads, on 2026-12-28. The sources differ from release 1.2's base in two ways: they carry the off-kind alarm clear,
which release 1.2 had made as an edit of the routed 1.1 layouts, and the issue stage keeps each flow's last arrival
as the 55-bit count ``arrival_ns[63:9]``, so that a silence of any length restarts the flow. Both revisions are
therefore new runs, and the ECO revision is again the script of flow/eco.tcl on the new base's routed database.

The layouts
-----------

========================================== ================== ==================
Figure                                     base               ECO
========================================== ================== ==================
cells at synthesis                         108,473            108,515
flops, clock gates                         25,889, 2,456      25,890, 2,456
cells placed, fill and decap aside         142,506            142,954
utilization                                66.1%              66.2%
flow's final setup slack, slow (nominal)   +0.138 ns          +0.224 ns
flow's final hold slack, fast              +0.058 ns          +0.058 ns
drift update, worst lane, slow             +1.355 ns          +0.179 ns
router violations, antenna violations      0, 0               0, 0
flow time, synthesis to fill               7 min 13 s         7 min 53 s
========================================== ================== ==================

Release 1.1's base had 103,159 cells at synthesis and 62.3% utilization in the same outline. The 2,208 flops of the
wider last arrivals and their multiplexers take the 5,300 more cells, and the issue stages stand on the west side, by the
record pins (doc/layout.png). The worst unit in the flow's final report is lane 2's loop, as before; no issue
stage is among the twelve worst.

Global routing ended with 1,223 tracks over the adjusted capacity on 1,054 gcell edges (1,137 on Metal2, 86 on
Metal4), every one with free tracks, the tightest area at 93% of what detailed routing can fill and no part of the die
above 100%. The release 1.1 base had none over. Detailed routing ended with no violation, so the run went on. The
first markers of the congestion report name lane 0's ``issue_flow`` nets among their sources.

The ECO patch took 7 cuts in its second attempt, removing 15 base cells and adding 137 on the routed base, and 10 and
137 on the synthesized base netlist. Its repair freed 68 base cells on paths under the setup margin. The drift update
keeps +1.355 ns in the base against its reserve of 0.8 ns, so the ECO's rounding fits, as the loop closure record
(run r020) asks.

Clock insertion at slow is 2.532 ns (2.412 ns nominal) with a skew of 0.429 ns nominal, and 1.262 ns at fast, for
25,802 flops and the nine SRAMs.

scan_en in mode shift
---------------------

The shift constraints held ``scan_en`` at 1 by case analysis, so its paths to the scan enable pins were never timed.
Three forms were timed on the new base layout with sign-off subsets (``signoff run signoff/mfta.toml --only
slack,electrical`` and ``--only slack,constrained,exceptions,sdc``, six threads):

1. No case value, the input delay of 30% of 40 ns against ``clk`` as for the other test inputs. Every scan enable
   pin of ``clk`` meets it with over 17 ns to spare. The 96 pins of the ``reg_clk`` domain (the register port's flops
   and clock gates) are crossings, which the constraints bound to one ``clk`` period::

       fail setup/shift/slow_1p08V_125C: -14.356 ns (at least 0), scan_en to u_reg_port.held_wdata[28]$_DFFE_PP_/SCE; 96 of 82539 endpoints miss
       fail setup/shift/typ_1p20V_25C: -10.433 ns (at least 0), ...; 96 of 82539 endpoints miss
       fail setup/shift/fast_1p32V_m40C: -8.1904 ns (at least 0), ...; 96 of 82539 endpoints miss

   The path is the 12 ns budget, 2.437 ns of the reference register's clock arrival and 7.215 ns of the tree against
   7.692 ns less setup. The budget alone is over the bound.
2. A second input delay against ``reg_clk`` (``-add_delay``), with false paths from each clock's reference to the
   other clock's flops. Every slack passed (42 of 42), but the sign-off command refuses false paths on a crossing::

       fail crossings/shift: clk to reg_clk: no bound on the paths to clockgate$_1/SCE, clockgate$_10/SCE and 94 more;
       reg_clk to clk: no bound on the paths to clockgate$_100/SCE, clockgate$_1000/SCE and 28237 more

3. The first form again, committed: constrained, exceptions and sdc pass, and slack fails on the same 96 pins.

The limits give every port in mode shift a budget of at least 30% of its clock's period and bound every crossing by
``max_delay_ns`` = 7.692 ns, and ``scan_en`` reaches flops of both clocks, so no constraint meets both. The miss
stands in signoff/pending for both revisions, with its figure, and the integration notes give the tester the settling
time. A scan enable for the ``reg_clk`` flops taken from a flop of ``clk`` would turn the crossing into one from a
register, within the bound, but it changes the design and the test protocol and was not made.

Not run here: fill timing, the kit's extra rules and density on the new GDS files, the whole sign-off (run r041).
