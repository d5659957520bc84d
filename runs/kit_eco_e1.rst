.. ------------------------------------------------------------------
.. kit_eco_e1.rst    Kit-update ECO trials on the R1 layout
.. ------------------------------------------------------------------

==================================================
Run Record: Kit-Update ECO Trials on R1 (E1)
==================================================

Run E1 took the kit-update ECO through six versions of ``flow/kit_eco.tcl``,
in the work tree between commits 8ed4cfb and 1e84e03,
on the R1 layout, finished by the frozen ECO stage after its fix (the
routed database of R1 plus one delay cell). That layout was the first with
the SRAM pin registers beside their pins and shared ties. Each version ran
on 4 threads and 8 router threads. The faults it found, and what the stage
does now, are given below in the order they were met.

1. Faults
=========

=====  ======================================================  ==================================================
Trial  Seen                                                    Change
=====  ======================================================  ==================================================
a      ``GRT-0703 No segment was found in the routing that      Repair runs with no incremental global route
       connects to the pin position`` in ``repair_design``,     open.
       with the incremental route open and the replacements'
       pins moved
b      ``13453 ECO nets have no global route``: nets that lost  The design is routed globally in full after
       their guides, or were made before the incremental        repair, with the routing stage's settings, and
       route opened, got none                                   the detailed router keeps the other wires.
c      routed with 0 markers, but setup -1.121 ns at slow on    A second repair after legalization; then, since
       the reset tree: legalization had moved a replaced        it saw the old extracted nets, a repair of the
       buffer 192 um, with every other cell locked              routed layout in rounds.
d      ``DRT-0206 checkConnectivity``: a net that removing a    Nets are compared pin by pin, and repair keeps
       buffer had joined kept its old wires                     the frozen database's buffers.
e      after one routed repair, setup -0.202 ns at nominal on   Routed repair in up to three rounds.
       a counter path through cells moved 234 um by that
       repair's own legalization
f      the rounds diverged (-0.63 to -1.22 ns) and the second   Cells moved more than 10 um are set back with
       stopped with ``RSZ-0074`` with the route open; 761       their neighbours freed; each round routes in
       replacements had moved more than 10 um                   full. The frozen flow now keeps a free site
                                                               beside every drive-1 buffer and inverter.
=====  ======================================================  ==================================================

2. Cause
========

The swap itself was sound in every trial: the 7,925 banned instances of the
R1 layout (3,923 ``inv_1``, 3,420 ``buf_1``, 582 ``dlygate4sd3_1``) took their
drive-2 masters, hold repair needed 161 buffers, and trial c routed with 0
router markers in 1,079 s. What broke timing was room. A drive-2 buffer or
inverter is one site wider than its drive-1 cell, and in the rows beside
the SRAM pin registers and in the capture area there was no free site, so
legalization, which may move only the changed cells, took 761 of them more
than 10 um away and some up to 234 um. Setting those cells back with their
neighbours freed left 560 still over 10 um. The frozen flow's placement now
pads every ``sg13g2_buf_1`` and ``sg13g2_inv_1`` by one site on its right; on
a trial placement no such cell had that site taken, against 2,730 of 7,245
before. The padded layout is that of the release run.
