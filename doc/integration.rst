Media flow timing analyzer integration notes
============================================

``mfta`` is a flat hard block in IHP SG13G2 of 3120.48 x 2090.34 um (6.523 mm2). It holds three lanes with nine
512x64 SRAMs, runs its core on ``clk`` at 130 MHz and its register port on ``reg_clk`` at 50 MHz, and has one supply
pair, ``VDD`` and ``VSS`` at 1.20 V. Signals use Metal1 to Metal5, the block's grid ends on TopMetal1, and TopMetal2 is
left to the chip. The function and the ports are given in the Media flow timing analyzer specification and the Media
flow timing analyzer interface. These notes cover what the chip needs to place, power, clock and time the block.

Figures in these notes come from ``make views`` and ``make model-figures`` on the final layout that the flow builds at
commit ``84176f1``, which is the layout of sign-off run r018, unless a figure names another run.

Views
-----

``make views`` builds the views from the final layout and puts them in ``build/mfta/views/``. It then reads each of
them in a fresh session (``make check-views``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``mfta.gds``
     - final layout, with the cells and SRAMs merged in
   * - ``mfta.lef``
     - abstract with pins, supply pins on TopMetal1 and obstructions
   * - ``mfta_slow_1p08V_125C.lib``
     - timing model, slow corner
   * - ``mfta_typ_1p20V_25C.lib``
     - timing model, typical corner
   * - ``mfta_fast_1p32V_m40C.lib``
     - timing model, fast corner (the SRAM's fast view is characterized at -55 C)
   * - ``mfta.v``
     - final netlist, without fill cells and antenna diodes
   * - ``mfta_nominal.spef``
     - parasitics of the final layout
   * - ``mfta_func.sdc``, ``mfta_shift.sdc``
     - constraints of the functional and scan shift modes, as the block is signed off with them

Each timing model is written in a session of its own with only that corner's libraries loaded, the extracted
parasitics read and the functional constraints applied. With several corners loaded, every model would carry the slow
corner's clock-to-output. The models are written from a copy of the functional constraints without
``set_driving_cell``, which make derives from ``mfta_func.sdc`` at build time, so that no driver of ours enters an
arc. The chip times the ports with its own drivers. In our flow the model came out the same with and without that
line, but we keep the copy so that the model does not rest on that.

The layout has one extraction, made with the only extraction rules that the flow has for IHP SG13G2, which describe
nominal interconnect. That one SPEF serves all three corners, so it is named for its interconnect corner and not for a
timing corner.

The view check reads the abstract with the kit's technology LEF and each model with ``read_liberty``. It checks that
the abstract and every model have exactly the netlist's ports, that the supply pins lie on TopMetal1 alone, that
Metal1 to TopMetal1 are obstructed and TopMetal2 is not, that every connected input pin has an antenna gate area and
every connected output pin a diffusion area, and that every port has an arc, except ``scan_en`` and
``scan_mode`` (constant in the functional mode) and the ports that the netlist leaves unconnected, which are
``rec_data[7:1]`` (unused flags, Media flow timing analyzer interface, Record interface). It also checks each model's
nominal voltage and temperature against its corner, and that at the fast corner every output's clock-to-output and
each clock's tree delay are below the slow corner's, with the typical clock-to-output between them. The fast outputs
came out at 0.41 to 0.45 times the slow ones. ``make check-views-fails`` runs the check on a fast model that carries
the slow delays and on an abstract without its ``VDD`` pin and antenna figures, and passes only when all three faults
are reported.

The GDS, netlist, SPEF and constraints are copies of what the flow wrote. The SPEF and the functional constraints are
read by each model's session. The GDS is not read again here.

Revisions
~~~~~~~~~

Two revisions ship. The base revision truncates the drift update; the ECO revision rounds it and has the
``truncate`` bit in ``CONTROL`` (Media flow timing analyzer interface, Drift rounding). ``make REVISION=eco views``
builds the ECO revision's views into ``build/mfta_eco/views/`` with the same names and checks. ``make handoff`` builds
both and collects them with the run records in ``build/handoff/``, beside a list of their sha256 sums. The ECO revision is the
base layout with the changed logic replaced in place, so the two share the outline, the pins, the supply straps, the
macro placements and the clock tree. Their abstracts differ only in the antenna areas of some pins, whose wires the
ECO's routing moved. The chip can take either revision's GDS, netlist, SPEF and timing models without other changes.
The ECO revision's models give a ``clk`` tree delay of 2.366 ns (slow), 1.574 ns (typical) and 1.121 ns (fast), and
its fast clock-to-output is 0.41 to 0.45 times the slow one (``make REVISION=eco views`` at commit ``84176f1``). The
base's are 2.353, 1.545 and 1.097 ns. The tree's cells are the base's, but the router moves some of its nets by a few
microns while it routes the ECO's nets. We traced this on the layouts of commit ``b795fd5``, before the spare gates,
where the ECO revision's latest register (``write_data_q[13]`` of lane 1's first histogram engine) was clocked 23 ps
later than the base's in a slow-corner timing report. Of that, 16 ps came from the trunk net ``clknet_2_0__f_clk``,
which rose from 0.255 to 0.273 pF in extraction, being 5 um longer and having 27 fF more coupling to the new routes
beside it. The other 7 ps came from the next two stages, whose nets gained 7 fF.

Constraints for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

Both SDC files set their port delays from the mean clock arrival at the block's registers. They do this with
``at_mean_arrival``, a procedure of the sign-off command that they source from ``/opt/signoff/sdc.tcl``. It returns
``-clock CLOCK -reference_pin PIN`` for the register closest to the mean, so that the budgets follow the tree, and
runs in OpenROAD and OpenSTA with one corner or several. Reading the files elsewhere needs that file at the same
path. Where it is not installed, the two ``at_mean_arrival`` lines can be replaced by ``-clock clk -reference_pin``
and ``-clock reg_clk -reference_pin`` with a register clock pin of the reader's choice, or by ``-clock clk`` and
``-clock reg_clk`` alone, with the mean arrival from the table under Clocks added to every input delay and taken off
every output delay. The files also expect ``::clock_tree_built`` to be set to 1 before they are read, which makes both
clocks propagated. They name the block's own ports, so they serve timing runs of the block alone. The chip times the
block through the models, under its own constraints.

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

Clocks
------

Both clocks enter at the north edge and are buffered inside the block. The chip must bring ``clk`` to the block's pin
early enough that the block's registers see it together with the registers of the packet parser and the capture
controller, because the record and event budgets count from the mean arrival at our registers. ``reg_clk`` is
asynchronous to ``clk`` and needs no relation to it.

The table gives the arrival after an ideal edge at the pin. The mean is taken at the rising-edge registers with the
5% derates, midway between early and late, as the constraints take it. The tree delays are the models' clock tree
paths at zero input slew.

=======  ==========================  ========================  ===========================  ======================
Corner   ``clk`` mean at registers   ``clk`` tree, min / max   ``reg_clk`` mean at          ``reg_clk`` tree,
                                                               registers                    min / max
=======  ==========================  ========================  ===========================  ======================
slow     2.194 ns                    1.937 / 2.353 ns          0.705 ns                     0.641 / 0.764 ns
typical  1.435 ns                    1.253 / 1.545 ns          0.470 ns                     0.424 / 0.518 ns
fast     0.991 ns                    0.862 / 1.097 ns          0.328 ns                     0.296 / 0.367 ns
=======  ==========================  ========================  ===========================  ======================

On the layout built at ``ecb7e66``, the constraints' driver on ``clk`` (sg13g2_buf_4) added about 0.08 ns to the slow
mean. The SRAM clock pins are not counted in the mean. They lead the flops by 0.24 ns at the slow corner on purpose,
to give the SRAM read more time (the flow's final clock report). The slow model's minimum period of ``clk`` is
7.433 ns against the 7.692 ns period.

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
     - setup 0.724 ns
     - hold 0.749 ns
   * - ``rec_ready``
     - ``clk``
     -
     - 2.9 ns
     - 3.650 ns
     - 1.504 ns
   * - ``evt_valid``, ``evt_data``
     - ``clk``
     -
     - 3.8 ns
     - 4.112 ns
     - 1.313 ns
   * - ``evt_ready``
     - ``clk``
     - 3.8 ns
     -
     - setup 0.296 ns
     - hold 0.528 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 8 ns
     -
     - setup 1.144 ns
     - hold 0.209 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 9 ns
     - 3.083 ns
     - 0.620 ns
   * - ``scan_in``, ``scan_out``
     - either
     - 30% of the period
     - 30% of the period
     - setup 1.343 ns, output 3.635 ns
     - hold 0.854 ns, output 1.025 ns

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
                                                     SRAM for about 1,030 cycles before ``rec_ready`` rises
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

Both revisions are signed off: the release sign-off runs r018 (base) and r019 (ECO) ended in SIGNOFF PASS, with the
project's own checks passing after them. The state of every target is in the README (mfta: media flow timing
analyzer, Targets and results). For integration the open points are:

- The kit's extra DRC rules and its density rules were not run on the block, as at a release of this size. Density
  is the chip's to check after its own fill.
- The static drop was analysed with ideal supplies at the block's TopMetal1 pins; the chip's grid adds its own share.
- The timing models cover the functional mode only, and one extraction at nominal interconnect stands for all
  corners.
- The models have not been compared with flat timing of the block inside a chip.
- Each lane has a cluster of spare gates beside its loop for metal-only changes (Media flow timing analyzer
  specification, Floorplan). Their inputs are tied low and their outputs are open.
