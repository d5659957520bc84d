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
=====  =======  =======  ======  ======  ======  ======  ========  =====  ==========  =======================

Run C1 is the CI script on a clean clone, with an empty home folder: every
step passed in about 10 minutes, and its netlist and placement figures equal
those of P2. Run P1 ran on the work tree of commit 736d390, with array and capture units
that were still being edited and were committed later, in 2d00188. The synthesis
runs that set ``COLUMNS`` are recorded in ``synth_width.rst``.
