.. ------------------------------------------------------------------
.. release_r1.rst    First clean make signoff, stopped in the ECO stage
.. ------------------------------------------------------------------

==========================================================
Run Record: First Clean Release Run (R1), Failed in ECO
==========================================================

Run R1 was ``make signoff`` on a clean clone of commit c76aa96, with an empty
build folder, on 4 threads and 8 router threads. That commit placed the SRAM
pin registers beside their pins, shared the tie cells and kept the
through-bus stage strips clear. The run stopped after 2,775 s in the frozen
flow's own ECO stage, so no GDS, view or sign-off came from it.

1. Failure
==========

The ECO stage put delay cells in front of two scan inputs whose hold slack
at fast was within its 35 ps margin, and then failed its own check that
every touched net is routed::

    u_capture.read_data1[4]_reg/SCD          hold 0.031, setup 6.064: delay cell
    u_sequencer.patch_sad_start_reg/SCD      hold 0.034, setup 6.094: delay cell
    u_capture.u_bank0.u_macro/A_REN          slew 0.531 ns: buffer
    ECO: 3 cells added, 6 nets rerouted
    Error: eco.tcl, 263 ECO nets left without wires: eco_hold_1_net

The stage made its new cells and nets before it started the incremental
global route, so the router was never told of them, and ``eco_hold_1_net``
got no guides. Run S5 had failed the same way, and moving the cells 15 um
off their loads had only hidden it. The stage now starts the incremental
route before it makes any cell. Rerun on R1's routed database, it added the
same three cells and routed them with 0 markers in 579 s.

The buffer on ``A_REN`` showed a second fault. The capture bank's read
enable comes from a NOR gate, which placement now sets beside the pin, but
at drive 1 it still gave a slew of 0.592 ns at sign-off's slow corner, 99.5%
of the limit. ``scripts/sram_pins.tcl`` on the routed database found four
SRAM inputs above 80% and every output load at most 24%:

==========================================  ========  =======  ======
Pin                                         Slew ns   Limit    Share
==========================================  ========  =======  ======
``u_capture.u_bank0.u_macro/A_REN``         0.592     0.595    99.5%
``u_patch[5].u_sram.u_macro/B_DIN[0]``      0.528     0.595    88.7%
``u_patch[5].u_sram.u_macro/B_DIN[5]``      0.511     0.595    85.9%
``u_patch[5].u_sram.u_macro/A_ADDR[1]``     0.507     0.595    85.1%
==========================================  ========  =======  ======

The kit's cells have a slew limit of 2.5 ns, so a slew margin of 30% in
``repair_design`` binds only the SRAM inputs. Placement, routing and the
routed repair now use it, and it upsizes the drivers of those pins.

2. Figures up to the failure
============================

The following table gives the stages that ran, with their times from the log
files and the flow's own figures.

=====================  =======  ==============================================
Stage                  Time     Figures
=====================  =======  ==============================================
Synthesis              31 s     as run S6
Floorplan and grid     9 s      die 2146.56 x 1428.84 um
Global placement       76 s     3,524 pin registers and drivers moved, ties
                                9,508 to 2,381
Placement              89 s     55.42%, WNS +0.081 ns with the test controls
                                free; densest centre tile 67.1%
Clock tree             189 s    clk 3.211 ns mean at slow, spread 0.587 ns
Global and detailed    879 s    no overflow, 0 router markers
route
Routed repair          999 s    437 cells added or changed, 777 nets rerouted
ECO                    503 s    failed as above
=====================  =======  ==============================================
