.. ------------------------------------------------------------------
.. kit_dry_run.rst    Frozen database under the updated kit (D1)
.. ------------------------------------------------------------------

====================================================
Run Record: Kit-Update Dry Run on Run S6 (D1)
====================================================

Run D1 is ``scripts/kit_dry_run.sh`` (``make kit-dry-run``) on the routed
database of run S6, the last one signed off, with the update that ``make
kit`` built and checked. It times and checks that database in ``func`` and
``shift`` at slow, typical and fast, each corner in a session of its own,
on 4 threads, in 285 s. It is the starting point of the ECO.

1. Update
=========

The nominal extraction with the updated rules gives 463.068 pF of net
capacitance against 420.971 pF with the installed ones, 1.1000 times. Each
corner reads it with the capacitance scaled as sign-off scales it (1.12 at
slow, 1 at typical, 0.88 at fast). The database is timed in three views:
``frozen`` (installed Liberty and rules), ``rc`` (installed Liberty, updated
rules: the capacitance alone) and ``swap`` (each banned instance swapped in
memory for its drive-2 equivalent, updated Liberty and rules).

2. Banned cells
===============

The following table gives the banned cells of the database by use. Clock
tree cells are those on the clock network (the dummy loads of the tree),
and hold cells those named by hold repair or the ECO stage, or delay cells.

========================  ========  ==========  =====  =====  =====
Cell                      Kind      Clock tree  Hold   Logic  Total
========================  ========  ==========  =====  =====  =====
``sg13g2_buf_1``          buffer    0           1      3,380  3,381
``sg13g2_dlygate4sd3_1``  delay     0           650    0      650
``sg13g2_inv_1``          inverter  99          0      3,812  3,911
All                                 99          651    7,192  7,942
========================  ========  ==========  =====  =====  =====

3. Timing
=========

The following table gives the slack in ns and the count of endpoints that
miss, in ``func`` (``shift`` gives the same hold and more setup slack).

======  ====  ========  ==========  =====  ===========
View    Cnr   Setup     Hold        Miss   Load misses
======  ====  ========  ==========  =====  ===========
frozen  slow  +0.405    +0.104      0      0
frozen  fast  +2.751    +0.015      0      0
rc      slow  +0.129    +0.135      0      5
rc      fast  +2.743    +0.027      0      0
swap    slow  +0.404    -0.259      110    5
swap    typ   +2.422    -0.179      117    0
swap    fast  +2.874    -0.162      267    0
======  ====  ========  ==========  =====  ===========

No slew limit is missed in any view. The capacitance alone costs 0.28 ns of
setup at slow and breaks five SRAM output loads. Swapping the cells gives the
setup back, since the drive-2 cells are stronger, but with the delay cells
gone hold is missed at 267 endpoints at fast. The five worst SRAM pins at
slow are given in the following table.

==================================  =========  =========  ==========
Pin                                 frozen     rc         swap
==================================  =========  =========  ==========
``u_capture.u_bank1`` ``A_DOUT[3]``   61.4 fF    67.1 fF    67.1 fF
``u_patch[5]`` ``B_DOUT[11]``         61.3 fF    67.1 fF    67.1 fF
``u_patch[5]`` ``B_DOUT[9]``          60.8 fF    66.7 fF    66.7 fF
``u_capture.u_bank1`` ``A_DOUT[1]``   60.8 fF    66.5 fF    66.5 fF
``u_patch[5]`` ``B_DOUT[13]``         60.2 fF    66.0 fF    66.0 fF
``u_patch[6]`` ``B_DIN[6]``          0.543 ns   0.589 ns   under 0.553
``u_patch[1]`` ``A_DIN[25]``         0.511 ns   0.553 ns   0.553 ns
==================================  =========  =========  ==========

The limits are 64 fF and 0.595 ns. The placement that sets the SRAM pin
registers beside their pins cures these loads at their cause; on the R1
layout the worst output load was 15.3 fF and the worst input slew, after the
slew margin, below 80% (``release_r1.rst``).

4. ECO estimate
===============

The swap view, repaired at slow and fast with the banned cells barred and
with the 35 ps hold margin of the frozen flow, gave the following counts.
The estimate leaves out legalization and routing.

=============================================  =======
Item                                           Count
=============================================  =======
Placed standard cells, fill aside              49,818
Banned instances swapped                       7,942
Instances inserted by repair                   785
Instances resized or removed by repair         4
=============================================  =======

Counted as the specification counts (13.2), the swaps are replacements,
and most inserted hold buffers stand on the connection of a replaced delay
cell. The estimate therefore puts the changes well under the 4% (1,992
instances) that the ECO may make; the ECO trial E0 on the same database
counted 80 changes (0.16%).
