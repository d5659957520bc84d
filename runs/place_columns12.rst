.. ------------------------------------------------------------------
.. place_columns12.rst    Placement at the chosen array width
.. ------------------------------------------------------------------

======================================
Run Record: Placement at COLUMNS 12
======================================

The run rebuilt the design at the chosen width with ``make place`` (5 min 20 s
on 4 threads, with the machine fully loaded). The floorplan script recomputed
the outline from the new cell area.

=====================  ==============================
Figure                 Value
=====================  ==============================
Cell area, synthesis   707,389 um2 (logic 32,275 cells)
Core                   2136.00 x 1421.28 um
Die                    2145.60 x 1428.84 um, 3.066 mm2
Utilization            52.00% at the floorplan, 56.12% with scan flops
Placed                 865,482 um2, 57.14%
WNS, TNS (slow)        +0.112 ns, 0
Hold (fast)            -0.239 ns, ideal clocks
Static IR drop         0.59% VDD, 1.24% VSS
=====================  ==============================

The stage times were 126 s for global placement, 15 s for design repair, 11 s
for timing repair and 38 s for detailed placement. The CI floorplan check
passed on the database with 0 failures, and ``signoff run --early`` on it
gave PARTIAL with lock, sdc, constrained and exceptions passed (38,892 timed
endpoints, 12 exceptions).

The IR figures use the flow's default activity and feed the grid over all its
TopMetal1 straps. They are estimates, not the sign-off figure, which needs the
workload's activity and feed points at the chip's TopMetal2 crossings.
