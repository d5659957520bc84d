.. ------------------------------------------------------------------
.. release_r10.rst    Release runs R9 to R15 and the trials between them
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release Runs R9 to R15 and the Trials Between Them
=====================================================================

1. Cause
========

Run R9 was ``make signoff`` on a clean clone of commit 4933e52, whose
routed repair loops over extraction, repair and rerouting. The machine
was replaced while R9 was in its kit-update ECO, and its build folder
and logs went with it, so R9 gives no figures. A trial of the same
routed repair on the detailed database of R7 had shown the loop ending
after three rounds with 19 functional setup endpoints short at slow,
and a trial of a frozen ECO stage that resized the last misses had
brought them to the two reset synchronizer pins in its own estimate.
That change went in as commit 814a6f7.

A new start on 4933e52 was stopped by hand during routing, since it
lacked that change, and run R10 started from a clean clone of commit
02bf07d.

2. Run R10
==========

Flow figures are the flow's own extraction with the sign-off's
capacitance scale (1.12 at slow, 0.88 at fast).

=====================  =======  ==============================================
Stage (R10)            Time     Figures
=====================  =======  ==============================================
Synthesis              21 s     42,155 cells
Floorplan, grid        10 s
Global placement       69 s
Placement              78 s     55.51%, setup -0.097 ns with the test
                                controls free, hold -0.247 ns (ideal clocks)
Clock tree             about    setup +0.211 ns, hold +0.030 ns
                       3 min
Routing                694 s    0 router markers
Routed repair          1,621 s  round 1: 58 endpoints short, WNS -0.924 ns,
                                TNS -14.015 ns; 909 instances changed, 1,531
                                nets rerouted. Round 2: 20 short, TNS
                                -3.295 ns; 679 instances, 1,018 nets. Round
                                3: 11 short, TNS -2.409 ns; 358 instances,
                                647 nets. Antennas mended after each round
Frozen ECO stage       420 s    resizing took the estimate from TNS -2.943
                                to -0.797 ns; 2 delay cells, 17 cells
                                resized, 48 nets rerouted, 0 markers, no
                                SRAM pin buffer
Finishing              about    setup -0.353 ns, TNS -3.478 ns at slow
                       1 min    (``u_sequencer.frames_abandoned[9]_reg/D``);
                                hold +0.050 ns at fast; hold cells 1.21% of
                                cell area (10,816 of 897,344 um2)
Views                  300 s    port timing check passed in both modes,
                                worst bare difference 33.1 ps against a
                                tolerance of 40 ps
Kit dry run            failed   the ECO estimate crashed (signal 11 in
                                ``GlobalRouter::getPinGridPositions``,
                                reached from the resizer's rebuffering), and
                                make stopped
Kit-update ECO         stopped  replaced 3,896 ``sg13g2_inv_1``, 3,492
                                ``sg13g2_buf_1`` and 659
                                ``sg13g2_dlygate4sd3_1``; 13,606 nets
                                routed again; its routed repair round 1
                                left 40 endpoints short, and round 2 stopped
                                with RSZ-0074 in rebuffering
=====================  =======  ==============================================

The whole sign-off was then run by hand on R10's frozen database, without
``--record``. It failed on four groups:

- slack: setup at slow in ``func`` -0.353 ns (24 endpoints, TNS
  -3.478 ns), the same figures as the flow's; hold at fast in ``func`` and
  ``shift`` -0.014 ns from ``thru_in_addr[28]`` to
  ``u_through.stage1_addr[28]_reg/D`` (2 endpoints); removal in ``shift``
  from ``rst_n`` to ``u_core_reset.stage2_reg/RESET_B``, -0.018, -0.031
  and -0.045 ns at slow, typical and fast.
- record: cell area, setup slack and wire length lie more than 2% from
  the figures recorded for S6.
- gatesim and mutants could not start, since the clone that the run read
  was deleted by a cleanup command while the run was going. The layout
  checks (drc, lvs, antenna, grid, ir, power, macros, routing) had
  passed before that.

The flow's finishing figures equal the sign-off's at slow. The hold and
removal misses come from the port budgets: the SDC helper references
the input delays to the register nearest the mean clock arrival at every
loaded corner, the flow loads slow and fast together, and the sign-off
loads one corner a session, so the two can pick different registers.
On ``thru_in_addr[28]`` the flow read +0.065 ns at fast, the sign-off
-0.014 ns.

3. Trials on the R10 Databases
==============================

Each trial ran the changed scripts from a separate clone on copies of
R10's databases.

=====  =================================================  ==================
Trial  Change                                             Result at slow
=====  =================================================  ==================
T2     routed repair: unchanged cells locked during       58, 20, 11
       legalization, rounds 2 and 3 resize only           endpoints short
                                                          after the rounds,
                                                          as in R10; 155,
                                                          23, 16 instances
                                                          changed; 1,958 s
T3     frozen ECO: series buffers on failing paths        -0.286 ns, TNS
       removed (5), then resizing to 0.05 ns              -2.502 ns; a
                                                          resized cell
                                                          moved 202 um
T4     T3 with the cells within 15 um of a change free    -0.269 ns, TNS
       to shift                                           -0.751 ns; a clock
                                                          leaf buffer moved
                                                          59 um
T5     T4 with a resizing margin of 0.15 ns               -0.043 ns, TNS
                                                          -0.103 ns, 3
                                                          endpoints
T6     T5 with the clock buffers locked and up to two     +0.156 ns, TNS 0;
       more rounds of extraction and resizing             hold +0.050 ns
=====  =================================================  ==================

The routed repair's rounds do not converge because what repair reads
from the estimates of the nets it changes differs from what rerouting
then gives. In R10 the resizing of the frozen ECO stage made the worst
path 0.14 ns worse than before it: a resized buffer in a full row was
legalized far from its place, and its driver, a ``sg13g2_nand4_1``,
then drove 22 fF instead of 5 fF at a slew of 0.462 ns. Five
``sg13g2_buf_1`` in series, each the only load of the one before and
4 um apart, cost that path about 0.5 ns; setup repair on the routed
layout had left them. A trial that took the resizer's estimates from a
global route stopped with GRT-0264 and is not used. T2 was not adopted,
since it ended with the same misses.

The kit dry run's ECO estimate crashed in rebuffering with or without the
fill, stopped with RSZ-0074 after a global route of its own session, and
crashed in pin swapping (``GlobalRouter::addDirtyNet``) without one. With
a global route first and resizing and pin swaps only, as in the ECO's
later rounds, it ran (84 s) on the T5 database.

4. Runs R11 to R13
==================

Commit f99e37d carries T6 into the frozen ECO stage, keeps a hold margin
of 0.1 ns on paths from input ports for the port budgets above, and makes
the kit-update ECO's rounds after the first resize only, after a fresh
global route. Run R11 started from a clean clone of it. Its dry run still
had the crash, so commit 888e9dc gave the dry run's estimate its global
route, and run R12 started from that commit while R11 went on as a
preview of the frozen stages, which the two share.

R12 was lost to an operating slip: a command meant to stop R11 stopped
R12's make during its routed repair. Run R13 started again from 888e9dc.

R11's frozen ECO stage put delay cells on eight hold endpoints, five of
them on paths from input ports, and its two later rounds left one
functional endpoint short in their estimate. The finishing stage read
setup +0.158 ns (TNS 0) at slow and hold +0.050 ns at fast. The
sign-off's timing group on that database (``--only slack``) passed setup
and hold in both modes, and failed removal in ``shift`` from ``rst_n``
to the two core reset synchronizer pins: -0.009 ns at typical and
-0.026 ns at fast. The frozen ECO stage had put a delay cell in front of
each, and its later setup rounds had resized them to ``sg13g2_buf_8``,
since the repair constraints time ``rst_n`` from half a period and the
pins then miss setup by about 0.4 ns there. The sign-off bounds those
paths in ``func`` by a max delay of one period from the port, which they
meet by over 5 ns.

Commit d419e9e took the setup of ``rst_n`` and ``presetn`` out of the
frozen ECO stage's repair, and R13, which would have repeated R11's
frozen stages, was stopped by hand. Run R14 started from a clean clone of
d419e9e, and trial T7 ran that commit's frozen ECO stage and finishing
on R11's routed database, which R14 repeats. Without the reset pins among
its endpoints the resizer took another course: its first resizing
reached +0.102 ns in its estimate, the two later rounds left three
endpoints short, and the finishing stage read -0.072 ns (TNS -0.142 ns)
on the sequencer's counters. R14 was stopped in its routed repair.

Commit 4d1bb01 returns to R11's stage and marks the delay cells in front
of reset pins dont_touch, so that the later rounds cannot resize them.
Run R15 started from a clean clone of it, and trial T8 ran the same
stage on R11's routed database, which R15 repeats. T8's later rounds
left no endpoint short in their estimate; the finishing stage read setup
+0.007 ns at slow and hold +0.050 ns at fast, and the sign-off's timing
group on T8's database passed all 42 items, with setup +0.007 ns and hold
+0.024 ns. That margin is thin: the frozen ECO stage's resizing is
sensitive to small changes, as T7 showed.

R11 itself went on to the end, since its dry run did not crash on its
own database. Its own checks passed the scan shift simulation of both
netlists, the hold-fix share (1.22% frozen, 1.20% ECO), the floorplan and
scan check and the ECO's changed share (187 instances, 0.44% of 42,950),
and failed the SRAM pin check on both databases: ``A_MEN`` of
``u_capture.u_bank0`` at 0.478 ns of 0.595 (80.3%) on the frozen one and
``A_DIN[2]`` of the same macro at 0.481 ns (80.8%) on the ECO's, against
the project's 80%. The frozen ECO stage buffers an SRAM input above 85%
of its limit in the flow's own extraction, so these pins were left.

5. Run R15
==========

R15 ran from a clean clone of 4d1bb01 and rebuilt the frozen database as
T8 did: routed repair rounds with 58, 20 and 11 endpoints short, then the
frozen ECO stage (8 delay cells, 5 buffers removed, 20 cells resized, 429
nets rerouted, 0 router markers, no SRAM pin buffer), and the finishing
stage's setup +0.007 ns at slow, hold +0.050 ns at fast, hold cells 1.22%
of cell area (10,914 of 897,453 um2). The kit-update ECO then stopped at
once with ODB-0368: the frozen stage's dont_touch marks stay in the
database, and a marked delay cell cannot change its master. Commits
32e47f0 and bbebf49 clear the marks in the kit-update ECO and in the dry
run.

``make signoff`` was then run again in R15's build folder at bbebf49, so
that only the stages whose inputs had changed ran again. A whole sign-off
of the frozen database run by hand beside it failed on the grid check:
the supply pins of the four marked delay cells were on no net, since
``global_connect`` leaves dont_touch cells alone, and the IR drop check
could not run. Slack passed all 42 items, and so did the other groups
that had finished (drc had not). Commit 0f0e8bc clears the marks in the
frozen ECO stage before it connects the supplies, and ``make signoff``
ran once more in the same build folder at that commit, from the frozen
ECO stage on. That last run is R15's result below; it is not a run from
a clean clone, since the stages up to the routed repair come from the
first start at 4d1bb01, whose scripts for those stages are unchanged.

Outcome of R15 at 0f0e8bc:

- Frozen database: SIGNOFF PASS, 28 checks passed (``lock`` not
  applicable in the clone, which has no locked copy beside it), setup
  +0.007 ns in ``func`` and +0.495 ns in ``shift`` at slow, TNS 0, hold
  +0.024 ns at fast in both modes; the same database's run by hand gave
  the same figures.
- Kit-update ECO database: SIGNOFF FAIL on the slack group alone. Setup
  in ``func`` at slow -0.091 ns on three sequencer counter endpoints (TNS
  -0.194 ns) after three routed rounds; hold at fast -0.041 ns on 94
  endpoints from the ``pix_data`` ports, in both modes; removal in
  ``shift`` -0.031 ns from ``rst_n`` to ``u_core_reset.stage1_reg``. The
  ``[frozen]`` table, DRC, LVS, IR drop, power and the function checks
  passed. The ECO replaced 3,890 ``inv_1``, 3,418 ``buf_1`` and 663 delay
  cells as counted by ``scripts/eco_changes.py``, changed 170 instances
  (0.40% of 42,950) and left no banned cell.
- Own checks: scan shift simulation of both netlists, hold-fix share
  (1.22% and 1.17%), floorplan, scan and density check (68.4%),
  four-state check and update bound passed; the SRAM pin check failed on
  the frozen database (``A_MEN`` of ``u_capture.u_bank0`` at 80.3%) and
  passed on the ECO's (77.8%). ``make signoff`` exited 2.

The ECO's hold misses are port paths: the kit-update ECO repairs hold to
a 40 ps margin with no wider margin on ports, where the sign-off reads up
to 64 ps worse (section 2). Its setup misses are on the sequencer's cone,
whose weak gates drive long wires at slews that Liberty allows.

``signoff run --release`` on the frozen configuration, run by hand on
R15's build at 0f0e8bc, gave SIGNOFF PASS with 29 checks passed; it was
not run on the ECO configuration.
