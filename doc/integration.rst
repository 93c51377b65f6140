Media flow timing analyzer integration notes
============================================

``mfta`` is a flat hard block in IHP SG13G2 of 3120.48 x 2090.34 um (6.523 mm2). It holds three lanes with nine
512x64 SRAMs, runs its core on ``clk`` at 130 MHz and its register port on ``reg_clk`` at 50 MHz, and has one supply
pair, ``VDD`` and ``VSS`` at 1.20 V. Signals use Metal1 to Metal5, the block's grid ends on TopMetal1, and TopMetal2 is
left to the chip. The function and the ports are given in the Media flow timing analyzer specification and the Media
flow timing analyzer interface. These notes cover what the chip needs to place, power, clock and time the block.

These notes go with release 1.1 of both revisions, commit ``6c0148c``, which run r033 built from a fresh clone and
signed off (SIGNOFF PASS for ``mfta`` and ``mfta_eco``). Its hand-off files and their sha256 sums are listed in
runs/r033_handoff.sha256. Release 1.1 keeps the routed layouts of release 1.0 (commit ``22b4d0c``, run r028) byte
for byte and adds the block's metal fill to the GDS. Every other hand-off file is the same as in 1.0, and the views
below were built from these layouts.

Figures in these notes come from ``make views``, ``make check-handoff-sdc-open`` and ``make model-figures`` in run r024,
the hand-off views of the base layout at commit ``21771d9``. That is the routed layout of sign-off run r018, extracted
again with the kit's via resistance. The ECO revision's figures under Revisions come from run r027. A figure that names
another run comes from that run.

Views
-----

``make views`` builds the views from the final layout and puts them in ``build/mfta/views/``. It then reads each of
them in a fresh session (``make check-views`` and ``make check-handoff-sdc``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``mfta.gds``
     - final layout, with the cells and SRAMs merged in and the block's metal fill (datatype 22) in its top cell
   * - ``mfta.lef``
     - abstract with pins, supply pins on TopMetal1 and obstructions
   * - ``mfta.v``
     - final netlist, without fill cells and antenna diodes
   * - ``mfta_slow_1p08V_125C.spef``
     - parasitics for the slow corner, the extracted capacitance times 1.12
   * - ``mfta_typ_1p20V_25C.spef``
     - parasitics for the typical corner, as extracted
   * - ``mfta_fast_1p32V_m40C.spef``
     - parasitics for the fast corner, the extracted capacitance times 0.88
   * - ``mfta_slow_1p08V_125C.lib``
     - timing model, slow corner
   * - ``mfta_typ_1p20V_25C.lib``
     - timing model, typical corner
   * - ``mfta_fast_1p32V_m40C.lib``
     - timing model, fast corner (the SRAM's fast view is characterized at -55 C)
   * - ``mfta_func.sdc``, ``mfta_shift.sdc``
     - constraints of the functional and scan shift modes, generated from the final layout so that they stand alone

Parasitics
~~~~~~~~~~

The flow extracts the routed layout once, with the only extraction rules that it has for IHP SG13G2, which describe
nominal interconnect. Sign-off times the slow corner with that capacitance times 1.12 and the fast corner with it
times 0.88, and we hand off each corner's SPEF scaled the same way. Every net total and every ground and coupling
capacitor is scaled, and resistances stay as extracted. The typical SPEF is the extraction itself. The view check
compares the totals of the first 1,000 nets of each file with the typical one's and found 1.1200 and 0.8800.

The SPEFs are the flow's extraction. Sign-off extracts the layout again with the same rules. On five port nets that
we compared (``clk``, ``rec_valid``, ``rec_ready``, ``evt_valid`` and ``reg_ack``), the flow's totals came out 1 to 9%
above those of sign-off's extraction in run r018. We have not compared the whole files. Since commit ``6a2f7f6`` the
flow extracts with the kit's via resistance (20 ohm on Via1 to Via4 and 4 ohm on TopVia1, as sign-off sets it). Before
it, the settings for the placement estimates left a tenth of that in the extraction (run r021), and so in the SPEF of
the release's hand-off.

The SPEFs hold no fill, as sign-off's extraction holds none. The fill's load was bounded separately (Metal fill
below).

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own with only that corner's libraries loaded, that corner's SPEF read
and the functional constraints applied. With several corners loaded, every model would carry the slow corner's
clock-to-output. The models are written from a copy of the project's functional constraints without
``set_driving_cell``, which make derives at build time, so that no driver of ours enters an arc. The chip times the
ports with its own drivers. In our flow the model came out the same with and without that line, but we keep the copy
so that the model does not rest on that.

The models of the release (r018, r019) were all written from the nominal SPEF. Written from the scaled SPEFs, the slow
model is later and the fast model earlier, as the tables show for the figures of the port budgets below. They compare
the models of r024 with models that ``flow/views.tcl`` wrote from the nominal SPEF of the same extraction, as ``make
views`` did before (commit ``2894741``), which we wrote once beside the views (``make model-figures
MODEL_COMPARE=FOLDER``). The typical model is written from the nominal SPEF in both.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slow, nominal SPEF
     - Slow, own SPEF
     - Change
   * - ``clk`` tree, max
     - 2.436 ns
     - 2.526 ns
     - +0.090 ns
   * - ``rec_ready`` clock-to-output, latest
     - 3.748 ns
     - 3.933 ns
     - +0.186 ns
   * - ``evt_valid``, ``evt_data`` clock-to-output, latest
     - 4.195 ns
     - 4.407 ns
     - +0.212 ns
   * - ``reg_ack``, ``reg_rdata`` clock-to-output, latest
     - 3.157 ns
     - 3.353 ns
     - +0.196 ns
   * - ``scan_out`` clock-to-output, latest
     - 3.704 ns
     - 3.843 ns
     - +0.140 ns
   * - ``rec_valid``, ``rec_data`` setup
     - 0.651 ns
     - 0.762 ns
     - +0.110 ns
   * - ``evt_ready`` setup
     - 0.226 ns
     - 0.223 ns
     - -0.002 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` setup
     - 1.118 ns
     - 1.189 ns
     - +0.072 ns
   * - ``scan_in`` setup
     - 1.321 ns
     - 1.455 ns
     - +0.134 ns

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Fast, nominal SPEF
     - Fast, own SPEF
     - Change
   * - ``clk`` tree, max
     - 1.216 ns
     - 1.156 ns
     - -0.061 ns
   * - ``rec_ready`` clock-to-output, earliest
     - 1.609 ns
     - 1.530 ns
     - -0.079 ns
   * - ``evt_valid``, ``evt_data`` clock-to-output, earliest
     - 1.399 ns
     - 1.340 ns
     - -0.059 ns
   * - ``reg_ack``, ``reg_rdata`` clock-to-output, earliest
     - 0.654 ns
     - 0.631 ns
     - -0.023 ns
   * - ``scan_out`` clock-to-output, earliest
     - 1.079 ns
     - 1.022 ns
     - -0.057 ns
   * - ``rec_valid``, ``rec_data`` setup
     - 0.091 ns
     - 0.060 ns
     - -0.031 ns
   * - ``evt_ready`` setup
     - -0.011 ns
     - -0.002 ns
     - +0.010 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` setup
     - 0.397 ns
     - 0.375 ns
     - -0.022 ns
   * - ``scan_in`` setup
     - 0.471 ns
     - 0.422 ns
     - -0.049 ns

The latest clock-to-output of the fast model moved by -0.064 to -0.096 ns in the same way. The slow clock-to-output
figures moved by 0.14 to 0.21 ns, of which the later clock tree gives about 0.09 ns. A chip timed with a slow
model written from the nominal SPEF therefore saw up to 0.21 ns more margin on the block's outputs than sign-off's
scaling leaves.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The view check reads the abstract with the kit's technology LEF and each model with ``read_liberty``. It checks that
the abstract and every model have exactly the netlist's ports, that the supply pins lie on TopMetal1 alone, that
Metal1 to TopMetal1 are obstructed and TopMetal2 is not, that every connected input pin has an antenna gate area and
every connected output pin a diffusion area, and that every port has an arc, except ``scan_en`` and ``scan_mode``
(constant in the functional mode) and the ports that the netlist leaves unconnected, which are ``rec_data[7:1]``
(unused flags, Media flow timing analyzer interface, Record interface). It also checks each model's nominal voltage
and temperature against its corner, that at the fast corner every output's clock-to-output and each clock's tree delay
are below the slow corner's, with the typical clock-to-output between them, and each SPEF's scale against the typical
one. The fast outputs came out at 0.37 to 0.44 times the slow ones. ``make check-views-fails`` runs the check on a
fast model that carries the slow delays, on the nominal SPEF handed off as the fast one, and on an abstract without
its ``VDD`` pin and antenna figures, and passes only when all four faults are reported.

The GDS and the netlist are copies of what the flow wrote. The GDS is not read again here.

Revisions
~~~~~~~~~

Two revisions ship. The base revision truncates the drift update; the ECO revision rounds it and has the ``truncate``
bit in ``CONTROL`` (Media flow timing analyzer interface, Drift rounding). ``make REVISION=eco views`` builds the ECO
revision's views into ``build/mfta_eco/views/`` with the same names and checks. ``make handoff`` builds both and
collects them with the run records in ``build/handoff/``, beside a list of their sha256 sums. The ECO revision is the
base layout with the changed logic replaced in place, so the two share the outline, the pins, the supply straps, the
macro placements and the clock tree. On the present layouts the two abstracts are identical, antenna areas included
(r027). The chip can take either revision's GDS, netlist, SPEFs and timing models without other changes.

The ECO revision's figures come from run r027, the hand-off views of the ECO layout of run r025 at commit ``22b4d0c``.
That is the layout of the ordered patch (commit ``a6b5b65``), which sign-off run r025 passed whole. Its views were built
and checked as the base's were, each model from its own corner's SPEF, and the figures were read with ``make
REVISION=eco model-figures``. The table sets them beside the base's figures under Clocks and Port budgets, read in the
same way. An earlier ECO layout, from the patch before its nets were ordered (run r026), gave every figure in this
section within 1 ps of these, except the ``clk`` minimum period of the slow and fast models (16 and 2 ps longer), and
its hand-off constraints took ``flow_phase[1154]`` of the same lane for ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base (r024)
     - ECO (r027)
   * - ``clk`` mean at registers, slow / typical / fast
     - 2.361 / 1.530 / 1.050 ns
     - 2.360 / 1.529 / 1.050 ns
   * - ``clk`` tree min / max, slow
     - 2.083 / 2.526 ns
     - 2.082 / 2.533 ns
   * - ``clk`` tree min / max, typical
     - 1.328 / 1.658 ns
     - 1.327 / 1.667 ns
   * - ``clk`` tree min / max, fast
     - 0.906 / 1.156 ns
     - 0.906 / 1.165 ns
   * - ``clk`` minimum period, slow / typical / fast model
     - 7.443 / 4.684 / 3.145 ns
     - 7.572 / 4.805 / 3.267 ns
   * - ``reg_clk`` mean at registers, slow / typical / fast
     - 0.763 / 0.509 / 0.353 ns
     - 0.763 / 0.509 / 0.354 ns
   * - ``reg_clk`` tree min / max, slow
     - 0.693 / 0.837 ns
     - 0.693 / 0.837 ns
   * - ``reg_clk`` tree min / max, typical
     - 0.459 / 0.566 ns
     - 0.459 / 0.566 ns
   * - ``reg_clk`` tree min / max, fast
     - 0.319 / 0.398 ns
     - 0.319 / 0.398 ns
   * - ``rec_valid``, ``rec_data`` setup slow / hold fast
     - 0.762 / 0.819 ns
     - 0.767 / 0.819 ns
   * - ``rec_ready`` clock-to-output, latest slow / earliest fast
     - 3.933 / 1.530 ns
     - 3.933 / 1.530 ns
   * - ``evt_valid``, ``evt_data`` clock-to-output, latest slow / earliest fast
     - 4.407 / 1.340 ns
     - 4.414 / 1.339 ns
   * - ``evt_ready`` setup slow / hold fast
     - 0.223 / 0.604 ns
     - 0.224 / 0.604 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` setup slow / hold fast
     - 1.189 / 0.241 ns
     - 1.201 / 0.218 ns
   * - ``reg_ack``, ``reg_rdata`` clock-to-output, latest slow / earliest fast
     - 3.353 / 0.631 ns
     - 3.361 / 0.631 ns
   * - ``scan_in`` setup slow / hold fast
     - 1.455 / 0.904 ns
     - 1.457 / 0.835 ns
   * - ``scan_out`` clock-to-output, latest slow / earliest fast
     - 3.843 / 1.022 ns
     - 3.842 / 1.022 ns

The base's minimum periods at the typical and fast corners were read from the models of r024 and are not given
elsewhere in these notes.

- The ECO's ``clk`` tree reaches its latest register 7 ps later than the base's at the slow corner, while the mean at
  the registers is 1 ps earlier. The port budgets count from that mean in both revisions.
- The ECO's slow model gives a minimum period of 7.572 ns for ``clk``, 0.129 ns above the base's and 0.120 ns under the
  7.692 ns period. Written from the nominal SPEF, both revisions' slow models give 7.430 ns, so the difference comes
  with the scaled capacitance. We have not traced which path of the ECO sets it. Sign-off timed the ECO layout with
  +0.298 ns of setup slack (r025).
- The ECO asks the chip for less hold time on ``scan_in`` (0.835 against 0.904 ns at the fast corner) and on the
  register port's inputs (0.218 against 0.241 ns). We have not traced which paths moved.

The ECO's slow and fast models were also written once from the nominal SPEF of the same extraction, beside the views,
as for the base (``make REVISION=eco model-figures MODEL_COMPARE=FOLDER``). Against them every figure in the tables
under Timing models moved as the base's did, to within 1 ps, except the slow ``clk`` tree maximum, which rose by
0.099 ns where the base's rose by 0.090 ns. The slow latest clock-to-output figures moved by +0.139 to +0.212 ns, and
the fast earliest ones by -0.023 to -0.079 ns. The slow minimum period of ``clk`` moved by +0.142 ns, against +0.013 ns
on the base.

The ECO's hand-off constraints name the same reference registers in both modes, picked as for the base:
``gen_lane[1].u_lane.u_loop.flow_phase[1152]$_DFFE_PN0P_/CLK`` for ``clk`` (mean at the registers 2.443 / 1.077 ns,
slow / fast) and ``u_reg_port.held_wdata[7]$_DFFE_PP_/CLK`` for ``reg_clk`` (0.970 / 0.411 ns). The checks of these
files gave the following in r027.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``check-handoff-sdc``, the layout tool's timer
     - pass, every port's slack equal to that under the project's constraints (to the 0.1 ps printed) for the 580
       timed port and corner pairs of the functional mode and the 576 of the shift mode
   * - ``check-handoff-sdc-fails``
     - pass, both cases rejected. The file with the ``reg_ack`` register as reference moved 87 ports by up to 61 ps.
   * - ``check-handoff-sdc-open``, OpenROAD's timer
     - pass, every port's slack within 0.4 ps of that under the project's constraints in both modes (3 ps allowed).
       There the sign-off procedure picks ``u_loop.flow_phase[1158]`` of the same lane for ``clk``.
   * - ``check-handoff-sdc-open-fails``
     - pass, both cases rejected. The file with the ``reg_ack`` register as reference moved 87 ports by up to
       10.6 ps in slow setup slack and 3.2 ps in slow hold slack, and the fast slacks by less than the 3 ps allowed,
       so this case is rejected on the slow corner alone, and in hold by 0.2 ps. The base layout gave the same
       figures there in r024.

On the release layouts, with the models written from the nominal SPEF, the ECO revision's ``clk`` tree delay was 13 ps
later than the base's at the slow corner (2.366 against 2.353 ns, ``make REVISION=eco views`` at commit ``84176f1``).
The tree's cells are the base's, but the router moves some of its nets by a few microns while it routes the ECO's nets.
We traced this on the layouts of commit ``b795fd5``, before the spare gates, where the ECO revision's latest register
(``write_data_q[13]`` of lane 1's first histogram engine) was clocked 23 ps later than the base's in a slow-corner
timing report. Of that, 16 ps came from the trunk net ``clknet_2_0__f_clk``, which rose from 0.255 to 0.273 pF in
extraction, being 5 um longer and having 27 fF more coupling to the new routes beside it. The other 7 ps came from the
next two stages, whose nets gained 7 fF.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds two revisions, ``mfta_alarm`` (the base with the off-kind alarm clear) and ``mfta_eco_alarm`` (the
ECO revision with it), built by ``make REVISION=alarm`` and ``make REVISION=eco_alarm`` into ``build/mfta_alarm`` and
``build/mfta_eco_alarm`` (Media flow timing analyzer interface, Kind off). Each is its 1.1 revision's routed layout
with the change added by script, so it keeps that revision's outline, pins and their order, supply straps and grid,
macro placements, clock tree and scan order (sign-off's frozen table, our frozen-start check).

The spare gates could not carry the change (run r035), so both revisions change in the base layers. Each holds 41
new cells beside the three bin stages, the repairs' buffers, and two intake queue flops of the next drive strength.
The masks that change against the revision's 1.1 GDS, from the two filled GDS files compared layer by layer
(``make REVISION=alarm mask-layers``, and ``eco_alarm``, run r036):

- changed in both revisions: Activ, GatPoly, Cont, NWell, pSD, Metal1 to Metal5 and Via1 to Via4, so every mask up to
  Metal5 is ordered again;
- unchanged in both: TopVia1, TopMetal1 (grid and fill, the same 28,710 pieces), TopVia2 and TopMetal2.

The comparison also lists prBoundary (189/4), the cells' outline layer, as changed with the new cells; it is a
drawing layer, not a mask.

The fill of the changed metal layers differs only around the new wires: a few hundred of 90,000 to 180,000 pieces a
layer (run r036). The block's registers do not show the release, so software cannot tell a 1.2 part from a 1.1 part
by reading the block. The chip must identify the release by its own means.

With the fill's bound, the load on two intake queue flops (``u_intake.gen_queue[2].entry[87]`` and ``entry[91]``)
is 314 and 310 fF against the Liberty limit of 300 fF on both 1.1 layouts. The timing with fill did not check loads
until release 1.2 (run r036). The 1.2 revisions give both flops the next drive strength. On the 1.1 layouts the
limit is met without fill (276 fF in sign-off), and floating fill adds less than the grounded bound.

Constraints for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints, which sign-off reads, set the port delays from the mean clock arrival at the block's
registers through a procedure of the sign-off command that they source from its installation, and they make the
clocks propagated only where a Tcl variable says that the tree is built. The hand-off files are generated from them on
the final layout by ``flow/handoff_sdc.py`` and stand alone:

- the register that the sign-off procedure picks for each clock is set once in the file (``clk_reference``,
  ``reg_clk_reference``), and every port delay of that clock names it with ``-reference_pin``,
- ``set_propagated_clock [all_clocks]`` is in the file,
- nothing is sourced, and no variable has to be set before the file is read.

Their first line says that they are generated, from which constraints and on which layout. The registers are picked in
a session that reads the project's constraints as our flow reads them, after the slow and fast SPEF with both corners
loaded, where the procedure takes the register nearest the mean at both corners. On the base layout both modes get
the same registers (r024):

=========== ================================================================ ==============================
Clock       Reference register (clock pin)                                   Mean at registers, slow / fast
=========== ================================================================ ==============================
``clk``     ``gen_lane[1].u_lane.u_issue.flow_last[677]$_DFFE_PN0P_/CLK``    2.444 / 1.077 ns
``reg_clk`` ``u_reg_port.held_wdata[7]$_DFFE_PP_/CLK``                       0.970 / 0.411 ns
=========== ================================================================ ==============================

These means include the constraints' driver on each clock input (sg13g2_buf_4), which the models leave out, so they
are 0.083 ns (``clk``) and 0.207 ns (``reg_clk``) later at the slow corner than the means under Clocks.

``make check-handoff-sdc`` reads each hand-off file in a fresh session of the layout tool's timer on the hand-off's
netlist and slow and fast SPEF, with the kit's libraries and LEF and nothing else. The sign-off command is installed on
our machine, so that session refuses every file that the constraints source. It compares every port's worst setup and
hold slack at both corners with the slack under the project's constraints, read as described above, and passes when
they agree within 1 ps. In r024 they agreed exactly (to the 0.1 ps that the check prints) for the 580 timed port and
corner pairs of the functional mode and the 576 of the shift mode. ``make check-handoff-sdc-fails`` passes only when
the check rejects the functional constraints copied as they are, which source the sign-off procedure and leave the
clocks ideal, and a hand-off file whose register port delays count from the ``reg_ack`` register, with which 87 ports
moved by up to 61 ps.

``make check-handoff-sdc-open`` runs the same check in OpenROAD's timer, which sign-off runs and which reads the
netlist in place of our database. There the sign-off procedure picks another register for ``clk``
(``u_loop.flow_phase[1154]`` of the same lane), and the hand-off files gave every port the slack of the project's
constraints within 1.1 ps in both modes, the most in hold slack at the slow corner (r024). That check allows 3 ps,
because the procedure in that timer ranks the registers on its own arrivals and can pick another register near the
mean than the files name.
``make check-handoff-sdc-open-fails`` runs the two failing cases there.

Notes for timing the block with these files:

- The two timers time an output delay with a reference pin differently. With the same file and parasitics, the layout
  tool gives every output port 58 to 242 ps less setup and hold slack than OpenROAD at the slow corner and 28 to 121
  ps less at the fast one, while the inputs agree within 1.7 ps (the two readings of the project's functional
  constraints in r024). In a slow setup report of ``evt_valid``, which we ran by hand, the layout tool timed the clock
  path to the reference register with early delays and a reconvergence credit of 0.078 ns, and OpenROAD with the late
  delays and no credit. Sign-off's output slacks are OpenROAD's, so the figures of our layout tool are the more
  pessimistic of the two.
- Sign-off reads each corner in a session of its own, where the procedure picks the register nearest that corner's
  mean. The register that serves both corners is off each corner's mean by a little, most for ``reg_clk``, which has
  87 registers: ``u_reg_port.held_wdata[7]`` is 1.3 ps early at the slow corner and 2.9 ps late at the fast one
  (measured once by hand in OpenROAD's timer with the procedure's own figures, r024). Port slacks under the hand-off
  files can differ from sign-off's by that much.
- The files name the block's own ports and registers, so they serve timing runs of the block alone. The chip times
  the block through the models, under its own constraints.

Pins
----

Signal pins are 0.2 um wide on Metal2 (north and south edges) and Metal3 (east and west edges), on the die boundary.
Positions run from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Edge
     - Ports
     - Layer
     - Along the edge (um)
   * - west
     - ``rec_valid``, ``rec_data[111:0]``, ``rec_ready``
     - Metal3
     - y 925.7 to 1165.1
   * - east
     - ``evt_valid``, ``evt_data[63:0]``, ``evt_ready``
     - Metal3
     - y 966.0 to 1124.8
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - Metal2
     - x 1302.7 to 1499.5
   * - north
     - ``reg_rst_n``, ``reg_clk``, ``clk``, ``rst_n``
     - Metal2
     - x 1510.1, 1520.2, 1560.5, 1580.2
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Metal2
     - x 44.6 to 3073.9, in pairs
   * - south
     - ``scan_en``, ``scan_mode``
     - Metal2
     - x 1173.6, 1179.4

The abstract carries the antenna areas of every connected signal pin, so the chip's router can judge the nets that
reach them.

Supplies and grid
-----------------

``VDD`` and ``VSS`` are pins of the abstract on TopMetal1, and the straps are the pins. Each net has 32 vertical
straps, 4 um wide at a pitch of 100.8 um, from y = 11 um to y = 2080 um. ``VDD`` starts at x = 33.28 um and ``VSS``
is 50.4 um to the right of each ``VDD`` strap. A few shorter TopMetal1 pieces over the SRAM rows belong to the same
nets. Below TopMetal1 the grid has Metal1 rails, and Metal5 straps over the SRAMs, which cross the SRAMs' Metal4 supply
pins.

The chip connects from TopMetal2, with straps that cross ours and TopVia2 at the crossings (a macro grid with
connections only). TopMetal2 must keep the kit's wide-metal spacing (TM2.bR) between its own straps.

Static drop is limited to 2.5% per rail in all, shared between the chip and the block. The grid was sized so that
the block's own drop stays under 1% of 1.20 V even when each strap is fed only at its ends (about 11 mV at 0.3 W),
which leaves most of the limit to the chip. A TopMetal2 grid that crosses every strap feeds it along its length and
lowers that figure. The sign-off run r018 gave a static drop of 0.07% on ``VDD`` and 0.06% on ``VSS`` with ideal
supplies at the TopMetal1 pins, at the workload's 80 mW.

Metal fill
----------

The block's GDS carries its own metal fill on Metal1 to Metal5 and TopMetal1 (Media flow timing analyzer
specification, Metal fill). The chip's fill must stay out of the block's outline on those layers, and TopMetal2 over
the block is the chip's to use and fill. There is no fill over the SRAMs and 2 um around them, within 5 um of a pin,
or in a 2 um band along the block's edge, so the chip's wires can reach the pins at the kit's spacing. Fill is
floating, and LVS passes with it (run r030).

With its fill, the block's global densities are the following, in % of its outline (run r030). The kit's window rules
on the filled layers pass in runs r031 (base) and r034 (ECO), and on the release 1.2 revisions in runs r037
(``mfta_alarm``) and r039 (``mfta_eco_alarm``).

=========== ======= ======= ======= ======= ======= ========== ========== ======= =========
Layer       Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2  Activ   GatPoly
=========== ======= ======= ======= ======= ======= ========== ========== ======= =========
Base        41.4    35.9    35.8    49.3    43.5    35.1       0          34.1    22.3
Kit's range 35-60   35-60   35-60   35-60   35-60   25-70      25-70      35-55   15 min.
=========== ======= ======= ======= ======= ======= ========== ========== ======= =========

Two of the kit's global rules can only be met by the chip. TopMetal2 (TM2.c) is the chip's layer. Activ (AFil.g)
stands at 34.1% against 35% because the block fills no front-end layers. Over a chip, the chip's own Activ fill
meets it: the block needs 0.06 mm2 more Activ, about 1% of its area, from the area around it.

The SPEFs and models do not include the fill's load. We bounded it by extracting the fill as a grounded net: it adds
12.4% to the nominal capacitance of the nets, and the worst setup slack at the slow corner stays positive in both
revisions (+0.123 ns in the base and +0.007 ns in the ECO revision, the flow's own timer, run r030). The port paths in the
models were not timed again with fill.

Clocks
------

Both clocks enter at the north edge and are buffered inside the block. The chip must bring ``clk`` to the block's pin
early enough that the block's registers see it together with the registers of the packet parser and the capture
controller, because the record and event budgets count from the mean arrival at our registers. ``reg_clk`` is
asynchronous to ``clk`` and needs no relation to it.

The table gives the arrival after an ideal edge at the pin, on each corner's own SPEF. The mean is taken at the
rising-edge registers with the 5% derates, midway between early and late, as the constraints take it, in the session
that writes the corner's model. The tree delays are the models' clock tree paths at zero input slew.

=======  ==========================  ========================  ===========================  ======================
Corner   ``clk`` mean at registers   ``clk`` tree, min / max   ``reg_clk`` mean at          ``reg_clk`` tree,
                                                               registers                    min / max
=======  ==========================  ========================  ===========================  ======================
slow     2.361 ns                    2.083 / 2.526 ns          0.763 ns                     0.693 / 0.837 ns
typical  1.530 ns                    1.328 / 1.658 ns          0.509 ns                     0.459 / 0.566 ns
fast     1.050 ns                    0.906 / 1.156 ns          0.353 ns                     0.319 / 0.398 ns
=======  ==========================  ========================  ===========================  ======================

These sessions leave out the constraints' driver on the clock inputs, as the models do. With it, the slow means are
0.083 ns (``clk``) and 0.207 ns (``reg_clk``) later (Constraints for the chip). The SRAM clock pins are not counted in
the mean. They lead their capture flops by 0.17 to 0.24 ns at the slow corner on purpose, to give the SRAM read more
time (the flow's final SRAM clock report). The slow model's minimum period of ``clk`` is 7.443 ns against the 7.692 ns
period.

Port budgets
------------

Budgets are external delays at the pins, counted from the mean clock arrival at our registers (Media flow timing
analyzer interface, Ports). Inputs are driven by sg13g2_buf_4 and outputs loaded with 20 fF in our sign-off. The model
columns give the block's side, from the clock edge at the block's pin: the worst setup or latest clock-to-output at the
slow corner, and the worst hold or earliest clock-to-output at the fast corner. Setup and hold are read at zero clock
and data transition, clock-to-output at zero clock transition and 20 fF (``make model-figures``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Model, slow
     - Model, fast
   * - ``rec_valid``, ``rec_data``
     - ``clk``
     - 2.9 ns
     -
     - setup 0.762 ns
     - hold 0.819 ns
   * - ``rec_ready``
     - ``clk``
     -
     - 2.9 ns
     - 3.933 ns
     - 1.530 ns
   * - ``evt_valid``, ``evt_data``
     - ``clk``
     -
     - 3.8 ns
     - 4.407 ns
     - 1.340 ns
   * - ``evt_ready``
     - ``clk``
     - 3.8 ns
     -
     - setup 0.223 ns
     - hold 0.604 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 8 ns
     -
     - setup 1.189 ns
     - hold 0.241 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 9 ns
     - 3.353 ns
     - 0.631 ns
   * - ``scan_in``, ``scan_out``
     - either
     - 30% of the period
     - 30% of the period
     - setup 1.455 ns, output 3.843 ns
     - hold 0.904 ns, output 1.022 ns

Minimum delays are 0 at every port. Chains 14 and 15 and their scan ports belong to ``reg_clk``, the other chains to
``clk``.

Resets
------

Both resets are active low, assert asynchronously and release through a synchronizer in their own domain, so the chip
may drive them from any logic. The models give them a setup arc against their clock and no hold arc.

==============  ===================================  ===========================================================
Reset           Minimum length                       Notes
==============  ===================================  ===========================================================
``rst_n``       4 ``clk`` cycles (30.8 ns)           clears the ``clk`` domain, then every engine clears its
                                                     SRAM, and ``rec_ready`` rises 1,042 ``clk`` cycles after
                                                     ``rst_n`` rises (one later where a lane's synchronizer
                                                     releases an edge later)
``reg_rst_n``   2 ``reg_clk`` cycles (40 ns)         clears the ``reg_clk`` side of the register port only
==============  ===================================  ===========================================================

The lengths and what each reset does alone are given in the Media flow timing analyzer interface, Resets. No port
takes a transfer while the logic behind it is in reset, so the chip can start one in the first cycle after a reset
ends.

Scan
----

Every flop but those of the reset synchronizers is a scan flop. There are 16 chains, from ``scan_in[n]`` to
``scan_out[n]``, stitched by location. Chains 0 to 13 hold about 1,680 ``clk`` flops each and chains 14 and 15 the
85 ``reg_clk`` scan flops (42 and 43). No chain mixes the two clocks, so no lockup latch is needed.

- Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` high (mode ``shift``).
- ``scan_mode`` high holds every SRAM disabled and lets the tester drive the resets through ``rst_n`` and
  ``reg_rst_n``, which are held released while shifting.
- The 576 SRAM capture flops load DOUT at capture. DOUT changes only on a read, and the clear after ``rst_n`` writes
  without reading, so from power-up they load an undefined word until each SRAM has been read once. The chip's
  patterns must mask those flops unless the test set-up reads each SRAM before ``scan_mode`` rises.
- In functional use ``scan_en`` and ``scan_mode`` must be tied low.

The timing models are of the functional mode, in which ``scan_en`` and ``scan_mode`` are constant and have no arcs.
The shift mode is timed only with the netlist, the SPEF and ``mfta_shift.sdc``.

Register port crossing
----------------------

The register port runs on ``reg_clk`` and hands each access to the core over a four-phase handshake between
``reg_clk`` and ``clk`` (Media flow timing analyzer specification, Register port and crossing). The request and done
levels pass through two-flop synchronizers, and the held address, data and read data are taken only after the level
that qualifies them has crossed. Inside the block these paths are bounded by ``set_max_delay`` of one ``clk`` period,
and their hold checks are false. The models leave out these exceptions, since they join registers inside the block and
bound no port.

At the chip, ``clk`` and ``reg_clk`` are asynchronous and no path of the chip's may be timed between them through the
block. The host must follow the handshake of the Media flow timing analyzer interface, Register port.

Sign-off state and open points
------------------------------

Both revisions are signed off: the release run r033 of release 1.1 ended in SIGNOFF PASS for each, on the filled
GDS, with the project's own checks passing after them. The state of every target is in the README (mfta: media flow timing analyzer,
Targets and results). For integration the open points are:

- The kit's extra DRC rules and its density rules ran on the filled layouts outside the release runs (Metal fill
  above, runs r031 and r034 on release 1.1, r037 and r039 on release 1.2): no marker of either deck on any of the four
  layouts. Two global density rules are the chip's to meet: TopMetal2's and Activ's.
- Sign-off times the block without its fill. The fill's load was bounded with the flow's own timer (run r030).
- The static drop was analysed with ideal supplies at the block's TopMetal1 pins; the chip's grid adds its own share.
- The timing models cover the functional mode only.
- The slow and fast SPEFs are the nominal extraction scaled as sign-off scales it, not extractions with minimum and
  maximum rules. The kit's rules for the flow's extractor are nominal only. Its minimum and maximum rules are for
  Magic, which we have not run on the block.
- The models have not been compared with flat timing of the block inside a chip.
- Release 1.2 (Revisions above) is declared from its release run r038, which signed off all four revisions from a
  fresh clone and collected their hand-off, with release 1.1's files at the sums of r033. The full-rule runs r037 and
  r039 checked the two filled GDS files that it ships, on the digests of r038.
- Each lane has a cluster of spare gates beside its loop for metal-only changes (Media flow timing analyzer
  specification, Floorplan). Their inputs are tied low and their outputs are open.
