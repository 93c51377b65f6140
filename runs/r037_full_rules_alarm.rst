r037: The kit's whole rule deck and density rules on the filled mfta_alarm layout
================================================================================

``signoff run signoff/mfta_alarm_rules.toml --only drc -j 8 --out build/signoff/r037_alarm_rules`` at commit
``9a521af``, on the filled GDS of ``mfta_alarm`` that sign-off run r036 passed,
``f7b70e6da87e5e4517cea0c0c8cf8972d5f4f26a026ca04240b6751b25e2748b``. No other sign-off or full-rule run shared the
machine, from 04:20; the formal checks of the survivors ran beside it on four cores, and the machine's used memory
read 10 to 24 GB.

It ran to its end at 06:41 (2 h 21 min), every deck to its verdict::

    FAIL  drc          3 of 5 items passed, 8445 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1560.24, 1045.17) in mfta
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1560.24, 1045.17) in mfta
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL mfta_alarm_rules (not signed off): 0 passed; failed: drc; not run: lock, design, ...

Every rule of the main and the extra deck passes: extra0 ended after 7,838 s with
``Number of DRC errors for maximum rule set: 0``.

============ ================================================= =========== =========
Deck         Rules                                             Time        Markers
============ ================================================= =========== =========
wells        main deck, NWell and nBuLay tables                635 s       0
front        main deck, other front-end tables                 953 s       0
back         main deck, back-end (filler rules included),      1,057 s     0
             grid and angle rules
extra1       LU.a                                              863 s       0
extra2       LU.d                                              2,247 s     0
extra3       LU.d1                                             2,182 s     0
extra4       LU.c, LU.c1                                       3,783 s     0
extra5       metal, via, filler and slot rules (97)            1,270 s     0
extra0       the other 179 rules                               7,838 s     0
density      the kit's density deck                            1,542 s     2
============ ================================================= =========== =========

The two density markers are the global rules that the chip meets, as on both 1.1 layouts (runs r031 and r034):
AFil.g (Activ 34.07% against at least 35%, the block fills no front-end layer) and TM2.c (TopMetal2 0%, the chip's
layer). The other global figures: GatPoly 22.32%, Metal1 41.37%, Metal2 35.86%, Metal3 35.80%, Metal4 49.25%,
Metal5 43.54% (35 to 60%), TopMetal1 35.07% (25 to 70%), each within 0.1 of the base's in r031. Every windowed rule
of Activ and of Metal1 to Metal5 passes.

A time is the deck log's ``completed in`` line and a marker count the ``<item>`` entries of the deck's marker file.
The SRAM is a black box to the command. The filled GDS of ``mfta_eco_alarm``
(``90f3d1be6d0b1c87b70fe654adfb9dd38f07d9acb4c62faf9a456af11a65cf48``) has not been through the full rules yet.
