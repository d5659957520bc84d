.. ------------------------------------------------------------------
.. eco.rst    Kit-update and metal ECOs of the tracker block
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
   fast) fix the misses with allowed cells. The setup of ``rst_n`` and
   ``presetn`` is timed from the clock edge, as in ``func``. Every pin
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

- Release 1.2 (``runs/release_r30.rst``): the ECO of run R30 signed off
  (+0.153 ns in ``func`` at slow, 1,203 instances changed, 2.72%) but
  misses the move bound of specification section 13.2 and the target of
  no skew buffers. Its first routed round's
  bounded legalization failed and fell back to no bound, which moved nine
  kept flip-flops more than 20 um (47.64 um at most), and its second
  round gave ``u_through.stage1_data[82]_reg`` one skew buffer (step 7).
  Its global routes overflow beside the west pins and are allowed to.
  The ECO of run R29 had read -0.374 ns on the status transfer's launch,
  which the registered comparison removed.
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

5. Metal-Only ECO of Revision 1.2
=================================

Revision 1.2 made the four counts of section 15 of the specification
saturate as a metal-only fix on release 1.1's kit-update ECO database, with
no instance added, removed, moved or resized. Its metal database signed off
(run M19, commit e8f8041). Release 1.2 carries the counts in its RTL and a
new layout instead, because its RTL faults change the netlist, so the
stage is not part of ``make`` or CI. Its scripts (``flow/metal_eco.tcl``,
``flow/metal_route.tcl``, ``flow/metal_antennas.tcl``,
``scripts/metal_fix.py``, ``scripts/metal_wires.py``), the patch
``eco/rev12.patch``, the mutant patches and
``signoff/lbp_tracker_metal.toml`` stay in the tree and run at commit
9ccebb4, where ``make metal`` builds it from ``make eco``'s database. The
fix puts each count's two registers on spare flip-flops, which have no scan,
so its database holds eight flip-flops off the chains and is not full scan.
``scripts/check_floorplan.py`` counts a spare flip-flop that drives a load
as a flip-flop without scan and fails such a database.

The stage writes ``build/lbp_tracker_metal`` in four steps:

1. ``scripts/metal_fix.py`` traces the counters, plans the gates of
   section 5.1 on unused spares, cuts their inputs
   from the tie nets, joins them to the traced nets and moves the enables'
   loads to the gated nets. A wire over 250 um between two gates gets a
   spare buffer where one stands between them; a 2-input NAND or NOR,
   which has no output stage, gets the free buffer nearest it otherwise,
   which then drives the long wire (run M17's router took two NOR nets
   377 and 532 um apart on about 1,000 um of wire each, and their
   transitions missed the limit at slow). It lists the spares used
   (``reports/spares_used.txt``), the plan (``reports/metal_plan.txt``,
   with any NAND or NOR wire that no buffer serves) and the changed nets.
2. ``scripts/metal_wires.py scratch`` writes a scratch DEF in which every
   unchanged net is special wiring with its shapes as they are, so that
   the router cannot move it. New nets, tie nets that lose spare inputs,
   and changed nets whose wires lie on Metal1 to Metal3 alone are routed
   whole, since those layers change in any case. A changed net whose wire
   reaches above Metal3 keeps it as special wiring, less the vias onto
   removed loads and its pieces on Metal1 to Metal3 within 0.4 um of
   them; the pieces left form groups, each with a gap cut into one of its
   Metal2 or Metal3 pieces near the new pins and a tap pin in the gap, and
   a branch net joins the taps, the new pins and any old pin that no group
   reaches. Eight nets are of this kind: the abandon enable, six counter
   bits and one gate output of the sequencer. A branch ends beside its own
   net's wire, which the router marks as a short or a notch until the
   splice and works on to its last iteration: in run M14, which tapped
   all 70 changed nets that keep a wire, each round took about 18
   minutes.
3. ``flow/metal_route.tcl`` routes the open nets on Metal2 and Metal3
   (Metal1 for pin access), with antennas mended by layer jumpers alone,
   since a diode is a new cell. ``metal_wires.py triage`` then sorts the
   router's markers. A branch that touches its own net's wire is no
   marker, since both are one net after the splice, but one that comes
   within spacing of it leaves a notch, and its tap moves to another piece
   of the wire. A held wire that
   covers a pin of the fix leaves a short that the router cannot clear:
   if the held net lies on Metal1 to Metal3 it is routed again with the
   changed nets, and otherwise the spare whose pin it covers is left out
   and the plan is made again, or a branch that it blocks takes another
   tap. With neither, a held wire that reaches no higher than Metal4 is
   routed again on Metal1 to Metal3, so that Via3 and Metal4 lose its
   pieces there, and one that reaches higher stays and the stage stops
   with the marker. A kept wire is treated alike. Routing runs again, at
   most eight rounds.

   Pruning can leave a via at the end of a kept piece with nothing on its
   far side, whose landing alone is under the layer's minimum area (run
   M14's sign-off found one Via2 so on the abandon enable). Such a via is
   taken out, in the scratch design and in the splice.
4. ``scripts/metal_wires.py splice`` copies the new wires into the edited
   database, each branch onto its net's kept wire, and ``compare`` lists
   the layers whose wires differ from the start
   (``reports/metal_layers.txt``). ``flow/finish.tcl`` then checks and
   extracts the database as for the other two. Before that, the stage
   checks antennas on the spliced database: a spare whose input breaks
   the rule is left out and the stage plans and routes again (run M18
   kept one at 209.98 against 200 that the jumper repair could not mend).
   Its filler placement adds
   no cell to the filled database. The GDS is written only once every
   pin with a Liberty limit is within it at slow in that extraction
   (``scripts/sram_pins.tcl`` with ``EVERY_PIN=1``,
   ``reports/pin_limits.txt``), since the stage's router sees no
   electrical limit.

A first form routed every changed net whole. Their old wires reached
Metal4 and Metal5 on nine nets, so Metal1 to Metal5 and Via1 to Via4
changed, although the new wires used only Metal1 to Metal3.

Run M19 (``runs/metal_m19.rst``) connected 96 spares in 26 clusters
(18 of them buffers) and left 79 clusters whole, with 7 loads moved from
the four enables to the gated ones; ``reports/metal_plan.txt`` of the
run gives each spare's master, cluster and distance. The nets joined are
the new nets of the detectors, the two registers of each count and the
gated enables; the nets cut are the tie nets of the used spares' inputs
and the four enables, which lose their loads to the multiplexers. Its
wires changed Metal1 to Metal3 and Via1 and Via2 on 232 to 243 nets, so
five masks change (Metal1, Via1, Metal2, Via2, Metal3); Via3 and above
are those of the kit-update ECO, which the sign-off's ``[frozen]`` check
confirms with ``base_layers`` and the layers Via3 to TopMetal1. Earlier
runs (M14 to M16, ``runs/metal_m16.rst``) routed held counter bits that
reached Metal4 again and so changed seven masks. Near the sequencer's
counters few clusters are still whole, so a second fix there would draw
on the partly used clusters (their ``xor`` cells and most flip-flops are
free) or reach farther; the spare flip-flops on ``clk`` near the counters
are the scarcest kind (M19's drop count took one 733 um from the
farthest driver of its pins).

5.1 Gates
---------

The fix of each count takes two spare flip-flops for the registers, one
``mux`` on the enable (``S`` and ``A0`` on the full register's ``Q_N``,
``A1`` on the enable), a tree of 13 merges over ``q[15:2]`` into the high
register, and three gates after it: ``nand(high, q[1])``,
``nor(q[0], d[0])`` and the ``nor`` of the two into the full register
(or a ``nor``, an OR and an AND where bit 1 is read from an inverter).
The clusters hold gates of two inputs (``nand``, ``nor``, ``mux`` wired as
an AND or OR of two signals, ``andor`` wired as an OR), so that is 19
spares a count at the least. Every used spare has all of its inputs
joined to logic, none left on a tie net.

``scripts/metal_fix.py`` finds the count registers by name and the rest by
tracing the netlist. For each count it takes, in order:

1. the ``mux`` on the enable, since it is in the increment's path; the
   four counts' multiplexers are chosen together before any tree, among
   each count's six nearest to its enable's driver and loads, by the
   shortest longest span and then the shortest sum (in run M16 another
   count's tree took the refusal count's nearest one, which then stood
   356 um from its driver, and setup missed by 0.717 ns at slow on the
   refusal count's bit 15),
2. the spare flip-flop nearest the driver of ``d[0]`` and bit 0 whose
   clock comes from the count's own clock root (``clk`` through buffers
   only, since the spare flip-flops of some clusters sit behind the
   patch units' clock gates),
3. the OR of ``q[0]`` and ``d[0]``, by the driver of ``d[0]``; where
   that gate stands more than 150 um from the driver, a spare ``buf``
   beside the driver takes ``d[0]`` to it, so that bit 0's path gains one
   pin and no long wire; and the last merge, between that gate and the
   full register, before the trees take the spares there, since ``d[0]``
   ends the refusal count's path from the register file through the
   crossing's one-cycle bound (placement estimate: -0.342 ns at slow on
   that register with the last merge chosen after the trees, 500 um off,
   and +0.311 ns so),
4. the second flip-flop, on the same clock root, nearest the middle of
   bits 15 to 2 and the first, and a balanced tree over ``q[15:2]`` into
   it, each bit read from its register or from an inverter that the
   netlist already holds on it, whichever keeps the fix off nets routed
   above Metal3,
5. the merge of the high register and ``q[1]``, by the full register.

Each register's reset pin joins the one of the count's reset nets with
the fewest loads, counting the loads that the plan adds, since the kit's
fanout limit of 8 holds there too.

Every gate is the nearest unused spare of its kind within 700 um of each
of its inputs. Where a detector input would run more than 250 um, a spare
``buf`` near the middle drives it, since a gate of drive 1 on such a wire
took 1.2 to 1.7 ns at slow in run M4. Where no buffer stands between, a
2-input NAND or NOR, which has no output stage, takes the free ``buf``
nearest it (within 250 um) to drive the wire: in run M17 two NOR gates
377 and 532 um from their loads, routed round held wires on about
1,000 um each, reached 2.79 and 2.59 ns at slow against the limit of
2.51 ns. The script tries the four counts in every order and keeps
the order that fits the most counts with the least wire, checks each
detector and each gated next state against the conditions above by
simulating the cells' Liberty functions, and requires the full
register's next state to be set exactly where the patched count goes to
0xFFFF, from sampled states with every pattern of the count's inputs (a
detector that reads the traced enable fails it on the refusal count), and writes the plan to
``metal_plan.txt`` with each spare's master, cluster and distance to its
inputs. The tree builder adds an inverter wherever the two signals left at
one level differ in polarity, so a count can take more than the least.

A diode is a new cell, so the fix's wires mend antennas by layer
jumpers alone, and a spare whose input still breaks the antenna rule on
the spliced database is left out of a new plan (run M18 left
``spare_101_nor`` at a ratio of 209.98 against 200 on Metal2; run M19
left it out and ended with no violation). Every pin of the metal
database must be within its Liberty limits at slow in the flow's
extraction before its GDS is written.

In the netlist the fix reads ``q[0] | d[0]``, ``d[0]`` being bit 0's
next value: it is ``q[0]`` XOR the gated step, so ``q[0] | d[0]`` equals
``q[0] | count`` in every state and for every set of events.
The netlist's count of refusals steps on three inputs (the decision, the
refusal and a third term of synthesis), and the single enable net that
the script traces and gates holds the count whenever it is low but is
not the whole step: a detector that read it set ``full`` at 0xFFFE on a
cycle in which another input held the count (run M14's ``equiv`` failed
on that count's 16 bits). ``d[0]`` ends bit 0's path, so it reaches the
fix through a spare buffer beside its driver where the gate is far off.

Three other forms were tried and rejected on timing:

- The detector of all 16 terms into ``full`` in one cycle
  (``q[15:1]`` and ``q[0] | d[0]``, ``d[0]`` being bit 0's next value)
  missed setup at slow by 0.563 ns in run M4's sign-off and by 0.304 ns
  in run M9's routed database, both on the abandon count: five spare
  gates of drive 1 in series on wires of up to 650 um.
- A detector of ``q == 0xFFFF`` gating the enable in the same cycle (placement
  estimate of run M1's database) puts
  four levels of spare gates in series with the 16-bit ripple increment
  (14 gates, 5.1 ns at slow). It missed setup by 2.85 ns with spares
  within 450 um and by 3.35 ns without a limit.
- Gating the input of the skip and abandon event registers with a
  detector of the next count met setup for ``FRAMES_SKIPPED``, but the
  gate cost 0.58 ns on the abandon decode, which had 0.16 ns to spare,
  and ``RESULTS_DROPPED`` and ``CONFIG_REFUSED`` have no such register.
