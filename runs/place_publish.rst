.. ------------------------------------------------------------------
.. place_publish.rst    Registered publish decode, placed again
.. ------------------------------------------------------------------

==========================================
Run Record: Registered Publish Decode
==========================================

The worst path of run P2 ran from the sequencer's phase register through
the decode of ``publish`` into the match logic's result register. The decode
drove over a hundred loads through a chain of one-drive gates::

    u_sequencer.phase[3]_reg/Q (sg13g2_sdfrbpq_1)        0.363
    _44868_/Y (sg13g2_nor2_1)     slew 0.731             1.711
    _44869_/Y (sg13g2_inv_1)      slew 0.422             2.336
    ...
    place7805/X (sg13g2_buf_2)                           6.242
    u_match.res_data[9]_reg/D                            6.706   slack +0.112

``publish`` is now a register loaded with the decode of the next phase, so it
is high in exactly the same cycles as before and the bench results do not
change (all nine runs pass, ``FIGURE update_cycles 1883``). The design was
placed again with ``make place BUILD=build/place_publish``.

=====================  ==========  ==========
Figure                 P2          P3
=====================  ==========  ==========
WNS, slow              +0.112 ns   +0.181 ns
TNS                    0           0
Hold, fast, ideal      -0.239 ns   -0.241 ns
Logic cells            32,275      32,496
Placed cell area um2   865,482     871,948
=====================  ==========  ==========

The logic cell count also includes the capture's last-beat flag, which P2's
netlist already had; the difference to the width table comes from that flag
and the sequencer's pending-region state.

The new worst path runs from ``u_sequencer.phase[0]_reg`` through the frame
size select (the bundle's size is shown to the match logic while a bundle can
be decided) and the clamp into ``u_match.res_data[20]_reg``. That select never
shows the bundle during a publish, so a separate size input for the move clamp
would remove the path, and it is the next candidate if the margin is needed.
