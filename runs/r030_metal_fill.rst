r030: Metal fill, LVS and timing with fill
==========================================

``make fill`` and ``make REVISION=eco fill`` at commit ``147c585`` on the routed layouts of release 1.0, then
``make fill-timing`` in both revisions, ``make fill-timing-fails`` in the base, and
``signoff run signoff/mfta.toml --only lvs -j 2 --out build/signoff/r030_base_lvs`` on the filled base GDS.

Fill
----

The fill report of each revision (build/mfta/reports/fill.rpt, figures in % of the die)::

    layer      rule width/space/to-metal  used spacing  pieces    drawn %  fill %  total %
    Metal1     1.00/0.42/0.42              0.60           99036    29.3    12.0    41.4
    Metal2     1.00/0.42/0.42              0.60          171220    14.6    21.2    35.9
    Metal3     1.00/0.42/0.42              0.60           91075    19.1    16.7    35.8
    Metal4     1.00/0.42/0.42              0.60          181527    15.0    34.3    49.3
    Metal5     1.00/0.42/0.42              0.60          164368    10.1    33.4    43.5
    TopMetal1  5.00/3.00/3.00              4.00           28710     7.9    27.1    35.1

The ECO revision's differs by 0.1 at most. Each stage took about four minutes with one process a layer.

===================== ======================================================================== ========
GDS                   sha256                                                                   Size
===================== ======================================================================== ========
base, unfilled        ``2d873b222977a62da59e580b4076f651fb5575cba4405edc849cfa80b1967aa0``     176.6 MB
base, filled          ``82008e7a373e6001ef2a3b212bce3595a018ef1d0a567899a56fdca56ada2a4c``     223.7 MB
ECO, unfilled         ``da2617350409f1b811c97456658de3171c0996f99413bdf8150979cb6c0f00b9``     177.1 MB
ECO, filled           ``213ad7ee74e1c2d1371fff9cb9c835e629929af1c2c94998cdda87ceddf5c810``     224.1 MB
===================== ======================================================================== ========

The ECO's change rerouted nets on Metal1 to Metal5, and its fill differs from the base's there only near the
changed wires. TopMetal1, which the change does not touch, has the same 28,710 pieces in both.

========== ========== ========== ============ ===========
Layer      Base       ECO        Same pieces  Only in ECO
========== ========== ========== ============ ===========
Metal1     99,036     98,745     98,478       267
Metal2     171,220    170,965    169,916      1,049
Metal3     91,075     90,894     90,354       540
Metal4     181,527    181,261    179,327      1,934
Metal5     164,368    164,070    162,466      1,604
TopMetal1  28,710     28,710     28,710       0
========== ========== ========== ============ ===========

Cause and fix on the way
------------------------

The first fill took the kit's approach of squares on a raster. On Metal1 it placed a few thousand, because the free
area between the cells' rails is a set of strips 2.14 um tall that a fixed raster rarely meets. Cutting the free area
into tiles gave the density, but the first version kept each tile's piece as a polygon and dropped narrow parts by
sizing down and up. A run of the kit's decks on a 450 um corner of that layout found MxFil.a1 (width under 1.0 um)
and MxFil.b (fill space under 0.42 um) inside the corner, where two parts of one piece met at a corner or a short
neck. The stage now takes every piece as rectangles at least 1.0 um wide and 0.6 um apart and drops the smaller of
any two that still come closer. After the change neither that corner nor a 600 um square in lane 0's band (x 700
to 1300 um, y 300 to 900 um, 269 filler markers before) had a marker inside it, the crop's cut edges aside. Run r031
checks the whole layout.

LVS with fill
-------------

::

    PASS  lvs          10 of 10 items passed, 1284 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The fill is floating and shorts nothing.

Timing with fill
----------------

Nothing on the machine extracts floating fill as such. ``make fill-timing`` adds every fill rectangle to the final
database as a wire of one grounded net and extracts it with the flow's extractor and the kit's rules. A grounded piece
takes at least the charge of a floating one, so this bounds the fill's load from above. The fill adds 12.4% to the
nominal capacitance of all nets (12.3% in the ECO revision), and 33,444 nets (33,242) gain more than 12%, up to twice
their unfilled figure on short nets. The slow corner's scaling by 1.12 does not cover the fill, so both extractions
are scaled by it before timing.

Base revision (build/fill_timing/base/table.txt), slack in ns::

    figure                                unfilled    filled   change
    func setup, slow                         0.249     0.123   -0.126
    func hold, fast                          0.021     0.034   +0.013
    shift setup, slow                        5.362     5.202   -0.160
    shift hold, fast                         0.021     0.034   +0.013
    SRAM read setup, slow, worst of 9        0.265     0.281   +0.015
    SRAM read hold, fast, worst of 9         2.054     2.062   +0.008
    lane 0 L1 side, slow                     0.498     0.417   -0.081
    lane 0 L2 side, slow                     0.747     0.684   -0.063
    lane 0 drift update, slow                0.895     0.819   -0.076
    lane 1 L1 side, slow                     0.307     0.210   -0.097
    lane 1 L2 side, slow                     0.969     0.803   -0.166
    lane 1 drift update, slow                1.606     1.474   -0.132
    lane 2 L1 side, slow                     0.406     0.191   -0.215
    lane 2 L2 side, slow                     0.731     0.524   -0.207
    lane 2 drift update, slow                1.002     0.942   -0.060

ECO revision (build/fill_timing/eco/table.txt)::

    func setup, slow                         0.120     0.007   -0.113
    func hold, fast                          0.059     0.058   -0.001
    shift setup, slow                        5.361     5.202   -0.158
    shift hold, fast                         0.059     0.058   -0.001
    SRAM read setup, slow, worst of 9        0.265     0.281   +0.016
    SRAM read hold, fast, worst of 9         2.053     2.062   +0.009
    lane 0 L1 side, slow                     0.486     0.406   -0.080
    lane 0 L2 side, slow                     0.169     0.086   -0.083
    lane 0 drift update, slow                0.169     0.086   -0.083
    lane 1 L1 side, slow                     0.308     0.211   -0.097
    lane 1 L2 side, slow                     0.506     0.375   -0.131
    lane 1 drift update, slow                0.506     0.375   -0.131
    lane 2 L1 side, slow                     0.405     0.191   -0.214
    lane 2 L2 side, slow                     0.120     0.007   -0.113
    lane 2 drift update, slow                0.120     0.007   -0.113

Every slack stays positive, in both modes. The worst, +0.007 ns, is lane 2's drift update in the ECO revision, whose
rounding had already spent the drift reserve (run r020). These are the flow's own timer, which reads that path
0.31 ns lower than sign-off's timing table does without fill (+0.433 ns in r020). No endpoint was compared with
sign-off with fill, because sign-off does not extract fill. Hold at the fast corner gains a little, most likely
because the added capacitance slows the data paths more than the clock tree's strong drivers.

``make fill-timing-fails`` times the filled base again with three times the capacitance and is rejected::

    fill timing FAIL: negative slack with fill: func setup, slow, func hold, fast, shift hold, fast, lane 0 L1 side, ...
    fill timing rejected three times the capacitance

Not done: the fill was not kept away from any single net, since none needed it; no extraction treats the fill as
floating; the hold figures do not take the fill's coupling as crosstalk.
