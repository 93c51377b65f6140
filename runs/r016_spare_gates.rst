r016: spare gates
=================

The floorplan plan asks for about 50 spare gates a lane in clusters next to the loop, inputs tied and dont_touch,
and the base layout had none. Three flows of the working tree on top of commit ``bc3d055`` tried where the clusters
join the flow. Each cluster is the same: 50 gates (inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21,
OAI21) and 16 tie-low cells, started at the centre of the lane's loop cells and legalized.

In the placement stage, after global placement, the clusters changed the repairs' results everywhere, not only near
the loops. The worst path moved to lane 2's loop, with 0.29 ns of adverse clock skew::

    0.060   slack (MET)    gen_lane[2].u_lane.u_loop.l1_bypass -> l2_error[63]
    0.067   slack (MET)    u_intake.gen_queue[2]

At the start of the global-route stage, with every other cell held, placement and tree stayed as they were, but the
repairs on the routes still came out differently and the intake queue fell to +0.004 ns.

After the repairs of the global-route stage, again with every other cell held, only the 48 tie nets are new. The
incremental global route rerouted them with some nets around the congestion, and detailed routing ended with no
violation. The final figures are within a few picoseconds of the layout without spares, and the clusters cover about
60 x 70 um each. This is what commit ``9065e20`` builds.

================================ ============== ============== ============== ==============
Flow's final report, slow        no spares      at placement   start of GR    after GR repair
================================ ============== ============== ============== ==============
setup slack                      +0.248 ns      +0.060 ns      +0.004 ns      +0.257 ns
hold slack, fast                 +0.020 ns      +0.053 ns      +0.027 ns      +0.025 ns
drift update, worst lane         +1.025 ns      +1.329 ns      not read       +1.012 ns
router violations                0              0              0              0
================================ ============== ============== ============== ==============

The clock tree's models moved by up to 33 ps against the layout without spares (``clk`` slow tree 2.360 ns against
2.327 ns), since the rerouted nets change the trunks' neighbours. The spares are not used by the ECO revision, whose
new cells go into free sites as before.
