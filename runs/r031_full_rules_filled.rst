r031: The kit's whole rule deck and density rules on the filled base layout
===========================================================================

``signoff run signoff/mfta_rules.toml --only drc -j 8 --out build/signoff/r031_base_rules`` at commit ``147c585``
(the flow of release 1.1), on the filled base GDS
``82008e7a373e6001ef2a3b212bce3595a018ef1d0a567899a56fdca56ada2a4c``. The release run r033 built the same GDS from
a fresh clone, byte for byte. The run took 2 h 06 min (16:09 to 18:15) and up to 8.4 GB in the command's own process.
It was not alone on the machine: the fill's timing, the bench work, the formal checks of the mutants and, from 17:09,
the release run r033 ran beside it, and the ECO's full-rule run was started beside it four times and stopped each
time for memory (run r032).

::

    FAIL  drc          3 of 5 items passed, 7532 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1560.24, 1045.17) in mfta
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1560.24, 1045.17) in mfta
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL mfta_rules (not signed off): 0 passed; failed: drc; not run: lock, design, ...

============ ================================================= =========== =========
Deck         Rules                                             Time        Markers
============ ================================================= =========== =========
wells        main deck, NWell and nBuLay tables                562 s       0
front        main deck, other front-end tables                 935 s       0
back         main deck, back-end (filler rules included),      965 s       0
             grid and angle rules
extra1       LU.a                                              791 s       0
extra2       LU.d                                              1,941 s     0
extra3       LU.d1                                             2,053 s     0
extra4       LU.c, LU.c1                                       3,287 s     0
extra5       metal, via, filler and slot rules (97)            1,246 s     0
extra0       the other 179 rules                               7,075 s     0
density      the kit's density deck                            1,341 s     2
============ ================================================= =========== =========

Every rule of the main and the extra deck passes on the filled base layout. The two markers are global density
rules, each marked over the whole outline:

=========== ============ ============ =================================================================
Rule        Block        Kit          What meets it
=========== ============ ============ =================================================================
AFil.g      34.06%       at least 35% Activ of the chip around the block. The block fills no front-end
                                      layer; 0.06 mm2 more Activ over its 6.52 mm2 would meet it alone.
TM2.c       0.00%        at least 25% TopMetal2 is the chip's layer: its grid and fill over the block.
=========== ============ ============ =================================================================

The density deck's other figures: GatPoly 22.32% (at least 15%), Metal1 41.36%, Metal2 35.87%, Metal3 35.80%,
Metal4 49.26%, Metal5 43.53% (35 to 60%), TopMetal1 35.07% (25 to 70%). Every windowed rule (800 um windows,
400 um step) of Activ and of Metal1 to Metal5 passes.
