r022: port signatures across the pre-freeze changes
=====================================================

The port signatures of the testbench were first recorded after the RTL freeze, on RTL that had already been
through the restructuring of the rate converter and the issue decision. We ran the present bench (every run of
the bench list, three lanes, signatures printed) on the RTL just before and just after each change before the
freeze that was meant to keep every port cycle-exact, and on the present RTL. ``make signature-history`` does
this at commit ``6c46737`` with the team's simulator, one thread a run and three runs at a time, in 26 s. Old
RTL is taken from git into build/history, and the bench, model and run list are those of the present tree.

Changes before the freeze
-------------------------

We read the diff of every commit before ``ee0711d`` that touches the RTL, and of the synthesis commits between
them. No commit after ``ee0711d`` touches the RTL, so the freeze RTL is the present RTL.

========================== ============================================== ================================================
Commit                     Change                                         Decision
========================== ============================================== ================================================
``61e8d90`` to ``8606c65`` kit cell wrappers, intake, register port and   New modules. Until ``8606c65`` the top has no
                           core, top, lanes, histogram engine, event      lanes or event generator, so no earlier design
                           generator                                      runs. Not compared.
``69e5815``                drops of the event generator counted by their  Meant to change ``EVT_DROP_COUNT`` when several
                           per-cycle sum                                  lanes drop in one cycle. Made before the top
                                                                          existed. Not compared.
``d09d2e6``                one product array for both rate halves, case   Meant to keep the ports cycle-exact. Compared,
                           of the record settled in cycle 0, long-gap     ``8606c65`` against ``d09d2e6``.
                           test without a 32-bit subtract
``c4924f0``                reset clear pins from the synchronizer flop,   Meant to keep the ports cycle-exact in the
                           SRAMs disabled in scan mode, LANES default 3   function mode. Compared, ``7778217`` against
                                                                          ``c4924f0``.
``15d71b1``                clock gating on every enabled bank in          Netlist change only, the RTL is unchanged. Not
                           synthesis                                      compared here.
``ee0711d``                alarm compare as set and clear terms, comments Meant to keep the ports cycle-exact. Compared,
                                                                          ``cdbd815`` against ``ee0711d``.
========================== ============================================== ================================================

The top's ports are the same in every compared version. Before ``c4924f0`` the top's ``LANES`` parameter
defaulted to 4, and the bench sets no parameter, so the copies of ``8606c65`` and ``d09d2e6`` get a default of 3.
Nothing else was adapted. ``7778217`` has the same RTL tree as ``d09d2e6``, and ``cdbd815`` the same as
``c4924f0``, so each pair of these shares one set of runs.

Signatures
----------

================ ========== ========== ========== ========== ========== ==========
Run              Recorded   8606c65    d09d2e6    c4924f0    ee0711d    present
================ ========== ========== ========== ========== ========== ==========
workload 1       f6e7c96b   f6e7c96b   f6e7c96b   f6e7c96b   f6e7c96b   f6e7c96b
features 1       b965fc0a   b965fc0a   b965fc0a   b965fc0a   b965fc0a   b965fc0a
random 1         0fcb730a   0fcb730a   0fcb730a   0fcb730a   0fcb730a   0fcb730a
sameflow 1       337eedd9   337eedd9   337eedd9   337eedd9   337eedd9   337eedd9
races 1          72515091   72515091   72515091   72515091   72515091   72515091
events 1         ad45a2b5   ad45a2b5   ad45a2b5   ad45a2b5   ad45a2b5   ad45a2b5
core_reset 1     68d520d6   68d520d6   68d520d6   68d520d6   68d520d6   68d520d6
reg_reset 1      aa55190e   aa55190e   aa55190e   aa55190e   aa55190e   aa55190e
reset_min 1      6523eec6   6523eec6   6523eec6   6523eec6   6523eec6   6523eec6
product 1        38a5e0f0   82058758   82058758   82058758   82058758   82058758
random 2         8c2e1dc2   8c2e1dc2   8c2e1dc2   8c2e1dc2   8c2e1dc2   8c2e1dc2
================ ========== ========== ========== ========== ========== ==========

Every run passed on every version. Each change gives the same signature before and after it in all eleven runs,
so ``d09d2e6``, ``c4924f0`` and ``ee0711d`` kept every port cycle-exact in these runs, and no intended change of
port behaviour had to be listed. The present RTL matches the recorded signatures in ten runs. The ``product`` run
differs from its recorded value on every version alike, which points at the bench rather than the RTL.

The recorded file is written by tb/update_signatures.sh, which runs the bench in Verilator. Built that way on the
RTL of ``8606c65`` (three lanes), the bench gave all eleven recorded signatures, ``38a5e0f0`` for ``product``
included. The recorded signatures, made on the restructured RTL, so hold for the RTL before it as well.

To see that the runs reach the new long-gap test of ``d09d2e6``, we counted its cases in a scratch copy of the
present RTL with counters in the issue stage. The signatures stayed as in the table. Over all eleven runs and
three lanes the counts were:

============================================================= =======
Case at the issue decision                                    Count
============================================================= =======
long-gap step                                                 17,262
long-gap step whose gap crosses a multiple of 2^17            3,694
short gap across a multiple of 2^17 (no step)                 91
restart (gap of 2^17 or more)                                 2,418
reordered record                                              3,476
first record of a flow                                        3,019
============================================================= =======

The product run
---------------

In ``product`` the two simulators drive different stimulus. The first difference is at the first ``GAIN`` write
of lane 0 (address ``0x1012``), which the team's simulator writes as ``0x00000E00`` (``kp`` 0, ``kd`` 14) and
Verilator as ``0x00000C02`` (``kp`` 2, ``kd`` 12). On the present RTL the first port difference on the clk side follows in cycle 3641,
an event whose drift level is 2 in one simulator and 4 in the other. Both runs pass their own checks.

The bench draws both fields as arguments of one call, ``gain_word(rng.range(0, 3), rng.range(8, 14))``, and the
two simulators evaluate the draws in opposite orders. In a scratch copy of the bench that draws ``kd`` first into
a variable and then ``kp``, both simulators gave ``38a5e0f0``, the recorded value. Drawing ``kp`` first gave
``82058758`` in both. The bench is not changed here, so the check lists ``82058758`` for ``product`` on the present
RTL as a known difference with this reason. No other bench line passes two draws to one call.

Check of the check
------------------

``make signature-history-fails`` applies a patch that delays every event of the bin stage by one cycle to the RTL
of ``ee0711d`` and compares it with ``cdbd815``. The check failed as it should. Eight runs failed in the bench
itself, and the other three passed the bench and were caught by their signatures alone:

============ ========== ========== ============================================
Run          cdbd815    patched    First difference
============ ========== ========== ============================================
workload 1   f6e7c96b   8a20dc30   cycle 5901, ``evt_valid`` 1 against 0
races 1      72515091   e749fbab   cycle 24943, ``evt_valid`` 1 against 0
events 1     ad45a2b5   b36373bb   cycle 5283, ``evt_valid`` 1 against 0
============ ========== ========== ============================================

Not compared
------------

- Commits before ``8606c65``, including ``69e5815``, since no complete design runs there.
- Scan mode. The bench holds ``scan_mode`` and ``scan_en`` at 0, so the removed reset bypass and the SRAMs
  disabled in scan mode of ``c4924f0`` are outside these runs. Both were intended changes of test-mode behaviour.
- Netlists. Only the RTL was run. The clock gating of ``15d71b1`` changes the netlist alone, and the netlists of
  that time are not kept. The present netlists are covered by the equivalence checks and the sign-off's bench runs.
- Runs beyond the bench list. Each run uses its recorded seed only.
- The verification notes say that Verilator and the four-state simulator give the same signatures. That does not
  hold for ``product`` until the bench draws the gain fields in a fixed order.
