=======================================
r30 Release Run of Releases 1.3 and 2.3
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of the release
commit 956a329, with an empty build folder, while CI ran in another fresh
clone beside it for its first 16 minutes. It rebuilt release 1.0 from its
RTL, applied the release-1.1 ECO, the release-1.2 metal-only change and the
release-1.3 ECO, built ``trofa_fsync8`` release 2.1 to GDS, applied release
2.2 and laid out release 2.3 in release 2.2's floorplan, built both levels'
hand-off views, ran the sign-off command on
``signoff/trofa_fsync_eco13.toml`` and ``signoff/trofa_fsync8_eco23.toml``,
and ran every own check of both levels. It took 114 minutes.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS trofa_fsync-eco13: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS trofa_fsync8-eco23: 30 passed; not applicable: lock, levels, faults, record
   check-release10-def: build/flow/results/6_final.def is release 1.0's (SHA-256 915c332bd52a...)
   eco-checks: PASS
   SPARE CELLS PASS (16 clusters expected for 6 lanes)
   bench-random: every run passed from 12 random start states       (release 1.3)
   KEPT LAYOUT PASS build/eco13/results/eco_final.def
   eco13-check-kept self-test passed
   mask_diff self-test passed
   check-release21-def: build/fsync8/flow/results/6_final.def is release 2.1's (SHA-256 a091a10f24fc...)
   fsync8-eco23-checks: FAIL in fsync8-check-floorplan
   fsync8-floorplan-selftest: the floorplan stops on channels narrowed past the budget
   bench-random: every run passed from 12 random start states       (release 2.3)
   make signoff: FAIL in fsync8-eco23-checks

``lock`` has nothing to judge in a clone without the specification's lock
folder beside it, and ``record`` wrote each level's 28 figures to the
clone's ``runs/signoff.csv``, whose rows are copied into the project's.
Every group of both levels passed: the bench with all ten drain scenarios
at 0 gap cycles, coverage, gate simulation of the synthesized and final
netlists, mutants (26 of 30 and 19 of 20 at each level), the frozen checks,
timing at three corners in both modes, clocks, power, IR drop, DRC, LVS,
the rebuilt hand-off views and the goals (15 items for release 1.3, with
its setup floor and change size, 8 for release 2.3).

``make signoff`` ends FAIL for one own check of release 2.3,
``check-floorplan``, on the floorplan utilization of run r27:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

Every other step of ``fsync8-eco23-checks`` passed: the floorplan match
against release 2.2 on the floorplan and final layout and its self-test,
the clock reports, divided clocks and crossing skew, TopMetal2, channels,
the netlist utilization (53.76%), spares, divider phase, four-state reset on
the RTL and the final netlist, scan shift through eight chains, the timing
models and their self-test, the checks' self-tests, the hand-off cell check
and its self-test, and the gate proofs of release 2.3 against release 1.3
with their self-test.

2 Figures
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trofa_fsync`` 1.3
     - ``trofa_fsync8`` 2.3
   * - Setup slack, func, slow
     - +0.453 ns
     - +0.608 ns
   * - Hold slack, worst
     - +0.045 ns
     - +0.051 ns
   * - Workload power, typical
     - 26.21 mW
     - 25.38 mW (limit 26.5)
   * - Synthesized cells
     - 28,817
     - 31,568
   * - Cell area
     - 654,013 µm²
     - 817,224 µm²
   * - Bench latency, workload and worst run
     - 21 and 32 cycles
     - 21 and 32 cycles
   * - Largest drain gap, every scenario
     - 0
     - 0
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - clk_core insertion and skew, func, slow
     - 1.455 to 1.811 ns, 0.356 ns
     - 1.749 to 2.003 ns, 0.253 ns

3 Checksums
===========

Every release rebuilt bit for bit against its earlier build (runs r11,
r20, r24, r25 and r27):

.. code-block:: text

   915c332bd52a7ce29b19c42ce4b464fedbe422bd86dcd8a3d4c1fec90c5e3506  build/flow/results/6_final.def               release 1.0
   802f6a719469544e0a463bde9f55f048132c348672fcf4f9ca432707f5646824  build/eco/results/eco_final.def             release 1.1
   3cb4fe96d884bb7cda9ce0a21934add4a92262e25bc24501fa5687698d2d1793  build/eco12/results/6_final.def             release 1.2
   f66293fdce98ac9583eec83616934a642e379c3ff7d866e126bf48a9892dfc60  build/eco13/results/eco_final.def           release 1.3
   fe6271b188ae591bdae0dc91b76980f0079912eb4d6294032413f694072858f0  build/eco13/results/eco_final.gds
   9ba98698ecdb2c7325586a54b4b32884152e64b2f2a62568974aa8d79aead6f5  build/eco13/results/eco_final.v
   a091a10f24fc8d615b9f27323eba20c71624fbbff706a7f4871e51db132cf564  build/fsync8/flow/results/6_final.def        release 2.1
   927b51e9a46456e6561825b39091ee96a0aebe6303e80c281ee40b95071a6217  build/fsync8/eco22/results/6_final.def       release 2.2
   648a28251dd7ed5880dd5e3d7100300eb5c045fe1551bc2a1b74179077149239  build/fsync8/eco23/flow/results/6_final.def  release 2.3
   e8ad3198a8cfbdaccd9483758fa5abcbb02b0db7efddfdbe77050f41fd048f16  build/fsync8/eco23/flow/results/6_final.gds
   7ed931bb3d982f7532d42b68778a429f20184131157a8a90794d210079c6b0f9  build/fsync8/eco23/flow/results/6_final.v

4 Added After the Release Commit
================================

The chain check had no self-test. ``make sim-scan-selftest`` (commit
19f2459, and in the own checks of both levels from e598b53) ties the scan
input of the first scan flop of a copy of the netlist and must end SCAN
SHIFT FAIL. On this run's final netlists it did:

.. code-block:: text

   7       -         -      532  FAIL (pattern not returned within 5472 cycles)      release 1.3
   7       -         -      634  FAIL (pattern not returned within 7123 cycles)      release 2.3
   sim-scan self-test passed

5 CI
====

CI (``.ci/run`` with an empty HOME) passed in a fresh clone of 956a329 in
16 minutes: the model tests of release 1.0 and 1.3, the cases, the bench,
coverage and mutants of releases 1.0, 1.3 and 2.3, random start states,
both levels to global placement with the early sign-off, the channel
checks, and release 2.3's gate proofs with their self-test.
