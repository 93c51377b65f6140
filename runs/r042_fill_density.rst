r042: denser fill on Metal2 and Metal3, LVS and the kit's rules on both filled GDS files
=========================================================================================

Run r040's fill report gave Metal2 and Metal3 33.6% global density, under the kit's minimum of 35% (rule Mn.j). The
fill kept 0.6 um from the block's own metal and between its tiles on every metal layer, and on the new layouts,
whose routing is denser than release 1.1's, that left too little room on the two most routed layers. Commit
``61e9dca`` gives Metal2 and Metal3 the kit's minimum of 0.42 um for both. A trial of 0.5 um to metal gave Metal3
35.6%, too close to the bound to keep. The layouts are r041's: only the two filled GDS files change.

============ ============== ============== =================
Layer        0.6 um (r040)  0.42 um        kit's minimum
============ ============== ============== =================
Metal2       33.6%          38.3%          35%
Metal3       33.6%          37.4%          35%
============ ============== ============== =================

The fill report of the base; the ECO revision's is within 0.1 point. Metal1, Metal4, Metal5 and TopMetal1 keep their
fill.

Checks on the filled GDS files
------------------------------

``signoff run signoff/mfta_eco_density.toml --only drc,lvs -j 4`` and ``signoff run signoff/mfta_density.toml --only
drc,lvs -j 8``, each in a folder of its own, on 2026-12-28: the kit's main rules, its density rules and LVS, without
the extra rules.

=================================== ====================== ======================
Check                               mfta                   mfta_eco
=================================== ====================== ======================
LVS (10 items)                      passed                 passed
main rules (front, back, wells)     no marker              no marker
density                             AFil.g and TM2.c only  AFil.g and TM2.c only
=================================== ====================== ======================

The ECO revision's density deck (the base's within 0.06 point on every layer)::

    Activ      Density % = 34.54%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.55%  [Min = 15.00%]
    Metal1     Density % = 40.53%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 38.30%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.44%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 47.53%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 42.02%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 35.07%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

AFil.g (Activ) and TM2.c (TopMetal2) are the chip's global rules, as on every earlier layout: the block fills no
front-end layer and leaves TopMetal2 to the chip.

``make handoff`` in the clone of run r041, brought to commit ``f23e32d`` (the fill of ``61e9dca``), rebuilt both
fills and collected the views, and its filled GDS files have the sha256 of the ones checked here
(runs/r042_handoff.sha256). The same clone, brought to commit ``1bde509`` (the floorplan check's target of 66%, read
by no stage of the flow but held in its settings), built both final DEF files again with eight threads, byte for
byte as in r041.

``make fill-timing`` with the denser fill: the fill adds 13.8% to the nominal capacitance of the nets (12.1% with
0.6 um) and takes the base's functional setup at slow to -0.205 ns (-0.185 ns), the ECO revision's to -0.186 ns
(-0.150 ns), and the load of ``_129860_`` to 367.8 fF against 300 fF. The bound was already failing with the sparser
fill (doc/integration.rst, Metal fill).

Both verdicts are SIGNOFF FAIL on these two rules alone. The base's run took 32 minutes (drc) and the ECO revision's 36,
with LVS 23 and 36 minutes.

Not run here: the kit's extra rules. A full-rule run of the base (``signoff/mfta_rules.toml``) was started beside the
ECO revision's run and stopped after 14 minutes, when the two left 6 GB of the machine's memory free.
