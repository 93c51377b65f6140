r033: release 1.1
=================

Release 1.1 of both revisions, built and signed off at commit ``6c0148c`` from a fresh clone of main with an empty
build folder, in a folder beside the specification's lock so that the lock check compares it::

    git clone <main> mfta_release11 && cd mfta_release11    # build/ an empty folder
    make flow FILL_PROCESSES=2
    make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8 FILL_PROCESSES=2 && make handoff
    make gds-repeat FILL_PROCESSES=2 && make gds-repeat-fails && make REVISION=eco gds-repeat FILL_PROCESSES=2

The base flow was built first, with its own command, so that the release run could start as soon as memory allowed;
``make signoff`` then found it up to date. Two processes shared the six layers of each fill (one a layer by
default), which changes the time, not the bytes. Both sign-off runs ended in SIGNOFF PASS with the release bars, the project's own checks
passed after each, and the hand-off was collected. The full-rule run r031 of the base layout ran beside the release run
until 18:15, and the ECO's (r032) beside its last minutes, the hand-off and the GDS rebuild.

Stage times
-----------

From the stage outputs' times and the logs' start and end lines.

=================================================== ============ ============
Stage                                               base         ECO
=================================================== ============ ============
synthesis                                           12 s         about 10 s
floorplan to routing                                152 s        n/a
patch finding, patch and ECO repair                 n/a          141 s
final views and extraction                          2 s          3 s
GDS merge, without fill                             23 s         24 s
metal fill, two processes                           234 s        266 s
sign-off, release bars                              2,047 s      2,096 s
own checks (flow gate, reset, scan, clocks, proofs) about 90 s   268 s
hand-off views and their checks, both revisions     175 s        (same)
=================================================== ============ ============

Sign-off
--------

Base revision::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  slack        42 of 42 items passed, 460 s
    PASS  rtl          7 of 7 items passed, 1190 s
    PASS  gatesim      22 of 22 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  lvs          10 of 10 items passed, 1770 s
    PASS  routing      6 of 6 items passed, 1820 s
    PASS  drc          3 of 3 items passed, 2042 s
    PASS  mutants      2 of 2 items passed, 2043 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfta: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  slack        42 of 42 items passed, 496 s
    PASS  frozen       6 of 6 items passed, 734 s
    PASS  rtl          7 of 7 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  lvs          10 of 10 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2093 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfta_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both runs passed as well (design, size, placement, structure, antenna, grid, crossings,
macros, electrical, parasitics, corners, exceptions, constrained, clocks, sdc and power). The sign-off figures are
those of release 1.0, since the routed layouts are the same: setup +0.298 ns in both revisions, hold +0.057 and
+0.063 ns at the fast corner, 79.94 and 80.03 mW, 103,159 and 103,291 cells at synthesis, 30 of 30 mutants and 17 of
20 control mutants caught, and for the ECO 1 cell moved, 6 resized and 16 removed (494 added). LVS and the main DRC
rules read the filled GDS.

The project's own checks after each run printed, among others, ``SCAN CHECK PASS``, ``CLOCK CHECK PASS`` in both
modes at every corner, the equivalence verdict ``EQUIVALENT`` and, for the ECO, ``ECO FROZEN CHECK PASS``.

Same layouts, same files
------------------------

The base and ECO DEFs are those of release 1.0. The unfilled GDS of the base came out with the digest of the
working build (``2d873b22...``), and both filled GDS with the digests on which the full-rule runs ran:

=============== ====================================================================
Revision        Filled GDS, sha256
=============== ====================================================================
base            ``82008e7a373e6001ef2a3b212bce3595a018ef1d0a567899a56fdca56ada2a4c``
ECO             ``213ad7ee74e1c2d1371fff9cb9c835e629929af1c2c94998cdda87ceddf5c810``
=============== ====================================================================

runs/r033_handoff.sha256 holds the sums of the hand-off. Against runs/r028_handoff.sha256 every file has the same
sum but the two GDS files, which now carry the fill: the abstracts, netlists, SPEFs, timing models and constraints
of release 1.0 stand unchanged.

``make gds-repeat`` then wrote both GDS stages of each revision again from the same DEF in a folder of its own::

    gds repeat PASS: mfta.gds rebuilt to the same bytes      (base, unfilled 2d873b22..., filled 82008e7a...)
    gds repeat PASS: mfta.gds rebuilt to the same bytes      (ECO, unfilled da261735..., filled 213ad7ee...)
    gds repeat FAIL: build/mfta/repeat_bad/unfilled.gds differs from build/mfta/gds/mfta.gds
    the rebuild check rejected a GDS with its times          (make gds-repeat-fails)

With the working build of run r030, that makes three builds of each GDS with the same sum.

Full rules, density and mutants
-------------------------------

The kit's whole rule deck and density rules ran on the same digests outside the release run, which leaves the extra
rules out: run r031 (base, every rule of the main and extra decks clean, density only AFil.g and TM2.c, the chip's
to meet) and run r032 (ECO, every deck but extra0 clean; extra0 did not reach a verdict in the session). Run r034, after this
record, ran the ECO's decks alone on the machine to the end on the same digest: every rule clean, density only AFil.g
and TM2.c. ``make mutant-proofs`` at commit ``af5aa59``, which adds the finished
formal checks, passed in 18 minutes on four cores: every check at its expected result, the three surviving control
mutants proved invisible at the ports.
