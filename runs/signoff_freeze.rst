.. ------------------------------------------------------------------
.. signoff_freeze.rst    Layouts of the frozen RTL and their sign-off
.. ------------------------------------------------------------------

===================================================
Run Record: Frozen RTL to GDS and Sign-off (S3-S6)
===================================================

Runs S3 to S6 took the RTL of commit 56b5e42, with nine scan chains, through
``make gds``. Each later run started from the stage that its fix changed:
S3 from placement (soft blockages over the macro columns, see
``route_keepout.rst``), S4 from the routed repair, and S5 and S6 from the ECO
stage. The whole sign-off ran on S3, S4 and S6, and on S5 up to its routing
check.

1. Flow
=======

The following table gives the stage times and figures of S6 from the flow's
own reports, on 4 threads and 8 router threads. The stages before the ECO
are those of S3 and S4.

======================  =========  ==================================================
Stage                   Time       Figures
======================  =========  ==================================================
Synthesis               40 s       32,496 logic cells before scan
Floorplan and grid      about 2 m  die 2146.56 x 1428.84 um, 52.00% start, 56.13% with scan
Placement               258 s      57.13%, WNS +0.049 ns with the test controls free,
                                   nine chains (8 x 1,048 on clk, 252 on pclk)
Clock tree              310 s      clk insertion 3.20 ns mean at slow, leaf spread
                                   0.572 ns; pclk 0.77 ns, 0.166 ns; SRAM clocks 0.58
                                   to 0.79 ns ahead of their registers at slow;
                                   WNS +0.689 ns
Global and detailed     1,338 s    no overflow; WNS +0.057 ns before and +0.213 ns
route                              after repair at global route; 389 hold cells;
                                   0 router markers after 14 passes
Routed repair           1,081 s    364 cells added or changed, 567 nets rerouted,
                                   two antenna rounds, 0 markers
ECO                     391 s      2 delay cells, 8 SRAM pin buffers, 20 nets
Finish and GDS          about 4 m  70,819 fill cells; hold cells 1.12% of cell area;
                                   flow extraction WNS +0.682 ns at slow, hold
                                   +0.039 ns at fast
======================  =========  ==================================================

2. Sign-off
===========

The following table gives the checks that failed in each run. Every other
check passed in each run that reached it.

========  ===========================================================================
Run       Failed checks
========  ===========================================================================
S3        electrical: SRAM DOUT load up to 104.6 fF (64), SRAM data slew 0.625 ns
          (0.595); slack: hold -0.040 ns at fast on 18 through-bus input registers,
          removal -0.002 ns in shift at one reset pin; stale pending rows. DRC not run.
S4        electrical: SRAM DOUT load up to 67.4 fF, SRAM data slew 0.625 ns; slack:
          hold -0.023 ns at ``u_through.stage1_addr[17]_reg/D``, removal -0.007 ns
          in shift at ``u_sequencer.move_high_y[1]_reg/RESET_B``.
S5        parasitics and routing: the net of one ECO delay cell was left unrouted
          (an open), so the run was stopped after the routing check.
S6        none: SIGNOFF PASS, 29 checks passed
========  ===========================================================================

In S3 the routed repair had stopped at once with RSZ-0074, because the
resizer built its trees from global routes that no longer reached every pin;
S4 estimated new nets from placement instead. In S5 incremental global
routing gave no guide to the one new net whose cell was legalized into its
load's routing cell, and detailed routing then left it out; S6 starts each
delay cell 15 um away from its load, and the ECO now stops when any net it
touched has no wire.

3. Sign-off of S6
=================

The whole run took 35 minutes, 2,087 s of it in DRC. Its last line was::

    SIGNOFF PASS lbp_tracker: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The following table gives its timing figures, each the worst over all
endpoints of the mode at the corner.

=====  ===========  ==========  ==========
Mode   Corner       Setup, ns   Hold, ns
=====  ===========  ==========  ==========
func   slow         +0.405      +0.104
func   typical      +2.400      +0.104
func   fast         +2.751      +0.015
shift  slow         +0.833      +0.104
shift  typical      +3.476      +0.104
shift  fast         +4.953      +0.015
=====  ===========  ==========  ==========

TNS is 0 in every mode and corner. The worst setup path at slow runs from
``u_match.position_y[2]_reg`` to ``u_match.res_data[18]_reg``, and the worst
hold path at fast from ``pix_line_start`` to ``u_capture.port_line_reg``.
Power on the workload is 57.45 mW at typical (clock 16.6 mW, SRAMs 11.3 mW).
Static IR drop is 0.17% on VDD and 0.10% on VSS at the chip-strap feed points.
The closest electrical margins are an SRAM output load of 61.4 fF against 64
(``u_capture.u_bank1`` ``A_DOUT[3]``) and an SRAM data slew of 0.543 ns against
0.595 (``u_patch[6]`` ``B_DIN[6]``). Clock insertion at slow is 3.17 ns with a
skew of 0.71 ns at the registers, as the command reads it.

The command's notes say what it did not judge: the density rules of the DRC
deck, the inside of the kit's SRAMs, glitch power, and 6 of 29,016 RTL
compare points, which rest on 20,000 random cycles rather than a proof. The
scan shift simulation of the routed netlist passed on all nine chains, and the
hold-fix cells are 1.12% of cell area.
