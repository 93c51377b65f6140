r017: the ECO revision on the base with spare gates
===================================================

With the spare gates in the base (run r016), the base's first release run stopped on one capacitance limit::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _115036_/Y 300.6 fF (at most 300)

The incremental route of the 48 tie nets had detoured some nets round the congestion after their loads were repaired.
Commit ``91fd11a`` repairs the loads once more after that route. Sign-off's electrical and slack checks on that layout
then read 272 fF at worst, setup +0.298 ns and hold +0.057 ns.

The ECO revision built on that base failed the slack check (``--only electrical,slack``)::

    fail setup/func/slow_1p08V_125C: -0.027732 ns (at least 0), u_reg_core.lane_select[2]$_DFFE_PN0P_/Q
         to u_reg_core.rdata_hold[28]$_DFFE_PP_/D; 1 of 50048 endpoints miss

Every cell on that path is a base cell. The ECO had added three loads to ``lane_select[2]`` (its net went from 10 to
44 fF) and the router had lengthened three base nets of the path by 14 to 30 fF each. The flow's own extraction read
the path at +0.483 ns, because it takes the rules' nominal capacitance, while sign-off takes it times 1.12 at the slow
corner. On a path of weak cells driving long wires (slews up to 1.4 ns) that is half a nanosecond.

Commit ``91d051c`` changes the repair on extracted wires in two ways. Each corner reads the extraction scaled as
sign-off scales it (``flow/spef_scale.py``, 1.12 slow and 0.88 fast). After the repair of the new cells, the
combinational base cells of paths still under the setup margin are freed to be resized and legalized; buffers are
not removed and pins are not swapped. That freed 10 base cells, of which sign-off's frozen check counts one as
changed against the bound of 2,632.

============================ ============== ==============
Sign-off, ECO revision       before         after
============================ ============== ==============
setup slack, slow            -0.028 ns      +0.173 ns
hold slack, fast             +0.058 ns      +0.058 ns
base cells changed           0              1
============================ ============== ==============

A raised area price for the setup repair (a layout tool option) was tried first on a copy and gained nothing, since
the base cells were held. The record's figures for ``mfta_eco`` were renewed from a run of the checks that give them
(``--only bench,size,placement,slack,power,routing,exceptions,constrained,frozen,goals --record``). That run started
beside the base's release run, and the kernel stopped the base run for want of memory after 27 minutes; every check
it had finished had passed.
