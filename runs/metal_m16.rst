.. ------------------------------------------------------------------
.. metal_m16.rst    Revision 1.2: metal-only ECO, runs M14 to M16
.. ------------------------------------------------------------------

=====================================================================
Run Record: Revision 1.2, Metal-Only ECO, Runs M14 to M16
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

So the release 1.1 databases of M16's ``make signoff`` were built from
the files of 9e50371 by a clean clone, not by that ``make`` itself;
everything of revision 1.2, all three sign-off runs (with ``--record``,
whose rows stay in that clone) and every own check were. No
``--release`` run was made, since the metal database failed.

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

5. Run M16 (e99fc18)
====================

The first plan took 89 spares; round 1 left three out (``spare_93_buf``,
``spare_90_nand``, ``spare_87_flop``) and the new plan took 93, in 27
clusters (20 to 26 a count). Real markers after each round: 29, 7, 1, 0
(486, 993, about 1,500 and 1,890 s); spliced at 1,898 s. Two held counter
bits that blocked the fix, ``config_refused[11]`` and
``frames_skipped[11]``, were routed again on Metal1 to Metal3, which took
their Via3 and Metal4 pieces off. Changed layers (``reports/metal_layers.txt``):

=========  ======
Layer      Nets
=========  ======
Metal1     224
Metal2     236
Metal3     226
Metal4     2
Via1       224
Via2       226
Via3       2
=========  ======

The sign-off's own figures (``build/signoff/*/report.json`` of the clone):

==================================  ================  ================  ==================
Figure                              Frozen            ECO               Metal (M16)
==================================  ================  ================  ==================
Verdict                             SIGNOFF PASS      SIGNOFF PASS      SIGNOFF FAIL
Checks passed                       29                30                27; failed
                                                                        ``slack``,
                                                                        ``equiv``, ``rtl``
Setup WNS at slow, func / shift     +0.575 / +0.939   +0.164 / +0.768   -0.717 / -0.717
TNS at slow                         0                 0                 -2.966 (8 ends)
Hold WNS at fast, func / shift      +0.018 / +0.018   +0.026 / +0.026   +0.026 / +0.026
Power at typ                        59.31 mW          60.37 mW          60.39 mW
Cell area                           914,879 um2       930,295 um2       930,295 um2
==================================  ================  ================  ==================

The frozen and ECO figures equal R28's. The metal database passed
``frozen`` (10 items: ``base_layers``, ``clock_tree``, ``outline``,
``pins``, ``pin_order``, ``ports`` and the four kept layers, Via4 and
up), ``routing``, ``drc``, ``lvs``, ``gatesim``, ``antenna``,
``electrical``, ``mutants``, ``ir`` and the rest. Its own checks in the
same ``make`` passed: scan shift simulation of its netlist, hold-fix
share 1.17%, SRAM pins (31.8% output load, 71.5% input slew), floorplan
and scan check, four-state check and update bound (1,918 and 1,937
cycles); the spare check with the used spares named passed (93 used in
27 clusters, every used input off the ties, every unused spare tied and
open) and notes a whole-cluster coverage of 696.5 um with 78 of 105
clusters unused, not judged.

Setup missed at slow in both modes on ``u_sequencer.config_refused[15]``
and seven other ends of the path from ``u_regfile.config_bundle[3]``
(``pclk``) through the refusal enable, under the crossing's one-cycle
bound: the enable's driver (``nor2_1``) drove 0.103 pF to the spare
multiplexer ``spare_86_mux``, 356 um off (1.28 ns), which drove 0.108 pF
back (0.96 ns). The nearer ``spare_89_mux`` had gone to a tree gate of
the abandon count. Commit 414e670 chooses the four multiplexers first
(placement estimate with M16's three left-out spares: +0.401 ns on that
end); no stage has run with it.

``equiv`` and ``rtl`` found all four full registers without a partner:
the RTL read ``q[0] || event`` and the netlist ``q[0] | d[0]``, which
differ once the full register is set, a state that no reset reaches but
that the comparison of next states covers. Commit 4c6e5b2 makes the RTL
read the gated step (``q[0] || skipped_count`` and the like). With it,
in a clone of 4c6e5b2 whose build folder held M16's databases,
``make revision`` and ``signoff run signoff/lbp_tracker_metal.toml
--only equiv,rtl`` on M16's metal database passed both (6 and 7 items;
6 of 29,046 RTL compare points rest on 20,000 random cycles), and
``--only lock,design,bench`` passed 3 of 3. ``tests/eco/saturation_mutants.sh``
on 4c6e5b2 passed: unit bench, top-level saturation in 67,211 cycles,
all five mutants killed.

6. Stage Times
==============

=================================  ===========
Stage                              Time
=================================  ===========
M14 metal stage, 7 rounds          6,737 s
M15 metal stage, 4 rounds          1,998 s
M16 metal stage, 4 rounds          1,926 s
M16 sign-off, three side by side   about 65 min, with the own checks
equiv and rtl alone (4c6e5b2)      224 s
=================================  ===========

All at four threads, eight for routing, and five cores for each sign-off
run.

7. Open
=======

- Run the stage of 414e670 or later, sign off with ``--record``, write the
  views, then the release run of revision 1.2 from a clean clone.
- The triage takes Via3 and Metal4 pieces off held wires that it routes
  again; keeping them with taps would hold the change to five masks.
