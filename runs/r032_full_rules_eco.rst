r032: The kit's whole rule deck and density rules on the filled ECO layout
==========================================================================

``signoff run signoff/mfta_eco_rules.toml --only drc -j 8 --out build/signoff/r032_eco_rules`` at commit ``af5aa59``
(the flow of release 1.1), on the filled ECO GDS
``213ad7ee74e1c2d1371fff9cb9c835e629929af1c2c94998cdda87ceddf5c810``, which the release run r033 built byte for byte.
Four earlier starts beside run r031 and the release run were stopped when free memory fell under 2 GB (16:43,
17:04, 17:27 and 18:01), since two full-rule runs, or one with a whole sign-off run, do not fit in 48 GB.
It started at 18:27, after the release run's ECO sign-off had passed its DRC and LVS checks, and was stopped
before its end so that the session's work could land.

::

    (the run was stopped before its verdict)

============ ================================================= =========== =========
Deck         Rules                                             Time        Markers
============ ================================================= =========== =========
wells        main deck, NWell and nBuLay tables                621 s       0
front        main deck, other front-end tables                 903 s       0
back         main deck, back-end (filler rules included),      963 s       0
             grid and angle rules
extra1       LU.a                                              822 s       0
extra2       LU.d                                              1,989 s     0
extra3       LU.d1                                             2,296 s     0
extra4       LU.c, LU.c1                                       3,543 s     0
extra5       metal, via, filler and slot rules (97)            1,306 s     0
extra0       the other 179 rules                               no verdict  -
density      the kit's density deck                            1,412 s     2
============ ================================================= =========== =========

No deck that ended found a marker of the main or extra rules. Deck extra0 (179 rules) had run 2 h 04 min without a
verdict when the run was stopped at 20:40; on the base layout the same deck took 118 minutes (run r031). It is open
and needs a run alone at the start of a session.
The density figures: Activ 34.07%, GatPoly 22.31%, Metal1 41.34%, Metal2 35.85%, Metal3 35.79%, Metal4 49.21%,
Metal5 43.45%, TopMetal1 35.07%, TopMetal2 0%. Every windowed rule passes.

Run r034 ran the same command on the same digest, alone on the machine, to the end: extra0 took 6,804 s with no
marker, and every other deck again ended clean.
