.. ------------------------------------------------------------------
.. release_r28.rst    Release 1.1: trial K6 and run R28
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release 1.1, Trial K6 and Run R28
=====================================================================

1. Cause
========

Run R27 (``release_r24.rst``, section 7) stopped in the kit ECO's
placement check after the first legalization::

    [WARNING DPL-0005] Overlap check failed (2).
     u_regfile.config_bundle\[32\]_reg (sg13g2_sdfrbpq_1) overlaps place8320 (sg13g2_buf_2)
     u_sequencer.move_high_y\[10\]_reg (sg13g2_sdfrbpq_1) overlaps _65831_ (sg13g2_o21ai_1)
    [ERROR DPL-0033] detailed placement checks failed.

The machine that ran R27 was replaced before this record, with its
build folders; R28 below rebuilt the frozen database.

2. Trial K6
===========

The kit ECO of commit 5d14f91 (the files of R27) ran on R28's frozen
``final.odb`` up to its placement check, with one line added to print
each cell that ``push_into_row`` moves and one to write the legalized
database. R28's frozen database gave the finishing stage's figures of
R27 to the picosecond (+0.575 ns setup at slow, +0.018 ns hold at fast),
and the trial stopped on the same two overlaps.

Both overlapping flip-flops had been pushed along their row (y =
1,156.68 um) by a replacement placed there by pushing:

- ``place6544`` (sg13g2_buf_2, from x = 1,146.24 um) moved 1.92 um and
  pushed six cells to the right, the last ``u_regfile.config_bundle[32]_reg``
  from 1,180.32 to 1,180.80 um. That flip-flop is 16.8 um wide and so
  ended at 1,197.60 um, over ``place8320`` at 1,197.12 um.
- ``place8416`` (from 916.32 um) moved 10.56 um and pushed three cells,
  the last ``u_sequencer.move_high_y[10]_reg`` from 947.04 to 948.48 um,
  which then ended at 965.28 um, over ``_65831_`` at 964.80 um.

``push_into_row`` collected the cells of the row within twice the reach
(38 um) of the pushing cell only, that is up to 1,186.64 um for
``place6544`` and 956.72 um for ``place8416``. A chain of abutting cells,
each pushed by less than the reach, ran past that window, and the first
cell beyond it was neither pushed nor counted as in the way. Both
overlaps come from this.

3. Fix
======

Commit af8499c: ``push_into_row`` collects every cell of the row segment
in which it places the cell. No other line of the flow changed.

4. Run R28
==========

Commit af8499c, ``make -j2 signoff`` in one command from a clean clone
placed beside the lock, with an empty build folder. It started at 21:40
UTC and ended with exit 0 at 01:39 UTC (14,304 s). The frozen flow
gave R27's figures; the kit ECO's first legalization placed four
replacements by pushing (``place6544`` now pushes 14 cells and
``place8416`` eight, the other way) and passed the placement check. Its
first routed round read +0.164 ns at slow with no endpoint missing, so
no second round and no skew buffer followed.

The figures below are the sign-off's own (``build/signoff/*/report.json``)
and the own checks' in ``make signoff``.

=================================  =====================  =====================
Figure                             Frozen                 ECO
=================================  =====================  =====================
Verdict                            SIGNOFF PASS           SIGNOFF PASS
Checks passed                      29, ``lock`` and       30, ``lock``,
                                   ``clocks`` among them  ``clocks`` and
                                                          ``frozen`` among them
Setup WNS at slow, func / shift    +0.575 / +0.939 ns     +0.164 / +0.768 ns
TNS at slow                        0                      0
Hold WNS at fast, func / shift     +0.018 / +0.018 ns     +0.026 / +0.026 ns
Setup WNS at typ, func / shift     +2.392 / +3.458 ns     +2.487 / +3.532 ns
Power at typ                       59.31 mW               60.37 mW
Cell area                          914,879 um2            930,295 um2
Hold-fix share                     1.01%                  1.17%
SRAM output load, worst            18.76 fF (29.3%)       20.37 fF (31.8%)
SRAM input slew, worst             0.400 ns (67.3%)       0.426 ns (71.5%)
Spares                             105 clusters,          1,050 unchanged,
                                   15,050.4 um2, 1.65%,   1.62%,
                                   worst 141.3 um         worst 141.3 um
Centre tile density                68.5% after placement  85.0% (not judged)
Views' port timing, worst          1.5 ps                 2.0 ps
Changed instances                  n/a                    478 (1.08%)
Largest move of a kept cell        n/a                    18.96 um (clkload145)
Banned cells                       7,835                  0
Skew buffers                       n/a                    0
=================================  =====================  =====================

The spare share is of each database's cell area: the same 15,050.4 um2
of spares against 914,879 and 930,295 um2. The ECO replaced 3,934 of
3,935 inverters, 3,288 of 3,332 buffers and 565 of 568 delay cells in
place; the rest belong to eight replacement groups that
``scripts/eco_changes.py`` counts as changes. It added 324 port hold
buffers (``eco_kit_hold_*``), 305 buffers in place of delay cells, 73
antenna diodes and five repair buffers (``wire9703`` to ``wire9707``,
one sg13g2_buf_8 and four sg13g2_buf_16), each driving a signal net.
None of the ECO database's 12,664 instances that the frozen database
lacks (fill and decap cells among them) has a pin on one of its 2,218
clock nets. The ten largest moves of kept cells are 12.4 to 18.96 um.

The scan shift simulation of both netlists (9 chains, 8,638 flops), the
four-state check and the update bound (1,918 and 1,937 cycles at 8 and 24
columns, against 2,500) passed.

5. Release runs
===============

After ``make signoff`` had written ``runs/signoff.csv`` (``--record``),
``signoff run signoff/lbp_tracker.toml --release -j 7`` and
``signoff run signoff/lbp_tracker_eco.toml --release -j 7`` ran side by
side in R28's clone, each with an output folder of its own.

==============================  =====================  =====================
Figure                          Frozen                 ECO
==============================  =====================  =====================
Verdict                         SIGNOFF PASS           SIGNOFF PASS
Checks passed                   30, ``lock``,          31, ``lock``,
                                ``clocks`` and         ``clocks``, ``frozen``
                                ``record`` among them  and ``record`` among
                                                       them
Not applicable                  frozen, rebuilt,       rebuilt, levels,
                                levels, faults         faults
==============================  =====================  =====================

Both started at 01:47 UTC and ended at 02:03 and 02:04. Their figures
equal those of ``make signoff``. ``make picture`` in the same clone then
wrote ``runs/layout.png``, and the ``runs/signoff.csv`` that
``--record`` wrote there is committed.

6. Stage times
==============

This machine ran the flow about twice as slowly as the one of R25, at
the same thread counts (four threads, eight for the router).

=================================  ===========
Stage                              Time
=================================  ===========
synthesis to placement             8 min
clock tree                         5 min
routing                            32 min
routed repair                      56 min
frozen ECO                         1,917 s
finishing and GDS                  5 min
views                              15 min
kit ECO                            2,193 s
ECO finishing and views            17 min
both sign-off runs side by side    47 min, with the own checks
``make signoff`` in all            14,304 s
both ``--release`` runs            17 min, side by side
=================================  ===========

7. Weaknesses found
===================

- New cells of the kit ECO's hold repair are set on the nearest free
  site, up to 224.8 um from where the resizer put them (the log lists 20
  over 60 um, ``hold9725`` among them). They are new cells, so the move
  check does not judge them; their paths met timing in the routed round.
- The routed repair of the frozen flow ran one repair round and two
  antenna rounds (56 min); the frozen ECO then held every endpoint.
