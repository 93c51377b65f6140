r039: The kit's whole rule deck and density rules on the filled mfta_eco_alarm layout
=====================================================================================

``signoff run signoff/mfta_eco_alarm_rules.toml --only drc -j 8 --out build/signoff/r039_eco_alarm_rules`` at commit
``daebe47`` (the flow of the release run r038 at ``8d091e5``; the later commits change run records, notes and the
README only), on the filled GDS of ``mfta_eco_alarm``,
``90f3d1be6d0b1c87b70fe654adfb9dd38f07d9acb4c62faf9a456af11a65cf48``: the digest that sign-off run r036 passed and
that the release run r038 rebuilt from a fresh clone. The file's digest was read before the run and again after it.
The run had the machine alone, from 16:10 to 17:42 (1 h 32 min); no other sign-off, full-rule run, build or formal
check ran beside it. The machine's used memory read 22 GB at 16:36, while every deck ran.

It ran to its end, every deck to its verdict::

    FAIL  drc          3 of 5 items passed, 5516 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1560.24, 1045.17) in mfta
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1560.24, 1045.17) in mfta
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL mfta_eco_alarm_rules (not signed off): 0 passed; failed: drc; not run: lock, design, ...

The three items that passed are ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0 cells
differ between the GDS and the database) and ``deck`` (862 rules of the decks and density ran). Every rule of the main
and the extra deck passes: extra0 and extra3 each ended with ``Number of DRC errors for maximum rule set: 0``.

============ ================================================= =========== =========
Deck         Rules                                             Time        Markers
============ ================================================= =========== =========
wells        main deck, NWell and nBuLay tables                421 s       0
front        main deck, other front-end tables                 650 s       0
back         main deck, back-end (filler rules included),      674 s       0
             grid and angle rules
extra1       LU.a                                              602 s       0
extra2       LU.d                                              1,451 s     0
extra3       LU.d1                                             1,390 s     0
extra4       LU.c, LU.c1                                       2,282 s     0
extra5       metal, via, filler and slot rules (97)            941 s       0
extra0       the other 179 rules                               5,159 s     0
density      the kit's density deck                            934 s       2
============ ================================================= =========== =========

The two density markers are the global rules that the chip meets, as on both 1.1 layouts (runs r031 and r034) and on
``mfta_alarm`` (run r037): AFil.g (Activ 34.07% against at least 35%; the block fills no front-end layer) and TM2.c
(TopMetal2 0%, the chip's layer). The other global figures: GatPoly 22.30% (at least 15%), Metal1 41.36%, Metal2
35.85%, Metal3 35.79%, Metal4 49.20%, Metal5 43.45% (35 to 60%), TopMetal1 35.07% (25 to 70%), each within 0.02 of
the 1.1 ECO revision's in r034. Every windowed rule of Activ and of Metal1 to Metal5 (the deck's ``.j``, ``.k``,
``Fil.h`` and ``Fil.k`` rules) and the slot rules pass: the density deck's marker file holds only the two categories
above.

A time is the deck log's ``completed in`` line and a marker count the ``<item>`` entries of the deck's marker file.
The decks ran faster than in r037 (2 h 21 min), which shared the machine with four cores of formal checks. The SRAM is
a black box to the command.

With this run both GDS files that release 1.2 ships have been through the kit's full rules and density on the digests
of the release run r038: ``mfta_alarm`` in r037 and ``mfta_eco_alarm`` here.
