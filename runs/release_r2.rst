.. ------------------------------------------------------------------
.. release_r2.rst    Second clean make signoff, stopped in the ECO stage
.. ------------------------------------------------------------------

==========================================================
Run Record: Second Clean Release Run (R2), Failed in ECO
==========================================================

Run R2 was ``make -j2 signoff`` on a clean clone of commit 6a029b4, which
held the fixes of run R1: the SRAM inputs repaired to a 30% slew margin, and
the frozen ECO stage starting its incremental route before it makes cells.
It stopped after 2,736 s, again in the frozen ECO stage, this time in the
detailed router's pin access::

    Hold endpoints within margin at fast: 1
      u_capture.u_bank1.u_macro/A_ADDR[2]      hold 0.035, setup 5.677: delay cell
    ECO: 1 cells added, 2 nets rerouted
    [ERROR DRT-1231] Pin u_patch\[0\].u_sram.u_macro/A_BIST_BM[28] does not have access point

The pin lies on a tie net at the far side of the die from the one new cell,
and the first routing of the design had connected it. A detailed route of a
small change on a routed database can stop so on a net that it did not
touch. ``detailed_route_changes`` in ``flow/route_eco.tcl`` now reads the
router's messages, takes the wires off the net of the pin named in DRT-1231
and runs the router again, at most five times. Rerun on R2's routed
database, the stage hit the same error once, rerouted net ``_14919_`` and
finished with 0 router markers in 538 s. Every ECO step of the flow, the
kit-update ECO included, routes through that procedure.

The stages before the ECO gave the figures of the following table.

=====================  =======  ==============================================
Stage                  Time     Figures
=====================  =======  ==============================================
Placement              about    55.43%, WNS +0.081 ns with the test controls
                       3 min    free
Clock tree             about    clk 3.211 ns mean at slow, spread 0.587 ns;
                       3 min    WNS +0.262 ns
Global and detailed    about    WNS -0.795 ns at global route, +0.109 ns after
route                  15 min   repair; 0 router markers
Routed repair          about    as R1
                       17 min
=====================  =======  ==============================================

Assembled layout
================

R2's routed database was taken on by hand: the fixed ECO stage (one delay
cell, 538 s) and the finishing stage with the scripts of commit 8ed4cfb,
which differ from R2's only in the router retry. It was not signed off as a
whole. The sign-off's timing group alone (``--only timing``) gave the
following::

    PASS  electrical   19 of 19 items passed
    FAIL  slack  setup/func/slow_1p08V_125C: -0.9129 ns, u_regfile.config_bundle[2]_reg/Q
          to u_match.position_x[3]_reg/D; 35 of 18012 endpoints miss, by 12.09 ns in all
    hold_slack_ns=0.022784

The 35 endpoints are the position and result registers behind the
configuration bundle, a pclk to clk crossing bounded by one clk period. The
path starts at a drive-1 flop that drives 120 fF at a slew of 0.76 ns, and
neither repair upsized it. The cause was not found in this session.
``scripts/sram_pins.tcl`` at slow gave a worst SRAM output load of
15.66 fF (24.5% of 64 fF) and one input above 80%: ``u_capture.u_bank1``
``A_ADDR[2]`` at 0.567 ns (95.3%), driven straight by the delay cell that
the frozen ECO stage put in front of it for a 35 ps hold margin. No SRAM pin
buffer was inserted. The hold-fix share is 1.05%.
