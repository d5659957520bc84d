.. ------------------------------------------------------------------
.. eco.rst    Kit-update ECO of the tracker block
.. ------------------------------------------------------------------

=====================================
LBP Target Tracker: Kit-Update ECO
=====================================

1. Update
=========

After closure the kit's late update bans every delay cell and every drive-1
buffer and inverter, and raises the wire capacitance of Metal1 to TopMetal1
by 10%, in the extraction rules and in the placement and routing RC.
``scripts/kit_update.py`` makes the update from the installed kit at build
time (``make kit``) into ``build/kit``, and ``scripts/check_kit_update.py``
fails unless exactly those changes were made (section 13 of the
specification). The SRAM views are unchanged.

2. Method
=========

The ECO is ``flow/kit_eco.tcl``, run by ``make eco`` on the frozen routed
database ``build/lbp_tracker/final.odb`` into ``build/lbp_tracker_eco``. The
RTL, the constraints and the frozen flow are not changed, so ``make`` still
rebuilds the frozen database, and no patch is needed in ``eco/``. The stage
runs in this order:

1. The fill is removed and the frozen wires are extracted with the updated
   rules. The timing view reads that extraction with the capacitance scaled
   by 1.12 at slow and 0.88 at fast, as sign-off does.
2. Every banned instance takes the allowed master of its function in place:
   ``sg13g2_buf_1`` and every delay cell become ``sg13g2_buf_2``, and
   ``sg13g2_inv_1`` becomes ``sg13g2_inv_2``, clock tree included. The banned
   cells' own views are read beside the updated Liberty for this step only,
   and repair may not use them.
3. With every other cell locked, ``repair_design``, ``repair_timing -setup``
   (0.15 ns margin at slow) and ``repair_timing -hold`` (40 ps margin at
   fast) fix the misses with allowed cells. The nets of the input ports
   are held while ``repair_design`` and the hold repair run, so each input
   keeps its frozen first cell beside the pin, because the timing models
   give a port net as a pin capacitance (integration notes, section 10.2).
   The setup of ``rst_n`` and ``presetn`` is timed from the clock edge, as
   in ``func``. Every pin
   that an input port reaches with less than 0.12 ns of hold at fast gets
   a chain of up to eight ``sg13g2_buf_2`` in front of it until that
   margin holds, since the sign-off reads port hold up to 80 ps worse
   than this session (run R15). An SRAM input above 75% of its slew limit
   gets a stronger driver.
4. The replaced and new cells, and the cells that repair resized, are
   legalized, and no cell that the ECO keeps may move more than 20 um
   (specification 13.2). Every other cell stays where it is. A replacement
   that fits where it stands stays there; one that overlaps a neighbour,
   or reaches past the end of its row (eight did in run R24, and failed
   the placement check), takes, in this order, the nearest run of free sites within 19 um, the
   place of a small neighbour that itself finds a free run within 19 um,
   or its own row or one of two rows up or down with the cells beside it
   pushed apart, none of them more than 19 um; a push counts every cell
   of the row (run R27 stopped on two flip-flops pushed into cells past a
   window of 38 um). New cells, such as the
   port hold buffers, then take the nearest free sites outside the room
   that the replacements took. Clock tree buffers, spare cells and tie
   cells never move. The legalizer then runs with a limit of 18 um, and
   without it only if that fails, which the change check then judges.
   The frozen flow keeps one free site to the right of every drive-1
   buffer and inverter from global placement through routing, so most
   replacements fit where they stand. Run R21, which left new cells to
   the legalizer beside the replacements, moved 85 replaced hold cells by
   the input ports and logic cells between the capture banks 20 to 98 um.
5. Every net on a changed instance, and every net whose pins repair
   changed, loses its wires, the design is routed globally again with the
   routing stage's settings, and the detailed router connects those nets
   while it keeps the other wires. Antenna repair and the check that every
   changed net is routed follow.
6. The routed layout is extracted and repaired again, and only the nets
   that this changes are routed again, until a round finds no setup miss
   in ``func`` at slow and no hold miss at fast, at most four times. This
   mends the nets of cells that legalization moved far, since a drive-2
   cell is one site wider than the banned cell and some rows have no free
   site beside it. These rounds route the design globally first and
   repair setup by resizing and pin swaps only: rebuffering on the routed
   database stopped with RSZ-0074 in the second round of run R10, on a
   net whose global route reached one of its two pins. A round's resized
   and new cells are legalized with the cells within 15 um and two rows of
   them free to shift, as in the frozen ECO stage, but only cells that
   still stand where the frozen database has them are freed, and the
   legalizer searches at most 12 um across and 8 um up or down, so that
   no freed cell moves more than 20 um in all. Without that bound the
   routed rounds of run R29 moved 22 kept cells more than 20 um.
7. As a last resort, in each round before the repair, a register whose
   data pin still misses setup in ``func`` at slow takes its clock
   through one more ``sg13g2_buf_2``, shared by the chosen registers of
   its clock net, when the paths it launches keep 0.4 ns of setup and its
   data pin 0.2 ns of hold (useful skew, at most two stages). In release
   1.0 this served five sequencer and match registers. Release 1.1 fixed
   their cause in the frozen design (section 4), and the stage's log
   names any register that still takes such a buffer. The worst paths
   before routing and in each round are written to
   ``reports/6_kit_paths_*.rpt``.

The spare cells (specification section 14) are ``dont_touch`` and stay
locked in every legalization, so the ECO neither moves, resizes nor
reconnects them, and ``scripts/eco_changes.py`` fails if it did. The
clusters (104 in release 1.2, 105 in release 1.1) lie over every row of the standard-cell area, each with a
2-input NAND and NOR, an XOR, a 2:1 multiplexer, an AND-OR, an inverter,
a buffer, a resettable flip-flop and two tie cells; the chip
integration notes, section 11, say how a metal-only fix takes them.

``make eco`` then adds fill, extracts and writes the netlist, DEF and GDS with
the frozen flow's own finishing scripts, with ``KIT`` set so that they read
the updated kit. ``signoff/lbp_tracker_eco.toml`` signs the result off with
the same locked limits and modes, at corners that read the updated Liberty
and rules, and with a ``[frozen]`` table that holds the outline, the pins,
their order, the ports and the logic to the frozen database.
``scripts/eco_changes.py`` counts the changes (specification 13.2).

3. Release 1.0: Run R17
=======================

Release run R17 (``runs/release_r17.rst``) built the frozen database and
ran this ECO on it from ``make signoff``. The kit update raised the
total net capacitance of the nominal extraction from 459.164 pF to
505.081 pF (1.1000 times). The ECO:

- replaced 3,896 ``inv_1`` (93 of them the clock tree's dummy loads),
  3,487 ``buf_1`` and 665 ``dlygate4sd3_1`` in place, 8,048 in all (the
  stage's count; ``scripts/eco_changes.py`` counts 7,950 of them as
  replacements and the rest among the changes);
- added 377 port hold buffers before routing and 81 in the routed
  rounds, 5 useful-skew clock buffers, and repair buffers;
- routed 14,168 nets again in its first pass and 726, 108 and 27 in
  three routed rounds, with 0 router markers after each;
- changed 841 instances besides the replacements, 1.96% of the frozen
  database's 42,949 standard-cell instances, against 4%: added, removed,
  resized and moved instances as the specification counts them.

The following table compares the sign-off figures of the frozen
database under the installed kit with those of the ECO database under
the updated kit, both from R17's whole sign-off runs with ``--record``.

=================================  ===================  ===========================
Figure                             Frozen (R17)         ECO (R17)
=================================  ===================  ===========================
Verdict                            SIGNOFF PASS         SIGNOFF PASS
Setup WNS at slow, func / shift    +0.175 / +0.452 ns   +0.019 / +0.127 ns
TNS at slow                        0                    0
Hold WNS at fast, both modes       +0.024 ns            +0.024 ns
Setup WNS at typ, func / shift     +2.425 / +3.223 ns   +2.562 / +3.024 ns
Clock skew (command's reading)     0.750 ns             0.807 ns
SRAM output load at slow, worst    16.16 fF of 64       17.43 fF of 64
SRAM input slew at slow, worst     0.438 ns of 0.595    0.466 ns of 0.595
Banned cells                       8,048                0
Hold-fix share                     1.22%                1.62%
Power at typ                       57.01 mW             58.13 mW
Changed instances                  none                 841 (1.96%)
=================================  ===================  ===========================

Earlier runs: the ECO of run E6 on the S6 database missed the capacitance
limit of four SRAM outputs (``runs/kit_eco_e6.rst``); that of R15 missed
setup by 91 ps and port hold by 41 ps (``runs/release_r10.rst``); that of
R16 missed setup by 71 ps on three sequencer counter endpoints after
three rounds of resizing (``runs/release_r16.rst``), which the useful
skew and the fourth round of R17 closed.

4. Open Items
=============

- Release 1.2 (``runs/release_r31.rst``): the ECO of run R32 signed
  off (+0.409 ns in ``func`` at slow, hold +0.023 ns at fast) with 651
  instances changed (1.47%), the largest move of a kept cell 18.90 um,
  the spares unchanged and no skew buffer. Its first routed extraction
  found no endpoint short, so no routed round ran. Its first global
  route still overflows 156 regions beside the west pins and is allowed
  to. The ECO of run R30, before the input nets were held, moved nine
  kept flip-flops up to 47.64 um when its routed round's bounded
  legalization fell back to no bound, and placed one skew buffer.
- Release 1.1 (``runs/release_r28.rst``): run R28 of commit af8499c
  gave SIGNOFF PASS on both databases. The ECO read +0.164 ns in
  ``func`` at slow after one routed round, with 478 instances changed
  (1.08%), the largest move of a kept cell 18.96 um, the spares
  unchanged and no skew buffer. The cells that the hold repair adds are
  set on the nearest free site, up to 224.8 um from where the resizer put
  them; the move check judges kept cells only.
- Release 1.0: the ECO's setup margin at slow is 19 ps in ``func``. It
  rests on five skew buffers and four rounds of resizing on the
  sequencer's counters, whose weak gates drive long wires.
- The first routing depends on the timer's state (0.08 ns at slow
  between the test controls held and released, trials T10 and T11); the
  cause inside the router was not traced.
- Release 1.0: legalization with every unchanged cell locked moves some replacements
  far in the first pass (up to 320 um in trial K1), because a drive-2
  cell is one site wider and some rows have no free site; the routed
  rounds mend the paths this breaks. Placement padding fixed it on a
  trial placement, but its first full run failed the placement check on
  antenna diodes in padded sites (``runs/release_r5.rst``). Release 1.1
  legalizes as step 4 of section 2 describes instead.

5. Metal-Only Fix of Revision 1.2
=================================

Revision 1.2 was first made as a metal-only fix on spare cells of release
1.1's kit-update ECO database. Its metal database of run M19 (commit
e8f8041, ``runs/metal_m19.rst``) signed off, but it put the registers of
the four saturating counts on spare flip-flops, which have no scan.
Release 1.2 carries the counts in its RTL and a new layout instead, since
its RTL mends change the netlist, and ``make`` builds and signs off the
frozen and kit-update ECO databases only. The metal stage lies in the
tree outside ``make`` and CI, with its patch and sign-off configuration in
``eco/`` and its scripts in ``flow/metal_*.tcl``, ``scripts/metal_fix.py``
and ``scripts/metal_wires.py``, and it runs at commit e8f8041 (``make
metal``).
