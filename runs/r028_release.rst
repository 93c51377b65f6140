r028: release 1.0
=================

Release 1.0 of both revisions, built and signed off at commit ``22b4d0c`` from a fresh clone of main with an empty
build folder, in a folder beside the specification's lock so that the lock check compares it::

    git clone <main> mfta_release && cd mfta_release    # build/ an empty folder
    make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8 && make handoff

Both sign-off runs ended in SIGNOFF PASS with the release bars, the project's own checks passed after each, and the
hand-off was collected. The run started at 11:35:23 and ended at 12:48:58 (74 minutes, one run at a time on the
machine). The base and ECO layouts are byte for byte those of runs r018 and r025 (same DEF digests), so the figures
of runs r020, r021, r024 and r027 hold for them.

Stage times
-----------

Times come from the make log, each line stamped as it was printed.

=================================================== ========= =========
Stage                                               base      ECO
=================================================== ========= =========
synthesis                                           10 s      9 s
floorplan, scan swap, grid                          1 s       n/a
global placement, scan stitch                       8 s       n/a
placement and repair                                10 s      n/a
clock tree and repair                               35 s      n/a
global routing, repair, spare gates                 27 s      n/a
antennas, fill and detailed routing                 30 s      n/a
patch on the routed base, ECO repair               n/a       48 s
final views and extraction                          7 s       7 s
GDS merge                                           14 s      13 s
sign-off, release bars                              1,608 s   2,082 s
own checks (flow gate, reset, scan, clocks, proofs) 45 s      224 s
hand-off views and their checks, both revisions     182 s     (same)
=================================================== ========= =========

The patch finder's two runs (about 25 s each) fall between the ECO's synthesis and its patch stage, beside the
calls of the base's route and final targets, which found nothing to do.

Sign-off, base revision
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  macros       7 of 7 items passed, 192 s
    PASS  crossings    7 of 7 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  electrical   19 of 19 items passed, 407 s
    PASS  parasitics   3 of 3 items passed, 411 s
    PASS  corners      12 of 12 items passed, 417 s
    PASS  slack        42 of 42 items passed, 419 s
    PASS  power        4 of 4 items passed, 738 s
    PASS  rtl          7 of 7 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  clocks       16 of 16 items passed, 883 s
    PASS  constrained  19 of 19 items passed, 883 s
    PASS  sdc          23 of 23 items passed, 884 s
    PASS  gatesim      22 of 22 items passed, 1058 s
    PASS  lvs          10 of 10 items passed, 1302 s
    PASS  ir           2 of 2 items passed, 1344 s
    PASS  routing      6 of 6 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1597 s
    N/A   levels       no macro is a hardened block with a gds and no netli
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfta: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off, ECO revision
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        15 of 15 items passed, 47 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  grid         7 of 7 items passed, 217 s
    PASS  crossings    7 of 7 items passed, 226 s
    PASS  macros       7 of 7 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 325 s
    PASS  electrical   19 of 19 items passed, 328 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  corners      12 of 12 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  frozen       6 of 6 items passed, 585 s
    PASS  gatesim      22 of 22 items passed, 709 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 740 s
    PASS  constrained  19 of 19 items passed, 741 s
    PASS  sdc          23 of 23 items passed, 743 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  ir           2 of 2 items passed, 1395 s
    PASS  routing      6 of 6 items passed, 1418 s
    PASS  lvs          10 of 10 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 2064 s
    N/A   levels       no macro is a hardened block with a gds and no netli
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfta_eco: 31 passed; not applicable: rebuilt, levels, faults

The goals include the outline, 6,522,864 um2 within 6,522,000 to 6,523,000 um2 in both, and for the ECO 23 base cells
changed (1 moved, 6 resized, 16 removed) against 2,632. The record check held both runs within 2% of runs/signoff.csv.

Own checks
----------

Passed on each revision after its sign-off run: the flow gate (``FLOW CHECK PASS``), the four-state reset check on the
RTL and both netlists (``X CHECK PASS``, three a revision), scan shift through all 16 chains (``SCAN CHECK PASS``),
clock insertion, skew and slew in both modes at three corners (``CLOCK CHECK PASS``, six a revision; ``clk`` 2.517 ns
latest and 0.435 ns skew at slow on the base, 2.516 and 0.435 on the ECO), and the equivalence proofs (the base's
synthesized netlist; the ECO's routed netlist with its chains and its patched netlist, all EQUIVALENT). On the ECO
the macro placements and the scan order held against the base (``ECO FROZEN CHECK PASS``). ``make handoff`` read each
revision's views again (``VIEWS CHECK PASS``) and its generated constraints in the layout tool's timer
(``HANDOFF SDC CHECK PASS``, both modes).

Hand-off
--------

build/handoff holds for each revision the GDS, the abstract, the netlist, one SPEF and one timing model a corner and
the constraints of both modes (eleven files), and the run records of commit ``22b4d0c``. runs/r028_handoff.sha256 is
the SHA256SUMS file that ``make handoff`` wrote over them, committed as written. The abstracts of the two revisions
are identical.

Not run here: the kit's extra DRC rules and density rules (left out of a release over 10,000 cells), and the
constraints check in OpenROAD's timer (``check-handoff-sdc-open``), which ran on the same layouts in runs r024 and
r027.
