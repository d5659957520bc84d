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
   and ``repair_timing -hold`` (40 ps margin at fast) fix the misses with
   allowed cells. The two reset synchronizer pins fed from ``rst_n``, which
   repair leaves, get buffers in front of them until the margin holds.
4. The replaced and new cells, and the cells that repair resized, are
   legalized while the rest stay where they are.
5. Every net on a changed instance, and every net whose pins repair
   changed, loses its wires, the design is routed globally again with the
   routing stage's settings, and the detailed router connects those nets
   while it keeps the other wires. Antenna repair and the check that every
   changed net is routed follow.
6. The routed layout is extracted and repaired again, and only the nets
   that this changes are routed again, until a round finds no setup miss
   in ``func`` at slow and no hold miss at fast, at most three times. This
   mends the nets of cells that legalization moved far, since a drive-2
   cell is one site wider than the banned cell and some rows have no free
   site beside it. These rounds route the design globally first and
   repair setup by resizing and pin swaps only: rebuffering on the routed
   database stopped with RSZ-0074 in the second round of run R10, on a
   net whose global route reached one of its two pins.

``make eco`` then adds fill, extracts and writes the netlist, DEF and GDS with
the frozen flow's own finishing scripts, with ``KIT`` set so that they read
the updated kit. ``signoff/lbp_tracker_eco.toml`` signs the result off with
the same locked limits and modes, at corners that read the updated Liberty
and rules, and with a ``[frozen]`` table that holds the outline, the pins,
their order, the ports and the logic to the frozen database.
``scripts/eco_changes.py`` counts the changes (specification 13.2).

3. Run on the S6 Database
=========================

The last signed-off frozen database is that of run S6, so the ECO was run
on it (run E6, ``runs/kit_eco_e6.rst``). The current flow's own layout is
not yet signed off (README), and the ECO has not been run from it by
``make signoff``.

The following table compares the sign-off figures of S6 with those of the
ECO under the update, at the corners of the current configuration (the
updated rules with the sign-off's factor of 1.12 at slow and 0.88 at fast),
from the timing group of that configuration.

=================================  ===================  ===========================
Figure                             S6, installed kit    E6, updated kit
=================================  ===================  ===========================
Setup WNS at slow, func / shift    +0.405 / +0.833 ns   +0.200 / +0.294 ns
TNS at slow                        0                    0
Hold WNS at fast, both modes       +0.015 ns            +0.002 ns
SRAM output load at slow, worst    61.4 fF of 64        68.26 fF of 64 (4 pins over)
Banned cells                       7,942                0
Hold-fix share                     1.12%                1.35%
Changed instances                  none                 181 (0.36%), beside 7,881
                                                        replaced in place and 738
                                                        buffers on delay-cell
                                                        connections
=================================  ===================  ===========================

The ECO replaced 3,911 ``inv_1`` (99 of them the clock tree's dummy loads),
3,381 ``buf_1`` and 650 ``dlygate4sd3_1``, added 753 hold buffers and 4
reset pin buffers, upsized 12 cells and rerouted 13,573 nets in its first
round and 116 in its routed repair. The capacitance limit of four SRAM
outputs is the one miss; the cause and the sign-off runs are in the record.

The current flow's ECO ran in release run R15 (``runs/release_r10.rst``)
on that run's frozen database, which is signed off. It replaced every
banned instance (8,048: 3,896 ``inv_1``, 3,487 ``buf_1`` and 665
``dlygate4sd3_1``), changed 170 instances (0.40%), and passed the
``[frozen]`` table and the layout checks, but its sign-off failed on
timing: setup -0.091 ns at slow on three sequencer counter endpoints,
hold -0.041 ns at fast on 94 endpoints from ``pix_data`` ports, and
removal in ``shift`` -0.031 ns on the core reset synchronizer. Its
hold-fix share is 1.17%.

4. Open Items
=============

- The ECO of run R15 misses timing at sign-off (section 3). The hold
  repair needs the frozen ECO stage's wider margin on port paths, and
  the sequencer's cone needs faster logic before the update, for which a
  design-wide transition limit in the repair constraints is the next
  change to try.
- Legalization with every unchanged cell locked moves some replacements
  far, because a drive-2 cell is one site wider and some rows have no free
  site. A free site kept beside every drive-1 buffer and inverter by
  placement padding removed this on a trial placement, but its first full
  run failed the placement check on antenna diodes in padded sites
  (``runs/release_r5.rst``).
