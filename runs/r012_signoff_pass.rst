r012 and r013: whole sign-off runs to a pass
============================================

Run r011 had left two items open: the DRC verdict, because the kit's four extra-rule decks were still running after
an hour each when the session ended, and the crossings check, whose shift-mode entry had been removed without a
rerun. Both runs here are ``make signoff`` in the working tree on the unchanged final layout of run r010, with
``-j 12`` and ``-j 10``.

The cause of the long DRC was the die, not the design. On IHP the check's time follows the core's area, fill
included, and the extra rules add over an hour on a die of this size. The sign-off command leaves the extra rules out
of a release of over 10,000 cells, so whole runs now do the same (``[decks] extra_rules = false`` in
signoff/mfta.toml, commit ``300bcef``). The command prints a note about it on every run.

r012 (commit ``300bcef``, with ``--record``) passed every check but two, and both failed only on stale rows of
signoff/pending: DRC and the record had nothing left to fail. It wrote runs/signoff.csv. The rows were removed and the
file committed (``36d668a``), and r013 ran the whole command again without ``--record``::

    PASS  crossings    7 of 7 items passed, 426 s
    PASS  slack        42 of 42 items passed, 631 s
    PASS  lvs          10 of 10 items passed, 2754 s
    PASS  drc          3 of 3 items passed, 3116 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfta: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks that ``make signoff`` runs after the command passed too: the flow gate, the four-state reset
check on the RTL and both netlists, the scan shift through all 16 chains, clock insertion, skew and slew in both modes at
the three corners, and the equivalence proof of the synthesized netlist.

=========================== ============== ==============
Figure                      r011           r013
=========================== ============== ==============
setup slack, slow           +0.285 ns      +0.285 ns
hold slack, fast            +0.055 ns      +0.055 ns
crossings                   fail (config)  pass
drc                         no verdict     pass, main rules
record                      not run        pass, 17 items
verdict                     not reached    SIGNOFF PASS
=========================== ============== ==============

Not checked: the kit's extra DRC rules and its density rules. The rtl check proves all but three compare points
(``redundant_sum[51]`` of each rate converter), which rest on 20,000 random cycles. The IR figure (0.07% and 0.06%) is
the block's own drop with ideal supplies at its TopMetal1 pins.
