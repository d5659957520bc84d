.. ------------------------------------------------------------------
.. release_r29.rst    Revision 1.2: runs M14 to M16 and release run R29
.. ------------------------------------------------------------------

=====================================================================
Run Record: Revision 1.2, Runs M14 to M16 and Release Run R29
=====================================================================

1. Clones and Build Folders
===========================

A clean clone of 9e50371, placed beside the lock with an empty build
folder, built release 1.1's two databases, their views and the kit dry
run with ``make -j2`` (frozen flow, frozen ECO, kit ECO). The files of
those stages are the same in every later commit of this record
(``git diff --stat 9e50371`` lists none of them), and the build folder
redoes a stage only when the content of its inputs changes.

- **M14**: that clone, pulled to 0a13959, ran ``make -j2 signoff``.
- **M15 and M16**: a clean clone of 124f841, whose build folder took the
  release 1.1 stages of the first clone by copy, was pulled to each
  later commit in turn and ran ``make -j2 signoff`` again. Each time
  only the kit dry run, the revision's RTL copy and synthesis, and the
  metal stage and those after it ran again.

So the release 1.1 databases of R29 were built from the files of
9e50371 by a clean clone, and not by the ``make signoff`` of the
release commit itself; everything of revision 1.2 and all three
sign-off runs and own checks were.

2. Run M14 (0a13959)
====================

The plan took 90 spares and, after the triage left five out in round
1, 93. Real markers after each round and the stage's clock:

=====  =======  ========
Round  Markers  Time, s
=====  =======  ========
1      30       258
2      13       1,169
3      4        2,293
4      1        3,326
5      2        4,557
6      4        5,552
7      0        6,702
=====  =======  ========

Every changed net that kept a wire had a tap (70 nets, 71 taps), and
the router spent about 13 of each round's 18 minutes on the markers of
branches against their own nets, which it cannot clear. In round 4 the
triage routed ``u_sequencer.config_refused[14]`` whole, whose wire
reached Metal4, so Via3 and Metal4 changed on that net. The finishing
stage read +0.135 ns of setup at slow and +0.038 ns of hold at fast in
the flow's extraction.

``signoff run signoff/lbp_tracker_metal.toml -j 5 --out
build/signoff/m14`` (without ``--record``): SIGNOFF FAIL, 25 checks
passed (``lvs``, ``gatesim``, ``slack``, ``antenna``, ``mutants`` among
them; setup +0.135 ns, hold +0.026 ns). It failed:

- ``equiv`` and ``rtl``: the 16 bits of ``CONFIG_REFUSED`` and its full
  register had no partner. The netlist's count of refusals steps on
  three inputs, and the enable net that the plan traced and read in the
  detector is only one of them: at 0xFFFE, with that input high and
  another holding the count, the detector set the full register. The
  stage's own function check compared the detector with its own formula
  and did not see it.
- ``frozen``: Via3 and Metal4 changed on ``config_refused[14]``.
- ``routing`` and ``drc``: Metal2 minimum area (M2.d) at (1,305.60,
  1,044.54) um on the abandon enable: a Via2 left at the end of a kept
  piece whose Metal2 piece pruning had taken.
- ``record``: no row, as the run had no ``--record``.

3. Run M15 (124f841)
====================

Changed nets whose wires lie on Metal1 to Metal3 were routed whole; the
eight whose wires reach Metal4 or Metal5 kept them with nine taps.
Rounds took 486 to 579 s: 31 and 14 real markers after rounds 1 and 2,
0 after round 4 (the count after round 3 was not kept), spliced at
1,958 s. In round 3 the triage routed the held net
``u_sequencer.frames_skipped[11]`` again, whose wire reached Metal4, so
Via3 and Metal4 changed on it; the spliced database held the same
loose Via2 on the abandon enable as M14's. Its ``make`` was stopped by
mistake at 17:37 UTC together with M14's; the stage's process ran to its
end, and no finishing stage or sign-off ran on it.

4. Changes after M14 and M15
============================

- e1cbd2e: a via at the end of a kept piece whose far side meets
  nothing kept is taken out, in the scratch design and the splice (on
  M15's inputs it found that one Via2 and nothing else); a held or kept
  wire is routed again only if it reaches no higher than Metal4; the
  ``[frozen] layers`` are Via4, Metal5, TopVia1 and TopMetal1.
- 8b36df2: the full register's detector reads ``q[0] | d[0]`` in place
  of ``q[0] | enable``, exact for every set of events. The function check
  now runs each sampled state and event pattern through the patched
  count and requires the full register's next state to be set exactly
  where the count goes to 0xFFFF. On M14's plan it fails (``config_refused:
  from fffe with events 10 the full register reads 1 where the count
  goes to fffe``); on the new plan it passes.
- e99fc18: ``d[0]`` ends the refusal count's path from the register file,
  which crosses from ``pclk`` under a one-cycle bound. In 8b36df2's plan
  the last merge stood 500 um from the OR gate and the placement
  estimate read -0.342 ns at slow on the full register; the full
  register now stands by ``d[0]``'s driver, and the last merge is
  chosen with the OR gate, before the trees: +0.311 ns, the block's worst
  endpoint in that estimate. A start of 8b36df2 was stopped in its
  second round for this.
