.. ------------------------------------------------------------------
.. release_r29.rst    Release 1.2: run R29
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release 1.2, Run R29
=====================================================================

1. Cause
========

Probes of release 1.1 found four RTL faults (design review, rows F1 to
F4). A write that met a wait state was taken twice, so a write of ACQUIRE
in the first ``pclk`` cycle after ``presetn`` inverted the toggle twice. A
write of ENABLE and ACQUIRE made after ``presetn`` alone went out in the
register file's first transfer, and the core compared the restarted toggle
with its own last bit, so it acquired only when the two differed. The
capture assertion ``done_follows_last_beat`` failed on a legal core reset,
and the status bundle was reset by ``rst_n`` while the register file could
be capturing it. Items 1, 2 and 4 change the netlist, so the frozen and
kit-update ECO databases of release 1.1 and the metal database of
revision 1.2 could not carry them.

The metal database of revision 1.2 (run M19) also put the saturating
counters' eight registers on spare flip-flops, which have no scan, and
the floorplan and scan check left every spare flip-flop out
(``runs/metal_m19_plan.txt``: ``spare_88_flop``, ``spare_82_flop``,
``spare_89_flop``, ``spare_90_flop``, ``spare_54_flop``,
``spare_65_flop``, ``spare_55_flop`` and ``spare_45_flop``, all
``sg13g2_dfrbp_1``). The counts' full registers could be loaded and
observed by no scan pattern, nor could the detectors and enable
multiplexers in front of them.

2. Changes
==========

Commit 9f1559e mends the RTL and takes the saturating counts of
``eco/rev12.patch`` into the RTL, the model and the benches, so that the
next layout carries them on scan flip-flops:

- ``trk_regfile`` takes a write only in the access cycle with ``pready``
  1, and its first configuration transfer after ``presetn`` carries the
  reset values; registers written before it leaves go in the next one.
- ``trk_sequencer``'s status bundle has no reset and loads only at a
  launch.
- ``done_follows_last_beat`` is disabled while a core reset was sampled in
  the three cycles before. No other assertion of the design reaches
  across cycles, at any array width.
- ``make signoff`` builds and signs off the frozen and kit-update ECO
  databases alone. The metal stage, its patch and its sign-off
  configuration stay in the tree and run at commit 9ccebb4.
- ``scripts/check_floorplan.py`` counts a spare flip-flop whose output
  drives a load as a flip-flop without scan.

Commits 1dba918 and 86db10a add the tests of each fault (design review,
rows F1 to F4), each seen to fail on the RTL of 9ccebb4 or on a scratch
copy with the one mend taken out: the register file's unit bench (15
errors on 9ccebb4), the sequencer's unit bench (bundle changed while a
request is open), bench run ``apb_reset`` (13 errors, among them frame 0
at (12, 7) with SAD 610 where the acquisition gives (25, 9) with SAD 0)
and bench run ``core_reset`` (the assertion fails at 12 of its 20 resets).
A write taken twice in the wait state is not visible at the ports once
the first transfer carries the reset values, so only the unit bench
catches that fault alone.

The scan check was seen to fail on a bad input. The machine that held
M19's database was replaced before this run, so the check ran on a copy
of R29's placed database in which ``spare_103_flop``'s ``Q`` drives
``spare_103_nand``'s input ``A``::

    FAIL  scan flops: 8648 scan flops, 1 flip-flops without scan (spare_103_flop), 103 unused spare flip-flops

The check of 9ccebb4 passes the same copy (``0 flip-flops without scan,
104 spare flip-flops``).

3. Run R29
==========

``make -j2 signoff`` started at 12:26 UTC in a clean clone of 9f1559e
placed beside the lock, with an empty build folder. During the routed
repair the clone was brought forward to b694bc3, whose changes since
9f1559e are tests, benches and documents, none of them an input of a
stage.

The routed repair ran one repair round and one antenna round (97 diodes)
in 4,738 s, and its last detailed routing stopped after 64 iterations on
four shorts against the Metal5 supply straps between the capture banks::

    violation type: Short
        srcs: net:net12059 net:VSS
        bbox = (1086.1400, 1069.5800) - (1086.3400, 1071.5800) on Layer Metal5
    violation type: Short
        srcs: net:bank_data0\[20\] net:VSS
    violation type: Short
        srcs: net:bank_data0\[20\] net:VDD
    violation type: Short
        srcs: net:position_y\[4\] net:VDD

The markers had fallen from 19 at iteration 10 to 4 at iteration 30 and
stayed there. Commit 53c3de4 makes the frozen ECO stage take the signal
nets of the routing stage's marker report, remove their wires and route
them again with its own changes. The stage, a minute in, was stopped,
the clone brought to 53c3de4 and ``make -j2 signoff`` started again at
14:17; the content stamps kept every stage before it. The stage routed
the three nets again, added no cell and ended with no marker::

    Nets with router markers from routing: 3 net12059 {bank_data0\[20\]} {position_y\[4\]}
    ECO: 0 cells added, 0 removed, 0 resized, 3 nets rerouted
    Router markers after the ECO: 0

4. Kit ECO
==========

The kit ECO replaced every banned cell (617 delay cells, 3,399 of 3,498
buffers and 3,975 of 3,984 inverters in place, the rest in 43 groups that
``scripts/eco_changes.py`` counts as changes) and added 550 port hold
buffers. Its first routed round then read -0.374 ns at slow on seven
endpoints, all on the status transfer's launch::

    Startpoint: u_match.position_y[10]_reg
    Endpoint: u_sequencer.status_bundle[114]_reg
      4.691 ^ u_match.position_y[10]_reg/Q (sg13g2_sdfrbpq_1)
      ... xor2, nor4, nand4, nor4, nand4, nand4: the 116-bit compare
      9.314 ^ place7858/X (sg13g2_buf_16)   ... the load enable's tree
     10.633 ^ u_sequencer.status_bundle[114]_reg/D
                            3.200   10.607   clock network delay (propagated)
                                    -0.374   slack (VIOLATED)

The path runs from the compare of the core's status with the bundle
through the launch decision to the load enable of all 116 bundle
registers, in one cycle, with the capture clock 0.52 ns earlier than the
launch clock. It was the frozen design's worst path at every stage
(+0.199 ns after placement, +0.557 ns in the finishing report). The
round's resizing left -0.532 ns on 81 endpoints, so the last resort of
the ECO (``doc/eco.rst``, section 2, step 7) gave 69 bundle registers
their clock through 28 skew buffers, and the third round read +0.016 ns
with no endpoint missing (the flow's extraction).

The routed rounds legalize their resized and new cells with the cells
beside them free to move and no bound on the distance. In the centre
column, 84.2% full after the ECO, the legalizer's summaries of the first
and second routed rounds give a largest displacement of 194.0 and 88.8 um
(new cells included), and ``scripts/eco_changes.py`` fails the
database::

    FAIL  largest move 88.80 um at _65725_ (sg13g2_nand2_1), 22 kept instances over 20 um

The ten largest moves (``reports/eco_changes.txt``) are 57.36 to 88.80 um,
among them ``_65672_`` resized to ``sg13g2_nor4_2`` and ``place7832`` to
``sg13g2_buf_2``; whether each lies in the launch path's cone was not
traced. Both misses stand in ``signoff/pending``. Their cause is the launch path, which a registered
compare would remove; that changes the netlist and needs a new layout,
which this session had no time for.

5. Sign-off
===========

Both whole sign-off runs (``--record``) started at 15:32 and ended at
16:09, side by side, with the project's own checks beside them. The
figures below are the command's own (``build/signoff/*/report.json``) and
the own checks' in ``make signoff``.

=================================  =====================  =====================
Figure                             Frozen                 Kit ECO
=================================  =====================  =====================
Verdict                            SIGNOFF FAIL           SIGNOFF FAIL
Checks passed                      28 of 29               28 of 30
Failed                             ``clocks``             ``clocks``,
                                                          ``parasitics``
Setup WNS at slow, func / shift    +0.164 / +1.478 ns     +0.016 / +1.458 ns
TNS at slow                        0                      0
Hold WNS at fast, func / shift     +0.046 / +0.032 ns     +0.018 / +0.018 ns
Setup WNS at typ, func / shift     +2.404 / +3.937 ns     +2.461 / +3.837 ns
Clock transition at typ, worst     182.94 ps (150)        206.13 ps (150)
Clock skew (command's reading)     0.728 ns               0.735 ns
Power at typ                       59.15 mW               60.57 mW
Static IR drop                     0.170%                 0.190%
Cell area                          915,305 um2            935,762 um2
DRC and LVS                        passed                 passed
Hold-fix share                     1.10%                  1.62%
SRAM output load, worst            16.27 fF (25.4%)       17.41 fF (27.2%)
SRAM input slew, worst             0.430 ns (72.3%)       0.413 ns (69.4%)
Spares                             104 clusters,          1,040 unchanged,
                                   14,907.1 um2, 1.63%,   1.59%,
                                   worst 144.7 um         worst 144.7 um
Centre tile density                67.4% after placement  84.2% (not judged)
Scan shift simulation              8,648 flops, 9 chains  8,648 flops, 9 chains
Views' port timing, worst          1.2 ps                 1.8 ps
Changed instances                  n/a                    928 (2.10%)
Largest move of a kept cell        n/a                    88.80 um (fails 20)
Banned cells                       8,099                  0
Skew buffers                       n/a                    28
=================================  =====================  =====================

The sign-off's three failures::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 182.94 ps (at most 150), u_regfile.u_ready_sync.q_reg/CLK; 1 of 8752 pins over
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 44751 loaded nets have no or partial parasitics (unrouted or open?): _17927_

The synchronizer's second stage ``u_regfile.u_ready_sync.q_reg`` takes
its clock from ``clknet_3_2_0_pclk``, a branch net of the ``pclk`` tree,
about 200 um from the net's driver ``clkbuf_3_2_0_pclk``, while the four
leaf buffers that the net also drives stand about 70 um from it. The
clock tree stage's step for far sinks had listed it, with a distance of
its own measure, and found no tree buffer within its 80 um reach::

    Far sink u_regfile.u_ready_sync.q_reg                  400.8 um from clkbuf_3_2_0_pclk, no tree buffer within reach

The same step left ``u_sequencer.status_bundle[44]_reg`` and
``[70]_reg`` 549.3 and 571.5 um from their drivers. The
flow's extraction of the kit ECO database shows ``_17927_`` in two parts
as well: the driver ``_51604_`` (``sg13g2_inv_2``, a replacement of an
``sg13g2_inv_1``) reaches three loads, and ``_52030_/A2`` hangs on a piece
of its own. DRC and LVS passed on that database. The wire reaches
``_52030_/A2`` through Metal2, Via2, Metal3 and Via2 again, and none of
its paths starts at a junction. A trial in a scratch session removed the
net's wire and routed it again (no marker), and the flow's extraction of
the net came out as before, in the same two parts, so whether the route
or its extraction is at fault was not traced. Neither cause was
mended in this run; both stand in ``signoff/pending``.

The function checks passed on both: ``bench`` (ten runs, the new cases of
``apb_reset`` and ``core_reset`` among them, on b694bc3's bench),
``gatesim`` on the final netlists, ``rtl``, ``equiv`` (6 of 29,052
compare points rest on 20,000 random cycles), coverage (100% of lines,
99.5% of branches) and mutants (29 of 30, control 18 of 20, the two known
survivors). The four-state check and the update bound (1,918 and 1,937
cycles at 8 and 24 columns, against 2,500) passed.

The floorplan and scan check passed on the placed, frozen and kit ECO
databases: 8,648 scan flip-flops, none without scan, 104 unused spare
flip-flops. The kit ECO's change count failed on the move bar alone
(section 4).

6. Stage times
==============

The stages ran at R28's thread counts (four threads, eight for the
router).

=================================  ===========
Stage                              Time
=================================  ===========
synthesis to placement             7 min
clock tree                         6 min
routing                            17 min
routed repair                      4,738 s
frozen ECO                         482 s
finishing and GDS                  3 min
views                              9 min
kit ECO                            3,093 s
ECO finishing and views            12 min
both sign-off runs side by side    38 min, with the own checks
``make signoff`` in all            12:26 to 16:09, with the restart
=================================  ===========

7. Not run
==========

- ``signoff run --release`` was not run, since both databases fail
  sign-off. Release 1.2 is not made.
- The scan check was not shown failing on run M19's metal database,
  whose machine was replaced; it was shown on a copy of R29's placed
  database (section 2).
- The launch path's fix, the clock pin's and the open net's were not
  tried in a layout.
