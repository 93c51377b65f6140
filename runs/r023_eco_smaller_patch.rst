r023: ECO revision with the smaller patch
=========================================

``signoff run signoff/mfta_eco.toml -j 8 --record`` at commit ``724024d``, on the ECO layout that commit ``6a2f7f6``
builds (``make REVISION=eco flow``). The run renewed the ECO rows of runs/signoff.csv::

    PASS  frozen       6 of 6 items passed, 734 s
    PASS  slack        42 of 42 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  rtl          7 of 7 items passed, 969 s
    PASS  lvs          10 of 10 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1593 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mfta_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Cause
-----

Until run r019 the ECO copied the whole fan-in cone of every changed register out of the resynthesized netlist, back
to the registers that feed it. For a one-bit rounding term that replaced each lane's error shifter, drift adder,
saturation and the write fan-out into the 32 entries: 2,851 base cells removed and 11,111 nets routed again. The
goal on changed base cells counted only moved and resized cells (1). Counted with the removed ones, the ECO changed
2,852 of the 131,624 base cells, 2.17%, over the 2% that the requirements allow.

Fix
---

flow/eco_patch.py now finds the patch by matching nets of the base netlist and the resynthesized one, as the
specification's ECO revision section describes. Both are simulated on the same values of every register and port.
An unchanged net is read from the base wherever a base net with the same registers and ports in its fan-in carries
the same values, checked on every combination where the fan-in has 22 inputs or fewer. A changed net that a base net
matches with ``truncate`` held is a cut, and the patch drives the earliest cuts. The cuts are then tried on the
patched base against the new netlist:

- The first patch, on 4,096 bit patterns alone, cut lane 1's drift sum at a net that the base adder bypasses for
  its upper carries. The equivalence check found the 528 drift registers of that lane different, which the bit
  patterns had not. Word patterns (zero, all ones, small positive and negative numbers, sign-extended numbers, one
  bit) now make up 5,120 of the 8,192 patterns. They find 132 register inputs wrong with that cut, and the second
  attempt takes the next net. ``make REVISION=eco eco-patch-fails`` keeps that case: with one attempt the patch
  must be refused.
- A first matching on values alone took an event-path net, 0 on every pattern like the rarely written ``CONTROL``
  enable, as that enable, and the equivalence check found ``truncate``'s data different. Matches now need the same
  registers and ports in the fan-in, and exhaustive values where the fan-in is small.

The patch cuts each lane's drift sum at two nets of its lowest bit and bit 1 of the read data holder at one, so the
shifter, the rest of the adder, the saturation and the write fan-out stay as they were. The ECO repair (flow/eco_fix.tcl)
and the final extraction now also take the kit's via resistance, a tenth of which the platform's RC script had set
(run r021).

================================ ==================== ====================
Figure                           r019 (whole cones)   r023 (cuts)
================================ ==================== ====================
base cells removed               2,851                16
base cells resized, moved        1, 0                 8, 3
``cells_changed`` (with removed) 2,852 (2.17%)        27 (0.02%), of 2,632
cells added                      6,155                494
nets routed differently          11,111               1,115
setup slack, slow                +0.173 ns            +0.298 ns
hold slack, fast                 +0.058 ns            +0.063 ns
cell area                        2.677 mm2            2.645 mm2
power, workload run              81.5 mW              80.0 mW
================================ ==================== ====================

The drift update is the path that the rounding lengthens. Its worst slack in sign-off's timing table, by lane, fell
from +1.209, +1.866 and +1.283 ns on the base (run r018) to +0.543, +0.840 and +0.413 ns (``make REVISION=eco
loop-slack``). Lanes 1 and 2 spent more than the 0.8 ns reserve, which the base's margin above the reserve covered.
The rounding bit is a 32-to-1 selection of the registered error by ``kd - 1`` ahead of the sum's carry.

The nets are sign-off's count of nets whose wiring differs from the base. The ECO stage itself routed 503 nets again
and its repair 312 more; the router moved the others' wires beside them.

Checked after the run: both equivalence proofs (``make REVISION=eco equiv-patched equiv-layout``: the patched base
netlist and the routed netlist with its chains against the patched RTL, EQUIVALENT), the flow gate, and the macro
placements and scan order against the base (``check-eco-frozen``). Not checked here, as in the base: the kit's extra
DRC rules and density rules.

The patch of this run came from an unordered walk of the changed nets, so another build of the same commit gave
another placement of the same patch. Run r025 signs off the layout of the ordered patch, which the release builds.
