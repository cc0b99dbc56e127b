==========================
r11 Release 1.1 Sign-off
==========================

Run r11 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 2f8acf5, with an empty build folder. It rebuilt the release-1.0
database from the frozen RTL and flow, applied the release-1.1 ECO to it
(``make eco-layout``), built the hand-off views, ran the sign-off command
with ``signoff/trofa_fsync_eco.toml`` and every own check of the project on
the ECO layout. It ended ``make signoff: PASS`` after 40 minutes on eight
threads, beside a CI run in another clone. The figures below come from it.

The release-1.0 final DEF was bit-identical to that of runs r08 and r10
(SHA-256 915c332b...). The ECO's final DEF was bit-identical to the one
built in the working tree (SHA-256 802f6a71...). The lock check had no lock
to compare in the clone's location and was not applicable there; it passed
in the project's own checkout at the same commit.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  slack        42 of 42 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1455 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trofa_fsync-eco: 30 passed; not applicable: lock, levels, faults, record

The rtl check rests 24 of 18,153 compare points (the correlators' ``hit``
registers) on 20,000 random cycles, as in release 1.0. The main figures are
compared with release 1.0 below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r07)
     - Release 1.1 (r11)
   * - Setup slack, func slow, typical, fast (ns)
     - +0.540, +2.382, +3.079
     - +0.538, +2.381, +3.079
   * - Setup slack, shift slow (ns)
     - +17.207
     - +17.206
   * - Hold slack, func slow, typical, fast (ns)
     - +0.174, +0.107, +0.045
     - +0.174, +0.107, +0.045
   * - Hold slack, shift slow, typical, fast (ns)
     - +0.313, +0.150, +0.042
     - +0.304, +0.152, +0.044
   * - Placed cells, synthesized cells
     - 32,438, 26,834
     - 33,413, 27,119
   * - Cell area (µm²)
     - 620,278
     - 629,138
   * - Power on the workload, static IR drop
     - 25.6 mW, 0.049%
     - 25.6 mW, 0.051%
   * - Cells added, removed, resized, moved
     - none
     - 1,853, 878, 0, 0
   * - Nets rerouted
     - none
     - 3,837
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks
----------

Every own check passed on the ECO layout (``make eco-checks`` and
``make eco-bench-random`` inside ``make signoff``).

.. code-block:: text

   CLOCK REPORT PASS (func, slow)       clk_core 1.454 to 1.794 ns, skew 0.340 ns
   DIVIDED CLOCKS PASS                  46 of 46 trials, crossing skew 0.163 ns worst (slow)
   TM2 CHECK PASS                       0 TopMetal2 shapes
   CHANNEL DENSITY PASS (limit 70%)     42.8% upper, 47.4% lower
   UTILIZATION PASS                     53.04% with scan flops
   RESET XSTATE PASS                    patched RTL and ECO netlist, 0 unknown of 1,324
   SCAN SHIFT PASS                      8 chains, 5,393 of 5,393 scan flops
   MODEL COMPARISON PASS                largest difference +5.3 ps (shift, slow, presetn hold)
   bench-random: every run passed from 12 random start states
   make signoff: PASS

Checksums
---------

``make handoff-checksums`` gave these SHA-256 sums of the hand-off views
built in the run. The GDS and the final netlist equal the ECO's
``eco_final.gds`` and ``eco_final.v``. The SPEF files carry the date of
their extraction, so their sums change with every build.

.. code-block:: text

   36954404804693cbc67cde4c4f42e95a606e4c191deea026a4ef242b010e99d4  trofa_fsync.gds
   bd6fd058932df242c6f104526f219dd27a7df929f1e122025ad5775431c4edaf  trofa_fsync.v
   b97474ae248d49a278a28b83020573d12c5e8a3742993e5eefed94bbd2ef7e4c  trofa_fsync_power.v
   f5370df94041ed58bf33d917514251807283de06a4ea66dfd2e4721cbbfc2d6f  trofa_fsync_slow_1p08V_125C.spef
   84c844dcfaa9b9ca4ed30fcd3ad1b7c4b408ed6d2c30b78f12e0049d48cbcda3  trofa_fsync_typ_1p20V_25C.spef
   5914346e28f59eac3b200639cc5741a476504bc6779ee0a07afae4e104166127  trofa_fsync_fast_1p32V_m40C.spef

Not run here: the ECO's own equivalence check of the cone step ran inside
``make eco-layout`` and passed on four seeds and the combinational proof;
the release-1.0 configuration was not run again (run r10).
