.. ------------------------------------------------------------------
.. route_keepout.rst    Router stall over the macro columns (S2, S3)
.. ------------------------------------------------------------------

=====================================================
Run Record: Router Stall over the Macro Columns (S2)
=====================================================

Run S2 was the first layout of the current RTL (commit 56b5e42) with the nine
scan chains stitched. It placed and built its clock tree normally, but its
detailed routing stalled, and it was stopped in the twelfth pass. Run S3
repeated it from placement with soft blockages over the macro columns'
strips.

1. Symptom
==========

The router's markers fell from 13,874 after the first pass to 432 after the
seventh and then by about 30 a pass, at about five minutes a pass on eight
threads. The report of the tenth pass gave the following kinds.

=====================  =========  =========
Marker                 Layer      Count
=====================  =========  =========
Short                  Metal4     100
Metal spacing          TopMetal1  74
Short                  Metal5     72
Short                  TopMetal1  27
Metal spacing          Metal5     26
Cut short and spacing  TopVia1    5
=====================  =========  =========

Three quarters of them lay in two 100 um squares, over the SRAM of patch 5
(x 1,800 to 1,900 um, y 800 to 900 um) and over that of patch 2 (x 200 to
300 um, y 500 to 600 um). The nets involved were address and data nets of
those SRAMs and scan enables of their patch registers, for example::

    net:net6760 net:net3596      (u_patch[5] B_ADDR[5], SCE fanout)
    net:u_patch\[2\].u_sram.a_read_data\[14\] net:net7082

2. Cause
========

Global placement had put patch registers into the band between the second
and third SRAM of each column, at y 725 to 752 um. The pins of those SRAMs
face the other way, into the channels between facing pairs, so each of
these nets crossed its macro. Metal4 is blocked over the SRAMs, and Metal5
in the band carries the through bus, so the nets were pushed onto Metal5 and
TopMetal1 over the macros, where the TopMetal1 supply straps leave little
room.

3. Fix and Result
=================

Commit 678e4ec puts soft placement blockages over the band and over the
strips at both ends of each macro column, with the 20 um side halos. Buffers
may still be legalized there. The following table compares the two runs.

========================================  ==========  ==========
Figure                                    S2          S3
========================================  ==========  ==========
Placed WNS, test controls free (ns)       -0.122      +0.049
Placed utilization                        57.11%      57.13%
Densest centre-column tile                88.4%       83.7%
WNS after the clock tree (ns)             +0.362      +0.689
WNS at global route, before repair (ns)   -0.259      +0.057
Router markers                            229, pass 11  see S3
========================================  ==========  ==========

The outcome of S3's routing is recorded with its sign-off run.
