.. ------------------------------------------------------------------
.. release_r5.rst    Clean make signoff with placement padding, failed
.. ------------------------------------------------------------------

===========================================================
Run Record: Release Run with Placement Padding (R5), Failed
===========================================================

Run R5 was ``make -j2 signoff`` on a clean clone of commit 18b4ad0, which
kept one free site to the right of every drive-1 buffer and inverter for the
kit-update ECO (``runs/kit_eco_e1.rst``). Runs R3 and R4 before it, on
commits 8ed4cfb and 7175d5b, were stopped by hand during routing, when ECO
trials showed faults that their commits still held.

Placement and the clock tree gave the figures of R2 (55.43%, WNS +0.079 ns
with the test controls free; clk 3.211 ns mean at slow). The routed repair
then stopped after 1,966 s, at its final placement check::

    Router markers: 0
    [WARNING DPL-0011] Padding check failed (6).
     _65333_ _65421_ _65446_ _65452_ place10437 place9299
    [ERROR DPL-0033] detailed placement checks failed.

Antenna repair had put six diodes into padded sites, and ``check_placement``
judges the padding as a rule. The fix is to check legality with the padding
set to zero. It changes the shared flow settings, so every stage would run
again, and the session had no time left for another full run. The padding
was therefore taken back out of the flow (commit 5155467), and stays the
recorded next step for the ECO.
