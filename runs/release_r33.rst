.. ------------------------------------------------------------------
.. release_r33.rst    Release 1.2: memory of make signoff, runs R33 and R34
.. ------------------------------------------------------------------

=====================================================================
Run Record: Release 1.2, Memory of make signoff, Runs R33 and R34
=====================================================================

1. Cause
========

``make -j2 signoff`` of d61aa6c started both whole sign-off runs at once,
each with five jobs (``SIGNOFF_CORES``), beside the project's own checks.
On a machine with 8 cores and 23.5 GiB of memory and no swap, that peak
did not fit. Run R33 stood in for such a machine here.
``scripts/peak_memory.py`` ran ``make -j2 signoff`` of d61aa6c in a memory
cgroup limited to 23.5 GiB, on CPUs 0 to 7. It used the build folder of
run R31 at 6299b48, whose databases, views and dry run were current, so
only the dry run and the sign-off recipe ran.

The own checks passed. At 2,428 s the resident memory of the cgroup
reached 23.43 GiB, with all page cache given back, and the DRC and timing
jobs of both runs went on at that level. R33 was stopped after 2,845 s,
with those jobs still running and no out-of-memory kill (``oom_kill 0``).
The largest processes at the peak were as follows::

    peak rss+shmem   23.43 GiB at 2428 s
      4.96 GiB     signoff run (kit ECO)
      3.84 GiB     openroad, routing check of the kit ECO
      3.51 GiB     signoff run (frozen)
      2.11 GiB     klayout, DRC deck extra0 of the kit ECO
      2.08 GiB     klayout, DRC deck extra0 of the frozen database
      1.47 GiB     klayout, DRC deck extra4 of the kit ECO
      1.45 GiB     klayout, DRC deck extra4 of the frozen database
      1.41 GiB     klayout, DRC deck extra2 of the kit ECO
      1.39 GiB     klayout, DRC deck extra2 of the frozen database
      0.62 GiB     openroad, timing shift slow of the kit ECO
      0.62 GiB     openroad, timing func slow of the frozen database

2. Fix
======

Commit 32c09f3 runs the frozen database's sign-off run beside the own
checks and the kit ECO's run after it, each with ``SIGNOFF_CORES`` jobs as
before. ``scripts/peak_memory.py`` runs a command in a memory cgroup of
its own, optionally limited and on a CPU list, and reports the peak of
the cgroup's resident memory (rss and shmem, sampled each second), the
peak with page cache, the count of out-of-memory kills and the largest
processes at the peak. With a 0.2 GiB limit, a 0.5 GiB allocation was
killed and the report gave ``oom kills 1``.

Commit 73fbc3c puts revision 1.2's metal-only stage back in the tree,
unchanged and outside ``make`` and CI, with its sign-off configuration
in ``eco/``. Commit da99ad5 changes only comment lines in the flow
scripts (each file with its comment lines taken out equals the one
before), so the databases of R34 must equal R32's.

3. Run R34
==========

Run R34 was ``make -j2 signoff`` of 32c09f3 in one command, in a clean
clone beside the lock with an empty build folder, under
``scripts/peak_memory.py --limit 23.5 --cpus 0-7`` from 03:01 UTC.

Make ended with exit 0 at 05:41, after 9,600 s (2 h 40 min, against
R32's 99 minutes on 15 cores without a limit). The stages ran as
follows:

=====================================  ======  ======
Step                                   Start   End
=====================================  ======  ======
Frozen flow, synthesis to GDS          03:01   03:58
Frozen views                           03:58   04:08
Kit ECO stage (1,793 s)                03:58   04:28
Kit ECO finish, GDS and views          04:28   04:38
Frozen sign-off run and own checks     04:38   05:07
Kit ECO sign-off run                   05:07   05:41
=====================================  ======  ======

Both databases equal R32's. The frozen and kit ECO ``final.def`` and
``final.v`` have R32's checksums (``abda988c`` and ``73ac7f64`` for the
DEF), and the ``--record`` of both runs left ``runs/signoff.csv`` as it
was. The views passed their port-timing check (1.1 ps at worst), both
whole sign-off runs gave SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS lbp_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lbp_tracker_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The resident memory peaked in the kit ECO's sign-off run, during its
DRC, at 12.92 GiB, and at 17.13 GiB with page cache::

    exit code        0
    elapsed          9600 s
    limit            23.5 GiB
    peak rss+shmem   12.92 GiB at 8543 s
    peak with cache  17.13 GiB
    oom kills        0
      5.23 GiB     signoff run (kit ECO)
      2.26 GiB     klayout, DRC deck of the kit ECO
      2.08 GiB     klayout, DRC deck of the kit ECO
      1.80 GiB     klayout, DRC deck of the kit ECO
      1.55 GiB     klayout, DRC deck of the kit ECO
      0.71 GiB     openroad, a timing session of the kit ECO

The table compares the sign-off stage of R33 and R34.

======================  ======================  ===================================
Figure                  R33, side by side       R34, one after the other
======================  ======================  ===================================
Resident memory, peak   23.43 GiB (at limit)    12.92 GiB
Out-of-memory kills     0                       0
Sign-off stage time     stopped at 2,845 s      1,737 s (frozen) and 2,012 s (ECO)
Exit                    stopped                 0
======================  ======================  ===================================

R34 is the third kit ECO in a row, after R31's second and R32's, to give
the same database from the same inputs.

4. Not Run
==========

- No machine with 23.5 GiB of memory was used. The cgroup limit stands
  in for it, and the kernel's own memory lies outside the limit.
- The samples are one second apart, so a shorter peak can be missed.
- ``signoff run --release`` was not run, so release 1.2 is not made.
