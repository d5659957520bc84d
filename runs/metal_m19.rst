.. ------------------------------------------------------------------
.. metal_m19.rst    Revision 1.2: metal-only ECO, runs M17 to M19
.. ------------------------------------------------------------------

=====================================================================
Run Record: Revision 1.2, Metal-Only ECO, Runs M17 to M19
=====================================================================

1. Clone and Build Folder
=========================

Both runs are ``make -j2 signoff`` in the clone of runs M15 and M16
(``metal_m16.rst``, section 1), pulled to each commit. Its build folder
holds release 1.1's stages, built from the files of 9e50371 by a clean
clone placed beside the lock; no file of those stages differs in the
later commits, so each ``make`` ran only the kit dry run, the revision's
RTL copy and synthesis, the metal stage and the stages after it, and
all three sign-off runs with ``--record``.

2. Run M17 (7b4829a)
====================

The first plan took 90 spares. Round 1 left four out (``spare_93_buf``,
``spare_94_buf``, ``spare_90_nand``, ``spare_87_flop``), routed 13 held
nets of Metal1 to Metal3 again and moved two taps; the new plan took 90
spares in 24 clusters (21 to 24 a count), with 7 loads moved from the
four enables. Markers after each round:

=====  =============  =====  ========
Round  Router marks   Real   Time, s
=====  =============  =====  ========
1      41             30     499
2      21             9      1,005
3      12             0      1,384
=====  =============  =====  ========

The splice (1,393 s) joined 230 nets, 8 of them onto their kept wires
by taps. No held wire above Metal3 was routed again, so the wires
changed on Metal1 to Metal3 and Via1 and Via2 only
(``reports/metal_layers.txt``): Metal1 220 nets, Metal2 232, Metal3 225,
Via1 220, Via2 225. The stage's log was overwritten by M18 before it was
kept; these figures were read from it during the run.

The refusal count's enable multiplexer, chosen first by 414e670, is
``spare_89_mux``, 250.8 um from the farthest driver of its pins.
The finishing stage read +0.144 ns of setup at slow and +0.038 ns of
hold at fast in the flow's extraction, and the views' port timing
matched the database within 2.0 ps in both modes.

Sign-off (``build/signoff/*/report.json`` of the clone):

==================================  ================  ================  ==================
Figure                              Frozen            ECO               Metal (M17)
==================================  ================  ================  ==================
Verdict                             SIGNOFF PASS      SIGNOFF PASS      SIGNOFF FAIL
Checks passed                       29                30                29; failed
                                                                        ``electrical``
Setup WNS at slow, func / shift     +0.575 / +0.939   +0.164 / +0.768   +0.144 / +0.248
Hold WNS at fast                    +0.018            +0.026            +0.026
Power at typ                        59.31 mW          60.37 mW          60.41 mW
Nets routed again                   n/a               13,001            232
==================================  ================  ================  ==================

``equiv`` (6 of 6), ``rtl`` (7 of 7), ``frozen`` (10 of 10), ``slack``,
``drc``, ``lvs``, ``routing`` and ``gatesim`` passed on the metal
database. ``electrical`` failed on the maximum transition at slow, in
both modes:

==================  ========  ========
Pin                 Slew, ns  Limit
==================  ========  ========
spare_56_mux/A1     2.789     2.507
spare_70_nor/Y      2.784     2.507
spare_55_mux/A1     2.588     2.507
spare_78_nor/Y      2.579     2.507
==================  ========  ========

Both nets belong to the drop count's detector, and each is driven by a
2-input NOR, which has no output stage. Their gates stand 377 and 532 um
apart, but the router, held to Metal1 to Metal3 between the held wires,
took them on 1,074 um (310 on Metal2, 764 on Metal3) and 977 um. The
plan's rule put a spare buffer on a wire over 250 um only where one
stood between the two gates; here the free buffers stood beside either
end, so neither net got one. Among the other new nets the worst
transition was 1.43 ns, a NOR over 527 um of wire.

3. Changes after M17
====================

Commit 44b87a3:

- A 2-input NAND or NOR whose wire to the next gate would run over
  250 um, with no spare buffer between, gets the free spare buffer
  nearest it (within 250 um), which then drives the long wire. Other
  drivers (multiplexer, AND-OR, inverter, flip-flop) have output stages
  and keep the rule as it was: in M17 an AND-OR drove 673 um at 0.85 ns.
  The plan lists any NAND or NOR wire that no buffer serves. On the kit
  ECO's database with M17's four left-out spares the new plan takes 96
  spares, 16 of them buffers, and lists none; its placement estimate
  reads +0.695 ns at the block's worst endpoint.
- The metal database's GDS waits on ``scripts/sram_pins.tcl`` with
  ``EVERY_PIN=1``: every pin with a Liberty limit within it at slow, in
  the flow's extraction (``reports/pin_limits.txt``). On M17's database
  it fails on the same four pins as the sign-off, with the same values;
  on the kit ECO's database it passes.
- The stage's comment states the triage as written.

4. Run M18 (44b87a3, sign-off at 2379191)
=========================================

The ``make -j2 signoff`` of 44b87a3 was pulled to 2379191 while its
views were written, before its sign-off runs began; that commit changes
only the metal configuration's ``[frozen] layers`` (Via3 and Metal4
added), the layout picture and documents, none of them an input of a
stage.

The first plan took 97 spares; round 1 left out the same four spares as
M17's and routed 15 held nets of Metal1 to Metal3 again, and the new
plan took 96 spares in 24 clusters (22 to 27 a count), 16 of them
buffers, with 7 loads moved from the four enables and no NAND or NOR
wire over 250 um without a buffer. Markers after each round:

=====  =============  =====  ========
Round  Router marks   Real   Time, s
=====  =============  =====  ========
1      (not kept)     33     467
2      (not kept)     8      951
3      12             0      1,363
=====  =============  =====  ========

The splice (1,374 s) joined 237 nets, 8 of them onto their kept wires by
9 taps; the stage ended at 1,406 s. No held wire above Metal3 was routed
again. Changed layers (``reports/metal_layers.txt``):

=========  ======
Layer      Nets
=========  ======
Metal1     226
Metal2     240
Metal3     232
Via1       226
Via2       232
=========  ======

The masks that change are Metal1 to Metal3, Via1 and Via2; Via3 and up
are the kit-update ECO's.

The enables' multiplexers and full registers are those of M17
(``reports/metal_plan.txt``; the distance is to the farthest driver of
the gate's pins):

================  ====================  =========  ==================  =========
Count             Enable multiplexer    um         Full register       um
================  ====================  =========  ==================  =========
config_refused    spare_89_mux          250.8      spare_90_flop       168.1
frames_abandoned  spare_82_mux          313.4      spare_65_flop       200.5
frames_skipped    spare_87_mux          105.5      spare_89_flop       181.1
results_dropped   spare_66_mux          413.5      spare_54_flop       463.9
================  ====================  =========  ==================  =========

The finishing stage read +0.147 ns of setup at slow and +0.038 ns of
hold at fast in the flow's extraction, and the new gate passed: every
one of 40,737 pins with a load limit and 156,823 with a slew limit
within it, at slow. Among the new nets the worst transition at slow is
now 0.905 ns (an AND-OR over 673 um). The NOR of M17's worst net,
``spare_70_nor``, now drives ``spare_70_buf`` beside it (0.158 ns), and
that buffer's wire reads 0.706 ns at ``spare_56_mux``; the other NOR,
``spare_78_nor``, drives a buffer between the gates (0.595 ns).
Sign-off (``build/signoff/*/report.json`` of the clone):

==================================  ================  ================  ==================
Figure                              Frozen            ECO               Metal (M18)
==================================  ================  ================  ==================
Verdict                             SIGNOFF PASS      SIGNOFF PASS      SIGNOFF FAIL
Checks passed                       29                30                29; failed
                                                                        ``antenna``
Setup WNS at slow, func / shift     +0.575 / +0.939   +0.164 / +0.768   +0.147 / +0.251
Hold WNS at fast                    +0.018            +0.026            +0.026
Power at typ                        59.31 mW          60.37 mW          60.41 mW
Nets routed again                   n/a               13,001            240
==================================  ================  ================  ==================

On the metal database ``electrical`` (19 of 19), ``frozen`` (12 of 12,
Via3 and Metal4 among the kept layers), ``equiv``, ``rtl``, ``slack``,
``drc``, ``lvs``, ``routing`` and ``gatesim`` passed, and so did every
own check of ``make signoff`` (scan shift through 8,638 flops, hold-fix
share 1.17%, SRAM pins 31.8% / 71.5%, spare check with 96 used spares in
24 clusters, 81 clusters whole, worst whole-cluster coverage 692.7 um
(noted, not judged), floorplan and scan check, four-state check and
update bound on both RTL revisions). ``antenna`` failed on one net::

    _32412_ on Metal2 at spare_101_nor/A (ratio 209.98, at most 200.00)

``_32412_`` is the netlist's inverted bit 7 of the abandon count, which
the plan reads as a literal; its wire was routed whole on 302 um of
Metal2 and 22 um of Metal3. The router's jumper repair, which works on
the global route, reported one violation in each of its five tries in
the last round, and the finishing stage counted the net
(``Antenna violations: 1 nets``) without stopping.

5. Changes after M18
====================

Commit e8f8041: after the splice, the stage checks antennas on the
spliced database as the finishing stage does
(``flow/metal_antennas.tcl``, ``reports/metal_antennas.txt``). A spare
whose input breaks the rule is left out, and the stage plans and routes
again; a violation at any other pin stops it. On M18's database the
check names ``spare_101_nor``; with that pin renamed to a netlist cell's
in a copy of the report, the parse stops with the net and pin.

6. Run M19 (e8f8041)
====================

Time was short for a third ``make signoff`` of all three databases, so
M19 ran in a new clone of e8f8041 placed beside the lock, whose build
folder took a copy of M18's (sign-off folders left out): ``make metal``
redid the metal stage, its finishing, the pin-limit gate and the GDS;
``make metal-views`` and ``signoff run signoff/lbp_tracker_metal.toml -j 8
--record`` then ran side by side. The release 1.1 databases, the kit dry
run and the revision's synthesis are M18's, whose files e8f8041 does not
change; M18's ``make signoff`` signed off both release 1.1 databases
(section 4).

The first plan was M18's (97 spares). Markers after each round:

=====  ============  =====  ========  ==========================================
Round  Router marks  Real   Time, s   Action
=====  ============  =====  ========  ==========================================
1      42            31     703       14 held nets routed again; ``spare_90_nand``,
                                      ``spare_87_flop``, ``spare_93_buf``,
                                      ``spare_94_buf`` left out; new plan
2      21            9      1,174     6 held nets routed again
3      12            0      1,534     spliced; antenna on ``spare_101_nor/A``,
                                      which is left out; new plan
4      14            3      2,051     1 held net routed again (a clock leaf net,
                                      on Metal1 to Metal3)
5      11            0      2,526     spliced, no antenna violation
=====  ============  =====  ========  ==========================================

The stage ended at 2,631 s (its plan is ``runs/metal_m19_plan.txt``), slower than M18's rounds since M18's
sign-off runs shared the machine until round 3. The last plan took 96
spares in 26 clusters (22 to 25 a count), 18 of them buffers, with 7
loads moved from the four enables. One NOR wire (the drop count's
``nor(q[0], d[0])``, 255 um) has no buffer in reach. The splice joined
240 nets, 8 of them onto their kept wires by taps, and only Metal1 to
Metal3, Via1 and Via2 changed (``reports/metal_layers.txt``): Metal1 232
nets, Metal2 243, Metal3 235, Via1 232, Via2 235.

================  ====================  =========  ==================  =========
Count             Enable multiplexer    um         Full register       um
================  ====================  =========  ==================  =========
config_refused    spare_89_mux          250.8      spare_90_flop       256.7
frames_abandoned  spare_82_mux          169.1      spare_82_flop       127.0
frames_skipped    spare_87_mux          360.0      spare_65_flop       284.4
results_dropped   spare_66_mux          408.5      spare_45_flop       733.4
================  ====================  =========  ==================  =========

The finishing stage read +0.125 ns of setup at slow (the abandon
event's register, as in M17 and M18) and +0.037 ns of hold at fast in
the flow's extraction, and the pin-limit gate passed (40,737 pins with a
load limit and 156,823 with a slew limit, all within).
The command of ``make picture-metal`` wrote ``runs/layout_metal.png`` from this
database, with the 26 clusters that hold a used spare in white.

``signoff run signoff/lbp_tracker_metal.toml -j 8 --record`` (01:38 to
02:27 UTC, beside the views and the release runs below): SIGNOFF PASS,
30 checks, not applicable ``rebuilt``, ``levels``, ``faults`` and
``record``. ``make metal-views`` wrote the views; their port timing
matched the database within 2.0 ps in both modes. The own checks of
``make signoff`` that read the metal database ran on it with the
Makefile's commands (scan shift simulation, hold-fix share, spare check
with the used spares, SRAM pins, floorplan and scan check) and all
passed; the four-state check and the update bound read the revision's
RTL, which is M18's, and passed in M18's ``make signoff``.

==================================  ==================
Figure                              Metal (M19)
==================================  ==================
Verdict                             SIGNOFF PASS, 30
Setup WNS at slow, func / shift     +0.125 / +0.202 ns
TNS at slow                         0
Hold WNS at fast, func / shift      +0.025 / +0.025 ns
Setup WNS at typ, func / shift      +2.487 / +3.237 ns
Power at typ                        60.41 mW
Cell area                           930,295 um2
Nets routed again                   243
Router violations                   0
``equiv``                           6 of 6 items; 6 of 29,046 compare
                                    points rest on 20,000 random cycles
``frozen``                          12 of 12 items (``base_layers``,
                                    ``clock_tree``, ``outline``, ``pins``,
                                    ``pin_order``, ``ports``, layers Via3
                                    to TopMetal1)
Saturation bench (``bench``)        67,191 cycles
Hold-fix share                      1.17%
SRAM pins, worst output / input     31.8% / 71.5%
Spares                              96 used in 26 clusters, 79 whole,
                                    worst whole-cluster coverage 594.4 um
                                    (noted, not judged)
==================================  ==================

The worst setup path at slow in ``func`` runs from
``u_sequencer.capture_go_reg`` to ``u_sequencer.abandoned_event_reg``
(+0.125 ns) with no spare cell on it; the next is the kit ECO's worst,
``u_patch[3].a_address[6]_reg`` at +0.164 ns. That path's slack in the
kit ECO's database was not read, so why it is now the worst (the fix's
new wires run beside the sequencer's) was not traced. Hold met at
+0.025 ns, so no spare buffer served as a hold delay.

7. Release Runs
===============

In M19's clone, with ``runs/signoff.csv`` taken from M18's clone (the
release 1.1 rows of M18's ``make signoff``, equal to R28's):

- ``signoff run signoff/lbp_tracker.toml --release -j 3``, 01:19 to
  01:58 UTC: SIGNOFF PASS, 30 checks, ``record`` among them.
- ``signoff run signoff/lbp_tracker_eco.toml --release -j 3``, beside
  it, 01:19 to 01:58 UTC: SIGNOFF PASS, 31 checks.
- ``signoff run signoff/lbp_tracker_metal.toml --release -j 6``, 01:59
  to 02:23 UTC: SIGNOFF PASS, 31 checks.

The metal release run began before the ``--record`` run had ended, so
its ``record`` check compared against M18's metal rows (setup +0.147 ns,
within 2% of the period of M19's +0.125 ns); the committed
``runs/signoff.csv`` holds M19's rows from the ``--record`` run. The
frozen and kit-ECO figures of the release runs equal R28's (+0.575 /
+0.939 and +0.164 / +0.768 ns at slow, +0.018 and +0.026 ns of hold).

What release 1.2 still needs is the one-command ``make -j2 signoff``
from a clean clone of the release commit, placed beside the lock, with
``--release`` on all three configurations after it: these runs took
their release 1.1 databases, the dry run and the revision's synthesis by
copy, and M19 ran its metal stage and sign-off by hand rather than in
``make signoff``. A clean clone of 7b4829a was started for this at 21:32
UTC; it was stopped in the frozen flow's routed repair at 00:46, once
7b4829a was superseded.

8. Stage Times
==============

============================================  ================
Stage                                         Time
============================================  ================
metal stage, M17 (3 rounds)                   1,422 s
metal stage, M18 (3 rounds)                   1,406 s
metal stage, M19 (5 rounds, 1 for antennas)   2,631 s
finishing, pin-limit gate and GDS             about 8 min
views                                         about 15 min
sign-off of the metal database alone          49 min at 8 cores
three sign-off runs side by side (M18)        about 65 min
============================================  ================

9. Weaknesses Found
===================

- The router's jumper repair works on the global route and can leave an
  antenna that only the spliced database shows; the stage now leaves the
  spare out, which moves the fix and costs a round.
- M18 and M19 made the same first plan, but their first rounds routed
  15 and 14 held nets again (33 and 31 real markers); the cause was not
  traced.
- The drop count's ``nor(q[0], d[0])`` wire (255 um) had no spare buffer
  in reach in M19; its transition met the limit.
- The drop count's full register stands 733 um from the farthest driver
  of its pins:
  the spare flip-flops on ``clk`` near the counters are few.
- M17's stage log was overwritten by M18 before it was kept; its figures
  above were read from it during the run.
