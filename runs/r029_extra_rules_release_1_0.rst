r029: The kit's extra DRC rules on the base layout of release 1.0
==================================================================

``signoff run --only drc -j 8 --out build/signoff/r029_base_rules`` at commit ``355d759``, with the configuration
of signoff/mfta_rules.toml less its density rules (a scratch copy, since the layout had no fill yet). The layout is
the base layout of release 1.0: its final netlist has the sum that runs/r028_handoff.sha256 gives. The GDS was
written before the GDS stage dropped its time stamps, so its digest
(``86401ded55869c737d9fa9343734bf829a564eae18ce089a0d5f2279970e6acd``) is not r028's.

The command cut the extra-rule deck into six parts and ran four decks at a time, each on one core, beside the main
deck's three parts. It started at 14:52, with the fill stage's development and the bench work beside it.

============ ================================================= =========== =========
Deck         Rules                                             Time        Markers
============ ================================================= =========== =========
wells        main deck, NWell and nBuLay tables                551 s       0
front        main deck, other front-end tables                 790 s       0
back         main deck, back-end, grid and angle rules         871 s       0
extra1       LU.a                                              744 s       0
extra2       LU.d                                              1,863 s     0
extra3       LU.d1                                             1,790 s     0
extra4       LU.c, LU.c1                                       3,044 s     0
extra5       metal, via, filler and slot rules (97)            1,182 s     0
extra0       the other 179 rules (wells, active, gate, pSD,    stopped     no
             contacts, devices, pads, seal ring and more)      at 87 min   verdict
============ ================================================= =========== =========

No deck that reached its end found a marker. The latch-up rule LU.c takes longest, as the command's notes expect on
a large die.

We stopped extra0 after 87 minutes, with all other decks done. The filled layout's full-rule run r031 had started
beside it, and the machine was down to 7 GB of free memory with Magic's LVS extraction growing. Run r031 runs the same
179 rules on the filled layout, which holds every shape of this one. The ECO revision's layout of release 1.0 was not
run with the extra rules. Its filled layout is, in run r032 (stopped
before extra0 ended) and run r034 (to the end).
