.. ------------------------------------------------------------------
.. release_r30.rst    Release 1.2: run R30
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release 1.2, Run R30
=====================================================================

1. Cause
========

Run R29 laid out release 1.2 and neither database signed off
(``runs/release_r29.rst``). Four causes were left open:

- The status transfer's launch ran from the 116-bit comparison of the
  core's status with the bundle to the load enable of all 116 bundle
  registers in one ``clk`` cycle. Under the updated kit it missed setup
  at slow by 0.374 and 0.532 ns in the kit ECO's routed rounds, and the
  ECO gave 69 bundle registers 28 skew buffers.
- Those routed rounds legalized their changed cells with the cells beside
  them free to move and no bound, and moved 22 kept cells more than 20 um
  (88.80 um at most).
- The clock tree stage left ``u_regfile.u_ready_sync.q_reg`` on a branch
  net of the ``pclk`` tree with no leaf buffer within reach, and its
  clock pin read 182.94 ps at typ (206.13 ps after the kit ECO).
- Net ``_17927_`` of the kit ECO database extracted in two parts although
  its metal was connected (DRC and LVS passed).

The last was traced on R29's kit ECO database. The ECO replaced the
net's driver ``_51604_`` (``sg13g2_inv_1`` to ``sg13g2_inv_2``) and
rerouted the net, and seven shapes of the new route meet at (444.000,
360.780). ``extract_parasitics`` first orders each wire from its stored
paths (odb's ``orderWires``), and with the router's path order the leg to
``_52030_/A2`` became a tree of its own. The same shapes stored with that
leg first ordered into one part, so the order alone decides it. The
frozen database of R29 had no such net.

2. Changes
==========

=================  ==========================================================
Commit             Change
=================  ==========================================================
dddf5d7            ``trk_sequencer`` registers the comparison
                   (``status_differs``), so the launch starts at registers
                   and leaves one cycle after the status changes
                   (specification 6.3). New assertion
                   ``launch_on_current_compare``.
dddf5d7            ``flow/cts.tcl``: a far sink with no tree buffer within
                   80 um gets a new leaf buffer (``clkbuf_far_N``) beside it.
dddf5d7            The kit ECO's routed rounds free only cells still at
                   their frozen place, and the legalizer searches at most
                   12 um across and 8 um up or down.
72e8a82            ``scripts/wire_order.py``, run by the finishing stage,
                   stores a wire that orders into several parts again in a
                   walk from its driver, with the same shapes, and stops on
                   a net still split.
ccdc8f4            The frozen flow's routed repair legalizes its cells with
                   ``legalize_near``: tree buffers, spares and shared tie
                   cells locked, the search bounded.
7f4cd0a            A retry after DRT-1231 also clears the wires of nets that
                   were unrouted before the stopped run (it found none in
                   R30, section 3).
6d10443            The kit ECO's global routes allow congestion.
6e1ddbc            The kit ECO's antenna rounds route the design globally,
                   congestion allowed, before each detailed routing.
=================  ==========================================================

Each new check was seen to fail on a bad input. A copy of the sequencer
with the request condition taken out of the launch fails
``launch_on_current_compare`` in bench run ``workload`` at 3,434 ns. A
copy of R29's kit ECO database with the Metal3 leg (442.080
364.560)-(444.000 364.560) of ``_17927_`` removed stops the wire-order
step (``_17927_: still 2 parts after re-storing``, no database written).
On R29's own databases the step re-stored ``_17927_`` and left the frozen
one as it was, and the finishing stage on R29's kit ECO ``6_eco.odb``
then wrote a SPEF in which none of 44,751 nets falls into more than one
part. The bench (ten runs) and the unit benches (nine) pass on dddf5d7.

3. Run R30
==========

``make -j2 signoff`` started at 17:34 UTC in a clean clone of dddf5d7
placed beside the lock, with an empty build folder. The clone was brought
forward to 72e8a82, ccdc8f4, 7f4cd0a, 6d10443, 6e1ddbc and 06f69a7, each
time between stages or with the stage that had failed started again, and
the content stamps kept every stage whose inputs had not changed.

Placement read +0.228 ns at slow, on a recovery path from ``test_mode``;
the status launch is no longer among the worst paths. The clock tree
stage placed 24 new leaf buffers, 17 of them for spare flip-flops, for
example::

    Far sink u_sequencer.status_fresh_reg                  557.7 um from clkbuf_5_27_0_clk_regs, no tree buffer within reach, now on new clkbuf_far_3

Routing ended with no marker in 12 minutes. The routed repair of the
first attempt found one endpoint short (``u_core_reset.stage1_reg/RESET_B``,
fed from ``rst_n``), added 69 hold buffers, and legalized them with every
cell free: 85 shared tie cells moved by up to 24 um, and the nets of the
SRAMs' bottom tie pins were routed again. The detailed router stood at
815 markers from its fourth iteration on, against the macros of
``u_patch[0]`` and ``u_patch[4]`` and their Metal4 blockages, and beside
the west pins. The stage was stopped in the frozen ECO stage at 18:35.
Commit ccdc8f4 legalizes the routed repair's cells with ``legalize_near``
(section 2), and the stage ran again from its start.

In the second attempt the bounded legalization failed on 65 cells and the
legalizer ran without the bound (181.4 um at most, new cells included).
The detailed router then stopped with DRT-1231 on
``u_patch[0].u_sram.u_macro/A_BIST_BM[16]`` at 30% of its first iteration,
with 78 markers, and its next run in the same session kept exactly those
78 markers through 64 iterations. Commit 7f4cd0a clears, before such a
retry, the wires of the nets that were unrouted before the stop; in the
rebuild after 6d10443 (below), which carried it, the same stop came and
it found no wire to clear, so the stopped run writes none and the cause
lies inside the router. The frozen ECO stage, in a session of its own,
took the 96 nets of those markers, routed them again and ended with
none::

    Nets with router markers from routing: 96 ...
    ECO: 46 cells added, 0 removed, 0 resized, 315 nets rerouted
    Router markers after the ECO: 0

The kit ECO's first global route then stopped with GRT-0116: the whole
design's estimate overflowed 268 regions by one to three tracks beside the
west pins, where the through bus's port hold buffers and the input
buffers meet. Commit 6d10443 lets the kit ECO's global routes finish with
congestion, since all but the changed nets keep their wires, and make was
started again at 19:29. Because ``flow/route_eco.tcl`` is an input of the
routed repair too, that restart ran the routed repair, the frozen ECO
stage and the finishing stage again from 6_detail.odb. They gave the same
figures as before (78 markers, 46 cells added, 315 nets rerouted, +0.450
ns at slow in the finishing report), and the frozen database of this
record is that second build.

The kit ECO's first attempt after 6d10443 routed its 14,594 changed nets
with no marker left, and its antenna round then stopped with DRT-0352
(input route guides are congested): ``repair_antennas`` had routed the
nets of its 310 diodes globally without allowing congestion. Commit
6e1ddbc gives the kit ECO an antenna loop of its own, with a global route
of the design, congestion allowed, before each detailed routing, and make
was started again at 20:59 with the kit ECO alone left to build.

4. Frozen Database
==================

The sign-off run of the frozen database was started by hand at 22:03
with the arguments of ``make signoff`` (``-j 5 --record``), beside the
kit ECO, and the project's own checks of that database were run by hand
with the commands of ``make signoff``. An earlier whole run without
``--record`` (20:59 to 21:30) had failed only ``clocks``, on the pending
row of R29's clock pin that no longer failed, and ``record``, on the
setup figure that had moved from R29's record. Commit 06f69a7 removed the
row.

The run ended with SIGNOFF PASS, 29 checks passed and ``record``,
``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable::

    SIGNOFF PASS lbp_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the frozen figures of R29 and R30, the sign-off's own
and, for the last six rows, the own checks'.

=================================  =====================  =====================
Figure                             R29 frozen             R30 frozen
=================================  =====================  =====================
Verdict                            SIGNOFF FAIL           SIGNOFF PASS
Setup WNS at slow, func / shift    +0.164 / +1.478 ns     +0.450 / +0.762 ns
TNS at slow                        0                      0
Hold WNS at fast, func / shift     +0.046 / +0.032 ns     +0.036 / +0.036 ns
Setup WNS at typ, func / shift     +2.404 / +3.937 ns     +2.310 / +3.517 ns
Clock transition at typ, worst     182.94 ps (150)        93.91 ps (150)
Clock skew (command's reading)     0.728 ns               0.786 ns
Power at typ                       59.15 mW               59.00 mW
Static IR drop                     0.170%                 0.167%
Cell area                          915,305 um2            916,624 um2
DRC and LVS                        passed                 passed
Hold-fix share                     1.10%                  1.17%
SRAM output load, worst            16.27 fF (25.4%)       14.59 fF (22.8%)
SRAM input slew, worst             0.430 ns (72.3%)       0.437 ns (73.5%)
Spares                             104 clusters,          103 clusters,
                                   14,907.1 um2, 1.63%,   14,763.8 um2, 1.61%,
                                   worst 144.7 um         worst 142.9 um
Centre tile density                67.4% after placement  67.9% after placement
Scan flip-flops                    8,648 in 9 chains      8,649 in 9 chains
=================================  =====================  =====================

Setup at slow gained 0.286 ns. The worst path after placement is now a
recovery path from ``test_mode`` (+0.228 ns), and the status launch no
longer appears among the worst paths at any stage. One more flip-flop
(``status_differs``) is on the chains. The scan shift simulation passed
on the final netlist (8,649 of 8,649 flops), and the floorplan and scan
check passed on the placed and final databases (0 flip-flops without
scan, 103 unused spare flip-flops).

5. Kit ECO
==========

The kit ECO of 6e1ddbc replaced 8,071 banned cells (3,975 inverters,
3,440 buffers and 656 delay cells) and read +0.345 ns at slow after the
swap, where R29's read -0.267 ns on the status launch. Its first routing
of 14,594 nets ended with no marker, and three antenna rounds took the
router's antenna count from 172 to 60, 36 and 18 nets. The first routed
round found 13 endpoints short and rerouted 503 nets, and its antenna
rounds took the count from 18 to 10, 1 and 0. The second round found one, ``u_through.stage1_data[82]_reg/D``
5 ps short at slow beside the west pins, which took one skew buffer
(``eco_kit_skew_0``). The third round read +0.153 ns with no endpoint
short, with no router marker and no antenna violation in the router's
check, and the stage wrote its database after 5,583 s.

The stage's database was finished and streamed by ``make`` (``wire
order: 44850 routed signal nets, 0 split``; +0.153 ns at slow in the
finishing report). Make was stopped at 22:35 while it wrote the kit ECO's
views, and the ECO's whole sign-off run was started by hand with the
arguments of ``make signoff`` and ten cores (``-j 10 --record``); it
ended with SIGNOFF PASS at 22:59::

    SIGNOFF PASS lbp_tracker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  =====================  =====================
Figure                             R29 kit ECO            R30 kit ECO
=================================  =====================  =====================
Verdict                            SIGNOFF FAIL           SIGNOFF PASS
Setup WNS at slow, func / shift    +0.016 / +1.458 ns     +0.153 / +0.438 ns
Hold WNS at fast                   +0.018 ns              +0.029 ns
Setup WNS at typ, func / shift     +2.461 / +3.837 ns     +1.837 / +3.339 ns
Clock transition at typ, worst     206.13 ps (150)        100.75 ps (150)
Clock skew (command's reading)     0.735 ns               1.199 ns
Power at typ                       60.57 mW               61.50 mW
Static IR drop                     0.190%                 0.238%
Cell area                          935,762 um2            940,679 um2
DRC and LVS                        passed                 passed
Hold-fix share                     1.62%                  1.91%
SRAM output load, worst            17.41 fF (27.2%)       17.50 fF (27.3%)
SRAM input slew, worst             0.413 ns (69.4%)       0.409 ns (68.7%)
Spares                             1,040 unchanged        1,030 unchanged, 1.57%
Centre tile density                84.2% (not judged)     86.0% (not judged)
Scan flip-flops                    8,648 in 9 chains      8,649 in 9 chains
Changed instances                  928 (2.10%)            1,203 (2.72%)
Largest move of a kept cell        88.80 um (fails 20)    47.64 um (fails 20)
Skew buffers                       28                     1
=================================  =====================  =====================

The project's own checks of the ECO database, run by hand with the
commands of ``make signoff``, passed but for the change count, which
fails on moves (``reports/eco_changes.txt``)::

    FAIL  largest move 47.64 um at u_patch\[6\].write_data\[27\]_reg (sg13g2_sdfrbpq_1), 9 kept instances over 20 um

The nine flip-flops moved in the first routed round. Its legalization
within 12 um across and 8 um up or down failed on its 80 changed cells,
and the legalizer then ran without the bound, with a largest displacement
of 160.9 um (new cells included)::

    Legalization: 80 new or resized cells, 80 given room, 343 cells beside them free to move
    Legalization within 12 um failed (DPL-0036); legalizing without the limit

The skew buffer serves ``u_through.stage1_data[82]_reg``, whose data pin
read 5 ps short at slow after the second routed round, beside the west
pins. Both misses stand in ``signoff/pending`` as the project's own rows;
the bound's fallback and the west-edge congestion are their causes, and
neither was mended in this run. The four-state check and the update bound
(1,918 and 1,937 cycles at 8 and 24 columns, against 2,500) passed.

6. Not Run
==========

- ``make -j2 signoff`` did not run to its end. It was stopped while it
  wrote the kit ECO's views, and both sign-off runs and the own checks
  were run by hand with its arguments and commands, the frozen ones
  beside the kit ECO. The kit ECO's views and their port-timing check
  were not built. The frozen views were built and checked by ``make``.
- ``signoff run --release`` was not run.
- The cause of the router keeping the markers of a run stopped by
  DRT-1231 was not traced inside the router, and commit 7f4cd0a's
  clearing of the unrouted nets found nothing to clear (section 3). A
  later commit corrects the comment of ``flow/route_eco.tcl`` that had
  given the opposite cause; the code is that of the run.
- The west-edge congestion of the kit ECO's global route was not mended
  at its cause; the stage allows it (section 3).
- The routed repair's bounded legalization failed on 65 cells and fell
  back to no bound (181.4 um at most, new cells included).
