.. ------------------------------------------------------------------
.. kit_eco_e6.rst    Kit-update ECO on the S6 database
.. ------------------------------------------------------------------

=================================================
Run Record: Kit-Update ECO on Run S6 (E6)
=================================================

Run E6 is ``flow/kit_eco.tcl`` of commit b207deb on the routed database of
run S6, the last one signed off, with the update that ``make kit`` built,
on 4 threads and 8 router threads, followed by the frozen flow's finishing
and GDS scripts with ``KIT`` set. It was run by hand, not by ``make
signoff``, and the S6 database is not the one that the current flow builds.

1. Flow
=======

The stage took 1,531 s. The following table gives its steps.

=======================  ======  ====================================================
Step                     Time    Figures
=======================  ======  ====================================================
Extraction, swap         51 s    3,911 ``inv_1``, 3,381 ``buf_1`` and 650
                                 ``dlygate4sd3_1`` replaced; setup -0.401 ns at slow,
                                 hold -0.135 ns at fast (scaled as sign-off scales)
Repair                   86 s    41 buffers for slew and load, 714 hold buffers, 4
                                 cells upsized; 4 buffers before ``u_core_reset``
Legalization             91 s    largest move 111.9 um
Global and detailed      949 s   13,573 nets rerouted, 0 router markers
route
Routed repair, round 1   1,492 s 1 endpoint missed (hold -0.005 ns); 16 buffers, 39
                                 hold buffers, 8 cells upsized, 116 nets rerouted
Routed repair, round 2   1,530 s no miss
Finish                   about   setup +0.536 ns at slow, hold +0.028 ns at fast (the
                         2 min   flow's nominal extraction); hold cells 1.35%
=======================  ======  ====================================================

``scripts/eco_changes.py`` counted 181 changed instances, 0.36% of the
49,818 counted instances of S6, against 4%, with no banned cell left, the
die, the core, the macros and all 532 pins unchanged. Of the banned cells,
7,881 were replaced in place and 738 added buffers stand on the connection
of a replaced delay cell. In 31 of 5,924 groups the connection gained a
buffer or lost the inversion count that the rule asks for, so those cells
count as changes. The scan shift simulation of the ECO netlist, the
floorplan and scan check and the hold-fix share (1.35%) pass.

2. Sign-off
===========

Two sign-off configurations were run. The first, that of commit 8cbbc07,
gave the updated rules to every corner as the sign-off's only rules. The
sign-off takes a project's rules as given, so its slow and fast corners then
read the nominal updated extraction, without the 1.12 and 0.88 that it
applies to the kit's own rules: its slow corner read ``A_DOUT[3]`` of
``u_capture.u_bank1`` at 61.33 fF, as S6 had read it before the update. That
whole run's verdict is given in the README. The configuration now gives the
slow and fast corners copies of the updated rules with those factors
(``scripts/corner_rules.py``), and its timing group found::

    FAIL  electrical  capacitance/func/slow_1p08V_125C: 4 pins over; worst
          u_capture.u_bank1.u_macro/A_DOUT[3] 68.26 fF (at most 64),
          u_capture.u_bank1.u_macro/A_DOUT[1] 66.42 fF (at most 64)
    PASS  slack       42 of 42 items passed

The four outputs are those that the dry run (D1) found over the limit under
the update: on the S6 placement the capture banks' output registers sit up
to 737 um from their pins, and the ECO's repair does not buffer a net that
an SRAM drives. ``scripts/sram_pins.tcl`` gives the same 68.26 fF. The
current flow's placement cures this at its cause (15.7 fF on the R2 layout);
on S6 the ECO would need a buffer beside each such pin, as the frozen flow's
own ECO stage inserts. Neither was run in this session.
