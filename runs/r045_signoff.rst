r045: sign-off of release 1.4 from a fresh clone
================================================

Commit ``423926a`` cloned with an empty build folder, beside the specification's lock, and built and signed off with
the figures recorded::

    git clone <main> release14 && cd release14     # build/ an empty folder
    make signoff SIGNOFF_ARGS=--record

It started at 16:09:05 UTC on 2026-12-28 and ended at 17:58:49 (1 h 50 min) with exit 0, with eight threads in the
flow and eight cores in sign-off. Short documentation and timing runs in the working build shared the machine. The
clone's final DEFs and the base's unfilled GDS have the same sha256 as those of run r044, so the two runs made the
same layouts.

====================================================== =================== ===================
Stage (UTC)                                            mfta                mfta_eco
====================================================== =================== ===================
synthesis to filled GDS                                16:09:05 - 16:23:54 17:04:08 - 17:16:30
sign-off                                               16:23:54 - 17:02:23 17:16:30 - 17:54:36
====================================================== =================== ===================

Sign-off
--------

The verdict lines::

    SIGNOFF OPEN mfta (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mfta_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

The one open check is the slack of mode ``shift``, which signoff/pending lists: ``scan_en`` to the 96 scan enable
pins of the ``reg_clk`` domain (run r040)::

    fail setup/shift/slow_1p08V_125C: -13.444 ns (at least 0), scan_en to u_reg_port.held_wdata[28]$_DFFE_PP_/SCE; 96 of 82539 endpoints miss, by 1211 ns in all
    fail setup/shift/typ_1p20V_25C: -9.8856 ns (at least 0), ...; 96 of 82539 endpoints miss, by 900.6 ns in all
    fail setup/shift/fast_1p32V_m40C: -7.8398 ns (at least 0), ...; 96 of 82539 endpoints miss, by 722.6 ns in all

The row's reason, which quoted r040's figures, was reworded after the run to quote none; the item is the same.
Every other item of every check passed. With ``--record`` the record check wrote the figures to runs/signoff.csv
and compared nothing. Figures from each run's ``report.json``, beside release 1.3's (run r041):

============================================= =================== =================== ===================
Figure                                        mfta                mfta_eco            r041, base / ECO
============================================= =================== =================== ===================
setup, func, slow                             +0.361 ns           +0.358 ns           +0.252 / +0.284 ns
setup, func, typical / fast                   +1.951 / +2.550 ns  +1.951 / +2.550 ns  +1.953 / +2.551 ns
setup, shift, slow (open)                     -13.444 ns          -13.475 ns          -14.356 / -14.368 ns
hold, fast (func and shift)                   +0.072 ns           +0.072 ns           +0.063 / +0.063 ns
worst load against its limit, slow            11.85 of 64 fF      11.85 of 64 fF      299.9 / 300.0 of 300
                                              (SRAM output)       (SRAM output)
power, workload run                           83.04 mW            83.14 mW            83.02 / 83.10 mW
static drop, worst rail                       0.064%              0.064%              0.064%
coverage, lines / branches                    99.6 / 99.1%        99.6 / 99.1%        the same
mutants caught, all / control                 30 / 17 of 20       29 of 30 / 17 of 20 the same
cells at synthesis                            108,464             108,592             the same
placed cells                                  144,455             144,949             142,497 / 142,945
utilization                                   66.23%              66.30%              66.00 / 66.07%
records, all lanes / one lane (M/s)           130.0 / 65.0        130.0 / 65.0        the same
base cells changed (moved, resized, removed)  n/a                 20 (2, 3, 15), at   23 (1, 7, 15)
                                                                  most 2,889
cells added                                   n/a                 509                 463
============================================= =================== =================== ===================

The pin nearest its load limit is now an SRAM output at every corner, 52 fF below its 64 fF, so every other driver
keeps more than 52 fF in hand: the repair after routing buffered or resized each net that the fill's bound brought
near its limit, where r041 had a net at 299.9 fF of 300. The
ECO revision kept the base's ports, clock tree, pins, pin order and outline (frozen, 6 of 6), with its one new flop
on the clock tree as listed. The all-module mutant draw of ``mfta`` caught 30 of 30 (mutants 16 and 30 set aside by
the command's rule and redrawn, one proved equivalent). In ``mfta_eco`` mutant 16 (lane 0's ``host_op`` without
reset) survived and 30 was set aside. The control survivors are again 104 and 105 (the histogram engine's
``op_busy_q`` and ``op_write_q`` without reset) and 106 (the rate converter's ``issue_host`` inverted in
``rate_write``).

After each sign-off the project's checks passed: the flow gate, unknown outputs after reset (``rec_ready`` rose 1,047
cycles after the resets were asserted), scan shift through all 16 chains, clock insertion and skew at every corner
and mode (``clk`` latest 2.411 ns and skew 0.429 ns at slow with the SRAMs, nominal, without derates), equivalence of
both netlists with the RTL, and for the ECO revision the frozen base and the patched netlist.

Density and hand-off
--------------------

Afterwards, in the same clone, ``make handoff`` collected both revisions' views (sums in runs/r045_handoff.sha256;
the GDS files have the same sha256 as the working build's of run r044), and the kit's main and density rules ran on
each filled GDS (``signoff run signoff/mfta_density.toml --only drc -j 6``, then ``mfta_eco_density``), 18:06 to
18:35 and 18:35 to 18:58. Both end in SIGNOFF FAIL on the chip's two global rules alone, as in run r042::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1560.24, 1045.17) in mfta
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1560.24, 1045.17) in mfta

=========== ===== ======= ====== ====== ====== ====== ====== =========
Global %    Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
=========== ===== ======= ====== ====== ====== ====== ====== =========
mfta        34.55 21.51   40.57  38.24  37.50  47.64  42.18  35.07
mfta_eco    34.57 21.49   40.56  38.21  37.49  47.58  42.12  35.07
kit's range 35-55 >= 15   35-60  35-60  35-60  35-60  35-60  25-70
=========== ===== ======= ====== ====== ====== ====== ====== =========

Not run here: the kit's extra rules, and a release run with ``--release``, which the open item would fail.
