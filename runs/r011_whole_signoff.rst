r011: first whole sign-off run
==============================

The sign-off command ran whole (``signoff run signoff/mfta.toml -j 8``) on the final layout of run r010,
in a copy of the working tree of commit ``597fa3a`` with its build, in both modes at the slow, typical and
fast corners. The copy lay outside the project's folder, so the lock check had no locked folder beside it
and printed N/A. It ran for about 90 minutes beside other jobs and was ended with the session before the DRC check
finished.

================ ========= =====================================================================
check            verdict   figure or note
================ ========= =====================================================================
design, bench    pass      11 runs at commit ``597fa3a``'s bench (9 runs then)
size             pass      99,536 cells in the synthesized netlist, of 210,000 allowed
coverage         pass      lines and branches over 90%
mutants          pass      5 survivors, listed in the verification notes
gatesim          pass      22 items, synthesized and final netlists from random and all-ones starts
equiv, rtl       pass      3 of 73,491 compare points (the rate converters' ``redundant_sum[51]``)
                           rest on 20,000 random cycles, not on a proof
structure        pass      the record's reserved flag bits listed as unread inputs
crossings        fail      an entry for shift mode matched nothing, since shift is not searched
placement, grid  pass
macros, antenna  pass
routing          pass      router's checker and the trace of opens and shorts clean
power            pass      activity from the workload run, no glitches
ir               pass      0.07% on VDD and 0.06% on VSS, fed over the block's TopMetal1 pins
corners          pass      nominal extraction rules, with max and min RC at 1.12 and 0.88
parasitics       pass
slack            pass      42 items; setup +0.285 ns (func, slow), hold +0.055 ns (fast)
clocks           pass      16 items; clock slew 98 ps at typical
electrical       pass      19 items
sdc, constrained pass      the resets are timed by ``set_max_delay`` alone, as intended
exceptions       pass
record           not run   no runs/signoff.csv yet; the run did not reach it
lvs              pass      10 items
drc              open      main back-end rules (tiled, 30 min) and LU.a: no marker; four extra-rule
                           decks still running after an hour each when the session ended
================ ========= =====================================================================

Some report lines::

    FAIL  crossings    7 of 8 items passed, 378 s
            fail other/rst_n: rst_n, reg_rst_n, u_reg_port.req_level, u_reg_core.done_level: matches no crossing
            that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    PASS  slack        42 of 42 items passed, 715 s
    PASS  ir           2 of 2 items passed, 2070 s
            note: static, with ideal supplies: VDD over its 33 pin shapes on TopMetal1; VSS over its 33 pin
            shapes on TopMetal1
    PASS  lvs          10 of 10 items passed, 3534 s

The crossing entry for shift mode was removed after this run (commit ``7ed3acb``); the crossings check
was not run again in this session. The IR figure is the block's own drop with ideal supplies at its
TopMetal1 pins. The chip's grid above adds its own share, within the 2.5% that the two levels share.
