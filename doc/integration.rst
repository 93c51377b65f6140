Media flow timing analyzer integration notes
============================================

``mfta`` is a flat hard block in IHP SG13G2 of 3120.48 x 2090.34 um (6.523 mm2). It holds three lanes with nine
512x64 SRAMs, runs its core on ``clk`` at 130 MHz and its register port on ``reg_clk`` at 50 MHz, and has one supply
pair, ``VDD`` and ``VSS`` at 1.20 V. Signals use Metal1 to Metal5, the block's grid ends on TopMetal1, and TopMetal2 is
left to the chip. The function and the ports are given in the Media flow timing analyzer specification and the Media
flow timing analyzer interface. These notes cover what the chip needs to place, power, clock and time the block.

These notes go with release 1.4 of both revisions, the base revision ``mfta`` and the ECO revision ``mfta_eco``.
Release 1.4 has the RTL of release 1.3 and new layouts, which run r044 made at commit ``423926a``. Up to detailed
routing they are release 1.3's layouts of run r040. A stage after detailed routing then repairs them on their
extraction with the metal fill (Media flow timing analyzer specification, Timing with fill). Release 1.2's revisions
``mfta_alarm`` and ``mfta_eco_alarm`` are no longer built, and their notes stand in this file at commit ``b449315``
(run r038).

Figures in these notes come from run r044's layouts unless another run is named: the views of ``make views`` and
``make REVISION=eco views``, the flow's reports, and ``make model-figures``, ``make check-handoff-sdc`` and ``make
fill-timing`` in each revision. Sign-off's figures come from release 1.4's sign-off run r045, which made the same
layouts again (Sign-off state and open points).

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
nominal interconnect, and with the kit's via resistance (20 ohm on Via1 to Via4 and 4 ohm on TopVia1, as sign-off sets
it). Sign-off times the slow corner with that capacitance times 1.12 and the fast corner with it times 0.88, and we
hand off each corner's SPEF scaled the same way. Every net total and every ground and coupling capacitor is scaled, and
resistances stay as extracted. The typical SPEF is the extraction itself. The view check compares the totals of the
first 1,000 nets of each file with the typical one's and found 1.1200 and 0.8800 in both revisions.

The SPEFs are the flow's extraction. Sign-off extracts the layout again with the same rules. On five port nets that
we compared (``clk``, ``rec_valid``, ``rec_ready``, ``evt_valid`` and ``reg_ack``), the flow's totals came out 1.1 to
7.5% above those of sign-off's typical extraction in run r045, in both revisions. We have not compared the whole
files.

The SPEFs hold no fill, as sign-off's extraction holds none. The fill's load is bounded separately (Metal fill
below).

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own with only that corner's libraries loaded, that corner's SPEF read
and the functional constraints applied. With several corners loaded, every model would carry the slow corner's
clock-to-output. The slow and fast models are written from the scaled SPEFs that are handed off, and the typical
model from the extraction itself. The models are written from a copy of the project's functional constraints
without ``set_driving_cell``, which make derives at build time, so that no driver of ours enters an arc. The chip times
the ports with its own drivers.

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
one. It fails a model whose minimum period of ``clk`` or ``reg_clk`` exceeds that clock's period in
``mfta_func.sdc``, which the chip's timer reads beside the models. In both revisions the fast outputs came out at 0.36
to 0.45 times the slow ones, and every minimum period within its clock's period (Clocks). ``make check-views-fails``
runs the check on a fast model that carries the slow delays, on the nominal SPEF handed off as the fast one, on a
typical model whose ``clk`` minimum period is set to 7.747 ns, and on an abstract without its ``VDD`` pin and antenna
figures, and passes only when all five faults are reported. CI runs ``make check-views`` in both revisions.

The GDS and the netlist are copies of what the flow wrote. The GDS is not read again here.

Revisions
~~~~~~~~~

Two revisions ship. The base revision truncates the drift update, and the ECO revision rounds it and has the
``truncate`` bit in ``CONTROL`` (Media flow timing analyzer interface, Drift rounding). ``make REVISION=eco views``
builds the ECO revision's views into ``build/mfta_eco/views/`` with the same names and checks. ``make handoff`` builds
both and collects them with the run records in ``build/handoff/``, beside a list of their sha256 sums. The ECO revision
is the base layout with the changed logic replaced in place, so the two share the outline, the pins, the supply straps,
the macro placements and the clock tree. The two abstracts of run r044 are identical byte for byte, antenna areas
included. The chip can take either revision's GDS, netlist, SPEFs and timing models without other changes.

The table gives the ECO revision's clock and model figures, read as the base's under Clocks and Port budgets (``make
REVISION=eco views`` and ``make REVISION=eco model-figures``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ECO
   * - ``clk`` mean at registers, slow / typical / fast
     - 2.266 / 1.479 / 1.022 ns
   * - ``clk`` tree min / max, slow
     - 2.020 / 2.441 ns
   * - ``clk`` tree min / max, typical
     - 1.319 / 1.609 ns
   * - ``clk`` tree min / max, fast
     - 0.912 / 1.124 ns
   * - ``clk`` minimum period, slow / typical / fast model
     - 7.494 / 4.792 / 3.260 ns
   * - ``reg_clk`` mean at registers, slow / typical / fast
     - 0.630 / 0.413 / 0.286 ns
   * - ``reg_clk`` tree min / max, slow
     - 0.575 / 0.656 ns
   * - ``reg_clk`` tree min / max, typical
     - 0.377 / 0.432 ns
   * - ``reg_clk`` tree min / max, fast
     - 0.258 / 0.300 ns
   * - ``rec_valid``, ``rec_data`` setup slow / hold fast
     - 0.894 / 0.620 ns
   * - ``rec_ready`` clock-to-output, latest slow / earliest fast
     - 3.228 / 1.353 ns
   * - ``evt_valid``, ``evt_data`` clock-to-output, latest slow / earliest fast
     - 3.482 / 1.244 ns
   * - ``evt_ready`` setup slow / hold fast
     - 0.497 / 0.550 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` setup slow / hold fast
     - 1.481 / 0.151 ns
   * - ``reg_ack``, ``reg_rdata`` clock-to-output, latest slow / earliest fast
     - 1.874 / 0.567 ns
   * - ``scan_in`` setup slow / hold fast
     - 2.253 / 0.726 ns
   * - ``scan_out`` clock-to-output, latest slow / earliest fast
     - 3.453 / 1.092 ns

The two revisions' models agree within 2 ps in every figure, the minimum periods included.

The ECO's hand-off constraints name the same reference registers as the base's in both modes (Constraints for the
chip), with means at the registers of 2.321 / 1.042 ns for ``clk`` and 0.769 / 0.326 ns for ``reg_clk`` (slow /
fast).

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
loaded, where the procedure takes the register nearest the mean at both corners. Both modes of the base get the same
registers:

=========== ================================================================ ==============================
Clock       Reference register (clock pin)                                   Mean at registers, slow / fast
=========== ================================================================ ==============================
``clk``     ``gen_lane[1].u_lane.u_issue.flow_last[340]$_DFFE_PN0P_/CLK``    2.321 / 1.041 ns
``reg_clk`` ``u_reg_port.held_wdata[18]$_DFFE_PP_/CLK``                      0.769 / 0.326 ns
=========== ================================================================ ==============================

These means include the constraints' driver on each clock input (sg13g2_buf_4), which the models leave out (Clocks).

``make check-handoff-sdc`` reads each hand-off file in a fresh session of the layout tool's timer on the hand-off's
netlist and slow and fast SPEF, with the kit's libraries and LEF and nothing else. The sign-off command is installed on
our machine, so that session refuses every file that the constraints source. It compares every port's worst setup and
hold slack at both corners with the slack under the project's constraints, read as described above, and passes when
they agree within 1 ps. ``make check-handoff-sdc-open`` runs the same check in OpenROAD's timer, which sign-off runs
and which reads the netlist in place of our database. It allows 3 ps, because the procedure in that timer ranks the
registers on its own arrivals and can pick another register near the mean than the files name.
``make check-handoff-sdc-fails`` passes only when the check rejects the functional constraints copied as they are,
which source the sign-off procedure and leave the clocks ideal, and a hand-off file whose register port delays count
from the ``reg_ack`` register. ``make check-handoff-sdc-open-fails`` runs the same two cases in OpenROAD's timer.
The two failing cases were run on neither the layouts of r040 nor those of r044.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in both revisions
   * - ``check-handoff-sdc``, the layout tool's timer
     - pass in r044, every port's slack equal to that under the project's constraints (to the 0.1 ps printed) for the
       580 timed port and corner pairs of the functional mode and the 578 of the shift mode
   * - ``check-handoff-sdc-open``, OpenROAD's timer
     - not run on r044's layouts. On r040's it passed, every port's slack within 0.2 ps (base) and 0.4 ps (ECO) of
       that under the project's constraints in both modes (3 ps allowed). There the sign-off procedure picked
       ``flow_last[338]`` (base) and ``flow_last[342]`` (ECO) of the same lane for ``clk``, and the same register for
       ``reg_clk``.

Notes for timing the block with these files:

- The two timers time an output delay with a reference pin differently. With the same constraints and parasitics,
  the layout tool gave every output port of r040's base 73 to 215 ps less setup and hold slack than OpenROAD at the
  slow corner and 37 to 106 ps less at the fast one, while the inputs agreed within 2.0 ps (the two readings of the
  project's functional constraints in ``make check-handoff-sdc`` and ``make check-handoff-sdc-open``). Sign-off's
  output slacks are OpenROAD's, so the figures of our layout tool are the more pessimistic of the two.
- Sign-off reads each corner in a session of its own, where the procedure picks the register nearest that corner's
  mean, so it can pick other registers than the files name at each corner. Port slacks under the hand-off files can
  differ from sign-off's by the distance of the named register from each corner's mean.
- The files name the block's own ports and registers, so they serve timing runs of the block alone. The chip times
  the block through the models, under its own constraints.

Pins
----

Signal pins are 0.2 um wide on Metal2 (north and south edges) and Metal3 (east and west edges), on the die boundary.
Positions run from the block's lower left corner. Both revisions have the same pins.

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
     - y 966.0 to 1049.2
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - Metal2
     - x 1327.7 to 1499.5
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

``VDD`` and ``VSS`` are pins of the abstract on TopMetal1, and the straps are the pins. Each net has 31 vertical
straps across the whole core, 4 um wide at a pitch of 100.8 um, from y = 11 um to y = 2080 um. ``VDD`` starts at
x = 33.28 um and ``VSS`` is 50.4 um to the right of each ``VDD`` strap. Two shorter TopMetal1 pieces of each net over
the SRAM rows belong to the same nets. Below TopMetal1 the grid has Metal1 rails, and Metal5 straps over the SRAMs,
which cross the SRAMs' Metal4 supply pins.

The chip connects from TopMetal2, with straps that cross ours and TopVia2 at the crossings (a macro grid with
connections only). TopMetal2 must keep the kit's wide-metal spacing (TM2.bR) between its own straps.

Static drop is limited to 2.5% per rail in all, shared between the chip and the block. The grid was sized so that
the block's own drop stays under 1% of 1.20 V even when each strap is fed only at its ends (about 11 mV at 0.3 W),
which leaves most of the limit to the chip. A TopMetal2 grid that crosses every strap feeds it along its length and
lowers that figure. Sign-off analyses the static drop of these layouts with ideal supplies at the TopMetal1 pins
(run r045).

Metal fill
----------

The block's GDS carries its own metal fill on Metal1 to Metal5 and TopMetal1 (Media flow timing analyzer
specification, Metal fill). The chip's fill must stay out of the block's outline on those layers, and TopMetal2 over
the block is the chip's to use and fill. There is no fill over the SRAMs and 2 um around them, within 5 um of a pin,
or in a 2 um band along the block's edge, so the chip's wires can reach the pins at the kit's spacing. Fill is
floating. LVS and the kit's main rules, which sign-off runs, passed on the filled GDS files of both revisions (run
r045), and the kit's density deck found nothing on them but the chip's AFil.g and TM2.c (after run r045).

With its fill, the block's global densities are the following, in % of its outline, as the kit's density deck read
the base (the ECO revision's within 0.1 of them, run r045).

=========== ======= ======= ======= ======= ======= ========== ==========
Layer       Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
=========== ======= ======= ======= ======= ======= ========== ==========
Base        40.6    38.2    37.5    47.6    42.2    35.1       0
Kit's range 35-60   35-60   35-60   35-60   35-60   25-70      25-70
=========== ======= ======= ======= ======= ======= ========== ==========

The fill keeps 0.6 um from the block's own metal on Metal1, Metal4 and Metal5, above the kit's 0.42 um, to limit the
load that it adds to signal wires. Metal2 and Metal3, the most routed, take the kit's 0.42 um, which they need to
reach the global minimum of 35%. TopMetal2 (TM2.c) is the chip's layer. The block fills no front-end layers, so
Activ's global density (AFil.g) is the chip's to meet as well. The kit's density deck reads Activ at 34.6% against
35% and GatPoly at 21.5% against its 15% (run r045).

The SPEFs and models do not include the fill's load. The flow repairs the routed layout on an extraction that holds
the fill, and ``make fill-timing`` bounds the fill's load on the final layout. It adds every fill rectangle to the
final database as a wire of one grounded net, extracts it with the flow's extractor, scales both extractions as
sign-off scales them and times them in the flow's own timer. A grounded piece takes at least the charge of a floating
one. The fill adds 13.7% to the nominal capacitance of the nets in the base and 13.6% in the ECO revision. The table
gives the slacks in ns, and at the slow corner the load and the slew that come nearest their Liberty limits.

========================================================= ========== ========== ========== ==========
Figure                                                    Base,      Base,      ECO,       ECO,
                                                          unfilled   filled     unfilled   filled
========================================================= ========== ========== ========== ==========
func setup, slow                                          +0.198     +0.100     +0.199     +0.100
func and shift hold, fast                                 +0.062     +0.068     +0.041     +0.066
shift setup, slow, ``scan_en`` to ``reg_clk`` set apart   +6.462     +6.451     +6.462     +6.450
SRAM read setup, slow, worst of 9                         +0.341     +0.371     +0.338     +0.370
SRAM read hold, fast, worst of 9                          +2.071     +2.098     +2.070     +2.099
loop L1 side, slow, worst lane                            +0.211     +0.100     +0.201     +0.100
drift update, slow, worst lane                            +1.227     +1.112     +0.200     +0.156
load nearest its limit, slow (64 fF)                      11.9 fF    12.2 fF    11.9 fF    12.2 fF
slew nearest its limit, slow (0.595 ns)                   0.287 ns   0.318 ns   0.287 ns   0.318 ns
``scan_en`` to the 96 ``reg_clk`` pins, shift setup, slow -13.549    -14.786    -13.572    -14.808
========================================================= ========== ========== ========== ==========

``make fill-timing`` passes in both revisions. With the fill's bound the worst functional setup slack is +0.100 ns in
both, the margin to which the flow repairs the routed layout, and every load and slew is within its Liberty limit.
The load nearest its limit is on an SRAM output (``A_DOUT[19]`` of lane 1's engine 0). In mode ``shift`` the check
judges setup without ``scan_en``'s paths to the 96 scan enable pins of ``reg_clk``, which are the open item of Scan
enable in mode shift, and prints them on the last row, which it does not judge. The fill deepens that miss by
1.24 ns. Sign-off times the layouts without fill on its own extraction, and floating fill loads a net less than the
grounded bound. The port paths in the models were not timed again with fill.

Clocks
------

Both clocks enter at the north edge and are buffered inside the block. The chip must bring ``clk`` to the block's pin
early enough that the block's registers see it together with the registers of the packet parser and the capture
controller, because the record and event budgets count from the mean arrival at our registers. ``reg_clk`` is
asynchronous to ``clk`` and needs no relation to it.

The table gives the base's arrival after an ideal edge at the pin, on each corner's own SPEF (the ECO's under
Revisions). The mean is taken at the rising-edge registers with the 5% derates, midway between early and late, as the
constraints take it, in the session that writes the corner's model. The tree delays are the models' clock tree paths
at zero input slew, and the minimum period is the models' own figure (``make model-figures``).

=======  ===============  ================  ================  ===============  ================
Corner   ``clk`` mean at  ``clk`` tree,     ``clk`` minimum   ``reg_clk``      ``reg_clk``
         registers        min / max         period (model)    mean at          tree, min / max
                                                              registers
=======  ===============  ================  ================  ===============  ================
slow     2.265 ns         2.019 / 2.440 ns  7.494 ns          0.630 ns         0.575 / 0.656 ns
typical  1.479 ns         1.319 / 1.608 ns  4.792 ns          0.413 ns         0.377 / 0.432 ns
fast     1.022 ns         0.911 / 1.123 ns  3.261 ns          0.286 ns         0.258 / 0.300 ns
=======  ===============  ================  ================  ===============  ================

These sessions leave out the constraints' driver on the clock inputs, as the models do. With it, the slow means are
0.056 ns (``clk``) and 0.139 ns (``reg_clk``) later (Constraints for the chip). The SRAM clock pins are not counted in
the mean. They lead their capture flops by 0.150 to 0.230 ns at the slow corner on purpose, to give the SRAM read more
time (the flow's final SRAM clock report).

The slow model's minimum period of ``clk`` is 7.494 ns in both revisions, within the 7.692 ns period as the views
check requires (Checks of the views). It is the period less the worst functional setup slack that the flow's timer
finds on the slow SPEF without fill (+0.198 ns in the base, Metal fill).

Port budgets
------------

Budgets are external delays at the pins, counted from the mean clock arrival at our registers (Media flow timing
analyzer interface, Ports). Inputs are driven by sg13g2_buf_4 and outputs loaded with 20 fF in our sign-off. The model
columns give the base's side (the ECO's under Revisions), from the clock edge at the block's pin: the worst setup or
latest clock-to-output at the slow corner, and the worst hold or earliest clock-to-output at the fast corner. Setup and
hold are read at zero clock and data transition, clock-to-output at zero clock transition and 20 fF (``make
model-figures``).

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
     - setup 0.895 ns
     - hold 0.620 ns
   * - ``rec_ready``
     - ``clk``
     -
     - 2.9 ns
     - 3.228 ns
     - 1.353 ns
   * - ``evt_valid``, ``evt_data``
     - ``clk``
     -
     - 3.8 ns
     - 3.481 ns
     - 1.244 ns
   * - ``evt_ready``
     - ``clk``
     - 3.8 ns
     -
     - setup 0.498 ns
     - hold 0.550 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 8 ns
     -
     - setup 1.480 ns
     - hold 0.151 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 9 ns
     - 1.874 ns
     - 0.567 ns
   * - ``scan_in``, ``scan_out``
     - either
     - 30% of the period
     - 30% of the period
     - setup 2.251 ns, output 3.453 ns
     - hold 0.726 ns, output 1.092 ns
   * - ``scan_en``, mode ``shift`` only
     - ``clk``
     - 30% of the period
     -
     - no arc (Scan)
     - no arc (Scan)

Minimum delays are 0 at every port. Chains 14 and 15 and their scan ports belong to ``reg_clk``, the other chains to
``clk``. ``scan_en`` is held at 0 in the functional mode, so the models have no arc for it. Its figures in mode
``shift`` are given under Scan.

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
``scan_out[n]``, stitched by location. Chains 0 to 13 hold 1,842 or 1,843 ``clk`` flops each and chains 14 and 15 the
85 ``reg_clk`` scan flops (43 and 42). No chain mixes the two clocks, so no lockup latch is needed.

- Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` high (mode ``shift``).
- ``scan_mode`` high holds every SRAM disabled and lets the tester drive the resets through ``rst_n`` and
  ``reg_rst_n``, which are held released while shifting.
- The 576 SRAM capture flops load DOUT at capture. DOUT changes only on a read, and the clear after ``rst_n`` writes
  without reading, so from power-up they load an undefined word until each SRAM has been read once. The chip's
  patterns must mask those flops unless the test set-up reads each SRAM before ``scan_mode`` rises.
- In functional use ``scan_en`` and ``scan_mode`` must be tied low.

The timing models are of the functional mode, in which ``scan_en`` and ``scan_mode`` are constant and have no arcs.
The shift mode is timed only with the netlist, the SPEF and ``mfta_shift.sdc``.

Scan enable in mode shift
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` drives the scan enable of every scan flop and clock gate, 28,335 pins, through a buffer tree. In mode
``shift`` it has no case value and is timed against ``clk`` with the budget of the other test inputs, 30% of the
40 ns period (12 ns), counted from the mean clock arrival at the registers. Of its pins, 96 are in the ``reg_clk``
domain (the register port's 85 scan flops and 11 clock gates) and the rest in the ``clk`` domain. The figures are
the base's in sign-off run r045, from the worst path to a ``reg_clk`` pin in the timing reports of mode ``shift`` and
from that mode's endpoint table, with the port's slack in the flow's own timer and extraction (``make
check-handoff-sdc``) beside them. The ECO revision's figures differ from the base's by 31 ps at most.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow
     - Fast
   * - Arrival after the pin at the worst ``reg_clk`` pin (scan enable of ``u_reg_port.held_wdata[28]``)
     - 6.303 ns
     - 2.291 ns
   * - Worst setup slack at the ``clk`` pins
     - 18.745 ns
     - 24.342 ns
   * - Worst hold slack at the ``clk`` pins
     - 2.145 ns
     - 0.756 ns
   * - Worst setup slack at the ``reg_clk`` pins, against the crossing bound
     - -13.444 ns
     - -7.840 ns
   * - Worst setup / hold slack of the port, flow's timer and extraction
     - -13.549 / 2.038 ns
     - -7.906 / 0.692 ns

At the ``reg_clk`` pins the paths from ``scan_en`` are crossings, and the constraints hold every crossing to one
``clk`` period (7.692 ns, Register port crossing). The 12 ns budget alone exceeds that bound, so these 96 pins miss it
by 13.444 ns at the slow corner in sign-off (9.886 ns typical, 7.840 ns fast), whatever the tree's delay. This is an
open item of both revisions (Sign-off state and open points). Every scan enable pin of ``clk`` meets its budget.

The tester must therefore settle ``scan_en`` at the block's pin at least 7.4 ns before the next rising edge of either
clock at the block's pins. We derive this from the figures of run r045 at the slow corner, which needs the most:

- ``clk`` pins: the budget puts ``scan_en`` at its pin 14.437 ns after the ``clk`` edge at the pin (12 ns after the
  reference register's clock), and the worst pin has 18.745 ns of slack beyond that, so ``scan_en`` must settle
  40 - 14.437 - 18.745 = 6.818 ns before the next edge.
- ``reg_clk`` pins: the tree and the setup time take 6.699 ns from the pin (the bound of 7.692 ns, less the slack of
  -13.444 ns and the pin arrival of 14.437 ns). With ``reg_clk``'s setup uncertainty of 0.6 ns, ``scan_en`` must settle
  7.299 ns before the next ``reg_clk`` edge, taking no credit for ``reg_clk``'s own tree delay.

In the ECO revision the same terms give 6.844 and 7.329 ns, from slacks of 18.718 and -13.475 ns and a pin arrival
of 14.438 ns. We round the largest, the ECO revision's 7.329 ns, up to 7.4 ns. At the fast corner the same terms give
2.562 and 3.036 ns in the base and 2.572 and 3.048 ns in the ECO revision.

For hold, the constraints let ``scan_en`` change from the reference register's clock arrival after each ``clk`` edge
(its minimum input delay is 0), and the ``clk`` pins then keep the hold slack of the table. Hold at the ``reg_clk``
pins is not timed, because the crossings' hold checks are false.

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

The sign-off of release 1.4 is run r045, which built both revisions from a fresh clone of commit ``423926a`` and
checked them on the filled GDS. In both revisions every check passed but the slack of mode ``shift``, the first open
point below, so release 1.4 is not signed off. The state of every target is in the README (mfta: media flow timing
analyzer, Targets and results). For integration the open points are:

- At the 96 ``reg_clk`` scan enable pins, ``scan_en``'s paths miss the crossing bound of mode ``shift`` at the slow
  corner by 13.444 ns in the base and 13.475 ns in the ECO revision (Scan enable in mode shift). The miss stands in
  the sign-off's list of pending items, whose row leaves the figures to the run records. The tester must keep to
  the settling time given there.
- TopMetal2 and Activ are the chip's to fill (Metal fill). The kit's extra rule decks have not been run on the GDS
  files of release 1.4.
- Sign-off times the block without its fill, whose load only the flow's own timer bounds (Metal fill).
- The static drop is analysed with ideal supplies at the block's TopMetal1 pins; the chip's grid adds its own share.
- The timing models cover the functional mode only.
- The slow and fast SPEFs are the nominal extraction scaled as sign-off scales it, not extractions with minimum and
  maximum rules. The kit's rules for the flow's extractor are nominal only. Its minimum and maximum rules are for
  Magic, which we have not run on the block.
- The models have not been compared with flat timing of the block inside a chip.
- Each lane has a cluster of spare gates beside its loop for metal-only changes (Media flow timing analyzer
  specification, Floorplan). Their inputs are tied low and their outputs are open.
