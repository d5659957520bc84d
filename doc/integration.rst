.. ------------------------------------------------------------------
.. integration.rst    Chip integration notes of the tracker block
.. ------------------------------------------------------------------

=====================================
LBP Target Tracker: Integration Notes
=====================================

1. Block
========

``lbp_tracker`` is a hardened block in IHP SG13G2. It is placed and routed
flat on Metal1 to TopMetal1 and holds ten SRAM macros of the kit. TopMetal2 is
left entirely to the chip. The block has one supply pair, ``VDD`` at 1.20 V
nominal and ``VSS``, and two asynchronous clocks, ``clk`` at 135 MHz and
``pclk`` at 50 MHz. Every figure below was taken from the layout of run S1
unless stated otherwise.

2. Outline and Pins
===================

The die of run S1 measures 2145.60 x 1428.84 um. The core lies 4.80 um inside
the west and east edges and 3.78 um inside the north and south edges, and the
origin is the die's lower left corner. Section 12.3 of the specification
derives 2145.12 um from the netlist of run P3, so the width moves with the
netlist in whole sites.

Every signal pin sits on the die edge. The following table lists the pin
groups. North and south pins are Metal4 shapes of 0.20 x 1.00 um at a pitch of
1.92 um, and west and east pins are Metal5 shapes of 1.00 x 0.20 um at a pitch
of 0.84 um.

=====================================================  =====  =======  ===============  ====
Group                                                  Edge   Layer    Span, um         Pins
=====================================================  =====  =======  ===============  ====
``clk``, ``rst_n``, ``pix_*``                          north  Metal4   x 855.3-924.6    37
``pclk``, ``presetn``, APB                             north  Metal4   x 1710.1-1867.8  83
``res_*``, ``test_mode``, ``scan_en``, ``scan_*``      south  Metal4   x 1019.9-1125.7  56
``thru_in_*``                                          west   Metal5   y 640.4-788.4    177
``thru_out_*``                                         east   Metal5   y 640.4-788.4    177
=====================================================  =====  =======  ===============  ====

The order of the pins within each group follows ``flow/floorplan.tcl``.

3. Supply
=========

3.1 Supply pins
---------------

The block has no ring and no TopMetal2. Its supply pins are its TopMetal1
straps, 4.0 um wide, which run the full core height. The following table gives
their positions.

======  ======  ==========================  ==============
Net     Straps  Centre x, um                y, um
======  ======  ==========================  ==============
VDD     21      75.36 + 100.8 k, k = 0..20  3.56-1425.28
VSS     21      24.96 + 100.8 k, k = 0..20  3.15-1425.69
======  ======  ==========================  ==============

3.2 Feed from the chip
----------------------

The block must be fed from chip TopMetal2 straps that run east to west, across
the TopMetal1 straps, with TopVia2 arrays where a chip strap crosses a block
strap of the same net. TopVia2 must not join straps of different nets and
must not be placed anywhere else over the block, because TopMetal1 also
carries signal wires.

The chip grid is not known yet. The figures of section 4 assume the grid of
the following table, a usual choice for a block of 3 mm2 in this kit.

====================================  ===========================
Chip grid                             Assumed
====================================  ===========================
TopMetal2 strap width                 10 um
Pitch of each net                     150 um
VSS strap from the VDD strap          75 um north
First VDD strap                       y = 37.5 um
Chip straps over the block            10 VDD, 9 VSS
Feed points                           210 on VDD, 189 on VSS
====================================  ===========================

The points stand in ``power.sources`` of ``signoff/lbp_tracker.toml`` and are
written by ``scripts/ir_feed_points.py`` from the strap settings of
``flow/pdn.tcl``. They must be written again when the chip grid or the outline
changes, for example with ``scripts/ir_feed_points.py --pitch 120 --die 2145.60
1428.84 --write signoff/lbp_tracker.toml``. The script keeps every crossing
whose chip strap lies wholly inside the core.

4. Static IR Drop
=================

The static drop was measured with the sign-off IR check by the probe on the
layout of run S1, at the power of the sign-off workload (57.5 mW at the
typical corner, 1.20 V and 25 C). Each feed point was an ideal source of
4 x 4 um on the block strap, so the resistance of the chip's own straps and
of the TopVia2 arrays is not included and belongs to the chip's budget. The
limit is 3% of the supply on each rail. The following table gives the worst
drop for the whole TopMetal1 straps as ideal pins, as in run S1, and for
chip grids at two pitches.

=====================================  ===========  ================  ================
Feed                                   Points       VDD               VSS
=====================================  ===========  ================  ================
Whole TopMetal1 straps, run S1         21 / 21      1.37 mV, 0.114%   1.20 mV, 0.100%
Chip straps every 150 um               210 / 189    1.39 mV, 0.116%   1.27 mV, 0.106%
Chip straps every 300 um               105 / 84     1.41 mV, 0.118%   1.74 mV, 0.145%
=====================================  ===========  ================  ================

The worst VDD point is the clock cell ``clkload71`` at (1313.7, 960.5) in all
three cases, where the drop lies in the rails and via stacks around the
clock tree rather than in the straps. The worst VSS point at 150 um is
``u_through.out_data[0]_reg`` at (1408.7, 639.1), at the foot of the
through-bus band, which holds no Metal5 strap.

Doubling the pitch adds only 0.02 mV on VDD and 0.47 mV on VSS. At 300 um
the VSS worst point moves to ``clkbuf_4_15_0_clk_regs`` at (1414.5, 1266.6),
because the last VSS chip strap then lies at y = 1125 um and the block straps
run 300 um to the north edge fed from one end only. The drop along a strap
grows with the square of its length between crossings, so the chip should
keep a strap of each net near the north and south edges. At 300 um the block
still stays twenty times below its limit, so any chip pitch up to 300 um is
acceptable. Larger pitches were not measured.

5. Clocks and Modes
===================

The block is timed in two modes. The following table gives their clocks and
test controls, as in ``constraints/lbp_tracker_func.sdc`` and
``constraints/lbp_tracker_shift.sdc``.

=======  ==============  ==============  ===========  ===============
Mode     ``clk``         ``pclk``        ``scan_en``  ``test_mode``
=======  ==============  ==============  ===========  ===============
func     7.407 ns        20.0 ns         0            0
shift    40.0 ns         40.0 ns         1            1
=======  ==============  ==============  ===========  ===============

``clk`` and ``pclk`` are asynchronous, and every crossing between them is
synchronized inside. The chip need not balance them. Setup uncertainty is
0.22 ns and hold uncertainty 0.05 ns, with derates of 5%, at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners. ``rst_n`` and ``presetn``
are asserted asynchronously and released through two-stage synchronizers in
their own domains. In the mode func their delay to the first stage is bounded
to one period of their clock. In the mode shift ``test_mode`` hands both pins
to the flops directly, and they are timed as ordinary inputs.

6. Port Budgets
===============

A budget is the delay outside the block that the chip may use, counted from
the mean clock arrival at the block's registers. The delay outside may be as
short as 0 ns. Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF. The following table gives the budgets.

=========================================  =======  =====  ===================
Ports                                      Mode     Clock  Budget, in / out
=========================================  =======  =====  ===================
``pix_*``                                  func     clk    2.6 ns / -
``thru_in_*``, ``thru_out_*``              func     clk    3.3 ns / 3.3 ns
``res_*``                                  func     clk    3.0 ns / 3.0 ns
APB (``paddr*`` to ``pslverr``)            func     pclk   8.0 ns / 8.0 ns
``scan_*``                                 both     own    50% / 50% of period
Every port                                 shift    own    50% / 50% of period
=========================================  =======  =====  ===================

``scan_en`` and ``test_mode`` reach both domains and are timed against
``clk`` alone.

7. Through Bus
==============

The through bus carries 177 bits of the neighbouring blocks from the west
edge to the east edge with a latency of exactly two ``clk`` cycles. Bit i of
each field leaves the east edge at the height at which it enters the west
edge. From the south, the pins are ``data[127:0]``, ``strb[15:0]``,
``addr[31:0]`` and ``valid``, with ``thru_in_data[0]`` centred at
y = 640.50 um and ``thru_in_valid`` at y = 788.34 um.

Inside the block the bus runs on Metal5 in a band 148.7 um high that crosses
each macro column in the gap between its second and third SRAM. The chip
must bring the bus to both edges at the same heights on Metal5, so that the
neighbours abut the band or meet it with straight wires.

8. Keep-outs
============

The block uses every layer from Metal1 to TopMetal1 over its whole outline,
and the chip must not route on them over the block. TopMetal2 is free for
the chip, for its supply straps and its own signals. No wire of run S1 lies
on TopMetal2, and the kit's SRAMs hold no shape on TopVia2 or TopMetal2, so
TopMetal2 fill over the block is left to the chip.

9. Scan
=======

Full scan uses nine chains, eight on ``clk`` and one on ``pclk``, stitched by
placement. The SRAMs are outside the chains. The following table gives the
scan ports.

==================  ===  ====================================================
Port                Dir  Function
==================  ===  ====================================================
``scan_en``         in   1 selects the scan input of every scan flop
``test_mode``       in   1 hands ``rst_n`` and ``presetn`` to the flops
``scan_in[7:0]``    in   chains 0 to 7, on ``clk``
``scan_in[8]``      in   chain 8, on ``pclk``
``scan_out[7:0]``   out  chains 0 to 7, on ``clk``
``scan_out[8]``     out  chain 8, on ``pclk``
==================  ===  ====================================================

Note that in the layout of run S1 the chains are not yet connected to the
ports. ``scan_out[8:0]`` are tied low and ``scan_in[8:0]`` drive nothing, so
the chain lengths will be given with the views of section 10.

10. Views
=========

The block will be handed over with the views of the following table. None
of them has been written yet.

=================================  ====================================  ============================
View                               Content                               State
=================================  ====================================  ============================
LEF                                outline, pins, obstructions to        to be written by the flow
                                   TopMetal1
Liberty, slow_1p08V_125C           timing and power at each corner       to be written by the flow
Liberty, typ_1p20V_25C
Liberty, fast_1p32V_m40C
SPEF                               extracted parasitics of the layout    to be written by the flow
SDC                                modes func and shift                  to be written by the flow
GDS                                layout, with the kit's SRAMs          to be written by the flow
Netlist                            Verilog, with and without supply      to be written by the flow
                                   pins
=================================  ====================================  ============================
