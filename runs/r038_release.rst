r038: release run of 1.2
========================

The release run of release 1.2, at commit ``8d091e5``, from a fresh clone of main with an empty build folder, in a
folder beside the specification's lock so that the lock check compares it::

    git clone <main> release12 && cd release12     # build/ an empty folder
    make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8 FILL_PROCESSES=2 && make handoff

``make signoff`` builds and signs off each level and runs the project's own checks after it, then goes on to the
next: ``mfta`` (the base), ``mfta_eco``, ``mfta_alarm`` and ``mfta_eco_alarm``. It started at 12:16:47 UTC on
2026-12-27 and ended at 15:41:11 (3 h 24 min) with exit 0; ``make handoff`` then collected the four revisions. The survivors'
formal checks (``make mutant-proofs``, four cores) shared the machine until 14:13; no other sign-off or full-rule run
did.

A first attempt, at commit ``c6d5f81`` from 10:13, signed off ``mfta`` and ``mfta_eco`` (SIGNOFF PASS, 30 and 31
checks) and then stopped at ``mfta_alarm``, whose sign-off found no ``build/mfta_alarm/src/design.json``: the 1.2
layouts are made on the routed 1.1 database and never built the patched sources, which the working build held from
its bench runs. Commit ``8d091e5`` makes the sign-off of a changed revision build them first, and this run started
again from an empty build folder.

Stage times
-----------

From the stage outputs' times and the logs (UTC, 2026-12-27). The flow steps of a revision run one after another,
eight threads each; the fill runs two processes.

=================================================== ============ ============ ============ ============
Stage                                               mfta         mfta_eco     mfta_alarm   eco_alarm
=================================================== ============ ============ ============ ============
synthesis                                           15 s         about 40 s   n/a          n/a
floorplan to routing                                170 s        n/a          n/a          n/a
patch finding, patch, ECO or change, repair         n/a          about 130 s  about 120 s  about 120 s
final views and extraction                          3 s          52 s         52 s         36 s
GDS merge, without fill                             31 s         30 s         33 s         22 s
metal fill, two processes                           310 s        310 s        323 s        224 s
sign-off, release bars                              2,622 s      2,434 s      2,298 s      1,692 s
own checks (flow gate, reset, scan, clocks, proofs, about 100 s   about 270 s  about 200 s  about 400 s
frozen start, mask layers)
=================================================== ============ ============ ============ ============

Sign-off
--------

Every check of every level passed; the verdict lines::

    SIGNOFF PASS mfta: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mfta_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mfta_alarm: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mfta_eco_alarm: 31 passed; not applicable: rebuilt, levels, faults

The three later levels also ran ``frozen`` (6, 9 and 9 items), ``goals`` and ``record``: the release bars
hold each figure that sign-off records within its bound of the rows in runs/signoff.csv. Figures from each run's
``report.json``:

============================================= ============= ============= ============= =============
Figure                                        mfta          mfta_eco      mfta_alarm    eco_alarm
============================================= ============= ============= ============= =============
setup, slow                                   +0.298 ns     +0.298 ns     +0.298 ns     +0.298 ns
hold, fast                                    +0.057 ns     +0.063 ns     +0.063 ns     +0.063 ns
power, workload run                           79.94 mW      80.03 mW      79.96 mW      80.03 mW
static drop, worst rail                       0.07%         0.07%         0.07%         0.07%
coverage, lines / branches                    99.6 / 99.1%  99.6 / 99.1%  99.6 / 99.1%  99.6 / 99.1%
mutants caught, all / control                 29 / 17       30 / 17       29 / 17       30 / 17
cells at synthesis                            103,159       103,291       103,194       103,326
placed cells                                  131,615       132,093       131,815       132,170
utilization                                   62.26%        62.33%        62.29%        62.34%
records, all lanes / one lane (M/s)           130.0 / 65.0  130.0 / 65.0  130.0 / 65.0  130.0 / 65.0
start cells changed (moved, resized,          n/a           23 (1, 6, 16) 4 (2, 2, 0)   4 (2, 2, 0)
removed)
cells added                                   n/a           494           200           77
============================================= ============= ============= ============= =============

The all-module draw: ``mfta`` and ``mfta_alarm`` caught 29 of 30, with mutant 16 (lane 0's ``host_op`` register
without reset) surviving and one other proved equivalent; ``mfta_eco`` caught 30 of 30 (two proved equivalent, one set
aside by the command's rule for changes that touch only a RAM's idle pins, unused reads, word order or scan mode), and
``mfta_eco_alarm`` 30 of 30 (one proved equivalent, mutants 16 and 31 set aside by that rule). The control survivors
are 105, 106 and 107 in every level, which ``make mutant-proofs`` proves invisible at the ports (doc/verification.rst).
Mutant 16 stays listed as a survivor: run r033 counted the base's draw as 30 of 30, and the alarm revisions' bench
notes record it proved equivalent in one run and undecided in another; the bench has no test that shows it. Every
other figure of the two 1.1 levels is that of run r033.

Own checks
----------

After each run ``check-flow`` and ``checks`` printed, among others, ``FLOW CHECK PASS``, ``X CHECK PASS`` (RTL and
both netlists), ``SCAN CHECK PASS``, ``CLOCK CHECK PASS`` in both modes at every corner, the equivalence verdict
``EQUIVALENT`` for each netlist, and for the three changed levels ``ECO FROZEN CHECK PASS``; the two 1.2 levels also
printed ``mask layers PASS`` with the layers Activ, Cont, GatPoly, Metal1 to Metal5, NWell, Via1 to Via4, pSD and
prBoundary (the cells' outline layer, no mask) changed, and TopVia1, TopMetal1, TopVia2 and TopMetal2 not.

Same layouts, same files
------------------------

``make handoff`` built the views of the four revisions and stopped on no difference: ``hand-off: base and eco equal release 1.1, 22 files``. The filled GDS
digests:

=============== ====================================================================
Revision        Filled GDS, sha256
=============== ====================================================================
mfta            ``82008e7a373e6001ef2a3b212bce3595a018ef1d0a567899a56fdca56ada2a4c`` (r033's)
mfta_eco        ``213ad7ee74e1c2d1371fff9cb9c835e629929af1c2c94998cdda87ceddf5c810`` (r033's)
mfta_alarm      ``f7b70e6da87e5e4517cea0c0c8cf8972d5f4f26a026ca04240b6751b25e2748b`` (r036's and r037's)
mfta_eco_alarm  ``90f3d1be6d0b1c87b70fe654adfb9dd38f07d9acb4c62faf9a456af11a65cf48`` (r036's)
=============== ====================================================================

runs/r038_handoff.sha256 holds the sums of the hand-off (``SHA256SUMS``), generated by ``make handoff`` in this run
and copied here. Its base and eco folders give the sums of runs/r033_handoff.sha256 file for file; the runs folder
differs, since it is this commit's.

Full rules, density and timing with fill
----------------------------------------

A release run leaves the kit's extra rules out. On the ``mfta_alarm`` digest above, run r037 ran the main and extra
decks and density to their verdicts: every rule clean, density failing only AFil.g and TM2.c, the chip's global
rules. On the ``mfta_eco_alarm`` digest, run r039 (after this record was first written) did the same with the same
verdicts (runs/r039_full_rules_eco_alarm.rst). ``make fill-timing`` and ``make
alarm-slack`` were not run here; their figures in run r036 are on the same DEFs, which give the same GDS digests.
