.. ------------------------------------------------------------------
.. metal_m9.rst    Revision 1.2: metal-only ECO, runs M1 to M9
.. ------------------------------------------------------------------

=====================================================================
Run Record: Revision 1.2, Metal-Only ECO, Runs M1 to M9
=====================================================================

1. Start
========

Every run starts from the kit-update ECO database of release 1.1
(``build/lbp_tracker_eco/final.odb`` of run R28, copied into the build
folder of this work with its stamps, so that ``make`` took it as built).
M1 to M3 ran the work tree ahead of commit 1718c82, M4 and M6 that
commit, M7 d202f8b, M8 80b83ad and M9 85d5a59. Figures marked "estimate" come from placement parasitics on the
edited database before routing; "flow" figures from the finishing
stage's own extraction.

2. Form of the Fix
==================

The four counts (``FRAMES_SKIPPED``, ``FRAMES_ABANDONED``,
``RESULTS_DROPPED``, ``CONFIG_REFUSED``) each need a 16-input AND of the
count, which takes 15 two-input merges of the clusters' gates. Three
forms were tried:

=====================================  ============  ====================  ==============================
Form                                   Counts fit    Setup at slow         Outcome
=====================================  ============  ====================  ==============================
Detector gates the enable, same cycle  3 (450 um)    -2.85 ns, estimate    in series with the 5.1 ns
                                       4 (600 um)    -3.35 ns, estimate    ripple increment
Detector gates the event registers'    2             -0.577 ns, flow (M1)  the gate costs 0.58 ns on the
input (skipped, abandoned only)                                            abandon decode (0.16 ns spare)
Full register on a spare flip-flop     2 (500 um)    +0.371 ns, estimate   kept; see section 4
holds off the enable                   4 (700 um)    +0.362 ns, estimate
=====================================  ============  ====================  ==============================

The third form leaves the increment's path with one more gate on the
enable, and gives the detector a whole cycle. It needs a spare
flip-flop on each count's clock root: seven clusters near the
sequencer have one on ``clk``, five others sit behind the patch units'
clock gates or on ``pclk``. ``equiv`` passed on the edited database of
this form (6 of 6 items, 36 s) before any routing.

3. Routing
==========

M1 routed every changed net whole in a scratch design that held all
other nets as special wiring. The new wires lay on Metal1 to Metal3, but
the old wires of nine changed nets reached Metal4 and Metal5, so nine
masks changed (``metal_wires.py compare``: Metal1 to Metal5, Via1 to
Via4). Routing every net whole also met shorts where a held wire covers
a spare's pin: four rounds added nine neighbours, a clock leaf net of
``u_patch[5]`` among them.

From M2 on, a changed net that only gains pins keeps its wire and gets a
branch to a tap pin cut into one of its Metal2 or Metal3 pieces, and an
enable that loses loads keeps its wire less what touched them. Trial
scratch routes on M1's plan gave Metal1 to Metal3 and Via1, Via2 only.
M2 still routed high neighbours whole and was stopped; M3 stopped at its
fourth round on eleven shorts between the kept abandon enable and the
new enable net at the moved loads. M4 added the triage of the markers
(``metal_wires.py triage``): a held neighbour on Metal1 to Metal3 is
routed again, the spare under a higher one is left out of a new plan
(``spare_90_nand``, ``spare_87_flop``), a blocked branch takes another
tap, and a kept wire that blocks the fix is routed whole. Real markers
fell 26, 22, 10, 0 over four rounds.

4. Run M4
=========

Commit 1718c82, ``make metal-views`` on the build folder above (stage
2,667 s beside a sign-off run), then GDS by the stage's command.

- 76 spares in 25 clusters: 19 for ``FRAMES_SKIPPED``, 20 for
  ``FRAMES_ABANDONED``, 19 for ``RESULTS_DROPPED``, 18 for
  ``CONFIG_REFUSED``, each with one flip-flop and one ``mux``; the
  farthest 661 um from an input. Seven enable loads moved.
- Changed wires against the kit ECO (``reports/metal_layers.txt``):
  Metal1 205 nets, Metal2 217, Metal3 205, Via1 205, Via2 205, and
  Metal4 and Via3 on one net: the abandon enable lost the Metal4 piece
  that led only to the two loads moved off it.
- Finishing stage: 0 filler cells placed, 0 antenna violations, hold-fix
  share 1.17%::

      Final  setup slow WNS -0.563 TNS -0.563, hold fast WNS 0.038 TNS 0.000, hold slow WNS 0.093

The one miss is the abandon count's detector into its full register
(``spare_65_flop/D``), with five spare gates of drive 1 on long wires::

      u_sequencer.frames_abandoned[10]_reg/Q   0.155 pF  0.986 ns
      spare_53_nand/Y                          0.152 pF  1.691 ns
      spare_87_nor/Y                           0.084 pF  1.478 ns
      spare_86_nand/Y                          0.083 pF  1.210 ns
      spare_87_andor/X                         0.134 pF  0.951 ns
      spare_61_nor/Y                           0.043 pF  0.784 ns
      slack (VIOLATED)                                    -0.563 ns

The placement estimate had put this path at +0.36 ns: the routed wires
on Metal2 and Metal3 alone take detours, and each stage's slew is 0.6 to
1.5 ns. The other three detectors met (+0.62 to +0.86 ns at their worst).

The stage's own function check was seen to fail once: with one detector
input moved to a wrong bit (``--plant-fault``) it stopped with
``frames_abandoned: the detector is wrong from ffff``.

A later ``make`` in the same folder, started for the GDS after a change
to ``metal_wires.py``, began the stage again and was stopped at once. It
had already overwritten ``logs/6_metal_eco.log`` and the plan reports.
The plan was made again with the two exclusions above, and its 76 spares
equal those connected in ``final.odb`` name for name. The stage's log
lines quoted here were read before that.

5. Sign-off and Own Checks of M4
================================

``signoff run signoff/lbp_tracker_metal.toml -j 7`` (without
``--record``, 2,765 s) ended SIGNOFF FAIL with 25 checks passed, ``equiv``
(6 of 6), ``rtl``, ``lvs``, ``gatesim`` (20 of 20, the saturation run on
the metal netlist among them), ``antenna``, ``crossings``, ``clocks``,
``power`` and ``ir`` among them. It failed on:

- ``slack``: setup in ``func`` at slow -0.563 ns on ``spare_65_flop/D``,
  1 of 18,020 endpoints, as in the finishing stage.
- ``electrical``: fanout 9 on ``place7976/X`` (at most 8) in every mode
  and corner. The abandon count's full register took its reset from the
  first bit's reset net, which had eight loads already.
- ``routing`` and ``drc``: two Metal2 notches (M2.b, 0.21 um) at
  (1,317.44, 1,101.89) on ``net7976`` and (1,358.72, 1,202.65) on
  ``u_sequencer.frames_abandoned[9]``, both between a branch and its own
  net's wire. The triage had taken every marker between a branch and its
  own net as none.
- ``frozen``: ``layers`` named the layers that the fix uses, but the
  check holds the named layers unchanged. Metal1 to Metal3, Via1 and Via2
  changed on 134 to 217 nets, and Metal4 and Via3 on the abandon enable.
  ``base_layers``, ``clock_tree``, ``outline``, ``pins``, ``pin_order``
  and ``ports`` passed.
- ``record``: no row for ``lbp_tracker_metal`` in ``runs/signoff.csv``,
  since the run was made without ``--record``.

Own checks on M4: scan shift simulation of its netlist (9 chains, 8,638
flops) PASS, hold-fix share 1.17% PASS, SRAM pins 31.8% output and
71.5% input PASS, floorplan and scan check PASS, ``check_spares.py
--used``: PASS, 76 used spares cut from their ties, every unused one
tied and open, 80 whole clusters left, whose worst coverage is 703.7 um
(not judged). Four-state check on the revision's RTL PASS.

6. Runs M5 to M8
================

- M5 was the stage started again by ``make`` for the GDS (section 4),
  stopped at once.
- M6 ran the stage of commit 1718c82 with stubs kept in a scratch folder,
  and was stopped after its first round when M7 took it over.
- M7 (commit d202f8b) added spare buffers on detector inputs over 250 um
  (11 in its plan), the reset net with the fewest loads, and the stubs.
  It was stopped in its second round when M4's sign-off showed the two
  notches.
- M8 (commit 80b83ad) moved the tap of any branch that came within
  spacing of its own net. It was stopped after two rounds with 71 and 70
  markers left, 40 taps moved in each: most of those markers lay inside
  the piece that a tap cuts open, which is whole after the splice.

7. Run M9
=========

Commit 85d5a59, ``make metal`` on the build folder of M4, at 4 threads
(8 for routing), beside CI run C23 for its first half hour. Its plan
took 86 spares before the triage left three out. Real markers after
each round: 31, 25, 22, 5, 1 and 0; the stage took 4,423 s.

- 86 spares, ten of them buffers on detector inputs over 250 um; four
  spares left out by the triage (``spare_90_nand``, ``spare_87_flop``,
  ``spare_93_buf``, ``spare_94_buf``); the farthest 652 um from an input.
- Changed wires (``reports/metal_layers.txt``): Metal1 217 nets, Metal2
  226, Metal3 218, Via1 217, Via2 218, and again Metal4 and Via3 on the
  abandon enable alone (five shapes). Its kept wire did not stay joined
  once the pieces on its moved loads were taken off, so it was routed
  whole; the cause was not traced further.
- Finishing stage: 0 filler cells placed, 0 antenna violations,
  hold-fix share 1.17%::

      Final  setup slow WNS -0.304 TNS -0.304, hold fast WNS 0.038 TNS 0.000, hold slow WNS 0.093

The buffers took the abandon detector's miss from 0.563 to 0.304 ns, on
the same endpoint (``spare_65_flop/D``). No sign-off run was made on M9,
nor its views: the work landed while its finishing stage ended.

8. Next
=======

The detector must reach its register within the cycle on routed wires.
Two changes would do it: register the upper byte's AND one cycle ahead
(exact in every reachable state, since a count moves by at most one a cycle), which halves each
detector's depth and needs a second spare flip-flop on ``clk`` for each
count, and take a spare ``buf_2`` on any detector net over 300 um.
