==========================================
r24 Release Run of Releases 1.2 and 2.2
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of the release
commit 428af86, with an empty build folder. It rebuilt release 1.0 from its
RTL, applied the release-1.1 ECO and the release-1.2 metal-only change,
built ``trofa_fsync8`` release 2.1 to GDS and applied release 2.2, built
both levels' hand-off views, ran the sign-off command on
``signoff/trofa_fsync_eco12.toml`` and ``signoff/trofa_fsync8_eco22.toml``,
and ran every own check of both levels. It took 106 minutes.

1 Verdicts
==========

.. code-block:: text

   check-release10-def: build/flow/results/6_final.def is release 1.0's (SHA-256 915c332bd52a...)
   SIGNOFF PASS trofa_fsync-eco12: 30 passed; not applicable: lock, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1846 s
   SIGNOFF OPEN trofa_fsync8-eco22 (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record
   eco-checks: PASS
   bench-random: every run passed from 12 random start states
   mask_diff self-test passed
   fsync8-checks: PASS
   fsync8-gate-proofs: PASS, 5 units of build/fsync8/eco22/src equal to build/eco12/src
   make signoff: FAIL in fsync8-signoff

``lock`` has nothing to judge in a clone without the specification's lock
folder beside it, and ``record`` wrote each level's figures to
``runs/signoff.csv``, whose rows are committed with this record. The one
open row is the mutant bar of ``trofa_fsync8``, the ``tool:`` row of
``signoff/pending``: 25 of 30 caught against 26, with release 2.1's five
survivors, none of which the command proved equivalent.

2 Figures
=========

The figures below are those of this run. Each is equal to release 1.1's
(run r11) or 2.1's (run r20) unless the table gives both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trofa_fsync`` 1.2
     - ``trofa_fsync8`` 2.2
   * - Setup slack, func, slow corner
     - +0.538 ns
     - +0.595 ns
   * - Hold slack, worst mode and corner
     - +0.044 ns
     - +0.059 ns
   * - Workload power, typical corner
     - 25.63 mW
     - 25.02 mW
   * - clk_core insertion, func, slow; skew
     - 1.454 to 1.794 ns; 0.340 ns
     - 1.805 to 2.087 ns; 0.282 ns
   * - Crossing skew, slow, typical, fast
     - 0.163, 0.100, 0.067 ns
     - 0.225, 0.127, 0.107 ns
   * - Starting utilization
     - 53.02% (release 1.1: 53.04%)
     - 52.98% (release 2.1: 52.96%)
   * - Timing models against the block
     - 5.3 ps
     - 4.9 ps
   * - Spare gates, greatest distance
     - 419.1 µm
     - 360.8 µm
   * - Channel density, upper and lower
     - 42.8%, 47.4%
     - 59.9%, 59.7%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Masks changed against release 1.1 or 2.1
     - Metal1, Via1, Metal2
     - Metal1, Via1, Metal2

The utilization moved by 0.02 points because the patched RTL's synthesis
differs a little from release 1.1's and 2.1's. The new bench cases ran on
the RTL and both netlists of each level, and ``reset_handshake`` held the
old or the whole carried set at each of its 56 offsets.

3 Checksums
===========

``make handoff-checksums`` and ``make fsync8-handoff-checksums`` in the
clone gave the lines below. The final DEFs were bit-identical to the
working tree's (SHA-256 3cb4fe96... for release 1.2 and 927b51e9... for
release 2.2).

.. code-block:: text

   a5e550381be8615b5cb306588183b8744053ebe0bf9ac4140b0dfffc2c07d058  trofa_fsync.gds
   9ec42b2f7c8e6753517fc62d255a6eb59d945a7f5a08d34117e30aec39247714  trofa_fsync.v
   c7dfb82b185d40c17c6351f615676dd3a90b091f68053ffb0cffc1b3d9e58be8  trofa_fsync_power.v
   27d9a56c22f81b1da15fc3d3be7b3efbcca25f36499309a0bee6956ed0f71a0b  trofa_fsync_slow_1p08V_125C.spef
   6f0d72b685f3294b3f6435f78a0862c99456990ac0ffff8b44ba59ad009127c3  trofa_fsync_typ_1p20V_25C.spef
   1bc8459efdf08b89246afb301748e05450360b4a6ff75f78e41bf3ece456cffd  trofa_fsync_fast_1p32V_m40C.spef
   b8a2c3031a160d4d237adbd911250a89ffca72ffdb564cc248ddda2120dfd689  trofa_fsync8.gds
   17558ec17c4a9e151f05deefe0584e83a804b0e49de369a843b40f72809c81c4  trofa_fsync8.v
   887d088519d6295c7a9c3300e758486709bf45df2005a61fa742edda6629cf08  trofa_fsync8_power.v
   d06a59b15854cb524ceaff418052127b6b2f3ef4a1cec4d330f375442a202b54  trofa_fsync8_slow_1p08V_125C.spef
   ffe28e0a5cab2a719f8f9212337a80d55b4aab42e1bdb96b9be9a1f2bdcddb9f  trofa_fsync8_typ_1p20V_25C.spef
   6c4f081790fa91721a1eaa1e7afac97c2956be7f611665ed781a0b2d057e07e6  trofa_fsync8_fast_1p32V_m40C.spef

CI (``.ci/run``, ``make ci``) passed in a fresh clone of the release
commit with an empty HOME in 14 minutes; its mutant run of
``trofa_fsync8`` ended OPEN on the same row.

4 Not Run
=========

``signoff lock`` was run in the working tree, beside the specification's
lock folder, and passed. The own proofs of ``trofa_fsync8``'s surviving
mutants (runs r17 and r21) run outside ``make signoff`` and were not run
again, since release 2.2 changes none of their units.
