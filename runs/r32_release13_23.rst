=============================================
r32 Release Run of Releases 1.3 and 2.3 Again
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
5b65b17, with an empty build folder, while CI ran in another fresh clone
beside it for its first 29 minutes. The commit adds the scenario
``drain_lead_cut_rev`` and the cut-word probe to the bench of releases 1.3
and 2.3 (run r31); the RTL, flow and layouts are those of run r30. The run
took 133 minutes.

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
   cut-probe: PASS, ... fails with at_cut forced on each of lanes 0 1 2 3 4 5
   check-release21-def: build/fsync8/flow/results/6_final.def is release 2.1's (SHA-256 a091a10f24fc...)
   fsync8-eco23-checks: FAIL in fsync8-check-floorplan
   fsync8-floorplan-selftest: the floorplan stops on channels narrowed past the budget
   bench-random: every run passed from 12 random start states       (release 2.3)
   cut-probe: PASS, ... fails with at_cut forced on each of lanes 0 1 2 3 4 5 6 7
   make signoff: FAIL in fsync8-eco23-checks

As in run r30, ``make signoff`` ends FAIL on one own check of release 2.3,
the floorplan utilization of run r27:

.. code-block:: text

   FAULT utilization 54.01% at the floorplan, target 53.0% +-1.0

Every other step passed. ``record`` wrote each level's figures to the
clone's ``runs/signoff.csv``, copied into the project's: every figure
equals run r30's, and each level has one more row,
``bench_drain_lead_cut_rev_gap_cycles`` = 0.

2 Checksums
===========

Every DEF and final netlist equals run r30's:

.. code-block:: text

   915c332bd52a7ce29b19c42ce4b464fedbe422bd86dcd8a3d4c1fec90c5e3506  build/flow/results/6_final.def               release 1.0
   802f6a719469544e0a463bde9f55f048132c348672fcf4f9ca432707f5646824  build/eco/results/eco_final.def             release 1.1
   3cb4fe96d884bb7cda9ce0a21934add4a92262e25bc24501fa5687698d2d1793  build/eco12/results/6_final.def             release 1.2
   f66293fdce98ac9583eec83616934a642e379c3ff7d866e126bf48a9892dfc60  build/eco13/results/eco_final.def           release 1.3
   9ba98698ecdb2c7325586a54b4b32884152e64b2f2a62568974aa8d79aead6f5  build/eco13/results/eco_final.v
   a091a10f24fc8d615b9f27323eba20c71624fbbff706a7f4871e51db132cf564  build/fsync8/flow/results/6_final.def        release 2.1
   927b51e9a46456e6561825b39091ee96a0aebe6303e80c281ee40b95071a6217  build/fsync8/eco22/results/6_final.def       release 2.2
   648a28251dd7ed5880dd5e3d7100300eb5c045fe1551bc2a1b74179077149239  build/fsync8/eco23/flow/results/6_final.def  release 2.3
   7ed931bb3d982f7532d42b68778a429f20184131157a8a90794d210079c6b0f9  build/fsync8/eco23/flow/results/6_final.v

The GDS files carry the time at which they were written in their library
and structure headers, so their checksums change with every build
(release 1.3: 892402dd...; release 2.3: ae4e335f...). Compared record by
record with the working tree's builds of the same layouts, they differ in
those date records alone: 266 of 5,245,323 records for release 1.3 and
264 of 5,761,239 for release 2.3, and no other record. Run r30's record
lists GDS checksums beside the DEFs; only the DEFs and netlists are
compared from build to build.

3 CI
====

``.ci/run`` in a fresh clone of 5b65b17 with an empty HOME passed in
29 min 24 s, beside this run; the two cut probes ran in it.
