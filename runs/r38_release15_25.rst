=====================================
r38 Releases 1.5 and 2.5, Release Run
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of the release
commit dfbe11b, on an empty build folder, beside CI in another clone of
the same commit, started at 04:21 UTC. The session was closed, to land
within its time, during the random-start bench of release 2.5, so the run
stopped there and its last three steps did not end (section 4).

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS trofa_fsync-eco15: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS trofa_fsync8-eco25: 30 passed; not applicable: lock, levels, faults, record
   fsync8-eco25-checks: FAIL in fsync8-check-floorplan
   (stopped in fsync8-eco25-bench-random; fsync8-eco25-cut-probe and fsync8-eco25-reload-probe not run)

``lock`` is not applicable in a clone, and ``record`` wrote the figures of
each configuration into ``runs/signoff.csv``, which this record's commit
holds. The drc and lvs checks passed at both levels, ``rebuilt`` found the
14 committed views of each level equal to the views just built, and
``frozen`` passed 7 of 7 with the generated except lists.

2 Layouts Rebuilt
=================

Every release was built from the clone. The final DEFs and netlists of
releases 1.5 and 2.5 equal those of run r37, and every earlier one that of
run r35:

.. code-block:: text

   915c332b...  build/flow/results/6_final.def               release 1.0
   802f6a71...  build/eco/results/eco_final.def              release 1.1
   3cb4fe96...  build/eco12/results/6_final.def              release 1.2
   f66293fd...  build/eco13/results/eco_final.def            release 1.3
   fc841bf2...  build/eco14/results/eco_final.def            release 1.4
   513d0116...  build/eco15/results/eco_final.def            release 1.5
   8a9eb12c...  build/eco15/results/eco_final.v              release 1.5
   a091a10f...  build/fsync8/flow/results/6_final.def        release 2.1
   927b51e9...  build/fsync8/eco22/results/6_final.def       release 2.2
   648a2825...  build/fsync8/eco23/flow/results/6_final.def  release 2.3
   abe26675...  build/fsync8/eco24/results/eco_final.def     release 2.4
   b042083b...  build/fsync8/eco25/results/eco_final.def     release 2.5
   82f13534...  build/fsync8/eco25/results/eco_final.v       release 2.5

3 Figures
=========

The figures of both configurations equal those of run r37 (its table),
and the release run's rows stand in ``runs/signoff.csv``.

4 Own Checks
============

Every own check of release 1.5 passed: ``eco15-checks`` (clock, divided
clocks, TopMetal2, channels, utilization 53.91%, four-state reset, scan
shift and its self-test, timing models and every self-test), the spare
check, ``mask-diff-selftest``, the random-start bench (12 seeds), the cut
probe, the reload probe and ``check-release10-def``. Of release 2.5's,
``fsync8-eco25-checks`` passed every step but one (the floorplan match with
release 2.2, clocks, channels, spares, four-state reset, scan shift, timing
models, the gate proofs against release 1.5 and their self-test), and
``fsync8-floorplan-selftest`` and ``check-release21-def`` passed.
``fsync8-check-floorplan`` reads release 2.3's floorplan, which release 2.5
keeps, and fails as in runs r30, r32 and r35:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

The run was stopped in ``fsync8-eco25-bench-random``; when this record was
written, the runs of seeds 1 and 2 had passed and seeds 3 and 4 were
running; with the long
``staggered_lock`` test in the error run, the random-start bench at eight
carriers now takes over half an hour. ``fsync8-eco25-cut-probe`` and
``fsync8-eco25-reload-probe`` did not run in this run. All three passed on
the same layout and sources in run r37. So ``make signoff`` did not reach
its verdict line; its steps so far point to FAIL in ``fsync8-eco25-checks``
on the utilization line alone.

5 CI
====

``.ci/run`` in a fresh clone of dfbe11b with an empty HOME passed in 32 min
50 s, beside this run.
