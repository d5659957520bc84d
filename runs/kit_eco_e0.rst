.. ------------------------------------------------------------------
.. kit_eco_e0.rst    First kit-update ECO, on the S6 database
.. ------------------------------------------------------------------

====================================================
Run Record: First Kit-Update ECO on Run S6 (E0)
====================================================

Run E0 took ``flow/kit_eco.tcl`` through its first versions, in the work
tree before commit 6fdde2c, on the routed database of run S6, on 4 threads and 8 router threads, and then ran the
whole sign-off with ``signoff/lbp_tracker_eco.toml`` on the result. S6 was
the frozen database of that time; the release run repeats the ECO on the
database that the current flow builds.

1. Faults found on the way
==========================

The first three attempts stopped early, each on a fault of the stage:

- Extraction of the swapped database wrote a net without connections
  (``STA-1670 ... syntax error`` when the SPEF was read). A replacement's
  pins lie elsewhere than those of the banned cell, so the old wires reached
  no pin. The stage now takes the wires off every net of a replaced cell
  before it extracts, and those nets are estimated from placement until they
  are routed again.
- Detailed placement failed its check (``DPL-0033``, ``input11358
  (sg13g2_buf_16) overlaps input11323``). Repair had resized a locked port
  buffer, which could not move. Locked cells that repair resizes are now
  released for legalization.
- Two reset synchronizer pins, fed from ``rst_n`` through the test bypass,
  kept a hold miss of 0.15 ns, which repair would not fix at the cost of the
  repair constraints' recovery slack. The frozen flow gave each a delay cell;
  the ECO now puts buffers in front of the pin, one at a time, until the
  margin holds (3 and 5 buffers).

2. Result
=========

The fourth attempt replaced every banned cell, added 783 hold buffers and 8
reset pin buffers, legalized 8,729 cells with a largest move of 111.9 um,
rerouted 13,605 nets and finished with 0 router markers after one antenna
round, in 881 s. ``scripts/eco_changes.py`` gave the following count.

==========================================  ======
Item                                        Count
==========================================  ======
Frozen counted instances                    49,818
Banned cells replaced                       7,927 of 7,942 in place
Added buffers counted as replacements       748
Changed instances                           80 (0.16%)
Replacement groups failed                   8 of 5,924
==========================================  ======

The whole sign-off gave 29 checks passed and two failed::

    FAIL  slack  hold/func/fast_1p32V_m40C: -0.001257 ns, thru_in_addr[7] to
          u_through.stage1_addr[7]_reg/D; 1 of 18007 endpoints miss
    ERROR record  runs/signoff.csv has no row for lbp_tracker_eco

Its first ``frozen`` check also failed, with 16,496 logic changes, because
the updated Liberty has no view of the banned cells that the frozen netlist
holds. The ECO configuration now reads the banned cells' own views beside
the updated Liberty, under a library name of their own, and the check then
passed. DRC, LVS, equivalence, gate-level simulation, IR drop and power all
passed; the DRC took 1,670 s.

The hold miss came from the stage's timing view: it read the nominal
extraction at both corners and relied on a 50 ps margin, while sign-off
reads 12% less capacitance at fast. The stage now reads the extraction with
the capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off does,
and repairs hold to 40 ps on that view. The record check has no row until
the first run with ``--record``.
