r041: sign-off of release 1.3 from a fresh clone
================================================

Commit ``7d90132`` cloned with an empty build folder, beside the specification's lock, and built and signed off with
the figures recorded::

    git clone <main> release13 && cd release13     # build/ an empty folder
    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8 THREADS=8 FILL_PROCESSES=2

It started at 03:51:56 UTC on 2026-12-28 and ended at 05:26:10 (1 h 34 min) with exit 0. The formal checks of the
surviving mutants (``make mutant-proofs``, four cores) and short view and timing runs in the working build shared the
machine. The clone's final DEF and unfilled GDS of the base have the same sha256 as run r040's, so the two runs made
the same layout.

====================================================== =================== ===================
Stage (UTC)                                            mfta                mfta_eco
====================================================== =================== ===================
synthesis to filled GDS                                03:51:56 - 03:59:55 04:41 - 04:49:09
sign-off                                               03:59:55 - 04:40:55 04:49:09 - 05:22:46
====================================================== =================== ===================

Sign-off
--------

The verdict lines::

    SIGNOFF OPEN mfta (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mfta_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

The one open check is the slack of mode ``shift``, which signoff/pending lists: ``scan_en`` to the 96 scan enable
pins of the ``reg_clk`` domain (run r040)::

    fail setup/shift/slow_1p08V_125C: -14.356 ns (at least 0), scan_en to u_reg_port.held_wdata[28]$_DFFE_PP_/SCE; 96 of 82539 endpoints miss, by 1298 ns in all
    fail setup/shift/typ_1p20V_25C: -10.433 ns (at least 0), ...; 96 of 82539 endpoints miss, by 953 ns in all
    fail setup/shift/fast_1p32V_m40C: -8.1904 ns (at least 0), ...; 96 of 82539 endpoints miss, by 756.2 ns in all

Every other item of every check passed. With ``--record`` the record check wrote the figures to runs/signoff.csv
and compared nothing. Figures from each run's ``report.json``:

============================================= =================== ===================
Figure                                        mfta                mfta_eco
============================================= =================== ===================
setup, func, slow / typical / fast            +0.252 / +1.953 /   +0.284 / +1.953 /
                                              +2.551 ns           +2.552 ns
hold, fast (func and shift)                   +0.063 ns           +0.063 ns
worst load on a driver, slow                  299.9 fF            300.0 fF
power, workload run                           83.02 mW            83.10 mW
static drop, worst rail                       0.064%              0.064%
coverage, lines / branches                    99.6 / 99.1%        99.6 / 99.1%
mutants caught, all / control                 30 / 17 of 20       29 of 30 / 17 of 20
cells at synthesis                            108,464             108,592
placed cells                                  142,497             142,945
utilization                                   66.00%              66.07%
records, all lanes / one lane (M/s)           130.0 / 65.0        130.0 / 65.0
base cells changed (moved, resized, removed)  n/a                 23 (1, 7, 15), at most 2,849
cells added                                   n/a                 463
============================================= =================== ===================

The ECO revision kept the base's ports, clock tree, pins, pin order and outline (frozen, 6 of 6), with its one new
flop on the clock tree as listed. The all-module mutant draw of ``mfta`` caught 30 of 30 (mutants 16 and 30 set aside
by the command's rule and redrawn, one proved equivalent). In ``mfta_eco`` mutant 16 (lane 0's ``host_op`` without
reset) survived and 30 was set aside. The control survivors are, in this draw's numbering, 104 and 105 (the
histogram engine's ``op_busy_q`` and ``op_write_q`` without reset) and 106 (the rate converter's ``issue_host``
inverted in ``rate_write``), the three that ``make mutant-proofs`` covers.

After each sign-off the project's checks passed: the flow gate, unknown outputs after reset (``rec_ready`` rose 1,047
cycles after the resets were asserted), scan shift through all 16 chains, clock insertion and skew at every corner
and mode (``clk`` latest 2.412 ns and skew 0.430 ns at slow with the SRAMs, nominal, without derates), equivalence of
both netlists with the RTL, and for the ECO revision the frozen base and the patched netlist.

Not run here: the kit's extra rules and density (run r042), the fill's timing bound, a release run with
``--release``, which the open item would fail.
