.. ------------------------------------------------------------------
.. release_r24.rst    Release 1.1: runs R24 to R27
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release 1.1, Runs R24 to R27
=====================================================================

1. Cause
========

Runs R22 and R23 (``release_r22.rst``) stopped in two places. The kit
ECO's first ``repair_design`` stopped on a reset net that reached a
``dont_touch`` spare flip-flop::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_12_flop/RESET_B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net8092

and the frozen views' port timing check failed::

    Port timing check FAIL, mode func, tolerance 40 ps on the bare figures:
      slow: pix setup: +48.8 ps at pix_frame_start fall

2. Diagnosis
============

2.1 Spare reset
---------------

In R23's frozen ``final.odb``, ``net8092`` ran from ``place8092`` (an
``sg13g2_buf_1``) to seven ``u_patch[7].clear_pairs`` registers at y 313
to 340 um and to ``spare_12_flop`` at y 22.7 um, with an antenna diode at
the flop: a branch of about 300 um and a fanout of nine. Cluster 12 covers
a row strip at the die's bottom edge, where no register lies, and its
flip-flop took the reset net of the nearest register, 300 um away. The
resizer could not split that net past the ``dont_touch`` flop, neither in
the frozen routed repair (the same RSZ-3006, caught) nor in the kit ECO,
where it stops the stage.

Fix (commits 83bbb5d and 6a014a1): the spare flip-flop's ``RESET_B`` is
tied low by its own cluster's tie cell, like its data pin. A third tie
cell put the spares at 1.99% of the cell area after placement, against
the limit of 2% (a trial placement at 83bbb5d, run R24's first start,
stopped by hand); the cluster now holds one inverter instead of two,
and the reset pin takes the second one's place on tie 0 (143.4 um2 a
cluster). The flip-flop stays on the clock net of the nearest register.

2.2 Views' port timing
----------------------

Every port of one clock differed by the same amount: 47 to 49 ps for
``clk`` and 13 to 14 ps for ``pclk`` at slow, against 28 to 30 ps and 12
to 13 ps in R21. The models' ``clk`` pin capacitance was 0.259 pF (R21:
0.192 pF), ``pclk`` 0.086 pF. The clock port drove the wire to the tree's
root buffer itself: the ``clk`` port lies on the top edge at x 855.7 um,
the root buffer ``clkbuf_0_clk`` at (1106.4, 653.9) um. A Liberty model
gives that wire as a lumped pin capacitance at the driver, while the flat
netlist sees it through the wire's resistance; the driver's delay into it
then differs by the amount above, and grows with the wire.

Fix (commit 83bbb5d): after the tree, each clock port drives one
``sg13g2_buf_16`` beside it (``clkbuf_port_clk``, ``clkbuf_port_pclk``,
13.3 um from their ports), which drives the old root net.

3. Run R24
==========

Commit 6a014a1, ``make -j2 signoff`` from a clean clone beside the lock,
THREADS=4, ROUTE_THREADS=8. Exit 2 after 3,052 s.

==========================================  ==============================
Stage or check                              Result
==========================================  ==============================
Frozen flow, final (flow extraction)        setup slow +0.193 ns, hold
                                            fast +0.030 ns
Hold-fix share (``hold_share.py``)          0.91%
Centre tile after placement                 68.5%
Spares (``check_spares.py``, final)         105 clusters, 15,050.4 um2,
                                            1.65%, worst 141.3 um
Views' port timing                          PASS, worst 1.2 ps in both
                                            modes (was 48.9 ps)
Kit ECO                                     stopped, see below
==========================================  ==============================

The kit ECO repaired and legalized (functional setup at slow +0.393 ns
in the placement estimate), then stopped at the placement check::

    [WARNING DPL-0004] Placed in rows check failed (8).
     _42695_
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The eight were replacements one site wider than their cells (for
example ``sg13g2_inv_1`` to ``sg13g2_inv_2``) at the ends of rows. They
overlapped no cell, so the first legalization kept them where they
stood, and they reached past their rows' ends. Fix (commit 307ba09): a
replacement that does not lie inside one row segment counts as
overlapping and takes the nearest free sites.

4. Trials K4 and K5
===================

Both ran the kit ECO of commit 307ba09 on R24's frozen database, in a
scratch copy of the repository, with a build folder of their own.

K4 stopped after the placement check (a line added to the scratch copy
only): the check passed, 23 existing cells moved, none over 20 um, the
largest ``clkload145`` (``sg13g2_inv_1`` to ``sg13g2_inv_2``) by 18.96
um.

K5 ran the whole stage (ROUTE_THREADS=6, 2,194 s). Its first routed
extraction missed one endpoint::

    Functional setup slow WNS -0.043 TNS -0.043 (6_kit_paths_round1.rpt)
    Skew u_patch[3].a_address[6]_reg/D   setup -0.043 ns, launch 2.699 ns, hold 0.429 ns, 0 stages
    Skew buffer eco_kit_skew_0 on clknet_leaf_30_u_patch\[3\].gated_clk: 1 registers

The path starts at ``u_sequencer.patch_sad_start_reg`` and passes
``place8202``, an ``sg13g2_buf_2`` driving 0.294 pF to eight loads at a
0.769 ns slew; its capture clock arrives 0.47 ns before its launch clock.
Round 2 read +0.429 ns with no miss. ``eco_changes.py`` on K5's
``6_eco.odb`` passed: 1.66% changed, largest move 18.96 um, the 1,050
spares unchanged.

The skew buffer came before any resizing of the routed layout, since the
routed rounds placed skew buffers first. Fix (commit 536287f): skew
buffers serve only misses that a routed round of resizing has left, from
round 2 on.

5. Run R25
==========

Commit 307ba09, ``make -j2 signoff`` from a clean clone beside the lock.
Exit 2 after 6,840 s. The frozen flow repeated R24's to the picosecond,
and the kit ECO repeated K5's: one skew buffer in round 1, +0.429 ns
after round 2.

================================  =====================  =====================
Figure (sign-off)                 Frozen                 ECO
================================  =====================  =====================
Verdict                           SIGNOFF FAIL: clocks   SIGNOFF FAIL: clocks
Checks passed                     28, ``lock`` among     29, ``lock`` among
                                  them                   them
Setup at slow, func / shift       +0.193 / +1.078 ns     +0.429 / +1.127 ns
TNS                               0                      0
Hold at fast, func / shift        +0.035 / +0.035 ns     +0.035 / +0.035 ns
Hold-fix share                    0.91%                  1.27%
SRAM pins, worst output / input   29.2% / 72.1%          31.7% / 69.6%
Spares                            105 clusters, 1.65%,   1,050 unchanged,
                                  worst 141.3 um         1.62%
Centre tile density               68.5% after placement  85.0% (not judged)
Changed share, largest move       n/a                    1.66%, 18.96 um
Skew buffers                      n/a                    1
================================  =====================  =====================

Every own check in ``make signoff`` passed. ``clocks`` failed on one
pin in both databases::

    slew/func/typ_1p20V_25C fail 228.95 ps (at most 150), u_capture.port_data[21]_reg/CLK; 1 of 8743 pins over

The tree builder had hung ``u_capture.port_data[21]_reg`` on the net
``clknet_5_29_0_clk_regs``, whose driver stands at (1033.9, 842.9) um,
619 um from the register, while the leaf buffer ``clkbuf_leaf_98_clk_regs``
on the same net stood 20.2 um from it and drove two registers. A scan of
R26's ``5_cts.odb`` found 25 flip-flops more than 150 um from their tree
buffer, 14 of them spare flip-flops; all but one passed the slew limit.
Fix (commit e6c7a66): after the tree, a flip-flop more than 150 um from
its driver moves onto the nearest tree buffer of its net within 80 um
that drives fewer than eight pins. On R26's ``5_cts.odb`` three move,
``port_data[21]`` among them; 22 stay, with no buffer in reach.

The centre tile reads 85.0% after the ECO, at tile (3, 6), against 68.5%
after placement: the frozen flow's tree, repair and hold cells and the
ECO's replacements fill the tile. The 70% bar is judged after placement
only.

6. Run R26
==========

Commit 536287f, from a clean clone. Its frozen flow repeated R24's, so
its sign-off would have failed on ``clocks`` as R25's did, and it was
stopped by hand after the kit ECO. The ECO's first routed round missed
one endpoint at -0.043 ns, as in K5; with skew buffers held back to round
2, the round resized one cell up and round 2 read +0.373 ns at slow with
no miss and no skew buffer.

7. Run R27
==========

Commit e6c7a66, ``make -j2 signoff`` from a clean clone beside the lock.
After the tree, three flip-flops moved onto a tree buffer beside them,
``u_capture.port_data[21]_reg`` among them. The frozen flow finished at
+0.575 ns setup at slow and +0.018 ns hold at fast in its own
extraction, and the views' port timing passed with a worst difference
of 1.5 ps in both modes.

The kit ECO stopped at the placement check after its first
legalization::

    [WARNING DPL-0005] Overlap check failed (2).
     u_regfile.config_bundle\[32\]_reg (sg13g2_sdfrbpq_1) overlaps place8320 (sg13g2_buf_2)
     u_sequencer.move_high_y\[10\]_reg (sg13g2_sdfrbpq_1) overlaps _65831_ (sg13g2_o21ai_1)
    [ERROR DPL-0033] detailed placement checks failed.

Four cells had been placed by pushing their neighbours along the row
and seven in a neighbour's place. The two overlaps are between kept
flip-flops and cells beside them; which of those moves made them was
not traced in this session.

A sign-off run was started by hand on R27's frozen database beside the
kit ECO (``signoff run signoff/lbp_tracker.toml -j 4`` with an ``--out``
of its own). Its ``clocks`` check passed, 16 of 16 items, with the moved
flip-flops. Its verdict came after this section was first committed:
SIGNOFF FAIL, with 29 checks passed and ``record`` alone failed, since
a run without ``--record`` compares its figures with those recorded for
release 1.0. Trial K6 and run R28 (``release_r28.rst``) trace and fix
the two overlaps.
