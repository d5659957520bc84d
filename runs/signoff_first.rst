.. ------------------------------------------------------------------
.. signoff_first.rst    First routed database and whole sign-off run
.. ------------------------------------------------------------------

==================================================
Run Record: First Routed Database and Sign-off (S1)
==================================================

The placed database of run P2 (RTL of commit bb79e4c, before the registered
publish decode) was taken through the clock tree, routing, fill and GDS with
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and ``flow/gds.py``,
and the whole sign-off then ran on it with ``signoff run
signoff/lbp_tracker.toml``. The back-end scripts were changed after this run
(port buffers in the clock-tree stage), and no run of the changed scripts had
finished when this record was written.

1. Flow
=======

The following table gives the stage figures from the flow's own reports.

======================  ========================================================
Stage                   Figures
======================  ========================================================
Clock tree, 309 s       clk insertion 3.38 ns mean at slow, leaf spread 0.685 ns;
                        SRAM clocks 0.56 to 0.76 ns ahead of their feeding
                        registers at slow; 122 delay cells for hold, 0.21% of
                        cell area; WNS +0.292 ns at slow, hold +0.030 ns at fast
Routing, 1,622 s        global route without overflow; 236 hold cells added at
                        global route; detailed route ends at 0 violations;
                        antenna repair and reroute
Finish, 163 s           71,389 fill cells; hold cells 0.62% of cell area;
                        flow extraction WNS -0.104 ns, TNS -0.242 ns, hold
                        +0.015 ns
======================  ========================================================

2. Sign-off
===========

The sign-off passed lock, design, size, placement, grid, crossings, equiv,
parasitics, corners, bench, coverage, exceptions, clocks, constrained, sdc,
routing, macros, gatesim, power, ir, mutants, lvs and drc (2,532 s, no
marker; the density rules were not checked). Its last line was::

    SIGNOFF FAIL lbp_tracker (not signed off): 24 passed; failed: rtl,
    structure, antenna, slack, electrical, record

with the figures ``power_mw=57.491``, ``setup_slack_ns=-0.79106``,
``hold_slack_ns=-0.002346``, ``die_area_um2=3.0657e+06``,
``wire_length_um=2.7874e+06``. The record check failed because
``runs/signoff.csv`` does not exist yet: figures are recorded once a whole run
on the current RTL has been made. The following lines are the tool's own, for
the other checks that failed::

    FAIL  structure    fail constant_output: 12 constant outputs ... prdata[28],
                       prdata[29], prdata[31], scan_out[0], scan_out[1] and 7 more
                       fail unread_input: 21 unread inputs ... paddr[0], paddr[1],
                       pwdata[11] ... and 16 more
    FAIL  antenna      2 nets break an antenna rule: west_classes[16] on Metal4
                       (ratio 379.35, at most 200.00), net10748 on Metal3 at
                       u_patch[1].u_clock_gate.u_cell/SCE (ratio 377.66)
    FAIL  electrical   slew/func/slow: 7 pins over; worst u_capture.u_bank0.u_macro/
                       A_ADDR[5] 0.7226 ns (at most 0.5952)
                       capacitance/func/slow: 7 pins over; worst u_capture.u_bank1.
                       u_macro/A_DOUT[27] 96.17 fF (at most 64)
                       port_buffers: 257 ports meet logic with no buffer
    FAIL  slack        setup/func/slow: -0.49461 ns, u_sequencer.phase[3]_reg/Q to
                       u_match.position_y[5]_reg/D; 20 of 18007 endpoints miss
                       hold/func/fast: -0.002346 ns, u_array.read_address0[7]_reg/Q
                       to u_capture.u_bank0.u_macro/A_ADDR[7]
                       output_setup/shift/slow: -0.79106 ns, presetn to pready
    FAIL  rtl          87 of 8719 registers' next states differ from the RTL ...
                       1 registers of the RTL have no partner: publish

3. Diagnosis and next fixes
===========================

The rtl check fails because the layout was built before the registered
publish decode, so only a rebuild is needed. The same change removes the
worst setup path (phase decode into the match registers), which routing made
0.6 ns worse than placement. The unused ``prdata``, ``paddr`` and ``pwdata``
bits are now listed under ``[[allow]]`` with their reasons. The scan ports
stay constant and unread until the chains are stitched.

The SRAM ``DOUT`` nets are up to 96 fF because their registers are not yet
placed at the pins, and the bank address pins see slow edges because one
register drives them through the capture's address select. Both need
placement of the SRAM boundary registers at the pins. In shift mode the reset
bypass makes ``presetn`` to ``pready`` a combinational port-to-port path, and
with half the 40 ns period taken by each port budget no such path can meet
timing. ``pready`` needs a register after the bypass, or the path an exception
with a proof. The
port-buffer failure is answered by the port buffers now in the clock-tree
stage. Two nets remain over the antenna ratio after repair.

The static IR drop passed at 0.11% on VDD and 0.10% on VSS with the grid fed
over its 21 TopMetal1 pin shapes per rail, so it is not yet the figure at the
chip's TopMetal2 crossings.
