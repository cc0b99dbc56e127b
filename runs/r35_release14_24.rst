=====================================
r35 Releases 1.4 and 2.4, Release Run
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of the release
commit ed5ea34, on an empty build folder, beside CI in another clone of
the same commit. It took 153 minutes (21:13 to 23:47 UTC).

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS trofa_fsync-eco14: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS trofa_fsync8-eco24: 30 passed; not applicable: lock, levels, faults, record
   fsync8-eco24-checks: FAIL in fsync8-check-floorplan
   make signoff: FAIL in fsync8-eco24-checks

``lock`` is not applicable in a clone, and ``record`` wrote the 29 figures
of each configuration into ``runs/signoff.csv``, which this record's
commit holds. The drc and lvs checks passed (3 of 3 and 10 of 10 at each
level), ``rebuilt`` found the 14 committed views of each level equal to
the views just built, and ``frozen`` passed 7 of 7 with the generated
except lists.

2 Layouts Rebuilt
=================

Every release was built from the clone. The final DEFs and netlists of
releases 1.4 and 2.4 equal those of run r34, and every earlier one that of
run r32:

.. code-block:: text

   915c332b...  build/flow/results/6_final.def               release 1.0
   802f6a71...  build/eco/results/eco_final.def              release 1.1
   3cb4fe96...  build/eco12/results/6_final.def              release 1.2
   f66293fd...  build/eco13/results/eco_final.def            release 1.3
   fc841bf2...  build/eco14/results/eco_final.def            release 1.4
   4afbaad9...  build/eco14/results/eco_final.v              release 1.4
   a091a10f...  build/fsync8/flow/results/6_final.def        release 2.1
   927b51e9...  build/fsync8/eco22/results/6_final.def       release 2.2
   648a2825...  build/fsync8/eco23/flow/results/6_final.def  release 2.3
   abe26675...  build/fsync8/eco24/results/eco_final.def     release 2.4
   f3632821...  build/fsync8/eco24/results/eco_final.v       release 2.4

3 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trofa_fsync-eco14``
     - ``trofa_fsync8-eco24``
   * - Setup, hold (ns)
     - +0.453, +0.045
     - +0.608, +0.051
   * - Workload power, typical
     - 26.21 mW
     - 25.38 mW
   * - Synthesized cells, cell area
     - 29,020, 654,200 µm²
     - 31,431, 817,550 µm²
   * - Latency, workload and worst run
     - 21, 32 cycles
     - 21, 32 cycles
   * - Largest drain gap, every scenario
     - 0
     - 0
   * - Goals
     - 14 of 14
     - 15 of 15

4 Own Checks
============

Every own check of release 1.4 passed: ``eco14-checks`` (clock, divided
clocks, TopMetal2, channels, utilization 53.87%, four-state reset, scan
shift and its self-test, timing models and every self-test), the spare
check, ``mask-diff-selftest``, the random-start bench (12 seeds), the cut
probe, the reload probe and ``check-release10-def``. Of release 2.4's, every
step passed but one: the floorplan match with release 2.2, the random-start
bench, the cut and reload probes, the gate proofs against release 1.4 and
their self-test, ``fsync8-floorplan-selftest`` and ``check-release21-def``.
``fsync8-check-floorplan`` reads release 2.3's floorplan, which release 2.4
keeps, and fails as in runs r30 and r32:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

So ``make signoff`` ends FAIL in ``fsync8-eco24-checks``, and that line is
the only one open.

5 CI
====

``.ci/run`` in a fresh clone of ed5ea34 with an empty HOME passed in 19 min
13 s, beside this run. The eight-carrier bench runs took 48 s in all there,
and the command notes that over 40 s slows gate simulation and mutants.
