.. ------------------------------------------------------------------
.. release_r6.rst    Clean make signoff at sign-off's capacitance scale (R6 to R8), stopped
.. ------------------------------------------------------------------

=========================================================================
Run Record: Release Runs at the Sign-off's Capacitance Scale (R6 to R8)
=========================================================================

1. Cause
========

The R2 layout missed setup by 0.913 ns at sign-off on the configuration
bundle's pclk to clk crossing (``release_r2.rst``). Read with the flow's own
extraction and constraints, the worst of those paths gave -0.365 ns: the
path is the same, the figure is not. Every estimate and extraction of the
flow was nominal at both corners, while the sign-off extracts with the
nominal rules and scales the capacitance by 1.12 at slow and 0.88 at fast.
The flow's repairs therefore judged every path against less load than the
sign-off. Commit 6537dd5 applies the same scale in the flow:

- ``set_layers_and_rc`` applies each line of the RC script at each corner
  with that corner's capacitance scale (``cap_scale`` in
  ``flow/config.tcl``).
- Every extraction is read through per-corner copies of the SPEF whose
  ``*C_UNIT`` line carries the scale (``write_corner_spef`` and
  ``read_corner_spefs``), in the routed repair, the frozen ECO stage, the
  finishing stage, the views and the kit-update ECO.
- The routed repair runs a second round when the first changed anything.
- The ECO padding of R5 is back, with legality checked at zero padding
  (``check_legal_placement``).
- The frozen ECO stage places an SRAM pin's hold delay cell beside the pin.
  On R2 it stood at the macro's origin and drove ``u_capture.u_bank1``
  ``A_ADDR[2]`` at 95% of its slew limit.

Read at the scaled corners, the routed R2 database gave -0.961 ns at slow,
which is close to the sign-off's -0.913 ns. One round of the new routed
repair on it reached -0.137 ns in its estimate, and the worst endpoint was
then a reset synchronizer pin under the repair constraints. That trial was
stopped in the same step as R6 below, so it gave no routed figures.

The first clean start, on 6537dd5, was stopped by hand after placement.
``signoff/pending`` still held the rows of the R2 and E6 misses, and a row
under which nothing fails makes its check fail. The rows were removed in
bd294b1, and R6 started again from a clean clone of that commit.

2. Figures
==========

=====================  =======  ==============================================
Stage (R6)             Time     Figures (flow, capacitance scaled by corner)
=====================  =======  ==============================================
Placement              about    55.51%, WNS -0.097 ns with the test controls
                       3 min    free; centre density 68.4% in a trial
                                placement of the same flow
Clock tree             229 s    clk 3.325 ns mean at slow, spread 0.600 ns;
                                WNS +0.185 ns, hold +0.030 ns
Global and detailed    1,004 s  WNS -0.395 ns at global route, +0.028 ns in
route                           repair's estimate, -0.300 ns after
                                legalization (cells moved up to 149 um);
                                0 router markers
Routed repair          stopped  -1.054 ns at slow on extraction (worst
                       after    ``u_sequencer.status_bundle[8]_reg/D``);
                       30 min   repair's estimate -0.283 ns on a reset
                                synchronizer pin, 2 endpoints left
=====================  =======  ==============================================

The routed repair added 58 cells (14 by design repair, 7 by setup repair,
36 hold buffers and one delay cell), and legalization then moved cells
up to 187.6 um, 12,871 um in all. Incremental global routing
of the changed nets then ran single-threaded in maze routing
(``GlobalRouter::endIncremental``, seen with gdb) for over 20 minutes, and
the run was stopped by hand. The trial on the R2 database was still in the
step after the same legalization when it was stopped, over 15 minutes
later.

3. Run R7
=========

The padding was the first suspect, since it was set in every stage and
the dense rows had no padded room left. Commit fc82292 kept it in global
placement and the placement stage only (``keep_eco_sites``), and R7 ran
from a clean clone of that commit. Placement gave the figures of R6; the
clock tree gave a WNS of +0.211 ns, and routing took 978 s with 0 router
markers. The routed repair read -0.924 ns at slow on extraction, its
estimate reached -0.397 ns on a reset synchronizer pin under the repair
constraints with 2 endpoints left, and it inserted 71 hold buffers.
Legalization then moved cells up to 152.6 um (11,235 um in all), and
``global_route -end_incremental`` again ran in maze routing, over 6
minutes when gdb showed it there. R7 was stopped at that point.

So the padding was not the cause. The incremental global route in the
routed repair is opened in a fresh session from the detailed database,
without the routing stage's layer adjustments, while the routing stage
opens its own incremental routes after a global route with them. The R2
routed repair went through the same step, with 706 changed instances, in
a 648 s stage, so the stall depends on the layout and was not seen before.

4. Run R8 and the Trial Ahead of It
====================================

Commit 0ea0972 routes the changes of the routed repair and of the frozen
ECO stage as the kit-update ECO already did: the changed nets, found by
instance and by pin set, lose their wires, the whole design is routed
globally with the routing stage's adjustments (17 s in R7's routing
stage), each changed net must get a route, and the detailed router keeps
the other wires. R8 started from a clean clone of that commit, and a trial
of the same scripts ran ahead of it on R7's detailed database, which R8's
routing stage repeats.

=====================  =======  ==============================================
Stage (trial)          Time     Figures (flow, capacitance scaled by corner)
=====================  =======  ==============================================
Routed repair          1,340 s  -0.924 ns at slow on extraction, under the
                                repair constraints, on an rst_n synchronizer
                                pin; round 1 changed 895 instances and
                                rerouted 1,517 nets (422 s); round 2 read 28
                                endpoints missing, worst -0.897 ns on the
                                same pin, and changed 314 instances; then 78
                                nets broke the antenna rules, 152 diodes in
                                two rounds; 0 router markers
Frozen ECO stage       284 s    2 delay cells, 1 SRAM pin buffer, 6 nets
                                rerouted, 0 router markers
Finishing              about    setup -0.181 ns at slow on
                       2 min    ``u_sequencer.frames_abandoned[9]_reg/D``,
                                TNS -0.548 ns; hold +0.047 ns at fast
=====================  =======  ==============================================

The repair's reroutes and the diodes after it took back 0.23 ns on that
counter path against the repair's margin of 0.05 ns, so the layout would
have missed setup at sign-off. R8 was stopped in its routed repair, which
repeated the trial's.

The frozen ECO stage buffered ``u_capture.u_bank1`` ``A_REN``, read at
0.617 ns against 0.595 ns. Its driver is a ``sg13g2_nor2_1`` 57 um from the
pin, whose input comes from a ``sg13g2_inv_1`` that drives 179 fF at a
slew of 1.125 ns. The cells' Liberty allows 2.507 ns, so no repair acts on
that inverter, and the slow input edge makes the gate's own output slow.
The kit-update ECO then runs on the trial's database as a check of its
own scripts.

5. Outcome
==========

Commit 4933e52 makes the routed repair a loop: each round extracts the
layout as it stands, stops when no functional setup endpoint at slow (the
rst_n synchronizer pins aside) and no hold endpoint at fast misses, and
otherwise repairs with a setup margin of 0.1 ns, reroutes the changed nets
and mends the antennas, at most three rounds. The next release run starts
from that commit.
