.. ------------------------------------------------------------------
.. place_first.rst    First placement of the full design
.. ------------------------------------------------------------------

===================================
Run Record: First Full Placement
===================================

This run took the first complete RTL at ``COLUMNS`` 16 through synthesis,
floorplan, power grid and placement with ``make place``. It decided the
floorplan and the power grid's halos.

The outline came from 52% utilization of 788,322 um2 of cells and 869,110 um2
of macros at 3:2: a core of 2184.48 x 1459.08 um. Scan replacement swapped all
9,787 flip-flops and raised the utilization to 56.5%. Placement ended at 57.6%
with 966,166 um2 of cells.

An earlier attempt gave the SRAM halos a deeper keep-out on the pin edge than
on the far edge. The database stores a halo as one box, and the row cutter
and the grid generator read it differently, so rows inside the halos had no
power vias and static IR drop read 22%. Equal halos of 40 um on both long
edges and 20 um on the sides fixed it, at 1.22% on VDD and 0.80% on VSS with
the flow's default activity.

Region guides were tried on a stand-in netlist and dropped. With guides the
timing-driven placer stopped with RSZ-2008, and a guided run without timing
drive ended 1.9 ns worse. The two through-bus stages are placed by script
beside the array instead, bit i in the row at its pin's height.

Timing with the functional SDC and placement parasitics::

    WNS +0.298 ns  TNS 0  (slow)   worst path u_sequencer.config_acknowledge_reg
                                   -> u_match.res_data[12]_reg
    hold -0.238 ns (fast, ideal clocks) at SRAM A_DIN, library hold 0.34 ns

The hold misses are all at SRAM inputs and are left to the clock tree, which
clocks the SRAMs early. Nothing failed in this run.
