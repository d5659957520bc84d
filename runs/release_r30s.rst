.. ------------------------------------------------------------------
.. release_r30s.rst    Release 1.2: status assertion mend, runs R30S
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release 1.2, Status Assertion Mend and Runs R30S, R30ES
=====================================================================

1. Cause
========

The assertion ``launch_on_current_compare`` of ``trk_sequencer``, added
with the registered status comparison in dddf5d7, stopped the simulation
when ``presetn`` was asserted in the ``clk`` cycle after a change of the
core's status while the status request bit was 1. It rested on the rule
that a request stays open for the two cycles of the acknowledge
synchronizer. ``presetn`` returns the register file's acknowledge to 0 at
any time, so the synchronized acknowledge can move without a transfer:

=====  ===============================================================
Edge   Event
=====  ===============================================================
E0     A result is published (or a frame start changes a counter).
       ``presetn`` falls before E1 and the acknowledge returns to 0.
E1     ``status_differs`` becomes 1. The acknowledge synchronizer's
       first stage takes 0.
E2     Launch: request 1 equals the synchronized acknowledge 1. The
       request goes to 0 and the synchronized acknowledge to 0.
E3     Request 0 equals acknowledge 0, and ``status_differs`` still
       holds the comparison made before E2's load: a second launch.
=====  ===============================================================

The register file, once out of reset, sees request 1 against its
acknowledge 0 and captures the second bundle, so the function was right
and only the assertion was wrong. No earlier bench or unit bench run met
the case.

2. Fix
======

Commit b04f69a replaces the assertion with ``launch_after_launch``: a
launch in the cycle after a launch is allowed only when the synchronized
acknowledge moved on the first launch's edge. A transfer moves it only
while a request is open, at least two cycles after the launch, so only a
register-file reset can. The comment above the comparison and
specification section 6.3 now state the crossing across a register-file
reset, with the margin that keeps the bundle stable: both launches come
within three ``clk`` cycles of the fall of ``presetn``, and the register
file first samples a bundle at the fifth ``pclk`` edge after ``presetn``
rises. The design review has row F6.

The config crossing was read for the same premise. The register file has
no assertion, its launch reads the synchronized acknowledge of the same
cycle, and a core reset that moves the core's acknowledge while the
register file launches closes that request before the core's ready level
rises, after which the rise resends the registers. Nothing there relied
on a request staying open.

Synthesis ignores assertions. ``1_synth.v`` of b04f69a is byte-identical
to run R30's (md5 ``7b0e6e09``), so R30's databases are the layout of
this RTL and were not rebuilt.

3. Tests
========

Two tests were added, and each was run on the RTL before b04f69a, on a
copy of it with the assertion turned into a print, and on b04f69a.

=====================================  ================  ===============  ==========
Test                                   RTL before        Assertion as     b04f69a
                                                         a print
=====================================  ================  ===============  ==========
Bench run ``status_reset``             stops at          BENCH PASS       BENCH PASS
                                       63,201 ns
Unit bench ``trk_sequencer_tb``        stops at          PASS             PASS
                                       729.388 us
=====================================  ================  ===============  ==========

``status_reset`` asserts ``presetn`` 0 to 3 ``clk`` edges after a
published result, a skipped frame or an abandoned capture, at a random
point of the cycle, for 1 to 6 ``pclk`` cycles, in 24 episodes. After each
it checks the status registers, the resend of the disabled bundle, the
held position and counters, and tracked frames; a final pass tracks every
frame of the segment. The bench cannot see the request bit, so a probe
copy of the bench under ``/tmp``, not committed, printed it at each fall:
11 episodes met bit 0 and 13 met bit 1, and 4 episodes (0, 5, 16 and 17)
gave successive launches. A copy of the RTL with ``COLUMNS`` 8 and one
with 24 gave the same counts and passed.

The unit bench asserts ``presetn`` 0.30 to 6.88 ns after a status change
in 48 cases, 24 at each request bit, after published results and counted
frame starts, 1 to 6 ``pclk`` cycles long. It counts the cases that met
the window, requires successive launches at bit 1 (24 of 24) and checks
each capture, the status registers, the resend and the next result. A
copy that blocks every launch in the cycle after a launch fails it with
20 errors (no status capture, then wrong counter and position reads).

A copy of the sequencer with the request condition taken out of the
launch fails ``launch_after_launch`` in bench run ``workload`` at
3,434 ns, as it failed the old assertion.

4. Runs
=======

CI run C28, the CI script on a clean clone of b04f69a, passed its twelve
steps in 1,275 s. Its function sign-off gave lines 100%, branches 99.5%,
mutants 29 of 30 and control mutants 18 of 20, with the same survivors as
C26.

Runs R30S and R30ES are ``signoff run`` without ``--record`` on each
configuration, ``-j 5`` side by side, in a clean clone of b04f69a whose
``build`` is R30's build folder. They judge R30's databases with the
bench of b04f69a, whose gate-level runs now include ``status_reset``.

Both ended with SIGNOFF PASS, ``record`` among the checks passed, and
every figure equal to R30's::

    SIGNOFF PASS lbp_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lbp_tracker_eco: 31 passed; not applicable: rebuilt, levels, faults

The table gives the main figures. ``gatesim`` ran the eleven bench runs on
the synthesized and final netlists of each database.

=================================  =====================  =====================
Figure                             R30S frozen            R30ES kit ECO
=================================  =====================  =====================
Verdict                            SIGNOFF PASS, 30       SIGNOFF PASS, 31
Setup WNS at slow, func / shift    +0.450 / +0.762 ns     +0.153 / +0.438 ns
Hold WNS at fast                   +0.036 ns              +0.029 ns
Clock transition at typ, worst     93.91 ps               100.75 ps
Power at typ                       59.00 mW               61.50 mW
Static IR drop                     0.167%                 0.238%
Cell area                          916,624 um2            940,679 um2
Gate-level bench runs              22 of 22               22 of 22
=================================  =====================  =====================

The project's own checks read the databases, which did not change, and
were not run again. Their R30 figures stand (``runs/release_r30.rst``).

5. Not Checked
==============

- The bench reaches the failing window in 4 of its 24 episodes, a count
  that only the probe gives. A change of earlier stimulus can move the
  parity of transfers, so the probe must be repeated after one.
- Neither test asserts ``presetn`` in the cycles E1 or E2, while a request
  with bit 0 is open, or together with ``rst_n``, and the bench's events
  leave out RESULTS_DROPPED, REFUSED and TRACKING.
- The assertion cannot see the register file's reset, so it admits a
  second launch after any move of the synchronized acknowledge on a
  launch's edge.
- The margin of section 2 holds for ``pclk`` up to its 50 MHz and ``clk``
  at 135 MHz, and no upper limit on ``pclk`` is stated elsewhere.
- Specification 2.7 counts skipped and abandoned frames one cycle after
  the frame start, which at the ports is two edges after the edge that
  takes the beat. The bench's comment in ``apb_reset`` calls POSITION
  undefined after a size-0 disabled bundle, where specification 2.1 keeps
  it, and ``status_reset`` relies on 2.1.
- ``signoff run --release`` was not run: the kit ECO's move and skew
  buffer rows of R30 stay open (``signoff/pending``).
