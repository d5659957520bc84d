.. ------------------------------------------------------------------
.. metal_m13.rst    Revision 1.2: metal-only ECO, runs M10 to M13
.. ------------------------------------------------------------------

=====================================================================
Run Record: Revision 1.2, Metal-Only ECO, Runs M10 to M13
=====================================================================

1. Start
========

Every run starts from the kit-update ECO database of release 1.1 (run
R28's, in the build folder of ``metal_m9.rst``), at 4 threads and 8 for
routing. None of the four ran to a routed database: M10 and M12 were
stopped, M11 crashed and M13 stopped on one marker. No sign-off run was
made in this record, and the revision is not signed off.

2. Form of the Fix
==================

Run M9 missed setup by 0.304 ns at slow on a detector of five spare
gates in series (``metal_m9.rst``). The full register now reads bits 15
to 2 from a second register a cycle late, and the enable in place of
``d[0]`` (specification section 15.1, with the proof by induction over
the cycles). The revision's RTL (``eco/rev12.patch``) holds the same
form, so ``equiv`` compares like with like.

Checks run on the revision's RTL (``tests/eco/saturation_mutants.sh``,
about 6 minutes): the unit bench passed, the top-level saturation run
passed in 67,211 cycles (FRAMES_ABANDONED at 0xFFFF after 65,537), and
all five mutants were killed: the four that take out one count's limit
and a fifth whose late term reads bits 15 to 3, which the bench's new
per-cycle check of the late term names (``dropped counter fffa: late
upper bits disagree``). ``signoff run signoff/lbp_tracker_metal.toml
--only lock,design,bench`` passed its 3 items (``bench_saturate_cycles``
67,191).

Placement estimates on the edited database before routing (slow
corner, placement parasitics): every full and high register's input
met by +2.4 ns or more, and the worst endpoint of the block read
+0.371 ns, on a path that the fix does not touch. On M9's plan the same
estimate read -0.051 ns at the detector, which routing took to -0.304 ns.
The stage's own function check was seen to fail on a planted fault in
each new detector: ``--plant-fault 0`` gave "the full register's
detector is wrong", the earlier default gave "the high register's
detector is wrong".

3. Runs
=======

- **M10** (work tree ahead of 9706659): 88 spares. Round 1 left 28
  markers; the triage left three spares out, and the new plan found no
  second flip-flop on ``clk`` for the abandon count, so that count was
  dropped. The abandon enable's kept wire was routed whole again (its
  Metal2 pieces ran past both moved loads). Stopped in round 2.
- **M11**: kept wires that lose pins keep their pieces in groups, each
  group joined to the branch by a tap of its own; pieces on Metal1 to
  Metal3 within 0.4 um of a moved pin go. The abandon enable kept its
  Metal4 piece in the scratch design (two taps). The triage crashed
  after round 1 on a name clash in the script; fixed before M12.
- **M12** (9706659): the second plan again dropped the abandon count. A
  leftover line in ``metal_fix.py`` took a third spare flip-flop per
  count and left it unconnected. Stopped in round 2.
- **M13** (558eb98): 90 spares in the first plan, 93 after the triage
  left five out; every count made. Real markers after each round: 30,
  14, 4, 2, 1 and 1. The stage stopped after round 6 (4,135 s): the last
  marker is a Metal2 spacing marker on one branch net alone
  (``eco12_tap_16`` at (1,284.1, 1,161.4)), which the triage takes as
  real but for which it has no action, so the stage ends with an error,
  as it must. No spliced database, no finishing stage, no timing on
  routed wires.

4. Next
=======

- The triage must act on a marker that names one new net alone. Commit
  after 7087c09 moves the branch's tap for such a marker: run by hand on
  M13's last marker report, it gave ``avoid u_sequencer.config_refused[1]
  2`` where it had given no action. No stage has run with it.
- Then the routed timing of this form, a sign-off run with
  ``--record``, views, and the release run of revision 1.2.
