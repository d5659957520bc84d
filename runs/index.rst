.. ------------------------------------------------------------------
.. index.rst    Table of flow runs
.. ------------------------------------------------------------------

====================
LBP Tracker: Runs
====================

1. Table of Runs
================

Each row is one run of the flow on the full design. WNS and TNS are setup at
the slow corner with the functional SDC, hold is at the fast corner, and times
are in nanoseconds. Before the clock tree, clocks are ideal and parasitics are
estimated from placement. The record names the file that tells the run's cause
and outcome.

=====  =======  =======  ======  ======  ======  ======  ========  =====  ==========  =======================
Run    Commit   COLUMNS  Stage   WNS     TNS     Hold    Overflow  DRC    Cell area   Record
=====  =======  =======  ======  ======  ======  ======  ========  =====  ==========  =======================
P1     736d390  16       place   +0.298  0.000   -0.238  n/a       n/a    966,166     ``place_first.rst``
P2     bb79e4c  12       place   +0.112  0.000   -0.239  n/a       n/a    865,482     ``place_columns12.rst``
C1     5b51905  12       place   +0.112  0.000   -0.239  n/a       n/a    865,482     this table
P3     1ad69f8  12       place   +0.181  0.000   -0.241  n/a       n/a    871,948     ``place_publish.rst``
C2     01e48d0  12       place   +0.181  0.000   -0.241  n/a       n/a    871,948     this table
C3     461245a  12       place   +0.181  0.000   -0.241  n/a       n/a    871,948     this table
S1     bb79e4c  12       route   -0.495  -5.61   -0.002  0         0      936,675     ``signoff_first.rst``
S2     dd53d73  12       route   -0.259  -0.895  -0.162  0         229    936,971     ``route_keepout.rst``
S3     678e4ec  12       route   +0.633  0.000   +0.001  0         0      946,748     ``signoff_freeze.rst``
S4     2d1207a  12       route   +0.682  0.000   +0.027  0         0      948,100     ``signoff_freeze.rst``
S5     c949094  12       eco     +0.682  0.000   +0.039  0         0      948,249     ``signoff_freeze.rst``
S6     41c5cf8  12       eco     +0.405  0.000   +0.015  0         0      948,249     ``signoff_freeze.rst``
C4     41c5cf8  12       place   +0.049  0.000   -0.240  n/a       n/a    865,986     this table
C5     e47b41c  12       place   +0.049  0.000   -0.240  n/a       n/a    865,986     this table
P4     c76aa96  12       place   +0.081  0.000   -0.243  n/a       n/a    814,477     ``release_r1.rst``
C6     6a029b4  12       place   +0.081  0.000   -0.243  n/a       n/a    814,557     this table
R1     c76aa96  12       eco     n/a     n/a     n/a     0         0      814,197     ``release_r1.rst``
R2     6a029b4  12       eco     -0.913  -12.09  +0.023  0         0      893,291     ``release_r2.rst``
E0     6fdde2c  12       eco     +0.618  0.000   -0.001  0         0      964,107     ``kit_eco_e0.rst``
E1     7175d5b  12       eco     -0.202  -1.246  +0.011  0         0      910,687     ``kit_eco_e1.rst``
C7     18b4ad0  12       place   +0.079  0.000   -0.243  n/a       n/a    814,557     this table
R5     18b4ad0  12       route   n/a     n/a     n/a     0         0      814,557     ``release_r5.rst``
D1     14baba8  12       dry     +0.404  0.000   -0.259  n/a       n/a    948,249     ``kit_dry_run.rst``
E6     b207deb  12       eco     +0.200  0.000   +0.002  0         0      964,952     ``kit_eco_e6.rst``
C8     8cbbc07  12       place   +0.081  0.000   -0.243  n/a       n/a    814,557     this table
R6     bd294b1  12       route   n/a     n/a     n/a     0         0      816,961     ``release_r6.rst``
R7     fc82292  12       route   n/a     n/a     n/a     0         0      816,961     ``release_r6.rst``
T1     0ea0972  12       finish  -0.181  -0.548  +0.047  0         0      896,642     ``release_r6.rst``
R8     0ea0972  12       route   n/a     n/a     n/a     0         0      816,961     ``release_r6.rst``
C9     02bf07d  12       place   -0.097  -0.184  -0.247  n/a       n/a    816,961     this table
R9     4933e52  12       eco     n/a     n/a     n/a     n/a       n/a    n/a         ``release_r10.rst``
R10    02bf07d  12       finish  -0.353  -3.478  +0.050  0         0      897,344     ``release_r10.rst``
T6     f99e37d  12       finish  +0.156  0.000   +0.050  0         n/a    n/a         ``release_r10.rst``
R11    f99e37d  12       finish  +0.158  0.000   +0.050  0         n/a    897,451     ``release_r10.rst``
T7     d419e9e  12       finish  -0.072  -0.142  +0.050  0         n/a    897,517     ``release_r10.rst``
R15    0f0e8bc  12       route   +0.007  0.000   +0.024  0         0      897,453     ``release_r10.rst``
R15E   0f0e8bc  12       eco     -0.091  -0.194  -0.041  0         0      911,718     ``release_r10.rst``
C10    9751f08  12       place   -0.097  -0.184  -0.247  n/a       n/a    816,961     this table
R16    da78ec7  12       route   +0.175  0.000   +0.024  0         0      897,442     ``release_r16.rst``
R16E   da78ec7  12       eco     -0.071  -0.191  +0.023  0         0      915,831     ``release_r16.rst``
T9     n/a      12       eco     -1.543  -19.36  -0.004  0         n/a    n/a         ``release_r16.rst``
T10    n/a      12       eco     -0.207  -0.917  -0.009  0         n/a    n/a         ``release_r16.rst``
T11    d82d6bf  12       eco     -0.207  -0.917  -0.009  0         n/a    n/a         ``release_r16.rst``
C11    d82d6bf  12       place   -0.097  -0.183  -0.247  n/a       n/a    816,961     this table
C12    914dbea  12       place   -0.097  -0.183  -0.247  n/a       n/a    816,961     this table
R17    914dbea  12       route   +0.175  0.000   +0.024  0         0      897,442     ``release_r17.rst``
R17E   914dbea  12       eco     +0.019  0.000   +0.024  0         0      916,007     ``release_r17.rst``
R18    914dbea  12       route   +0.175  0.000   +0.024  0         0      897,442     ``release_r22.rst``
R18E   914dbea  12       eco     +0.013  0.000   +0.024  0         0      916,007     ``release_r22.rst``
R21    a9ef12d  12       route   +0.086  0.000   +0.051  0         0      911,128     ``release_r22.rst``
R21E   a9ef12d  12       eco     +0.361  0.000   +0.040  0         0      931,429     ``release_r22.rst``
R23    599c772  12       route   +0.477  0.000   +0.041  0         n/a    916,517     ``release_r22.rst``
R24    6a014a1  12       route   +0.193  0.000   +0.030  0         n/a    913,471     ``release_r24.rst``
K5     307ba09  12       eco     +0.429  0.000   +0.039  0         n/a    n/a         ``release_r24.rst``
R25    307ba09  12       route   +0.193  0.000   +0.035  0         0      913,471     ``release_r24.rst``
R25E   307ba09  12       eco     +0.429  0.000   +0.035  0         0      931,408     ``release_r24.rst``
R26    536287f  12       eco     +0.373  0.000   n/a     0         n/a    n/a         ``release_r24.rst``
R27    e6c7a66  12       route   +0.575  0.000   +0.018  0         n/a    n/a         ``release_r24.rst``
K6     5d14f91  12       eco     +0.455  0.000   n/a     n/a       n/a    n/a         ``release_r28.rst``
R28    af8499c  12       route   +0.575  0.000   +0.018  0         0      914,879     ``release_r28.rst``
R28E   af8499c  12       eco     +0.164  0.000   +0.026  0         0      930,295     ``release_r28.rst``
M1     1718c82  12       metal   -0.577  -0.577  +0.038  n/a       n/a    930,295     ``metal_m9.rst``
M4     1718c82  12       metal   -0.563  -0.563  +0.026  n/a       2      930,295     ``metal_m9.rst``
M9     85d5a59  12       metal   -0.304  -0.304  +0.038  n/a       n/a    930,295     ``metal_m9.rst``
M14    0a13959  12       metal   +0.135  0.000   +0.026  n/a       1      930,295     ``metal_m16.rst``
M16    e99fc18  12       metal   -0.717  -2.966  +0.026  n/a       0      930,295     ``metal_m16.rst``
M17    7b4829a  12       metal   +0.144  0.000   +0.026  n/a       0      930,295     ``metal_m19.rst``
M18    44b87a3  12       metal   +0.147  0.000   +0.026  n/a       0      930,295     ``metal_m19.rst``
M19    e8f8041  12       metal   +0.125  0.000   +0.025  n/a       0      930,295     ``metal_m19.rst``
C22    d202f8b  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
C23    85d5a59  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
C24    b694bc3  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
C25    0d4e79c  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R29    53c3de4  12       route   +0.164  0.000   +0.032  0         0      915,305     ``release_r29.rst``
R29E   53c3de4  12       eco     +0.016  0.000   +0.018  0         0      935,762     ``release_r29.rst``
C26    6d10443  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R30    6e1ddbc  12       route   +0.450  0.000   +0.036  0         0      916,624     ``release_r30.rst``
R30E   6e1ddbc  12       eco     +0.153  0.000   +0.029  0         0      940,679     ``release_r30.rst``
C27    a9de6a1  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
C28    b04f69a  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R30S   b04f69a  12       route   +0.450  0.000   +0.036  0         0      916,624     ``release_r30s.rst``
R30ES  b04f69a  12       eco     +0.153  0.000   +0.029  0         0      940,679     ``release_r30s.rst``
C29    2b686f2  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R31    3147c6d  12       route   +0.450  0.000   +0.036  0         0      916,624     ``release_r31.rst``
R31E   6299b48  12       eco     +0.409  0.000   +0.023  0         0      936,532     ``release_r31.rst``
C30    6299b48  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R32    2428a11  12       route   +0.450  0.000   +0.036  0         0      916,624     ``release_r31.rst``
R32E   2428a11  12       eco     +0.409  0.000   +0.023  0         0      936,532     ``release_r31.rst``
C31    3cffaa5  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R33    d61aa6c  12       route   n/a     n/a     n/a     n/a       n/a    n/a         ``release_r33.rst``
C32    32c09f3  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
R34    32c09f3  12       route   +0.450  0.000   +0.036  0         0      916,624     ``release_r33.rst``
R34E   32c09f3  12       eco     +0.409  0.000   +0.023  0         0      936,532     ``release_r33.rst``
C33    1305f03  n/a      test    n/a     n/a     n/a     n/a       n/a    n/a         this table
=====  =======  =======  ======  ======  ======  ======  ========  =====  ==========  =======================

Runs C1 and C2 are the CI script on a clean clone, with an empty home folder.
C1 passed its six steps in about 10 minutes, with netlist and placement
figures equal to those of P2. C2 passed all eight steps (model, unit benches,
four-state check, update bound, function with mutants and coverage, place,
floorplan check, early sign-off) in about 14 minutes, with the figures of P3,
and C3 passed them again on the back-end scripts' commit in about 16 minutes.
C4 passed nine steps, the scan shift simulation among them, on commit 41c5cf8
in 18.5 minutes, with the placement figures of S3 to S6, and C5 passed them
again on the sign-off records' commit e47b41c in 12.5 minutes. Run P1 ran on the work tree of commit 736d390, with array and capture units
that were still being edited and were committed later, in 2d00188. Run S1 gives
the sign-off's own figures on the routed database (extracted parasitics, each
mode and corner in its own session); its DRC column is the router's count,
and its cell area is the flow's figure after fill cells were left out. Run
S2 stopped in detailed routing, so its row gives global-route figures before
repair and the router's markers in its eleventh pass. Rows S3 to S5 give the
flow's own extraction after routing, and S6 the sign-off's figures again. The
synthesis runs that set ``COLUMNS`` are recorded in ``synth_width.rst``.

Runs R1, R2 and R5 are ``make signoff`` on a clean clone, each of which
stopped at a fault of the flow; their placement rows give the flow's figures
and their cell area that of placement, except R2, whose row gives the
sign-off's timing group on the layout finished by hand and the finished cell
area. Runs R3 and R4 were stopped by hand during routing and give no
figures. E0 and E1 are the kit-update ECO on the S6 and R1 layouts, run
from the work tree ahead of the commits named: E0's row
gives the flow's own extraction after finishing (setup) and the sign-off's
hold, E1's the flow's own extraction after its fifth trial. D1 is the dry
run on S6 in its ``swap`` view at slow (hold at fast). E6 is the ECO of the
S6 database, with the figures of the sign-off's timing group at its own
corner factors and the DRC count of its whole run. C6, C7 and C8 are the CI
script on a clean clone: each passed ten steps, in 692 s, 718 s and 768 s.
Runs R6, R7 and R8 are ``make signoff`` on a clean clone at the sign-off's
capacitance scale, each stopped by hand in its routed repair; their rows
give the router's markers of the routing stage and the cell area of
placement. T1 is a trial of commit 0ea0972's routed repair, frozen ECO
stage and finishing on R7's detailed database, with the finishing stage's
own figures at the scaled corners.
C9 is the CI script on a clean clone with an empty home folder: ten steps
passed in 548 s; its WNS and TNS are with the test controls free, as the
placement stage now reports them. R9 was lost with its machine. R10 and R11
are ``make signoff`` on clean clones, with the finishing stage's figures
at the scaled corners (the sign-off read the same setup figures on R10);
R10's DRC figure is its whole sign-off run by hand. T6 and T7 are trials of
the frozen ECO stage on the routed databases of R10 and R11. Runs R12 to
R14 were stopped before their results (``release_r10.rst``).
R15 and R15E are the frozen and kit-update ECO databases of release run
R15, with the sign-off's own figures from ``make signoff`` (hold-fix
share and cell area from the project's check); C10 is the CI script on a
clean clone of 9751f08, which passed its ten steps.
R16 and R16E, R17 and R17E are the frozen and kit-update ECO databases of
release runs R16 and R17, with the sign-off's own figures from ``make
signoff`` (cell area from the project's hold-fix check). T9 to T11 are
trials of the kit-update ECO on R16's frozen database, with the figures
of their first routed extraction round in the flow (T9 and T10 ran from
the work tree ahead of commit d82d6bf); T12 crashed before any figure.
C11 and C12 are the CI script on clean clones with an empty home folder:
ten steps passed in 674 s and 737 s.
R18 and R18E, R21 and R21E are the frozen and kit-update ECO databases of
runs R18 and R21, with the sign-off's own figures (cell area from the
sign-off report); R23's figures are the finishing stage's own, as it
stopped before sign-off. C15 and C16 are the CI script on clean clones of
8cbf40d (failed its spare step) and 599c772 (eleven steps passed in 610 s).
R24's figures are the finishing stage's own (it stopped in the kit ECO);
K5 and R26 give the kit ECO's last routed round in the flow's extraction
(R26 was stopped after it). R25 and R25E carry the sign-off's own
figures and SIGNOFF FAIL on ``clocks`` alone. C17 is the CI script on a
clean clone of 6a014a1: eleven steps passed in 836 s. R27's figures are its
finishing stage's own; its kit ECO stopped at the placement check. C18 is
the CI script on a clean clone of 3d686fc: eleven steps passed in 758 s.
K6 is the kit ECO of 5d14f91 on R28's frozen database, stopped at the
placement check after its first legalization, with the estimate there
(before routing). R28 and R28E carry the sign-off's own figures, SIGNOFF
PASS on both, from one ``make signoff`` of af8499c in a clean clone.
C19, C20 and C21 are the CI script on clean clones of 5d14f91, af8499c
and 550415e: eleven steps passed in 753 s, 1,406 s (beside the release
runs, at the lowest priority) and 1,459 s (on the machine of R28).
M1 to M9 are the metal-only ECO of revision 1.2 on R28's kit-update ECO
database (``metal_m9.rst``). M1 ran the work tree ahead of 1718c82 with
the first form of the fix (two counts, event registers gated), and its
row gives the finishing stage's own figures. M4's row gives the
sign-off's timing and DRC count; M9's gives the finishing stage's own figures, since no sign-off run was made on it. M2, M3 and M5 to M8 were
stopped before finishing. C22 is the CI script on a clean clone of
d202f8b, which failed its revision sign-off step on the updated kit's
Liberty that it had not built (stopped by hand after that step); C23 is
the CI script on a clean clone of 85d5a59, which builds it. It passed all 15 steps in 1,837 s.
M10 to M13 (``metal_m13.rst``) are the metal stage of the late-register
form of the fix; none reached a routed database, so they have no row.
M13 (558eb98) stopped after six routing rounds on one marker.
M14 to M16 (``metal_m16.rst``) carry the sign-off's own figures (M14
without ``--record``, M16 in its ``make signoff``); M15 (124f841) stopped
after its stage and has no row. M17 and M18 (``metal_m19.rst``) carry the
sign-off's own figures from their ``make signoff``; M17 failed only
``electrical`` (four pins over the slew limit at slow) and M18 only
``antenna`` (one pin). M19 carries the figures of its ``signoff run
--record`` on the metal database alone.
C24 is the CI script on a clean clone of b694bc3, the first commit with
the counters in the RTL and the new tests: twelve steps passed in 898 s.
C25 is the same on 0d4e79c, R29's records: twelve steps passed in
1,561 s, beside a sign-off run and a routing trial.
R29 and R29E carry the sign-off's own figures from ``make signoff`` in
a clean clone of 9f1559e, brought to 53c3de4 during the run
(``release_r29.rst``); both failed sign-off, on a clock pin's transition
and, on the ECO database, on a net that extracts in two parts.
C26 is the CI script on a clean clone of 6d10443, with the registered
status comparison: twelve steps passed in 1,094 s (mutants 29 of 30,
control 18 of 20, lines 100%, branches 99.5%). C27 is the same on
a9de6a1, R30's records: twelve steps passed in 919 s.
R30 and R30E carry the sign-off's own figures, from whole runs started
by hand with the arguments of ``make signoff`` in a clean clone of
dddf5d7 brought to 06f69a7 during the run (``release_r30.rst``): SIGNOFF
PASS with 29 and 30 checks.
C28 is the CI script on a clean clone of b04f69a, with the mended status
assertion and the new bench run ``status_reset``: twelve steps passed in
1,275 s (mutants 29 of 30, control 18 of 20, lines 100%, branches 99.5%).
R30S and R30ES are whole sign-off runs without ``--record`` on R30's
databases in a clean clone of b04f69a, whose netlist is byte-identical to
R30's (``release_r30s.rst``): SIGNOFF PASS with 30 and 31 checks and
R30's figures. C29 is the CI script on a clean clone of 2b686f2, their
records: twelve steps passed in 1,235 s.
R31 is ``make -j2 signoff`` in a clean checkout of 3147c6d; it built
R30's frozen database again and stopped in the kit ECO's views, whose
models of ``thru_in_addr[11]`` read 147 ps off the full timing. Brought
to 6299b48, which holds the input nets during the kit ECO's repair, make
built the kit ECO again (R31E) and both sign-off runs gave SIGNOFF PASS
with 29 and 30 checks (``release_r31.rst``). C30 is the CI script on a
clean clone of 6299b48: twelve steps passed in 851 s, with the mutants'
survivors of C28. R32 and R32E are ``make -j2 signoff`` in one command
from a clean clone of 2428a11 (``release_r31.rst``): exit 0 in 99
minutes, SIGNOFF PASS with 29 and 30 checks, every own check passing,
and R31's figures. C31 is the CI script on a clean clone of 3cffaa5, their
records: twelve steps passed in 829 s.
R33 is the sign-off recipe of d61aa6c, both whole sign-off runs side by
side, on R31's build in a memory cgroup limited to 23.5 GiB on eight
CPUs: it held 23.43 GiB resident and was stopped after 2,845 s
(``release_r33.rst``). C32 is the CI script on a clean clone of 32c09f3,
on seven CPUs beside R34: twelve steps passed in 1,017 s. R34 and R34E
are ``make -j2 signoff`` of 32c09f3, whose sign-off runs go one after the
other, in one command from a clean clone under the same limit: exit 0 in
9,600 s at a peak of 12.92 GiB resident, SIGNOFF PASS with 29 and 30
checks, every own check passing, and the databases of R32. C33 is the CI
script on a clean clone of 1305f03, their records, alone on the
machine: twelve steps passed in 1,315 s.
