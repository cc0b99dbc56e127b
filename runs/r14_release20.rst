==========================
r14 Release 2.0 Sign-off
==========================

Run r14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 148c98a, with an empty build folder. It rebuilt the release-1.0
database from the frozen RTL and flow, checked its final DEF against
release 1.0's, applied the release-1.1 ECO, built the hand-off views of
``trofa_fsync`` and ran the sign-off command with
``signoff/trofa_fsync_eco.toml``. It then built ``trofa_fsync8`` from its
generated sources to GDS, built its hand-off views and ran the sign-off
command with ``signoff/trofa_fsync8.toml``, and ran every own check of both
levels. It ended ``make signoff: PASS`` after 92 minutes on eight threads.
An earlier start of the same run, at commit b791060, was stopped after 30
minutes because that commit's Makefile did not yet include the eight-carrier
random-start bench, which the run would have failed to find.

Both final DEFs were bit-identical to those built in the working tree:
release 1.0's SHA-256 915c332b... (as in runs r08, r10 and r11) and
``trofa_fsync8``'s 76b96b5b.... The lock check had no lock to compare in the
clone's location and was not applicable there; it passed in the project's
own checkout.

Sign-off
--------

.. code-block:: text

   check-release10-def: build/flow/results/6_final.def is release 1.0's (SHA-256 915c332bd52a...)
   SIGNOFF PASS trofa_fsync-eco: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS trofa_fsync8: 29 passed; not applicable: lock, frozen, levels, faults, record
   make signoff: PASS

``trofa_fsync8`` has no frozen start, so its configuration holds no
``[frozen]`` table. Its rtl check rests 32 of 23,652 compare points (the
correlators' ``hit`` registers) on 20,000 random cycles, as the
six-carrier block rests 24. The figures of ``trofa_fsync-eco`` equalled
those of run r11, and those of ``trofa_fsync8`` are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - trofa_fsync8
   * - Setup slack, func slow, typical, fast (ns)
     - +0.637, +2.110, +2.935
   * - Hold slack, func slow, typical, fast (ns)
     - +0.197, +0.128, +0.055
   * - Setup slack, shift slow, typical, fast (ns)
     - +16.247, +17.702, +18.495
   * - Hold slack, shift slow, typical, fast (ns)
     - +0.173, +0.108, +0.084
   * - Synthesized cells, cell area (µm²)
     - 35,675, 827,517
   * - Die (µm²)
     - 3,740,520
   * - Power on the workload, static IR drop
     - 33.08 mW, 0.036% (VDD) and 0.033% (VSS)
   * - Bench
     - 12 of 12 runs, 1,920 Mb/s, latency 21 cycles on the workload run and 32 worst
   * - Coverage, lines and branches
     - 771 of 771, 278 of 278
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
   * - Gate-level bench, synthesized and final netlists
     - 24 of 24 items
   * - DRC, routing violations, LVS
     - 0, 0, clean

Own checks
----------

Every own check of both levels passed. Those of ``trofa_fsync`` gave the
figures of run r11. Those of ``trofa_fsync8`` read:

.. code-block:: text

   CLOCK REPORT PASS (func, slow)       clk_core 1.592 to 2.135 ns, skew 0.543 ns
   CLOCK REPORT PASS (shift, slow)      scan_clk 1.890 to 2.433 ns, skew 0.543 ns
   DIVIDED CLOCKS PASS                  46 of 46 trials, crossing skew 0.301 / 0.195 / 0.151 ns worst
   TM2 CHECK PASS                       0 TopMetal2 shapes
   CHANNEL DENSITY PASS (limit 70%)     61.4% upper, 61.2% lower
   UTILIZATION PASS                     53.06% with scan flops
   SPARE CELLS PASS                     400 gates in 20 clusters, 644.1 um greatest distance
   check_floorplan                      8 SRAMs, 7,018 scan flops in 8 chains of 877 to 878, 0 faults
   RESET XSTATE PASS                    RTL and final netlist, 0 unknown of 1,324
   SCAN SHIFT PASS                      8 chains, 7,018 of 7,018 scan flops
   MODEL COMPARISON PASS                largest difference +5.7 ps (shift, slow, scan_in[0] hold)
   HANDOFF CELLS PASS                   trofa_fsync8 in 20 views
   fsync8-floorplan-selftest            stops at 72.8% and 72.7% with the middle rows 100 um apart
   bench-random: every run passed from 12 random start states   (both levels)

Checksums
---------

``make handoff-checksums`` and ``make fsync8-handoff-checksums`` gave these
SHA-256 sums of the hand-off views built in the run. The netlist of
``trofa_fsync`` equals run r11's. The GDS files carry the time of their
merge and the SPEF files the date of their extraction, so their sums change
with every build.

.. code-block:: text

   a6a5f6d59441e26e4dd535fe400778ff14e64a52986374684e45d37beb27fec3  trofa_fsync.gds
   bd6fd058932df242c6f104526f219dd27a7df929f1e122025ad5775431c4edaf  trofa_fsync.v
   b97474ae248d49a278a28b83020573d12c5e8a3742993e5eefed94bbd2ef7e4c  trofa_fsync_power.v
   b22ff2e70597b8651c63546d2b3c545c56b293a194428fbaf432f47a263e9046  trofa_fsync_slow_1p08V_125C.spef
   8d4b3dbae40bafa1bceddd280388306b06acee375291d29e9dc4c8ef458d92f0  trofa_fsync_typ_1p20V_25C.spef
   65040ae2a10e989f744e6e5ea8044a7d5f4b1a68a2c973487e966988c9e74405  trofa_fsync_fast_1p32V_m40C.spef
   a70a0a133da67eba8b559aa26e63e80aa3f5ce5cec4a0f6773c466c046500545  trofa_fsync8.gds
   1a4579ead83e243064e5b5322224051c3a5ebe27399a20a4da85b93a901f198d  trofa_fsync8.v
   6c846f320efc8db87bb183d13c1beb95fd624723d8c518778a46de9ed927d51a  trofa_fsync8_power.v
   2f40882faf791016d98151023038dbbe62d8416a9db3ad44a13d53be0af0a9d1  trofa_fsync8_slow_1p08V_125C.spef
   919e7a5ce8b36ebf14510790f077605f4424c33cc9a607f47ffadc9604edd4c5  trofa_fsync8_typ_1p20V_25C.spef
   b2c24241f0994c5f454acb42515b8d5fe9f2ea537df081db82536aedaacc8a8f  trofa_fsync8_fast_1p32V_m40C.spef

Not run here: the mutant proofs of ``trofa_fsync8``, which run outside CI
and ``make signoff`` (run r15); the timing class report, which ran on the
same layout in run r13; the release-1.0 configuration (run r10).
