r034: The kit's whole rule deck and density rules on the filled ECO layout, to the end
=======================================================================================

``signoff run signoff/mfta_eco_rules.toml --only drc -j 8 --out build/signoff/r034_eco_rules`` at commit ``89c0281``
(the flow of release 1.1; later commits than ``6c0148c`` change run records, notes and formal checks only), on the
filled ECO GDS ``213ad7ee74e1c2d1371fff9cb9c835e629929af1c2c94998cdda87ceddf5c810``, the digest that the release run
r033 built from a fresh clone and that run r032 read. It ran alone on the machine, from 21:09 to 23:11 (2 h 01 min).
The largest deck process, extra0, held up to 6.8 GB by its own log; the machine's used memory read 21 GB at 21:35 and
23 GB at 22:04, the two times it was read while every deck ran.
It is the run that r032 could not finish.

::

    FAIL  drc          3 of 5 items passed, 7280 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1560.24, 1045.17) in mfta
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1560.24, 1045.17) in mfta
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL mfta_eco_rules (not signed off): 0 passed; failed: drc; not run: lock, design, ...

============ ================================================= =========== =========
Deck         Rules                                             Time        Markers
============ ================================================= =========== =========
wells        main deck, NWell and nBuLay tables                522 s       0
front        main deck, other front-end tables                 716 s       0
back         main deck, back-end (filler rules included),      877 s       0
             grid and angle rules
extra1       LU.a                                              768 s       0
extra2       LU.d                                              1,846 s     0
extra3       LU.d1                                             1,791 s     0
extra4       LU.c, LU.c1                                       2,873 s     0
extra5       metal, via, filler and slot rules (97)            1,123 s     0
extra0       the other 179 rules                               6,804 s     0
density      the kit's density deck                            1,212 s     2
============ ================================================= =========== =========

Every rule of the main and the extra deck passes on the filled ECO layout: the deck extra0 ended after 6,804 s
(113 min) with ``Number of DRC errors for maximum rule set: 0`` over its 179 rule categories. The two markers are the
same global density rules as on the base layout (run r031), each marked over the whole outline:

=========== ============ ============ =================================================================
Rule        Block        Kit          What meets it
=========== ============ ============ =================================================================
AFil.g      34.07%       at least 35% Activ of the chip around the block. The block fills no front-end
                                      layer; about 0.06 mm2 more Activ over its 6.52 mm2 would meet it.
TM2.c       0.00%        at least 25% TopMetal2 is the chip's layer: its grid and fill over the block.
=========== ============ ============ =================================================================

The density deck's other figures: GatPoly 22.31% (at least 15%), Metal1 41.34%, Metal2 35.85%, Metal3 35.79%,
Metal4 49.21%, Metal5 43.45% (35 to 60%), TopMetal1 35.07% (25 to 70%). Every windowed rule (800 um windows,
400 um step) of Activ and of Metal1 to Metal5 passes.

With r031 (base) this puts both filled layouts of release 1.1 through the kit's main and extra rules with no marker;
the only markers are AFil.g and TM2.c, which the chip meets. The SRAM is a black box to this command, as in every run.
In the deck table, a time is the deck log's ``completed in`` line and a marker count the ``<item>`` entries of the deck's
marker file.
