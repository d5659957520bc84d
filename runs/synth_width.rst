.. ------------------------------------------------------------------
.. synth_width.rst    Synthesis at four array widths
.. ------------------------------------------------------------------

==================================
Run Record: Array Width from Synthesis
==================================

The specification sets ``COLUMNS`` to the width whose cell count comes nearest
32,000. The RTL was synthesized with ``flow/synth.tcl`` at four widths, with
``make synth BUILD=build/synth_cN COLUMNS=N``. Logic cells are counted as the
sign-off counts them, buffers and tie cells aside. The following table gives
the totals.

=======  ============  ===========  ==========  ======  ===============
COLUMNS  Logic cells   Array cells  Flip-flops  Ties    Cell area um2
=======  ============  ===========  ==========  ======  ===============
8        29,475        6,716        7,477       8,367   626,792
12       32,275        9,534        8,631       9,519   707,389
16       35,086        12,344       9,787       10,672  788,322
24       40,776        17,991       12,095      12,976  950,386
=======  ============  ===========  ==========  ======  ===============

Width 12 comes nearest, 275 cells over, and was chosen. The bench passes at
12 with ``FIGURE update_cycles 1883``.

Every flip-flop of the kit has a reset pin, so each register without a reset
takes a tie cell on that pin, about 7 um2 each. The ties are listed apart
because they are not logic. Sharing one tie among up to eight pins, the kit's
fanout limit, would save most of that area, and was not tried.

The width runs were made before the capture's last-beat flag was added, so
the figures differ from the current RTL by a few cells in the capture and the
sequencer.
