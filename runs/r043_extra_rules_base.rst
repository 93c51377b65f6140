r043: the kit's extra rules on the base's filled GDS (stopped)
==============================================================

``signoff run signoff/mfta_rules.toml --only drc -j 8`` on the base's filled GDS of commit ``61e9dca`` (the files of
runs/r042_handoff.sha256), from 06:45 UTC on 2026-12-28, beside the formal checks of ``make mutant-proofs`` and no
other run. It was stopped at 08:33, before the session's end, with the deck extra0 still running.

Decks that reached their verdict, by their marker databases: wells, front, back and extra1 to extra5 have no marker;
density has only AFil.g and TM2.c, the chip's global rules, as in run r042. extra0 (179 rules) has no verdict, and no
deck ran on the ECO revision's GDS. On earlier layouts extra0 took 86 to 131 minutes alone (runs r037, r039).

The same stop ended ``make mutant-proofs`` on the present sources, started at 02:59. Its results at the stop:
rate_unit_issue and rate_lane_lane PASS, engine_reset_write_base PASS (74 steps), the induction steps
busy_step and write_step pass, the four cases that must fail did fail, and engine_reset_busy_base had reached step
71 of 74 without a verdict. An undecided base run is no proof, so the run does not pass.
