.. ------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their cover
.. ------------------------------------------------------------------

=====================================
LBP Target Tracker: Design Review
=====================================

1. Findings
===========

The findings below are faults found in the plan before design work, each
shown with a failing case. The table gives the fix taken into the
specification and the test or run that covers it. The status column says
whether that test has run on the current design, and with what outcome. The
bench runs named are those of the top-level testbench, and the figures are
from the runs recorded in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The histogram read-modify-write forwarded only two of the three writes
       in flight. Sequences X Y X and X Y Z X of one word lost a count, about
       140 per processor and frame on a flat patch at step 2.
     - serious
     - Three writes are covered: j - 1 from the write-data register, j - 2 and
       j - 3 through a registered bypass word. The SRAM wrapper asserts on an
       unforwarded same-edge read and write of one word (specification 3.4).
     - Unit bench ``trk_patch_tb`` (distances 1 to 4, bin by bin);
       bench run ``flat`` (flat and striped frames, both steps).
     - passes: ``trk_patch_tb`` and bench run ``flat``
   * - R2
     - Slots were never cleared before the first frame, so power-up contents,
       a scan shift or a reset in mid-update corrupted the reference for good.
       The clock gates also stopped the processors during the clear.
     - serious
     - All ten slots are cleared after every core reset and at every
       acquisition, with the gates open, and no update starts until the clear
       is done (specification 2.6, 6.2, 6.3).
     - Unit bench ``trk_patch_tb`` from random SRAM contents; bench run
       ``core_reset`` (reset in the histogram phase, next results against the
       model); gate-level runs from random starts.
     - passes: ``trk_patch_tb`` and ``core_reset``; gate level not run
   * - R3
     - The through-bus stages were reset by ``rst_n``, so a 10-cycle core reset
       lost 14 words of a stream with no ready.
     - serious
     - The stages have no reset (specification 3.7).
     - Bench runs ``core_reset`` and ``apb_reset`` (counting pattern on all 177
       bits, checked at two cycles every cycle).
     - passes: ``core_reset``, ``apb_reset``
   * - R4
     - The configuration crossing depended on the parity of earlier writes,
       a register-file reset could tear a bundle, and ``pready`` followed the
       pin, losing a write in the first cycle after reset.
     - serious
     - The core's ready level crosses back and its rise resends the whole
       bundle; the bundle register is held while a request is open and has no
       reset; ``pready`` is a register that rises on the first ``pclk`` edge
       after the release of the synchronized reset (specification 6.3).
     - Bench runs ``core_reset`` (odd and even write counts, open handshake)
       and ``apb_reset`` (write in the first ``pclk`` cycle after release).
     - passes: ``core_reset``, ``apb_reset``
   * - R5
     - A truncated frame, a lost line start or a height larger than the stream
       left the update pending, and every later frame was skipped. A frame
       size below 40 emptied the clamp range.
     - serious
     - A region still incomplete at the next frame start is abandoned and
       counted. An enabled bundle with a size below 40 is refused
       (specification 2.7, 6.3).
     - Bench run ``frames`` (each fault followed by tracked frames) and
       ``config`` (refused bundle).
     - passes: ``frames``, ``config``
   * - R6
     - A bundle applied at any frame start could change the step in the
       middle of an update.
     - moderate
     - A bundle is applied only at a frame start that finds no update or clear
       running (specification 6.3).
     - Bench run ``config`` (step write landing mid-update at the bottom edge).
     - passes: ``config``
   * - R7
     - Subtracting the neighbour from the centre gave "greater than", so equal
       pixels gave 0 where the LBP definition gives 1.
     - minor
     - Each element subtracts its pixel from each neighbour, and the bit is 1
       when no borrow remains; the circular order is fixed (specification
       2.2, 3.2).
     - Unit bench ``trk_pe_array_tb`` (flat and equal pixels); bench run
       ``flat``.
     - passes: ``trk_pe_array_tb``, ``flat``
   * - R8
     - The codes phase was longer than the plan's table, since each tile's
       halo starts at byte 1 of a word.
     - minor
     - The budget is recomputed from the tile schedule (specification 4).
     - ``FIGURE update_cycles`` of the workload run, and bench builds at
       COLUMNS 8 and 24.
     - passes: 1,883 cycles at 12, 1,918 at 8, 1,937 at 24
   * - R9
     - The centre column could not hold the banks, the array and the register
       file: the array would have sat at 99% density.
     - serious
     - The array straddles the middle of the centre column at about 65%
       density; the register file moves to the top of the east macro column
       (specification 8).
     - Floorplan check in CI: guide-region density after global placement
       under 70%.
     - passes: densest 100 um tile of the centre column 68.4% after
       placement (runs R10 to R16 and CI run C9), with the SRAM pin
       registers at their pins, ties shared and the through-bus stage
       strips kept clear; the floorplan check in CI fails above 70%
       (``--require-density``). No guide regions are set. After the
       kit-update ECO the same tile reads 106.1% (runs R11 and R16), since the
       replacements are one site wider; that figure is reported, not
       judged.
   * - R10
     - An SRAM clock 0.4 ns early left hold fixes on about 774 SRAM inputs
       that the kit update would multiply beyond the ECO allowance.
     - serious
     - The SRAM clock pins are taken from a higher level of the tree, about
       0.8 ns ahead of their registers at slow (specification 10).
     - Hold reports on the SRAM inputs before repair, hold-fix cells by kind,
       and an ECO dry run's ``cells_added``.
     - passes: SRAM clocks 0.58 to 0.79 ns early at slow; the kit-update
       dry run and the ECO are rows R11 and R12

   * - R11
     - SRAM outputs drove their registers up to 737 um away and SRAM inputs
       were driven from as far, so run S6 needed buffers on the pins and
       still left 61.4 fF of 64 on ``u_capture.u_bank1`` ``A_DOUT[3]`` and
       0.543 ns of 0.595 on ``u_patch[6]`` ``B_DIN[6]``, which 10% more wire
       capacitance would break.
     - serious
     - Placement sets every SRAM pin register, with the buffers and
       multiplexers between, beside its pins, and repair holds the SRAM
       inputs to a 30% slew margin (specification 8).
     - ``scripts/sram_pins.tcl`` at slow with sign-off's capacitance, failing
       above 80% of a limit, in ``make signoff`` on both databases.
     - passes on run R16 (``runs/release_r16.rst``): no SRAM pin has a
       buffer, the worst output load is 16.16 fF of 64 (25.3%,
       ``u_patch[4]`` ``B_DOUT[4]``) and the worst input slew 0.438 ns of
       0.595 (73.7%, ``u_capture.u_bank1`` ``A_DIN[7]``) on the frozen
       database, and 17.43 fF (27.2%) and 0.472 ns (79.3%) after the
       kit-update ECO. The ECO stages give an SRAM input's driver the next
       drive above 75% of the limit. Runs R11 and R15 had failed the check
       at 80.3% and 80.8% (``runs/release_r10.rst``)
   * - R12
     - The kit update bans the cells of 7,942 frozen instances, 650 of them
       hold delay cells, and raises wire capacitance 10%; an ECO that
       replaced them naively would miss hold at 267 endpoints at fast.
     - serious
     - The ECO replaces each banned cell in place and restores hold with
       allowed buffers, counted as replacements where they stand on the
       delay cell's connection (specification 13).
     - Kit-update dry run (``make kit-dry-run``), the ECO's own sign-off and
       ``scripts/eco_changes.py``.
     - passes in release run R17 (``runs/release_r17.rst``): the dry run
       counts 8,048 banned instances (93 clock tree, 666 hold, 7,289
       logic); the ECO replaced every one, left no banned cell, changed
       841 instances (1.96%, against 4%), and its database gives SIGNOFF
       PASS with the ``[frozen]`` table: setup +0.019 ns at slow, hold
       +0.024 ns at fast. The runs before it (R11, R15, R16) failed its
       sign-off on timing (``runs/release_r10.rst``,
       ``runs/release_r16.rst``)

2. Second Review
================

A second reading of the plan against the requirements found the cases below.
They were settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - After ``presetn`` alone the register file resends its reset values
       (ENABLE 0, size 0). A rule that refuses every bundle with a size below
       40 kept the core tracking while the registers read disabled.
     - serious
     - Only a bundle with ENABLE 1 is checked and refused; a disabled bundle is
       always applied (specification 6.3).
     - Bench run ``apb_reset`` (tracking stops after ``presetn`` alone).
     - passes: ``apb_reset``
   * - S2
     - An acquire command carried as a level could be repeated by a later
       write or lost when a second bundle replaced the first.
     - serious
     - ACQUIRE inverts a toggle carried in the bundle, and the core acquires
       when the toggle differs from the last applied one; a bundle is
       acknowledged only when applied or refused (specification 6.3,
       interface 5).
     - Bench run ``config`` (one acquire write, then a step-only write: one
       acquisition).
     - passes: ``config``
   * - S3
     - A core reset of one cycle gave a ready pulse of 15 to 22 ns, which
       ``pclk`` at 20 ns could miss, so nothing was resent.
     - serious
     - The ready level stays low until the post-reset clear has finished,
       over 550 ns (specification 6.2, 6.3).
     - Bench run ``core_reset`` (one-cycle ``rst_n`` pulse).
     - passes: ``core_reset``

3. Faults Found After Release 1.1
=================================

Probes of release 1.1 at its ports and in its files found faults F1 to F5,
and a probe of release 1.2's RTL found F6. Release 1.2 mends each of them in
the RTL or the checks. It is laid out anew for F1 to F5, and the mend of F6,
confined to an assertion, leaves its netlist unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - A write was taken in every access cycle of its transfer. A write of
       CTRL = 0x3 set up in the first ``pclk`` cycle after ``presetn``
       meets wait states, so it inverted the acquire toggle twice.
     - serious
     - A write is taken only in the access cycle with ``pready`` 1
       (specification 6.3, interface 5).
     - Unit bench ``trk_regfile_tb`` (writes of CTRL, INIT_POS and
       FRAME_SIZE through the release, six cases).
     - passes: ``trk_regfile_tb``
   * - F2
     - After ``presetn`` alone a write of ENABLE and ACQUIRE made before
       the first transfer went out in it, and the core compared the
       restarted toggle with its last applied bit, so it acquired only when
       the two differed.
     - serious
     - The first transfer after ``presetn`` carries the reset values, and
       registers written before it leaves go out in the next one
       (specification 6.3).
     - Bench run ``apb_reset`` (one or two applied ACQUIRE writes, then
       CTRL = 0x3 in the first or third ``pclk`` cycle, one acquisition
       each); ``trk_regfile_tb``.
     - passes: ``apb_reset``, ``trk_regfile_tb``
   * - F3
     - The assertion ``done_follows_last_beat`` failed on a core reset 2 to
       4 cycles after a region's last beat.
     - minor
     - The assertion is disabled while a core reset was sampled in the three
       cycles before.
     - Bench run ``core_reset`` (resets 0 to 4 cycles after the last beat,
       1 to 4 cycles long).
     - passes: ``core_reset``
   * - F4
     - The status bundle was reset by ``rst_n`` while the register file could
       be capturing it, so a register could read a status that the core never
       held.
     - minor
     - The status bundle has no reset and loads only at a launch, and
       ``pclk`` must run at 8 MHz or faster (specification 6.1, 6.3).
     - Unit bench ``trk_sequencer_tb`` (bundle held from each launch until
       the register file's acknowledge, with ``rst_n`` asserted 1 to 6
       cycles after a launch).
     - passes: ``trk_sequencer_tb``
   * - F5
     - The metal-only fix of revision 1.2 put the counters' eight registers
       on spare flip-flops without scan, and the scan check left every
       spare flip-flop out, so it passed a database that was not full scan.
     - serious
     - The counters are in the RTL on scan flip-flops. The scan check counts
       a spare flip-flop that drives a load as a flip-flop without scan.
     - ``scripts/check_floorplan.py`` on a copy of run R29's placed database
       with one spare flip-flop joined to a gate (fails), and on R29's
       databases.
     - passes: R29's placed, frozen and ECO databases (8,648 scan
       flip-flops, none without scan)
   * - F6
     - The assertion on successive status launches failed on ``presetn``
       asserted in the ``clk`` cycle after a change of the core's status
       with the request bit at 1. The reset returns the acknowledge to 0, so
       a launch on that edge closes its request at once and the registered
       comparison launches again in the next cycle. The function was right.
     - minor
     - The assertion admits a launch in the cycle after a launch only when
       the synchronized acknowledge moved on that launch's edge
       (specification 6.3).
     - Bench run ``status_reset`` (``presetn`` after published results and
       counted frame starts, both values of the request bit);
       ``trk_sequencer_tb``.
     - passes: ``status_reset``, ``trk_sequencer_tb``; gate level on run
       R30's databases (runs R30S, R30ES)

4. Surviving Mutants
====================

The sign-off's mutant runs kill every mutant but two of the control group
(18 of 20), and both survivors remove a reset that no output can observe. No
test can kill them, so they stand as equivalent mutants.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Reason it cannot change an output
   * - ``u_sequencer.acquire`` never reset
     - ``acquire`` is read only through ``bundle_acquire != acquire`` in the
       acquisition term, which is qualified by ``enabled``. ``enabled`` is
       reset, and the bundle application that sets it also loads
       ``acquire``, so its reset value is overwritten before it is first read.
   * - ``u_array.group_select`` never reset
     - While ``row_select`` is 0 after reset, nothing is drained. The selected
       word and ``drain_end`` are ANDed with ``row_select``, ``group_valid``
       follows ``draining``, and a capture loads both selects before the
       next drain. A stray ``group_select`` bit only reloads ``FIRST_GROUP``.
